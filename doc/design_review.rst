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
     - A core-ready level gates ``in_ready`` and APB. Only the state banks
       are filled after a core reset, and the weight banks only on command.
     - ``reset_core``: a sample offered during reset and the fill, and a
       transfer in the first cycle after the fill.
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
       outcome of each meeting. The edge at which a write lands is not seen
       at the ports, so a design that dropped the error of that cycle would
       pass too (see tb/README.rst).
   * - E-6
     - A stored single error is read many times per chunk, so after each
       clear ``STATUS.SINGLE`` and ``irq`` return within a chunk.
     - Medium
     - Documented for the interrupt handler, which clears ``IRQ_ENABLE[1]``
       before ``ECC_COUNT`` and rewrites the word while stopped. No address
       capture is added, because the change does not ask for one.
     - Interface document, section Error reporting. Not tested.
   * - E-7
     - A write of ``IRQ_ENABLE`` or ``ECC_COUNT`` cut off by ``presetn`` had
       no stated outcome.
     - Low
     - A row in section Where requests meet states that it takes effect only
       if it has reached the ``clk`` domain, so software reads it back.
     - Not tested for these registers. ``reset_in_transfer`` covers the
       same cut for ``WDATA``.
   * - E-8
     - Rerouting neighbours in the ECO stage could break the reserved M7
       bands or the clock trunk layers.
     - Low
     - The stage routes with the flow's layer settings and trunk rules, and
       the ECO layout gets the clock trunk check and the abstract check.
     - ``make eco-checks`` (clock layers, abstract bands).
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
