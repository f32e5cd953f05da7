Release 1.7 revision
====================

Release 1.7 completes the test and formal hand-off of both products,
``wasp_sse`` at its two speed grades and ``wasp_sse16``. The RTL, the
layouts and every target and goal of release 1.6 stay as they are. What
changes is what the block is signed off and checked against: the scan
enable and the capture cycle are timed, the lanes' products are proved on
the synthesized netlists, the bench sees the one control mutant that
survived every earlier release, and the hand-off views gain a timing model
for hold at the fast corner.

The plan
--------

Scan enable and capture
~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.6, ``constraints/func.sdc`` held ``scan_en`` at 0 and
``constraints/shift.sdc`` held it at 1, so its change between shift and
capture was timed in no mode (R4-17). The scan flop's data checks carry no
condition on its enable, so the shift mode already timed every register's
functional input at 100 MHz, but none of the scan enable pins: 9,350 in
``wasp_sse`` and 7,999 in ``wasp_sse16`` (R7-5). Release 1.7 leaves
``scan_en`` free in the mode ``shift``. That one mode then times, at both
corners and under the shift clocks and port budgets of the locked limits:

- ``scan_en`` from its port to the scan enable pin of every scan flop and
  every clock gate, for setup and hold, against the port budget of
  0 to 4.5 ns after the mean arrival of ``clk`` at the registers;
- the shift paths from each flop to the next in its chain;
- the capture cycle with ``test_mode`` high and ``scan_en`` low, which is
  every register's functional input and every clock gate's functional
  enable, at 100 MHz.

No mode is added, so every path stays under a bound of the locked limits.
``test_mode`` stays held at 1 in ``shift`` and at 0 in ``func``, and
``scan_en`` stays held at 0 in ``func``.

The tester runs both clocks in phase at 100 MHz. Both clocks pulse in each
shift cycle, since no chain crosses clocks. Each capture cycle pulses one
clock alone (``clk`` for chains 0 to 14, ``pclk`` for chain 15), so that
the source of every ``clk``/``pclk`` crossing is still while its
destination captures. The crossings keep the bound of 1000 ps without
clock latency and no hold check that they have in both modes. The tester
holds ``rst_n`` and ``presetn`` high through shift and capture, since in
test mode they reach the registers straight through the reset
synchronizers' bypass.

A project check, ``make scan-timing``, times the final layout of each
product at each corner in the mode ``shift`` and reports the worst
``scan_en`` path and the worst capture path, and counts the scan enable
pins that ``scan_en`` reaches and that have both a setup and a hold check
against the scan flops and clock gates of the layout. Spare flops and
gates keep their inputs tied and are counted apart. The check fails if any
scan flop or clock gate is not reached through buffers alone, or is
reached inverted, or has an enable pin without both checks.

The first analysis (run 032) timed release 1.6's final layouts this way.
Every path met at both corners in both products, with ``scan_en`` at
least 22.4 ps over its hold requirement at the fast corner, so no layout
changes. The final DEFs stay those of runs 026 and 030.

The lanes' products
~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence of the RTL with the synthesized netlist leaves some
compare points to random cycles: 533 of 29,157 in ``wasp_sse`` and 401 of
25,088 in ``wasp_sse16`` (run 031). Of these, 195 and 129 are bits of the
lanes' product registers. The others are SEC-DED decoder data and flags,
mask products, gate unit terms and one register bit (R7-6). A new project proof, ``make product-proof``, proves for each
product's synthesized netlist that every lane's product register takes the
signed product of its weight and activation operands, for every operand
pair. ``make product-proof-bad`` must fail on a copy of the netlist with one
product bit changed. A proof that ends without an answer fails.

Verification gaps
~~~~~~~~~~~~~~~~~

- The control mutant that inverts the enable of ``mask_frame`` in
  ``rtl/mask_decode.sv`` has survived since release 1.0 in both products.
  The bench gets a test that sees it at the ports, and a planted copy of
  the mutant must fail the bench in both products.
- Errors of several banks in one cycle add up in ``ECC_COUNT``, and both
  counters saturate at 0xFFFF. The bench gets a test of both, in both
  products, with a planted fault that it must catch.
- ``make sdc-period-check`` reads ``constraints/func.sdc`` without
  ``CORE_PERIOD_PS`` and fails unless it stops at the period (R5-12).
  ``make sdc-period-check-bad`` plants a default period and must fail.

Hold model at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` builds, beside the slow-corner model with aging, a Liberty
model at the fast corner with the derates of sign-off's hold and no aging,
in a session of its own, for each product. The timing model check holds it
against the block's own timing at the fast corner, with a failing case.

README
~~~~~~

The README returns to a short form: the design, one small picture, the
targets against the results of the current release with the run behind
each figure, the releases with their commits, what is closed and open, and
the commands. The narratives of earlier releases move to
``doc/releases.rst`` and the open items, each with its reason, to
``doc/open_items.rst``.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Part
     - Change
     - Check
   * - ``constraints/shift.sdc``
     - ``scan_en`` left free, so the mode ``shift`` covers capture and the
       change of ``scan_en``. Comments on the tester's clocks, one clock a
       capture and the resets held high.
     - Sign-off's timing checks of the mode at SS, TT and FF
   * - ``signoff/wasp_sse_common.toml``
     - A reset crossing of scheme ``other`` for the mode ``shift`` (R7-1).
     - Sign-off's ``crossings``
   * - ``scripts/scan_checks.tcl``, ``scan_timing.tcl``,
       ``scan_structure_bad.tcl``
     - The scan structure and timing check in ``make mode-timing``, and its
       failing cases.
     - ``make scan-timing-bad``
   * - ``scripts/register_proof.py``, ``tests/formal/register_references.v``
     - Proofs of the lane products, mask bytes, SEC-DED decoders and
       encoded weight word on each product's synthesized netlist.
     - ``make product-proof-bad``, ``ecc-proof-bad``
   * - ``tb/wasp_sse_tb.sv``
     - The weights run counts errors of several banks in one cycle and
       drives both counters into saturation.
     - ``make ecc-count-bad``, three new sign-off faults
   * - ``scripts/check_sdc_period.tcl``
     - The period check of the functional constraints (R5-12).
     - ``make sdc-period-check-bad``
   * - ``flow/stages/views_ff.tcl``, ``scripts/check_liberty.*``
     - The FF timing model of each product, and the model check at the
       model's own corner over every port.
     - ``make liberty-check-ff-bad``
   * - ``Makefile``
     - Continuous integration runs the proofs, ``make signoff`` runs the
       two products side by side.
     -

The RTL, the flow's layout scripts and settings, the floorplans and every
goal of the three configurations are release 1.6's. Nothing of the
specification's targets changed.

Scan enable and capture
~~~~~~~~~~~~~~~~~~~~~~~

Run 032 timed the mode ``shift`` with ``scan_en`` free on release 1.6's
layouts of both products. Every scan flop and clock gate takes its enable
from ``scan_en`` through buffers alone, and every enable pin now has a
setup and a hold check, where release 1.6's constraints timed none.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``wasp_sse`` SS
     - ``wasp_sse`` FF
     - ``wasp_sse16`` SS
     - ``wasp_sse16`` FF
   * - Scan enable pins timed, of scan flops and clock gates
     - 9,350 of 9,228 + 122
     - 9,350
     - 7,999 of 7,907 + 92
     - 7,999
   * - Worst ``scan_en`` setup slack
     - 4,452.1
     - 4,900.6
     - 4,668.6
     - 5,016.4
   * - Worst ``scan_en`` hold slack
     - 47.0
     - 30.6
     - 35.0
     - 22.4
   * - Worst capture setup slack, register to register in one clock
     - 9,107.7
     - 9,489.7
     - 9,026.6
     - 9,460.6
   * - Worst capture hold slack
     - 13.8
     - 7.9
     - 20.9
     - 6.8

No layout changed, so the final DEFs stay those of runs 026 and 030. The
integration notes (section Scan) give the tester's procedure and the
``scan_en`` window, and the interface lists ``scan_en`` on ``clk``.

Compare points
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Compare points of sign-off's RTL equivalence (run 033)
     - ``wasp_sse_fast``
     - ``wasp_sse``
     - ``wasp_sse16``
   * - All
     - 29,157
     - 29,157
     - 25,088
   * - Left to random cycles by sign-off
     - 533
     - 636
     - 470
   * - Of these, proved by ``make product-proof`` (lane products, mask
       bytes)
     - 252
     - 352
     - 254
   * - Proved by ``make ecc-proof`` (SEC-DED decoders, weight word)
     - 205
     - 208
     - 140
   * - Still on random cycles (gate unit's 16-bit products)
     - 76
     - 76
     - 76

Sign-off gives each compare point a bounded time, so the points that it
leaves undecided vary from run to run on the same netlist (run 031 left 533
and 401). The project's proofs cover every register of the groups that
appear, so every undecided point but the gate unit's 76 is proved in each
run.

The product proof covers all 384 (256) bits of the lane product registers
and 64 mask byte bits, not only those that sign-off left undecided. Each
bit is proved for every operand value by a BDD of the mismatch, and an
undecided bit, a time-out or a missing register fails the proof. The proofs
take 72 s and 78 s for the products, 15 s and 13 s for the ECC registers.
The flow's equivalence of the placed netlist with the RTL, which must end
with an answer, passed for both products, but it proves outputs and memory
pins with the registers free, so the 76 gate unit points stay an open item.

Bench
~~~~~

The weights run of both products now plants errors in every bank in the
same cycle and checks that ``ECC_COUNT`` adds them exactly, then drives
both counters over 0xFFFF in steps of two and checks that they hold there,
also after a ``WDATA`` read of an error. ``tb/README.rst`` (section Errors
of several banks) gives the words and counts. The three counter faults
(one error a cycle, a wrap, saturation only at 0xFFFF) stand in sign-off's
faults of both products and in ``make ecc-count-bad``. Release 1.6's
weights run passed two of them.

FF timing model
~~~~~~~~~~~~~~~

``make views`` writes ``DESIGN_ff.lib`` for each product in a session with
the fast corner alone, from the views' constraints in the fast role (OCV
and SRAM derates, no aging), and times its clock-to-output arcs and clock
tree paths again there, since the model writer left the early arcs up to
20 ps late. The timing model check now takes the model's corner, and times
every port but the clocks and the resets late and early, with an ideal
clock edge and again at 40 ps and 40 fF. Both products' FF models agree
with the block within 1% or 2 ps on 744 port paths. ``make
liberty-check-ff-bad`` shows the check failing on a model without an early
clock-to-output arc, with a hold arc 20 ps low, and on a model written at
FF with the slow role, which fails 404 and 412 of 760 paths by 7 to 15 ps.

Review
------

One plan review, before the constraint change landed, gave R7-1 to R7-10
(Wasp-SSE design review, section Findings of the release 1.7 plan review).
Two were High: the reset crossings that the capture mode brings to
sign-off's crossing search, and the record that the change moves. Both were
fixed before the record. The scan check gained the failing cases that the
review's planted layout showed it lacked.

Records
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 032
     - The mode ``shift`` with ``scan_en`` free on release 1.6's layouts:
       every enable pin timed, every path met, no layout change; the
       both-clock capture that gives the one-clock rule
   * - 033
     - The recorded sign-off of all three configurations with the new
       constraints and bench
   * - 034
     - The release run from a clean checkout

Release run
-----------

Run 034 checked out the release commit (7aeff5d) clean, with ``build/``
empty, and ran ``make signoff SIGNOFF_FLAGS=--release``, which now builds
and signs off the two products side by side. It gave SIGNOFF PASS with the
release bars for ``wasp_sse_fast`` (30 checks), ``wasp_sse`` (31) and
``wasp_sse16`` (30), with the 12 goals and 17 recorded figures of each and
the 12 planted faults of both products, every project check of both
products passed, and it ended with exit 0 after 115 minutes (run 034). The
final DEFs are byte for byte those of runs 026 and 030. Continuous
integration passed on the release commit beside it.

What stays open
---------------

- The ``mask_frame`` control mutant still survives in both products. The
  mask stage register takes a new frame only with a mask result, and the
  sequencer reads ``mask_frame`` only with the last result group of a mask
  step, whose groups come in two runs of one frame, so at that read the
  mutant holds the design's frame. No input at the ports can show it, so no
  test can, and sign-off's bench rules keep a bench from reading the
  register inside the design. ``make mask-frame-proof``, added after the
  release commit, proves the mutant equivalent at the ports of the
  sequencer, operand buffer, gate unit and mask unit in both products (run
  035, 86 and 56 minutes), and finds a counterexample for a mask stage stuck
  at frame 0. It is not among the release run's checks because of its time.
- The gate unit's 76 compare points rest on sign-off's random cycles.
- No test-mode timing model carries ``scan_en``, whose window the
  integration notes give in numbers.
- The reset crossings of the mode ``shift`` are of scheme ``other``, taken
  on their reason.
- The other open items stand as ``doc/open_items.rst`` lists them.
