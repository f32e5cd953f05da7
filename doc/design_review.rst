Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each finding below was shown with a failing case.
The table gives the fix that the specification took and the testbench run,
assertion or flow run that covers it. Run names are those of the testbench
(see tb/README.rst) and of runs/.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one hidden register per direction, the gate unit writes new
       hidden values while later passes of the same step still broadcast the
       old ones, so 18 of 24 units are wrong in every step. In the inter
       pass, late write-backs can land on the next position's carried values.
     - High
     - A current and a next hidden register per direction, exchanged after
       the last write-back of the step. A position's carried values are
       loaded only into registers already written back.
     - Bit-exact comparison with the reference model over several chunks
       (``workload``). RTL assertion of the 16-cycle loop into the next
       register.
   * - DR-2
     - A reset of one side of the APB crossing leaves the other side with an
       open toggle, so an access is repeated or made up from reset values
       after release, and an access during the core reset hangs.
     - High
     - Both ends of the handshake are reset by either reset, each through a
       reset synchronizer in its own domain. A core-ready level crosses to
       ``pclk``, and while it is low an access completes at once with
       ``pslverr``.
     - ``reset_core``, ``reset_apb``, ``reset_both`` and the sweep of each
       reset over every cycle of an APB transfer.
   * - DR-3
     - A uniform 52% leaves the hub channel at 68 to 77% and the lane
       channels near 35%, with over 2,000 state-bank pins on the hub's
       walls.
     - High
     - Each column is sized from its own cell area. The framer stages
       samples in the queue words by read-modify-write.
     - Per-column utilization from the floorplan check at the first
       placement, and the congestion map of the first global route.
   * - DR-4
     - A 64-bit result bus cut gate pre-activations above 32,767 and took two
       cycles per hidden unit, so the hidden loop exceeded 16 cycles.
     - Medium
     - Saturating narrowing to 16 bits in each lane and a 128-bit bus that
       carries two hidden units a cycle.
     - The 16-cycle assertion, and ``saturate`` with narrowing saturated in
       both directions.
   * - DR-5
     - A bias column of constant 1 limits a bias to 127 accumulator steps,
       far below the 8,192 that a forget-gate bias of 1.0 needs.
     - Medium
     - The bias column broadcasts +127.
     - Model tests and ``saturate`` with full-range biases.
   * - DR-6
     - The state-bank fill after reset zeroes queue words that streams have
       already filled, and a registered ``in_ready`` accepts a sample at the
       edge where the reset acts.
     - Medium
     - The core reset itself and a core-ready level gate ``in_ready``, and
       the core-ready level gates APB. Only the state banks are filled after
       a core reset, and the weight banks only on command.
     - ``reset_core``: a sample offered for each of the first five edges
       after ``rst_n`` falls, with the output stalled, a sample offered
       during reset and the fill, and a transfer in the first cycle after
       the fill. Every run checks that no sample is taken at the edge at
       which a core reset withdraws an offered output.
   * - DR-7
     - Registers behind closed clock gates never see a synchronous reset, so
       counts survive a mid-traffic reset and stay unknown in four-state
       simulation.
     - Medium
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - Four-state reset simulation, gate simulation from random starts, and
       ``reset_core``.
   * - DR-8
     - A stream that stops mid-chunk and restarts later mixes stale samples
       and old inter-chunk state into its next chunk, and lags from then on.
     - Medium
     - A per-stream clear command.
     - ``clear``, checked against the model from a fresh state.
   * - DR-9
     - A 3-cycle encoder pass is captured into the shadow while the previous
       pass still drains, which overwrites rows 24 to 31.
     - Low
     - A pass's shadow copy waits until the previous pass has drained.
     - Bit-exact encoder outputs in every case, and the workload's cycles
       per frame.
   * - DR-10
     - A reserved M7 band over a 10 um lane channel leaves its rails without
       a via stack to M8 and M9, and its drop exceeds 3%.
     - Medium
     - The reserved bands lie over the macro columns only.
     - The floorplan check (bands over macros, free of block shapes) and
       sign-off's static IR drop.
   * - DR-11
     - The SRAM views need 50 ps of hold at every corner, about five hold
       buffers for each of 1,376 SRAM inputs.
     - Medium
     - The SRAM clock pins get their own branch, about 50 ps early at FF,
       and every SRAM input is driven straight from a register beside it.
     - Hold slack at FF and the hold-buffer count after the clock tree, in
       runs/.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A reset synchronizer that synchronizes only the release lets the
       falling edge of a reset reach the D inputs of running logic inside
       their setup window, so a weight write can advance its address without
       writing, or write a wrong word, and ``in_ready`` falls mid-cycle.
     - High
     - Each reset is synchronized on both edges into each domain before any
       flip-flop, clock-gate enable or port uses it. The minimum reset
       lengths include the synchronizer's cycles.
     - Sign-off's crossing check (the raw resets reach only synchronizers),
       and the reset runs at the minimum length.
   * - R2-2
     - A clear of a stream whose chunk is in process was undefined. Either
       the old state survives, or the sequencer writes the old chunk's state
       back after the clear.
     - Medium
     - The clear acts only when no chunk of the stream is in process. It
       drops the stream's queued chunks, zeroes its state and carry, and
       discards its samples until done.
     - ``clear``, with the clear written while the stream's chunk is queued
       and in process.
   * - R2-3
     - Stopping the engine and writing weights before it has stopped had no
       defined outcome, so weight writes could meet array reads on one bank.
     - Medium
     - A stop takes effect at the chunk boundary and sets
       ``STATUS.STOPPED``. Until then weight accesses and the fill command
       end with ``pslverr`` and change nothing.
     - ``weights`` and ``stop``.
   * - R2-4
     - A framer read-modify-write shares the state port's write-assembly
       register with a two-pass projection, which can replace the projected
       bytes with a queue word.
     - Medium
     - The framer has its own word register, and the state port writes only
       whole words that one unit has assembled.
     - ``workload`` and ``backpressure``, which feed samples during
       computation.

Findings of the release 1.1 plan review
---------------------------------------

The plan of the release 1.1 change (Wasp-SSE release 1.1 change) was
reviewed before its RTL patch, with only the requirements, the
specification, the interface document and the plan in hand.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Removing every fill cell and filling again gives thousands of fill
       cells new names and places, which the frozen placement and the
       counts of added and removed cells can take as changes.
     - High
     - The ECO stage removes only the fill cells around each new cell, and
       fills only those gaps again.
     - Sign-off's frozen check and the goals on cells added and removed, in
       the ECO's run record.
   * - E-2
     - Repair after placement can resize a start cell or legalize new
       buffers by pushing start cells aside, so start cells move.
     - High
     - Start cells are kept from resizing during repair and locked during
       every legalization, and the stage stops if any start cell moved.
     - The stage's own check of start cell locations, and the goal
       ``cells_moved`` of 0.
   * - E-3
     - A release 1.0 driver that writes all ones to ``IRQ_ENABLE`` gets
       interrupts on single errors in release 1.1, so the claim that 1.0
       software sees no change is false.
     - Medium
     - The interface document limits the claim to software that writes 0 to
       bit 1, and states what software that writes 1 there gets. The field
       stays in ``IRQ_ENABLE``, as the change asks.
     - Interface document, section Error reporting.
   * - E-4
     - The row for a write of ``IRQ_ENABLE`` meeting a single error said
       that ``irq`` stays low, which contradicts the rule when a double
       error is enabled and pending.
     - Medium
     - The row now says that both take effect and ``irq`` follows the rule
       of section Error reporting.
     - ``weights``, the enable written while single errors arrive.
   * - E-5
     - The cycle in which a read finds an error was not tied to any edge at
       the registers, a condition shorter than a ``pclk`` period may not
       reach ``irq``, and several errors in one cycle were not defined.
     - Medium
     - The interface document defines the cycle as the one at whose end the
       counters and sticky bits take the error, states that a short
       condition may or may not reach ``irq``, and that one cycle can count
       up to six errors of a kind.
     - In part. ``weights`` writes ``ECC_COUNT`` and ``IRQ_ENABLE`` while
       errors arrive in nearly every cycle, and the model's tests give the
       outcome of each meeting. Up to release 1.2 the edge at which a write
       lands is not seen at the ports. Release 1.3's bench finds it by a
       sweep (R3-4), which rests on every register write landing the same
       number of cycles after its ``pclk`` edge.
   * - E-6
     - A stored single error is read many times per chunk, so after each
       clear ``STATUS.SINGLE`` and ``irq`` return within a chunk.
     - Medium
     - Documented for the interrupt handler, which clears ``IRQ_ENABLE[1]``
       before it clears the error and rewrites the word while stopped. In
       releases 1.1 and 1.2 the clear is a write of ``ECC_COUNT``, which
       can lose a double error (fixed by release 1.3's write-1-to-clear of
       ``STATUS``). No address capture is added, because the change does
       not ask for one.
     - Interface document, section Error reporting. Not tested.
   * - E-7
     - A write of ``IRQ_ENABLE`` or ``ECC_COUNT`` cut off by ``presetn`` had
       no stated outcome.
     - Low
     - A row in section Where requests meet states that it takes effect only
       if it has reached the ``clk`` domain, so software reads it back.
     - Up to release 1.2, not tested for these registers
       (``reset_in_transfer`` covers the same cut for ``WDATA``). Release
       1.3's ``reset_in_transfer`` cuts writes of ``STATUS``,
       ``IRQ_ENABLE`` and ``ECC_COUNT`` at each of 64 cycles.
   * - E-8
     - Rerouting neighbours in the ECO stage could break the reserved M7
       bands or the clock trunk layers.
     - Low
     - The stage routes with the flow's layer settings and trunk rules, and
       the ECO layout gets the clock trunk check and the abstract check.
     - ``make eco-checks`` (clock layers, abstract bands), at commit
       512cf61.
   * - E-9
     - The new flop's cone comes from the new netlist but its clock from
       the neighbour's net, so a different choice of clock gating would
       leave the cone without its enable.
     - Low
     - The stage stops unless the new flop and its neighbour have the same
       clock root in the new netlist. Equivalence with the new netlist
       covers the rest.
     - The stage's clock root check, and sign-off's equivalence check.
   * - E-10
     - Tests that keep bit 1 at 0 pass on release 1.0 by design, so not
       every new test can fail there.
     - Low
     - Only the runs that set bit 1 must fail on release 1.0's RTL.
     - The planted fault that puts release 1.0's register block into the
       ECO's copy.

Findings of the release 1.2 plan review
---------------------------------------

The plan of release 1.2 (Release 1.2 revision) was reviewed before the
flow changed, with only the requirements, the specification, the physical
plan and the revision's plan in hand. The review hunted faults in the
spares' readiness for metal-only changes, in the clock tree and in the
frozen footprint.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Two ties of 12 inputs cannot carry a cluster's 38 to 45 inputs, and
       cutting one pin off a shared tie net in metal can open the other
       spares on it.
     - High
     - Every spare logic cell has a tie cell of its own beside it.
     - The spare check fails on a tie net that reaches more than one cell
       (``make spare-check``, and ``make spare-check-bad`` on
       ``tests/cases/bad_spares``).
   * - R2-2
     - Release 1.1's change (AO32, OA33, AND3, AND4, four inverters) does
       not fit one cluster, and with only TIELO a gate used with fewer
       inputs has no constant 1.
     - High
     - Every cluster holds AND3, AND4, AO32, OA33 and six inverters as
       well, and a TIEHI whose output is left open. All spares are LVT.
       The AO22 multiplexer feeds no clock or asynchronous pin.
     - The spare check fails on a cluster that lacks a kind of the mix.
       No metal-only change was rehearsed on the layout.
   * - R2-3
     - 79% of the registers are gated, so "the nearest leaf net" of a
       spare flop is most often a gated one, and a stub to it is several
       femtofarads.
     - High
     - The spare flops join the free clock of their domain (``pclk`` for
       the APB slave's cluster) as sinks of the tree, with data, scan input
       and scan enable tied. A change only rewires their data and output.
     - The spare check fails on a spare flop whose clock is not a free
       clock net. The flops are counted in the clock figures.
   * - R2-4
     - A used spare clock gate needs the reset in its enable, ``scan_en``
       on its test enable, and adds its delay to the registers behind it.
     - Medium
     - The physical plan, section Spare cells, gives the procedure and
       prefers the AO22 multiplexer as a data-path enable.
     - Not tested; no spare clock gate has been used.
   * - R2-5
     - Putting a used spare flop on a chain needs its scan enable, a hop
       of its own domain, and a new chain length and polarity.
     - Medium
     - The physical plan gives the procedure; the scan shift simulation
       takes the chains from the netlist.
     - Not tested; no spare flop has been used.
   * - R2-6
     - Control clusters lie in the hub, the most crowded region, and were
       to be fixed before legalization.
     - Medium
     - Clusters are fixed after the first legalization. The layers that a
       metal-only change may alter are M1 and up.
     - In part. The run record shows the clusters over the placement and
       the router's result; routing room at each cluster was not measured.
   * - R2-7
     - The check missed tie fanout, the mix and the clock, the hand-off
       list missed what a change is planned from, and the spares could trip
       other checks.
     - Medium
     - The check covers ties, mix, clock and loads, the list gives
       orientation and status, and the scan and floorplan checks skip the
       spares by name.
     - ``make spare-check`` and ``spare-check-bad``, and the whole sign-off
       of the run record. No metal-only change was rehearsed.
   * - R2-8
     - Only about 27 ps of the 58 ps needed to reach 400 ps was shown, and
       removing depth-matching repeaters trades latency against skew and
       the port registers.
     - High
     - The repeaters stay. The latency comes from the removed root
       buffers, larger leaf buffers and clusters, a late tap leaving its
       relay, and a trim of the taps' padding on the extracted wires. Each
       step is measured in the run record.
     - The goals on ``clock_latency_ns`` and ``clock_skew_ns``, the port
       skew of sign-off's clocks check, and ``make clock-skew``, in run 013.
   * - R2-9
     - With the registers earlier and the SRAM branch unchanged, the SRAM
       lead at FF falls below 60 ps, and padding can only add delay.
     - High
     - The trim round also sets the SRAM buffers' padding for 60 ps at FF
       from the new register latency, taking pads off where needed.
     - ``make clock-skew`` (SRAM lead at FF) and hold at FF of the SRAM
       inputs in sign-off.
   * - R2-10
     - Edits after balancing move the figures that balancing and hold
       repair fixed, slew may pass the limit with no split allowed, and a
       trim after hold repair can undo hold fixes.
     - Medium
     - Root buffers are taken out before the taps are balanced. The trim
       runs in the first repair round, before its hold repair, and the
       second round repairs again on new extraction. A slow clock net
       whose driver has no larger size is split with every net of its
       level (release 1.9).
     - Sign-off's hold at SS and FF; the project's clock-path slew check
       (``make clock-slew``, ``clock-slew-signoff``, ``clock-slew-bad``),
       from run 039, since sign-off's electrical check passed clock-path
       pins over the constraints' 50 ps.
   * - R2-11
     - A lower latency moves the port timing that the SoC sees, which the
       block's own sign-off hides.
     - Medium
     - The integration notes give the new insertion delay as a change of
       the hand-off, and the timing model carries it.
     - ``make clock-insertion`` and the liberty check, in the run record.
   * - R2-12
     - The pins were held only by the check, and the pin placer orders
       pins by the netlist, so they move.
     - High
     - The floorplan takes every signal pin, with layer, shape and status,
       from the start file. The feed points stay those of the configuration
       and ``make feed-check`` holds the straps to them.
     - Sign-off's frozen check (ports, pins, pin order, outline), which
       found 166 moved pins before this fix, and ``make feed-check``.

Findings of the release 1.3 plan review
---------------------------------------

The plan of release 1.3 (Release 1.3 revision) was reviewed before the flow
changed, with the requirements, the specification, the interface document,
the physical plan and the revision's plan in hand, and with release 1.2's
final netlist and DEF to read. The review hunted faults in the change's
meeting cases and compatibility, in the mapping onto spares and in the
routing of the changed nets. It found the RTL change correct in the cases
that it checked: an error on the clear's edge keeps its bit, the other
kind is independent, a write of ``STATUS`` cannot meet a write of
``ECC_COUNT`` because the core takes one request at a time, and a count at
0xFFFF stays there when the gate opens for a clear.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The write strobe, the reset-or-clear term and write data bit 2 that
       the plan would reuse have wires on M5 and M6. A net that gains a pin
       is routed again in full, so reusing them breaks the freeze of V4 and
       above.
     - High
     - The patch description reuses only nets wired on M1 to M4: the
       inverted write strobe, the inverted ``STATUS`` decode, the buffered
       data bits, the error flags, the gates' enables and the sticky bits'
       next states. The assignment script stops if any net of the change
       has wiring on V4 or above.
     - ``scripts/assign_spares.py``, sign-off's frozen check (every layer
       from V4 up, 0 changes) and ``make eco-record``, at commit af0e1ec.
   * - R3-2
     - Cutting every input of a used spare from its tie can leave inputs
       open, which equivalence and a two-state simulation read as 0, and no
       check looks for an open pin.
     - High
     - Every input of each used cell joins a signal, and no spare is used
       with fewer inputs than it has. The spare check fails a used spare
       with an open input, an input left on a tie, an unloaded output, or a
       tie that still drives.
     - ``make spare-check`` with the list of used spares, and
       ``make spare-check-bad`` on ``tests/cases/bad_spares_used``.
   * - R3-3
     - The write decode and the clock gates stand about 30 um apart, and an
       x1 spare on that wire would pass the 80 ps slew limit, with no
       resizing allowed.
     - Medium
     - Three spare buffers (one BUFx4, two BUFx2) carry the decode and the
       two data bits across. The assignment charges wire four times on a
       reused net and twice behind an x1 cell, so the buffers take the long
       wires and the logic stands by the gates.
     - Sign-off's electrical check and the path report of the new logic at
       SS and FF (``make eco-paths``), at commit af0e1ec.
   * - R3-4
     - A clear and an error on the same edge cannot be seen at the ports,
       so the plan could not claim to close E-5 or to catch a clear that
       wins over an error on its edge.
     - High
     - The bench sweeps the landing edge of a write across a planted error
       from the same start after a core reset, finds the last offset at
       which a ``STATUS`` clear keeps the error, and requires that an
       ``ECC_COUNT`` write keeps it there and loses it one cycle later.
     - ``weights``, and the planted faults ``clear_wins_same_edge`` and
       ``ecc_clear_drops_error``. It rests on every register write landing
       the same number of cycles after its ``pclk`` edge, and a design in
       which both clears drop the error of their edge passes (Wasp-SSE open
       items).
   * - R3-5
     - Sign-off's DRC checks 103 of 513 windows, which likely miss most of
       the changed wires.
     - Medium
     - The flow's DRC deck runs over every window that the changed wires
       cross, in release 1.2 and in release 1.3, and the record says which
       changed wires lie in sign-off's sample.
     - ``make eco-drc`` (fails on a planted M2 piece, ``make
       eco-drc-bad``) and ``make eco-drc-sample``, at commit af0e1ec.
   * - R3-6
     - The set of rerouted nets was not defined, the claim "only M2 to M4"
       left out M1 and V1, and the patch is bound to names that synthesis
       made.
     - Medium
     - The change stage writes its list of nets, and the record fails on a
       net that changed but is not on the list. Each reused net is taken
       only if the cell that the description names drives it. The record
       names M1 to M4 and V1 to V3 as the altered masks.
     - ``make eco-record`` (at commit af0e1ec) and
       ``scripts/assign_spares.py``; sign-off's equiv and rtl checks prove
       the function.
   * - R3-7
     - The failing case fails on release 1.2 only because its ``STATUS``
       ignores the write, and the planted faults missed decode faults of a
       hand mapping.
     - Low
     - The revision states what the failing case shows. Three more faults
       are planted: a read of ``STATUS`` clears, a write of any register
       clears, and bits 2 and 3 swapped.
     - The faults of sign-off's release 1.3 configuration, each seen to
       fail the bench. On the main line they are the ``status_`` faults of
       ``signoff/wasp_sse.toml``.
   * - R3-8
     - A read-modify-write or a save and restore of ``STATUS`` by older
       software now clears exactly the pending reports.
     - Low
     - The interface document and the integration notes name these cases.
     - Interface document, section Error reporting.

Findings of the release 1.4 plan review
---------------------------------------

The plan of release 1.4 (Release 1.4 revision) was reviewed before the
flow changes went in, with the requirements, the specification, the
physical plan, the growth and power analysis of release 1.2's layout (run
017) and the revision's plan in hand, and with the records of release
1.2's rebuilt layout to read. The review hunted faults in the fixes:
timing given away in a corner or mode, hold at FF after area recovery,
clock gating that changes function or scan, replication that breaks
equivalence or the spare set, and slew at the new trees. It found the
clock gating of the gate unit correct in the cases that it checked. Each
stage loads on the valid bit of the stage before, so the outputs at every
valid item equal release 1.3's. Gated registers reset on the same edges
as free ones, an unknown state at power-up clears once the reset reaches
the enable, and ``scan_en`` opens the gates in shift. No buffer tree feeds
a macro, the trees stop at clock pins, synthesis keeps the replicated
start flags, and lint of the RTL is clean.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Row G1 blamed the +19,132 setup repair cells at placement on the
       1,028 endpoints that fail after electrical repair, and F2 claimed G1
       for 291 of them. The repair also spends cells where nothing fails,
       such as 391 on the scan enable tree, which func never times, 112 in
       ``u_apb_bridge``, which has no failing endpoint, and 193 in
       ``u_csr`` for 2 endpoints. G1 follows the repair mode, so fewer
       failing endpoints need not shrink it.
     - High
     - Setup repair at placement keeps the default mode but rebuilds no
       cones of logic and swaps no cell to another threshold voltage. Row
       G1 of the analysis now names the repair mode as its cause.
     - Run 018, experiments I and J, and the growth tables of runs 019 and 022
       (setup repair at placement +122 to +150 cells, against +19,132 in
       release 1.2).
   * - R4-2
     - Release 1.2 has 72,714 placed cells, so the goal of 61,000 needs
       11,714 fewer (16%). Generous bounds give about 4,950 fewer (F2
       3,650, F1 1,300, F3 and power recovery none), which leaves about
       67,760. The goal of 9,300 um2 needs 578 um2 less, against +1,267.8
       um2 of setup repair at placement that no fix removes.
     - High
     - The repair mode of R4-1 and synthesis on the first pass's
       floorplan. The revision gives the budget of each fix.
     - Sign-off's goal on ``placed_cells``, runs 019 and 022. In run 018,
       experiment I reached 60,765 cells and experiment K 60,781.
   * - R4-3
     - A replay of F1's tree builder on release 1.2's first global
       placement leaves the upper levels long. The inverted core reset
       (3,157 loads) gets a 614 um root net driven by an ``INVx4``, and 83
       of the 1,163 new nets pass 90 um, 22 of them root nets, where a
       ``BUFx4`` with 16 loads reaches the 80 ps slew limit at about 95 um.
       Over 103 trees F1 adds 1,060 ``BUFx4`` for 490 removed.
     - High
     - Accepted as a cause of part of the repair. Electrical repair
       buffers the long upper nets. The reset class had 1,071 slew and
       capacitance cells at placement in release 1.2.
     - The growth analysis by class in runs 019 and 022, and sign-off's slack and
       electrical checks.
   * - R4-4
     - F1 follows buffers only. Of release 1.2's 226 trees of synthesis
       with 32 loads or more, 17 are buffer-only, 105 are mixed and split
       at every inverter, and 104 are inverter-only (4,457 loads) and left
       alone. F1 reaches 694 of the control fan-out's repair cells but not
       2,679, and none of the 3,342 between columns, so G5 stays mostly
       unanswered.
     - High
     - The tree builder follows buffers and inverters with their
       polarity and puts the inverters at the first level. It rebuilds
       only trees of 64 loads or more that span 100 um or more, because
       at 32 loads the lane start flag trees gained two levels and lost
       286 ps, and setup repair added 9,846 cells (run 018, experiment G).
     - Run 018, experiments G and H (62,911 cells), and runs 019 and 022.
   * - R4-5
     - The growth analysis took every gate with a reset net on any input
       as part of the reset, so 101 of the 286 reset nets carry other
       signals, such as the lanes' product and shadow gate enables and bit
       6 of the write word of all six weight banks. 434 of the 1,591 core
       reset cells serve these nets, so G2 overstated what F1 can answer.
     - High
     - The reset class follows only cells whose every input is a reset,
       ``rst_n`` or ``test_mode``. It holds 179 nets and 1,492 cells in
       release 1.2.
     - The growth table of run 017.
   * - R4-6
     - The power analysis did not count electrical repair's ``load_slew``
       cells (10,225 at placement and 296 at the tree stage in release 1.2)
       as repair, so they fell into the synthesis logic row. P4's 18,935
       cells are the setup repair alone, and F1's tree buffers would also
       count as synthesis logic, so P4 cannot show what F1 changes.
     - High
     - The power analysis counts ``load_slew`` cells as repair and gives
       F1's ``tree_`` buffers a class of their own.
     - The power tables of runs 017, 019 and 022.
   * - R4-7
     - Placement notes the rebuild before the first placement, and the
       growth record takes a stage's first note as its baseline, so the
       rebuild is never a step. Its +570 cells fall between the
       synthesized netlist and the first step with no cause, and the
       growth analysis counts F1's 1,060 buffers as synthesis cells.
     - High
     - The first placement is noted before the rebuild, which is a step of
       its own in the growth record, and its cells are in the placement's
       cell list.
     - ``make cell-growth`` and ``make growth-analysis`` in runs 019 and 022.
   * - R4-8
     - Each stage of ``u_gate_unit`` spans 31 to 37 um by 171 to 178 um of
       the hub, and its new clock gate joins one hub tap as a single load
       of 145 to 239 registers. Release 1.2 signed off 1.4 ps under the
       latency goal (398.6 ps) and 1.7 ps under the skew goal (43.3 ps), so
       a hub tap later than 409 ps, or far registers about 2 ps past the
       latest one, breaks them.
     - Medium
     - The risk came true, with a mean latency of 425 ps at the tree stage
       (run 018, experiment E). An SLVT trunk takes off about 50 ps
       (experiment F), and the tap padding is trimmed to the narrowest band
       of register latency, which brought skew from 42.4 ps to 36.6 ps on
       experiment J's layout (experiment K).
     - Sign-off's clocks check and the goals on ``clock_latency_ns`` and
       ``clock_skew_ns``, runs 019 and 022, and ``make clock-skew``. Run
       020 showed that the band needs a bound on its start (physical plan,
       section Leaf trees).
   * - R4-9
     - The enable of each new gate is captured at the gate's clock pin,
       earlier than its registers by the gate's delay (about 44 ps at SS)
       and at least one branch level. Reset-to-enable paths already fail
       at placement in release 1.2 (97 enable endpoints from the core
       reset synchronizer, and -60.1 ps at the state port's assembly gate
       after electrical repair), and F1 gives the enables the full depth
       of the reset tree.
     - Medium
     - No change.
     - Sign-off's slack, with the clock-gating checks at the enables, in
       every mode and corner, runs 019 and 022.
   * - R4-10
     - About 340 register-to-register copies with no logic, and 128 more
       through a 2:1 select, now launch and capture on different gated
       subtrees about 170 um tall, and nothing bounds the skew between
       them. F2 turns one start flag copy per channel into 8 copies across
       a lane channel, on other taps of the spine.
     - Medium
     - The flow's hold repair.
     - Sign-off's goal on ``hold_slack_ns`` (at least 0.003) in func and
       shift at SS and FF, runs 019 and 022.
   * - R4-11
     - The goal asks for 1.04 mW less out of 13.84 mW outside the SRAMs,
       with no arithmetic in the plan. At best F3 saves about 0.92 mW in
       797 data registers and 0.13 mW in about 25 leaf buffers, less 0.02
       mW for 4 gates and 0.03 mW for F2's 21 flops, which lands within
       0.05 mW of 79.0 mW. F3 also claimed P1, whose lane-channel leaves it
       does not touch.
     - Medium
     - No change.
     - Sign-off's goal on ``power_mw``, and ``make power-analysis`` (duty
       and registers of the gate unit's gates), runs 019 and 022. In run 018,
       experiment D gave 78.52 mW.
   * - R4-12
     - In release 1.2, placement's electrical repair added 10,222 LVT
       cells and 4 SLVT. If F1 removes G2's slew and capacitance cells and
       nothing else changes, the 8,014 SLVT cells become 11.23% of 71,354,
       above the goal of 11.0%. At 61,000 cells the goal allows 6,710 SLVT
       cells, so 1,304 must go, and no fix named that.
     - High
     - The fault showed in run 018, experiment I (13.7%). Setup repair at
       placement swaps no cell to another threshold voltage (R4-1), which
       gave 9.0% in experiment J. It showed again in run 021 (15.2%), from
       the finishing step of the repair after the clock tree, which that
       repair now leaves out.
     - ``make vt-check`` with the goal of 11.0%, runs 019 and 022.
   * - R4-13
     - The repair after routing aimed setup at 20 ps, which now equals the
       goal and leaves no room for the error between estimate and
       extraction (release 1.2 signed off at +23.5 ps). Power recovery
       speeds up sibling branches, and with func loaded alone the scan
       hops of shift are not timed again (21 scan-input hold misses at FF
       before repair in release 1.2). A leaf slew aim above about 37 ps
       predicts more than the 50 ps limit on lane-channel leaves.
     - Medium
     - No power recovery is kept. At placement it took 287 cells and 23.7
       um2 but cost 19.5 ps of WNS (run 018). The routed repair rounds aim
       at 25 ps, and the leaf slew aim stays at 30 ps.
     - Sign-off's slack and electrical checks, runs 019 and 022.
   * - R4-14
     - A store trigger loads ``store_set`` and ``store_block`` from
       ``result_cell_set`` and ``result_block`` while ``result_valid`` may
       be low. In release 1.4 they hold the last valid item's tag, where in
       release 1.3 they followed ``gate_tag``. Mask stores read neither, so
       the ports see no change, but the plan's claim that every reader
       qualifies ``result_*`` was false.
     - Low
     - The text of F3 names these reads and why the ports see no change.
     - The locked testbench's 16 runs and equivalence of the layout with
       the RTL. No assertion was added, because the testbench is locked.
   * - R4-15
     - The rebuild destroys buffers parent first and deletes only a
       destroyed buffer's own output net when it is empty. A parent's net
       still holds its children's pins at that moment and stays, which
       leaves 45 nets with no pins in release 1.2.
     - Low
     - The rebuild deletes the nets left without pins once every tree cell
       is gone.
     - Sign-off's routing and structure checks, runs 019 and 022.
   * - R4-16
     - The floorplan's region pattern for the channel copies still named
       ``accumulate_start``, which breaks nothing because a region need
       only hold some cells. The 44 spare clusters are a result of
       placement, since the control clusters follow the units' centres,
       and the plan stated them as an input.
     - Low
     - ``accumulate_start`` is taken out of the pattern. The finding on
       the spare clusters came true: run 019's layout had 43. The grid now
       fills the plan's count of 44, and the spare check counts the
       clusters.
     - ``make spare-check`` and ``spare-check-bad``, runs 022 and 023;
       the check fails on run 019's DEF.
   * - R4-17
     - Func holds ``scan_en`` at 0 and shift holds it at 1, so no mode
       times its change from shift to capture at the 122 clock gates' scan
       enable pins or at the scan flops. This was so in release 1.2, and F3
       adds four gates that depend on it.
     - Low
     - Stood as in release 1.2 until release 1.7, which leaves
       ``scan_en`` free in ``shift`` and so times it at every scan enable
       pin (R7-1 to R7-5).
     - ``make mode-timing`` and ``scan-timing-bad``, the release 1.7
       sign-off of the mode ``shift``.
   * - R4-18
     - No failing case. The cases that held are those named above.
     - Low
     - None.
     - Nothing added.

Findings of the release 1.5 plan review
---------------------------------------

The plan of release 1.5 (Release 1.5 revision) was reviewed before the
first full layout of the 1.1 GHz grade, with the requirements, the
specification, the analysis of release 1.4's layout at 909 ps (run 024),
the changes to the constraints, sign-off configurations, RTL and flow in
hand, and the build of the attempts of run 025 to read. The review hunted
faults across the fixes: a new pipeline stage against the hidden-state
loop, the bench and equivalence, SLVT share and hold at FF, the port
budgets at the new period, and the 1.0 GHz judgement of the same layout.
It found the lane adder's reset and clock gating unchanged: the
accumulator stays behind its gate, and ``accumulate_start`` stays on the
free clock, reset to 0. The old and new next-state functions are equal
for every state. Both configurations validate, and their build folders
differ, so neither run empties the other's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The first form of the lane fix, the start flag selecting after the
       sum, did not change the netlist. Synthesis folded it back into
       ``(start ? 0 : accumulator) + product``, with the flag at the head
       of the carry chain (placement -73.2 ps). The kept module that
       mends this holds only while synthesis honours the attribute.
     - High
     - The adder is a module of its own in ``rtl/mac_lane_adder.sv``
       with ``keep_hierarchy``. A check of the netlist's depth from
       ``accumulate_start`` was not added, so a flow that flattens the
       module brings the deep path back with no error. This is listed in
       the Wasp-SSE open items. Release 1.6 adds ``make adder-check``,
       which fails unless every lane of the synthesized netlist of each
       product keeps its adder module.
     - Run 025, attempts B and C (placement -73.2 ps, then no failing
       path from ``accumulate_start``), and the recorded sign-off's
       setup.
   * - R5-2
     - The adder's high half is chosen among the accumulator's high half
       and its two neighbours by the low half's carry and the product's
       sign. The equivalence of the netlist with this same RTL cannot find
       a wrong choice, and only sums that cross a multiple of 2^16 take
       those arms. A swap of the two neighbours is such a case.
     - High
     - ``make adder-proof`` proves ``mac_lane_adder`` equal to the plain
       sum for every input (a miter solved by SAT), in CI.
       ``adder-proof-bad`` plants the swap (``tests/faults/
       adder_neighbours_swapped.patch``) and must fail, and the same
       patch is a ``[[fault]]`` of ``signoff/wasp_sse.toml`` that the
       bench must find.
     - ``make adder-proof adder-proof-bad`` in CI, and sign-off's
       ``faults`` check: the bench fails 10 of its 16 runs on the planted
       swap, the workload with 256 errors.
   * - R5-3
     - The start branch and the sign select make short paths into the
       accumulator's high half, launched behind the product's clock gate
       and captured behind the accumulator's. Hold repair there delays the
       carry path into the same bits, the lanes' next setup class.
     - Medium
     - No change. The hold cells of the layout are checked against the
       setup of ``product -> accumulator``.
     - Sign-off's setup and hold at both clocks in the recorded run.
   * - R5-4
     - The synthesis aim of 94% was written as answering a 53 ps gap. The
       gap on the failing path was 128 ps before repair, most of it in the
       slew buffers that placement adds and synthesis does not foresee,
       and the aim raises SLVT at synthesis over all cells.
     - Medium
     - The comment gives both figures and the cause. Synthesis with the
       transition limit and a fanout bound in its estimate, and the aim
       back at 1.0, was not tried. SLVT of the final netlist stays far
       under 28%.
     - Run 025 (SLVT at synthesis 8.1% in attempt D), ``make vt-check``.
   * - R5-5
     - ``make signoff`` still ran release 1.4's own SLVT goal of 11.0%,
       which the repair of the faster grade can pass. The routed rounds
       repaired hold to 3 ps on the flow's extraction, against the goal of
       3 ps at sign-off: attempt D signed off at +1.9 ps at FF.
     - High
     - The 11.0% line is dropped with its reason, and the 28% limit of
       the specification stays. The routed rounds repair hold to 5 ps.
     - ``make vt-check`` and ``vt-check-bad``, and ``hold_slack_ns`` in
       both configurations of the recorded run.
   * - R5-6
     - The feed points moved to ``signoff/wasp_sse_layout.toml``, but
       ``scripts/feed_points.py`` still read ``signoff/wasp_sse.toml`` by
       default, so ``make feed-check`` failed on any layout.
     - High
     - The script reads the shared file. The documents name it.
     - ``make feed-check`` and ``feed-check-bad`` in the recorded run.
   * - R5-7
     - The cell and area bounds are release 1.2's, whose layout drew
       80.04 mW at 1.0 GHz, over the new cap of 80.0 mW. Both caps leave
       about 2 mW over release 1.4 for repair, Vt and new registers, and
       the 1.0 GHz cap binds first because leakage does not scale.
     - Medium
     - The revision gives the power budget. No register was added, and
       the power of each grade is recorded.
     - ``power_mw`` in both configurations of the recorded run, and
       ``make power-analysis`` on the 1.1 GHz run.
   * - R5-8
     - The period stands twice in each configuration, in the mode's
       ``vars`` and in the power workload's ``+period_ns``, and the two
       can drift apart.
     - Low
     - Kept, because sign-off asks for the workload's period. Its power
       check compares the two within 1%.
     - Sign-off's ``power`` check in both configurations.
   * - R5-9
     - The bench's hidden-loop assertion counts from the sequencer's own
       model of when the lanes accumulate, and admits a write-back 17
       cycles after the last accumulate, one over the specification. A new
       stage between the sequencer and the lanes would move the real
       accumulate without moving the assertion.
     - Medium
     - No stage was added in release 1.5, so the loop and its margin are
       unchanged. The bench is the locked copy and is not changed here.
       The finding is listed as open for any later pipeline change.
       Release 1.6 closes it: the assertion now stands in the top level
       and counts from each lane channel's last accumulate, as the lanes'
       inputs show it, and fails a write-back 16 cycles or more after it.
     - Release 1.6: every bench run of both products (write-backs 7 to 9
       cycles after the accumulate). The assertion fired on a gate unit
       padded to 11 stages at 24 lanes and 12 at 16, in scratch runs.
   * - R5-10
     - Fixed column offsets of the sequencer (``RESIDUAL_COLUMN``,
       ``PREFETCH_LEAD``, ``VECTOR_PREFETCH_LEAD``,
       ``ENCODER_VECTOR_COLUMN``) assume today's drain delay and gate unit
       depth. A register for each bank on the activation path would let a
       projection's residual be overwritten before its last drain.
     - Medium
     - Not applicable to release 1.5, which adds no stage. Listed for any
       later pipeline change.
     - Bit-exact workload and ``clear`` runs against the model.
   * - R5-11
     - The bench already has 12 runs, its most. A new test for a new
       stage would have to fold into an existing run.
     - Low
     - No run was added. The adder's crossing cases are in the existing
       runs, which find the planted swap.
     - Sign-off's ``bench`` and ``faults`` checks.
   * - R5-12
     - The period had silent defaults: 1000 in ``constraints/func.sdc``
       and ``?=`` in ``flow/flow.mk``, so a session without the variable,
       or a shell with ``CORE_PERIOD_PS=1000`` exported, timed or closed
       the wrong grade with no error.
     - High
     - ``func.sdc`` has no default, and the flow sets the period with
       ``:=``. The stamps hold the period, so a change rebuilds.
     - Every session of the flow and of sign-off reads the variable. From
       release 1.7, ``make sdc-period-check`` fails unless the constraints
       stop without it, and ``sdc-period-check-bad`` fails on a planted
       default.
   * - R5-13
     - The stream budgets stay at 450 and 400 ps, so 459 and 509 ps remain
       inside. ``in_valid -> held_data`` missed by 3.9 ps on release 1.4's
       layout at 909 ps, and the scan ports keep the stream budgets in
       func.
     - Medium
     - Closed by repair, with no change to ``stream_in``. Loading the
       held data whenever ``in_ready`` is high would take the port off
       the gating, and was not needed.
     - Sign-off's port items at 909 ps in the recorded run.
   * - R5-14
     - A pipeline stage on the ECC counts would move the same-edge
       outcomes of the interface document (section Where requests meet)
       that the STATUS faults test.
     - Low
     - No stage was added. The ``csr`` counters met by repair.
     - The eight STATUS faults in ``signoff/wasp_sse.toml``.
   * - R5-15
     - runs/signoff.csv had no rows for the 1.1 GHz configuration, so a
       release run would fail ``record``. The STATUS faults sat in the
       shared file and ran twice in every ``make signoff``.
     - Medium
     - A recorded run comes first, and its rows are committed before the
       release run. The faults are in ``signoff/wasp_sse.toml`` alone.
     - The recorded and release runs.
   * - R5-16
     - CI read only the 1.1 GHz constraints, so an edit that breaks only
       at 1000 ps would land unseen.
     - Low
     - ``make flow-early`` runs sign-off's early check with both
       configurations, in CI.
     - The CI log.
   * - R5-17
     - The integration notes named only the 1.0 GHz constraints, and did
       not say that one timing model serves both grades.
     - Medium
     - The notes give the constraints of each grade, the model, power and
       clock insertion by grade.
     - ``make views`` (``wasp_sse_func.sdc``, ``wasp_sse_func_fast.sdc``,
       ``wasp_sse_shift.sdc``) and the liberty check.
   * - R5-18
     - The period analysis reports one path an endpoint, so the carry
       path from ``product`` was hidden behind the start flag's path.
     - Low
     - Kept as it is. The attempts of run 025 showed the next class at
       each step.
     - Run 025.

Findings of the release 1.6 plan review
---------------------------------------

The plan of release 1.6 (Release 1.6 revision, section The derivative's
plan) was reviewed before the first full layout of Wasp-SSE 16, with the
requirements, the specification, the per-unit changes of the RTL, the
testbench changes, the flow's product settings and the first floorplans in
hand. The review hunted faults across the derivative: the sequencer's
fixed offsets and the hidden-state loop at 16 lanes, the weight map and ECC
at four banks, the bench's sizes, the shared scripts against both
products, the outline and the estimates. It found sound, each worked
through cycle by cycle or number by number: the package sizes and weight
map bases, the drain tag index (at most 7), the prefetch margin of 8
cycles, the residual margin of 3 cycles, the encoder vector margin of
about 11 cycles, the hidden-state loop (8 to 9 cycles against 16), the
inter LSTM's register sets, the register block at four banks, every
bench check at 16 lanes, the outline (die 242.352 x 171.180 um, 52.5% of
the rows), the M7 bands (33.4%), pins, scan chains, spare clusters, clock
and power plans, and the estimates against the first placements.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The register block's flags are compared with ``'0`` at any bank
       count, where they were compared with ``6'd0``. Four of the planted
       STATUS faults (``status_clear_resets_count``,
       ``status_clear_wins_same_edge``, ``status_ecc_clear_drops_error``,
       ``status_release_1_2_register_block``) no longer apply, so the
       24-lane fault check would fail, and the derivative's configuration
       planted no fault at all.
     - High
     - The four patches take the new context. The nine faults stand in
       ``signoff/wasp_sse_faults.toml``, which the 1.0 GHz configuration of
       each product includes, so both benches must find every one.
     - Sign-off's fault check of ``wasp_sse`` and ``wasp_sse16`` in the
       release run.
   * - R6-2
     - Continuous integration built and simulated the 24-lane product
       alone. A change that breaks only ``LANES = 16`` (a prefetch lead
       of 21, with a margin of -1 cycle at 16 lanes and 7 at 24) would
       land unseen.
     - Medium
     - ``make test`` runs the derivative's design, bench and coverage
       checks, its flow through placement with its checks, equivalence and
       early check, and its reset simulation. Its mutants run in
       ``make signoff``, and the 24-lane product's in both.
     - Continuous integration on every landing.
   * - R6-3
     - The specification said that every figure outside its Wasp-SSE 16
       section holds for both products, but the loop budget (drain and
       crossing, cycles between dependent steps) and the physical plan
       differ. The derivative's plan document that the abstract check reads
       did not exist.
     - Low
     - The sentence is narrowed, and the derivative's loop and physical
       figures are given in its own sections.
     - ``make lef-check lef-check-bad PRODUCT=wasp_sse16``.
   * - R6-4
     - The bench adds 0.5 before a conversion that already rounds, so the
       cycles a frame read one high (1,783.0 printed as 1,784, 1,495.1 as
       1,496). The error is on the safe side of the 2,048 goal.
     - Low
     - The bench rounds once.
     - The workload run of each product.
   * - R6-5
     - The routed repair rounds aimed at a fixed 15 ps of setup slack,
       below the derivative's goal of 20 ps at 1,000 ps, so a layout at
       16 ps would skip repair and fail the goal.
     - High
     - Each product sets its own margin: 15 ps for ``wasp_sse``, 25 ps for
       ``wasp_sse16``.
     - The recorded sign-off of ``wasp_sse16``.
   * - R6-6
     - In an early floorplan the hub column started at 57.1% against the
       floorplan check's 56.5%, while the rows west of the S0 band stayed
       at 19.5%.
     - Medium
     - The hub is held in three regions (``hub_west``, ``hub_south``,
       ``hub``, at 54.3%, 52.3% and 52.1%), with the APB pins on the
       south edge between the bands of S0 and S1.
     - ``make flow-check PRODUCT=wasp_sse16`` in continuous integration.
   * - R6-7
     - The derivative's configuration held none of the plan's estimates.
     - Low
     - Goals of 54,740 cells, 8,255 um2 and 67.5 mW, the estimates plus 5%.
     - The recorded sign-off of ``wasp_sse16``.

Findings of the release 1.7 plan review
---------------------------------------

The plan of release 1.7 (Release 1.7 revision, section The plan) was
reviewed before the constraint change landed, with the requirements, the
proposed change to ``constraints/shift.sdc``, the first version of the scan
timing check and its output on release 1.6's final layouts (run 032) in
hand. The review hunted faults across both products and both modes: what
``scan_en`` reaches, the clock gates in test, the crossings and resets in
capture, hold at FF, the tester's waveform, sign-off's checks under the
change, and the corner of the FF model. It found sound, on the final
layouts of both products: ``scan_en`` reaches every scan flop (9,228 and
7,907) and every clock gate (122 and 92) through buffers alone, 13 and 11
levels deep, with no inversion and no other pin; every register is a scan
flop or a clock gate; every spare is tied and unused; capture hold at FF
equals functional hold, since the clock tree and the minimum budgets are
the same; one clock per capture keeps every crossing sound, the
synchronizers, the held data and the reset bypass included; port skew in
shift stays near 57 ps against the bar of 500 ps; the ``[[inserted]]``
enable is held in ``func`` alone; and the ``constrained`` and
``exceptions`` checks pass with the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - With ``scan_en`` free, sign-off's crossing search takes the mode
       ``shift`` as capture with ``test_mode`` high, where the reset
       bypass of ``rtl/reset_sync.sv`` carries ``rst_n`` and ``presetn``
       to every register. The reset entry names the mode ``func`` alone,
       so ``crossings`` failed with 9,559 unlisted crossings in
       ``wasp_sse`` (8,208 in ``wasp_sse16``), in all three
       configurations.
     - High
     - A ``[[crossing]]`` entry of scheme ``other`` for both resets in the
       mode ``shift``, with the reason that the tester holds them high
       through shift and capture, in ``signoff/wasp_sse_common.toml``. The
       shift constraints' reset comment covers capture.
     - The ``crossings`` check of every configuration (run 032, and the
       release run).
   * - R7-2
     - The change times 9,350 (7,999) more endpoints in ``shift`` and
       changes the count of exceptions, so sign-off's ``record`` check
       fails against release 1.6's row in ``runs/signoff.csv``.
     - High
     - A whole recorded sign-off of all three configurations with the new
       constraints, and the shift views rebuilt.
     - The recorded run and the release run of release 1.7.
   * - R7-3
     - The timing takes ``pclk`` in phase with ``clk`` and counts the
       ``scan_en`` budget from the mean ``clk`` arrival, but the
       integration notes told the tester nothing of either, listed
       ``scan_en`` as static, and described the shift bench's ``pclk`` a
       quarter period late. With ``pclk`` 2.5 ns late, ``scan_en`` misses
       setup at the ``pclk`` scan flops by 2.6 ns; a tester that changes
       ``scan_en`` at the ``clk`` pin's edge misses hold by about 200 ps at
       FF.
     - Medium
     - The integration notes give the waveform: both clocks' rising edges
       together at the pins, and ``scan_en`` changed between 0.4 and
       4.7 ns after a rising edge of ``clk`` at its pin. The interface
       lists ``scan_en`` on ``clk``. The shift bench is a zero-delay
       simulation whose ``pclk`` offset is its own.
     - Run 032 gives the margins at both corners; integration notes,
       section Scan.
   * - R7-4
     - One clock per capture keeps the crossings sound, but only the plan
       said so. With both clocks in one capture (the four hold false
       paths of the crossings removed), ``held_address[0]`` to
       ``address[0]`` misses hold by 185 ps and ``request_toggle`` to the
       request synchronizer by 170 ps at FF.
     - Medium
     - The integration notes give the capture procedure: ``clk`` alone for
       chains 0 to 14, ``pclk`` alone for chain 15, never both, resets held
       high, and the pattern generator's clock constraint to match.
     - Run 032 records the both-clock timing as the reason.
   * - R7-5
     - The plan claimed that no capture cycle was timed before. The scan
       flop's data checks carry no condition on its enable, so release
       1.6's shift mode already timed every data path at 100 MHz; only the
       scan enable pins were untimed. The check's worst capture path was
       a crossing's bound of 1,000 ps, not a path at the tester's clock.
     - Low
     - The plan and the record say what is new: the 9,350 (7,999) scan
       enable pins. The check also reports the worst capture path from a
       register to a register of the same clock.
     - ``make mode-timing`` (``scan`` lines), run 032.
   * - R7-6
     - The plan called the compare points that sign-off's RTL equivalence
       leaves to random cycles the lanes' products. They are 533 in
       ``wasp_sse`` and 401 in ``wasp_sse16``, of which 195 and 129 are
       lane product bits. The rest are SEC-DED decoder data and flags,
       mask products, gate unit terms and one CSR bit.
     - Medium
     - The record and the documents give the true counts and name what
       the project's proof covers and what stays on random cycles, as an
       open item with its reason.
     - ``make product-proof``, the release run's ``rtl`` notes.
   * - R7-7
     - Both products' benches already have 12 runs, the most that
       sign-off allows, at about 36 s of the 40 s bar. Saturating both
       ECC counters needs at least 10,923 (16,384) cycles of erroneous
       reads each.
     - Medium
     - The new tests fold into existing runs, and the bench's time is
       measured in both products.
     - Sign-off's ``bench`` check in both products.
   * - R7-8
     - The scan timing check passed a layout with a spare gate's input on
       ``scan_en`` and a spare flop's data on a functional net. It took
       every spare as tied without looking, ignored registers without a
       scan enable, and had no failing case but the old constraints.
     - Medium
     - The check fails when ``scan_en`` reaches any other pin or passes an
       inverter, when a spare's input (a spare flop's clock aside) is not
       on a tie cell, when a register is neither scan flop nor clock gate,
       and when an enable is not reached. ``make scan-timing-bad`` plants
       each fault in the final layout, and the old constraints.
     - ``make scan-timing-bad`` in both products' project checks.
   * - R7-9
     - The SoC gets no view of ``scan_en``: both timing models are written
       from the functional constraints, where it is held at 0, yet the
       scan enable has 22.4 ps (``wasp_sse16``) and 30.6 ps
       (``wasp_sse``) of hold at FF.
     - Medium
     - The integration notes give the ``scan_en`` window in numbers at
       both corners, from run 032. No test-mode timing model is written.
     - Run 032; integration notes, section Scan.
   * - R7-10
     - The scripts of the slow views and of the model check never set the
       corner's role, so an FF session made from them would carry the
       aging derate, and its check would pass it.
     - Low
     - Every views and check session sets its role, and the FF check's
       failing case includes a model written at FF with the slow role.
     - ``make liberty-check-ff-bad``.
