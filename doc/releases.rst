Wasp-SSE releases
=================

Wasp-SSE is released as the flat ASAP7 block ``wasp_sse`` and, from release
1.6, as its 16-lane derivative ``wasp_sse16``. Each release is one commit,
which the README names. Its release run rebuilt every result from a clean
checkout of that commit and signed it off with the release bars.

Release 1.0
-----------

Release 1.0 is commit 3dd1950. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every result and ran
the whole sign-off with the release bars, which ended SIGNOFF PASS with 29
checks passed, the lock among them (run 010), and every project check after
it passed. Its figures equal those that the whole sign-off of run 008
recorded in `runs/signoff.csv <../runs/signoff.csv>`__ (which holds release
1.2's figures from run 013 on), and continuous integration passed on the
commit. The block is signed off, and `signoff/pending
<../signoff/pending>`__ is empty. An earlier release run on commit 42f85d5
(run 009) passed too; the release commit adds the Vt mix check to the
project's own checks.

Release 1.1
-----------

Release 1.1 adds bit 1 of ``IRQ_ENABLE``, which raises ``irq`` on corrected
single errors in weight words (`interface.rst <interface.rst>`__, section
Error reporting). It was made as an ECO on release 1.0's final database, as
`release_1_1.rst <release_1_1.rst>`__ describes, with its RTL, model and
testbench changes as patches applied to a copy of the sources and a
sign-off configuration of its own with a ``[frozen]`` table against release
1.0.

Release 1.1 is commit 512cf61. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both releases and
gave SIGNOFF PASS for each configuration, 29 checks for release 1.0 and 31
for release 1.1 with its frozen checks, goals and planted fault, and every
project check passed on both layouts (run 012). The figures equal those
that run 011 recorded, and continuous integration passed on the commit.

Release 1.2
-----------

Release 1.2 is a new base layout of the same block, as `release_1_2.rst
<release_1_2.rst>`__ describes. The IRQ_ENABLE bit 1 change of release 1.1
stands in ``rtl/``, ``tb/`` and ``model/``, and the testbench equals the
locked copy. 44 clusters of spare cells (1.7% of the cell area,
`physical.rst <physical.rst>`__, section Spare cells) let a later change be
made in the metal layers alone, and ``make views`` lists them in
``wasp_sse_spares.csv``. The clock tree is shorter: the register latency at
SS fell from 458 ps to 398.6 ps and the skew from 65.7 ps to 43.3 ps, with
no timing margin given away. Ports, pins, pin order and outline are release
1.1's: the floorplan takes every signal pin from
`signoff/start/release_1_1_footprint.def
<../signoff/start/release_1_1_footprint.def>`__, which
``scripts/footprint_start.py`` cut from release 1.1's final DEF, and
sign-off's frozen check compares them with it. That file keeps the ten SRAM
macros as well as the die area, rows and pins, because sign-off stops on a
start that holds no cell ("start.v holds no cell"); the frozen check does
not compare them.

Release 1.2 is commit 987708a. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every result and
gave SIGNOFF PASS with the release bars (30 checks, the frozen footprint,
the goals and the record among them), the figures and the final DEF equal
to those of run 013, and every project check passed (run 014, 31 minutes).
Continuous integration passed on the commit.

Release 1.3
-----------

Release 1.3 makes bits 2 (``DOUBLE``) and 3 (``SINGLE``) of ``STATUS``
write-1-to-clear, so that a handler for one kind of error no longer clears
the other (`interface.rst <interface.rst>`__, section Error reporting). In
releases 1.0 to 1.2 the only clear is a write of ``ECC_COUNT``, which clears
both sticky bits and both counts, so a double error that arrives while a
single-error handler runs can be lost. The change was made as
`release_1_3.rst <release_1_3.rst>`__ describes: the RTL, model and
testbench changes were patches applied to a copy of the sources, and
``rtl/``, ``tb/`` and ``model/`` stayed release 1.2's. The changed logic was
mapped onto ten spare cells of release 1.2, and only the 22 nets that it
touches were routed, on M2 to M4, with every other wire held as it was. The
release's own sign-off configuration froze the base layers, the clock tree,
the footprint and every layer from V4 up against release 1.2's final DEF:
0 cells added, removed, moved or resized, and 32 nets differ, the tie nets
of the used spares among them. Eight planted faults, release 1.2's register
block among them, each failed the bench. `status_clear.png
<status_clear.png>`__ shows the wires that release 1.3 changed over release
1.2's register block (run 015).

Release 1.3 is commit af0e1ec. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.2, made
the change on it, and gave SIGNOFF PASS with the release bars for both
configurations (30 checks for release 1.2 and 31 for release 1.3, with its
frozen layers, goals, eight planted faults and record), and every project
check passed (run 016, 68 minutes). The final DEFs and figures equal those
of run 015.

``signoff`` counts a cell none of whose pins is on a net as removed. The tie
cell of each used spare therefore keeps its output on its own net, with no
load and no wire, which is electrically the open output that the change
asks for.

Release 1.4
-----------

Release 1.4 is a new base layout of release 1.3's function, with release
1.1's footprint and release 1.2's 44 spare clusters, that takes back the
area and power that release 1.2's layout spent on repair (`release_1_4.rst
<release_1_4.rst>`__). A growth and power analysis of release 1.2's layout
came first (run 017, ``make growth-analysis power-analysis``): setup repair
at placement had added 19,132 cells, rebuilt 1,677 cones of logic and
swapped 30,441 cells to another threshold voltage, most on paths that met;
the core reset's tree of synthesis served registers of every column from
each buffer; and the 1,938 registers on the free clock took 2.34 mW, 801 of
them the gate unit's data registers, whose valid bits are set in 4.2% of the
workload's cycles. The fixes answer those rows: trees of synthesis rebuilt
by location after the first placement, synthesis run a second time on the
first pass's floorplan, setup repair at placement without cone rebuilding
or threshold swaps, each lane's own start-flag register and clock gates on
the gate unit's stages (the two RTL changes), an SLVT clock trunk, and the
tap padding trimmed to the narrowest band of register latency. Run 018
gives every attempt, those not kept among them, and the design review's
R4-1 to R4-18 the plan review's findings.

Against release 1.2, release 1.4 has 60,854 placed cells instead of 72,714
(goal: at most 61,000), 9,061.4 um2 instead of 9,877.6 (at most 9,300),
78.01 mW instead of 80.0 (at most 79.0), 8.9% SLVT instead of 11.0%, setup
+25.4 ps (at least +20), hold +6.4 ps at SS and +3.6 ps at FF (at least
+3), a register latency of 368.8 ps (at most 400) and a skew of 40.1 ps (at
most 45), all in sign-off's figures of run 022. The footprint is frozen
against release 1.1's, so the SoC's floorplan, the abstract and the pins do
not change; the timing model's figures and the power do, as the
integration notes give. ``STATUS`` behaves as in release 1.3.

Release 1.4 is commit 8c2c8bf. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every result and
gave SIGNOFF PASS with the release bars (31 checks, the 12 goals, the eight
planted faults of the ``STATUS`` clear, the frozen footprint and the record
among them), the figures equal to those of run 022, and every project check
passed (run 023, 40 minutes); the final DEF is byte for byte run 022's.
Later commits change documents and records only. Continuous integration
(``.ci/run`` on a clean checkout with an empty ``HOME``) passed on the
landing commit.

Release 1.5
-----------

Release 1.5 adds a 1.1 GHz speed grade for the SoC's premium variant
(`release_1_5.rst <release_1_5.rst>`__). It is a new base layout of release
1.4's function on release 1.1's footprint, with the plan's 44 spare
clusters, closed with ``clk`` at 0.909 ns at SS and everything else of the
specification unchanged, and the same layout is signed off at 1.0 GHz.
``constraints/func.sdc`` takes the period from ``CORE_PERIOD_PS`` (909 or
1000, no default); `signoff/wasp_sse_fast.toml
<../signoff/wasp_sse_fast.toml>`__ (1.1 GHz) and `signoff/wasp_sse.toml
<../signoff/wasp_sse.toml>`__ (1.0 GHz) each include their locked limits and
the shared `signoff/wasp_sse_layout.toml <../signoff/wasp_sse_layout.toml>`__.

Release 1.4's layout at 909 ps missed setup by 65.6 ps on 493 endpoints
(run 024, ``make period-analysis``); half of the failing paths ran from a
lane's start flag through a 32-bit ripple of full adders. The fixes: the
start flag selects after the lane adder, which is a kept module of its own
with a carry-selected high half (``rtl/mac_lane_adder.sv``, proved equal to
the plain sum by ``make adder-proof``); synthesis aims at 94% of the period;
the routed repair rounds repair setup to 15 ps and hold to 5 ps; and the
tree stage splits a long net behind a clock gate. Run 025 gives every
attempt, the one not kept among them, and the design review's R5-1 to R5-18
the plan review's findings.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (goal)
     - 1.0 GHz (goal)
     - Release 1.4 at 1.0 GHz
   * - Setup in func at SS
     - +18.1 ps (at least +10)
     - +109.1 ps (at least +20)
     - +25.4 ps
   * - Hold at FF
     - +4.4 ps (at least +3)
     - +4.4 ps (at least +3)
     - +3.6 ps
   * - Register latency, skew at SS
     - 360.6 ps, 41.3 ps (at most 400, 45)
     - the same
     - 368.8 ps, 40.1 ps
   * - Power on the workload
     - 81.89 mW (at most 88.0)
     - 78.21 mW (at most 80.0)
     - 78.01 mW
   * - Placed cells, cell area
     - 62,102, 9,284.4 um2 (at most 72,714, 9,878)
     - the same
     - 60,854, 9,061.4 um2
   * - SLVT
     - 10.3% (at most 28%)
     - the same
     - 8.9%

All figures are sign-off's, from run 026. The grade costs 1,248 cells and
223 um2 over release 1.4 (449 from synthesis, 855 from slew repair at
placement, no register added), 0.20 mW at 1.0 GHz, and 3.68 mW more at 1.1
GHz, which the faster clock explains. The footprint is frozen against
release 1.1's; the views carry the functional constraints of each grade
(``wasp_sse_func.sdc``, ``wasp_sse_func_fast.sdc``), and one timing model
serves both, as the integration notes give.

Release 1.5 is commit b77a054. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every result and
gave SIGNOFF PASS with the release bars for both configurations (30 and 31
checks, the 12 goals of each, the nine planted faults, the frozen footprint
and the record among them), the figures equal to those of run 026, and
every project check passed (run 027, 68 minutes); the final DEF is byte for
byte run 026's. Later commits change documents and records only.
Continuous integration (``.ci/run`` on a clean checkout with an empty
``HOME``) passed on the release commit and on the landing commit.

Release 1.6
-----------

Release 1.6 adds Wasp-SSE 16, the derivative for the SoC's entry variant
(`release_1_6.rst <release_1_6.rst>`__): the same engine at ``LANES = 16``,
with 16 lanes in four groups, four weight banks, the same four state banks
and a hidden size of 16, as the hard macro ``wasp_sse16`` with every target
of the specification at 1.0 GHz. One set of RTL builds both products: the
define ``WASP_SSE16`` sets the lane count and the top's name, and every
size follows from it. The bench, the model's cases (``tests/cases/lanes16``)
and the flow serve both; ``make ... PRODUCT=wasp_sse16`` builds the
derivative into ``build/flow16`` from the settings in `flow/products
<../flow/products>`__, and `signoff/wasp_sse16.toml
<../signoff/wasp_sse16.toml>`__ signs it off. The 24-lane block is rebuilt
by the same scripts, with a final DEF byte for byte release 1.5's (run 029),
so release 1.5's two grades stand as they were.

The plan and its estimates came before any layout. The outline follows from
52% of the first synthesis (run 028): with both state stacks of the 24-lane
plan the die would be only 1.33 times as wide as high, so two state banks
stand alone at the north edge, which gives 242.352 x 171.180 um (1.416).
Four layout attempts (run 029) split the hub into three regions and gave it
one clock spine. The plan review's R6-1 to R6-7 found, among others, four
planted faults that the register block's change had broken and a repair
margin below the derivative's goal. The bench gained two checks that also
hold for the 24-lane block (each bank's decoder, the stop behind a held
output), and its hidden-loop assertion now counts from the lanes' own
accumulate (R5-9). ``make adder-check`` holds each product's netlist to a
kept lane adder (R5-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse16`` (goal)
     - Estimate before layout
   * - Setup in func at SS, 1.0 GHz
     - +33.7 ps (at least +20)
     -
   * - Hold at FF
     - +6.0 ps (at least +3)
     -
   * - Register latency, skew at SS
     - 328.5 ps, 31.7 ps (at most 400, 45)
     -
   * - Placed cells
     - 52,741 (at most 54,740)
     - 52,133
   * - Cell area
     - 7,839.1 um2 (at most 8,255)
     - 7,862.1 um2
   * - Power on the workload
     - 63.47 mW (at most 67.5)
     - 64.32 mW
   * - Die
     - 242.352 x 171.180 um, 41,486 um2, 1.416 (within 1% of the outline at
       RTL freeze; 1.35 to 1.45)
     -
   * - SLVT
     - 8.7% (at most 28%)
     -
   * - Cycles a frame
     - 1,495 (at most 2,048)
     - 1,481 of passes

All figures are sign-off's, from run 030.

Release 1.6 is commit 1663f1c. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both products and
gave SIGNOFF PASS with the release bars for ``wasp_sse_fast`` (30 checks),
``wasp_sse`` (31) and ``wasp_sse16`` (30), with the 12 goals and the record
of each and the nine planted faults of both products among them, and every
project check of both products passed (run 031, 105 minutes). The final
DEFs are byte for byte those of runs 026 and 030. Later commits change
documents and records only. Continuous integration (``.ci/run`` on a clean
checkout with an empty ``HOME``) passed on the release commit in 20
minutes, beside the release run, and on the landing commit.

Release 1.7
-----------

Release 1.7 completes the test and formal hand-off of both products
(`release_1_7.rst <release_1_7.rst>`__). The RTL and both layouts are
release 1.6's, with final DEFs byte for byte those of runs 026 and 030.
``constraints/shift.sdc`` leaves ``scan_en`` free, so the mode ``shift``
times the shift, the capture cycle and ``scan_en`` at every scan flop and
clock gate (9,350 and 7,999 enable pins, none of them timed before), at
both corners (run 032). The tester captures with one clock a capture, which
the integration notes give with the ``scan_en`` window. ``make
product-proof`` and ``make ecc-proof`` prove the lane products, mask bytes,
SEC-DED decoders and encoded weight word on each product's synthesized
netlist, which covers every compare point that sign-off leaves to random
cycles but the gate unit's 76. The weights run tests errors of several banks
in one cycle and both counters in saturation, with three new planted
faults. ``make views`` adds a Liberty model at FF for hold, held by its own
check. The plan review's R7-1 to R7-10 found, among others, the reset
crossings of the capture mode and a scan check that passed untied spares.

Release 1.7 is commit 7aeff5d. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both products and
gave SIGNOFF PASS with the release bars for ``wasp_sse_fast``, ``wasp_sse``
and ``wasp_sse16``, and every project check of both products passed (run
034). Later commits change documents and records, and add ``make
mask-frame-proof``, which proves the ``mask_frame`` survivor equivalent at
the ports and runs outside the project checks (run 035).

Release 1.8
-----------

Release 1.8 closes ``in_ready`` in every cycle in which the core reset is
asserted, so that the input port takes no sample at the edge at which the
reset acts (`release_1_8.rst <release_1_8.rst>`__). The RTL change is one
term, and both products were laid out again from synthesis with it, on
``wasp_sse``'s frozen footprint and ``wasp_sse16``'s outline. The bench's
``reset_core`` run offers a sample at each of the first five edges after
``rst_n`` falls, with the output held, and failed on release 1.7's RTL.
The first layouts (run 036) decided two changes of the flow: the routed
repair rounds and the extraction read the constraints after the
parasitics, since the port budgets' reference register was picked on
unextracted wires and the flow read the ``in_valid`` budget 9.6 ps easier
than sign-off, and the timing models' input arcs are aligned with the
block's own worst paths, since the model writer wrote ``in_valid``'s hold
5 ps pessimistic. The interface document closes twelve gaps and corrects
the outcome of a ``WDATA`` read cut off by ``presetn``.

Release 1.8 is commit 2bd17a7. From a clean checkout of it, with
``build/`` empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both
products and gave SIGNOFF PASS with the release bars for
``wasp_sse_fast``, ``wasp_sse`` and ``wasp_sse16``, and every project check
of both products passed (run 038).

Release 1.9
-----------

Release 1.9 holds every pin on a clock path of both products within the
constraints' limit of 50 ps of slew, which sign-off's electrical check does
not apply, and adds the project's own check of that limit
(`release_1_9.rst <release_1_9.rst>`__). On release 1.8's layouts the check
found 37 pins of ``wasp_sse`` and 37 of ``wasp_sse16`` over it at SS, up to
64.1 ps, all on the first net below a clock gate or a largest tree buffer
(run 039). The clock tree stage now splits a slow clock net whose driver
can't grow, together with every net of its level; ``wasp_sse`` keeps the
tree builder's root buffer behind each clock gate and ``wasp_sse16``
builds its taps' trees again over the mended gated trees;
``wasp_sse16``'s SRAM branch gets a relay; and the routed repair rounds
repair slew without margin and the hold of ``scan_en`` as the mode
``shift`` times it. The RTL, synthesis, placement, pins and outlines are
release 1.8's.

Release 1.9 is commit 253c401. From a clean checkout of it, with
``build/`` empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both
products, with final DEFs byte for byte those of the record run 040, and
gave SIGNOFF PASS with the release bars for ``wasp_sse_fast``, ``wasp_sse``
and ``wasp_sse16``, and every project check of both products passed, the
clock-path slew checks among them (run 041).

Building an earlier release
---------------------------

Every release is built from its own commit: ``git checkout`` 3dd1950 (1.0),
512cf61 (1.1), 987708a (1.2), af0e1ec (1.3), 8c2c8bf (1.4), b77a054
(1.5), 1663f1c (1.6), 7aeff5d (1.7), 2bd17a7 (1.8) or 253c401 (1.9), then ``make
signoff`` with ``build/`` empty. At 8c2c8bf this builds
release 1.4's layout at 1.0 GHz and signs off its one configuration. At
af0e1ec this builds release 1.2, makes the change on it and signs off both.

Since commit 55ac24b the main line holds release 1.3's function. The
changes of releases 1.1 and 1.3 are part of ``rtl/``, ``tb/`` and
``model/``, and the testbench equals the locked copy. The patches, make
fragments and sign-off configurations of both changes are gone. The eight
planted faults of release 1.3 are faults of `signoff/wasp_sse.toml
<../signoff/wasp_sse.toml>`__, in ``tests/faults/status_*.patch``. The
procedures of release 1.1's ECO stage and of release 1.3's metal-only
routing (``metal_route.tcl``, ``metal_final.tcl``) stay in `flow/eco
<../flow/eco>`__, and the scripts of the change in ``scripts/``, outside
the build and continuous integration; they run at the release commits
512cf61 and af0e1ec. On the main line ``make signoff`` builds both
products of release 1.9 and signs off ``wasp_sse`` at both grades and
``wasp_sse16``.

Results of each release
-----------------------

Release 1.0's figures come from run 010, release 1.1's from run 011 (which
run 012 repeated exactly), release 1.2's from run 013 (which run 014
repeated), release 1.3's from run 015 (which run 016 repeated), release
1.4's from run 022 (which run 023 repeated), and release 1.5's from run 026
(which run 027 repeated), at 1.1 GHz and, where it differs, at 1.0 GHz.
Release 1.6 keeps release 1.5's 24-lane layout and adds ``wasp_sse16``,
whose figures come from run 030 (which run 031 repeated). Release 1.7 keeps
both layouts. Release 1.8 lays both products out again, and its figures
come from run 037 (which run 038 repeated). Release 1.9 builds the clock
trees and routing of both products again, and its figures come from run
040, with the IR drop, DRC, LVS and coverage of run 041, which repeated
run 040's layouts byte for byte. Until release 1.8 "no violation" in the
row Transition is sign-off's electrical check, which does not apply the
constraints' 50 ps limit on clock paths: release 1.8's layouts had 37
(``wasp_sse``) and 37 (``wasp_sse16``) clock-path pins over it at SS
(run 039), and the earlier layouts were not measured. Timing and power
figures rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0 (run 010)
     - Release 1.1 (run 011)
     - Release 1.2 (run 013)
     - Release 1.3 (run 015)
     - Release 1.4 (run 022)
     - Release 1.5 (run 026)
     - Wasp-SSE 16, release 1.6 (run 030)
     - Release 1.8 (run 037)
     - Wasp-SSE 16, release 1.8 (run 037)
     - Release 1.9 (run 040)
     - Wasp-SSE 16, release 1.9 (run 040)
   * - Core clock
     - 1.0 GHz, and 1.1 GHz from release 1.5, at SS (0.63 V, 100 C), 4%
       aging as a factor on 5% OCV, 30 ps setup uncertainty
     - setup slack +17.6 ps
     - +16.2 ps
     - +23.5 ps (goal: at least +16 ps)
     - +23.5 ps
     - +25.4 ps (goal: at least +20 ps)
     - +18.1 ps at 1.1 GHz (goal: at least +10 ps), +109.1 ps at 1.0 GHz
       (goal: at least +20 ps)
     - 1.0 GHz: +33.7 ps (goal: at least +20 ps)
     - +17.9 ps at 1.1 GHz (goal: at least +10 ps), +108.9 ps at 1.0 GHz
       (goal: at least +20 ps)
     - 1.0 GHz: +27.3 ps (goal: at least +20 ps)
     - +18.0 ps at 1.1 GHz (goal: at least +10 ps), +109.0 ps at 1.0 GHz
       (goal: at least +20 ps)
     - 1.0 GHz: +31.3 ps (goal: at least +20 ps)
   * - Hold
     - met at SS and FF in every mode, 8 ps uncertainty
     - +3.4 ps at SS, +4.4 ps at FF
     - +3.4 ps at SS, +4.4 ps at FF
     - +13.5 ps at SS, +5.0 ps at FF (goal: at least +3 ps)
     - +13.5 ps at SS, +4.9 ps at FF
     - +6.4 ps at SS, +3.6 ps at FF (goal: at least +3 ps)
     - +14.4 ps at SS, +4.4 ps at FF (goal: at least +3 ps)
     - +16.7 ps at SS, +6.0 ps at FF (goal: at least +3 ps)
     - +11.1 ps at SS, +5.8 ps at FF (goal: at least +3 ps)
     - +14.9 ps at SS, +6.2 ps at FF (goal: at least +3 ps)
     - +20.5 ps at SS, +5.5 ps at FF (goal: at least +3 ps)
     - +18.1 ps at SS, +5.8 ps at FF (goal: at least +3 ps)
   * - APB clock
     - 100 MHz, asynchronous
     - met, crossings bounded and listed
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
   * - Scan shift
     - 100 MHz on 16 chains
     - setup slack +648 ps; 16 chains shift through in simulation
     - the same, chain 10 one flop longer
     - +652 ps; 16 chains shift through
     - +651 ps; 16 chains shift through the changed netlist
     - +618 ps; 16 chains shift through
     - +640 ps; 16 chains shift through
     - +655 ps; 16 chains shift through
     - +406 ps; 16 chains shift through
     - +307 ps; 16 chains shift through
     - +386 ps; 16 chains shift through
     - +298 ps; 16 chains shift through
   * - Transition
     - 80 ps data, 50 ps clock at SS
     - no violation; clock slew 21.6 ps at TT
     - the same
     - no violation; 21.9 ps
     - no violation
     - no violation; 28.7 ps
     - no violation; 30.1 ps
     - no violation; 41.6 ps
     - no violation; 35.6 ps
     - no violation; 37.5 ps
     - no data violation; clock paths at most 43.10 ps at SS (project check)
     - no data violation; clock paths at most 39.12 ps at SS (project check)
   * - Clock latency
     - register latency at SS at most 400 ps (release 1.2)
     - 458.0 ps
     - the same
     - 398.6 ps
     - 398.6 ps (clock tree frozen)
     - 368.8 ps
     - 360.6 ps
     - 328.5 ps (goal: at most 400 ps)
     - 366.4 ps
     - 327.1 ps (goal: at most 400 ps)
     - 382.1 ps
     - 342.7 ps (goal: at most 400 ps)
   * - Clock skew
     - port registers within 50 ps of the mean; all registers at most 45 ps
       at SS (release 1.2)
     - 23 ps; 65.7 ps over all registers at SS
     - the same
     - 11.8 ps; 43.3 ps
     - 11.8 ps; 43.3 ps
     - 18.3 ps; 40.1 ps
     - 17.1 ps; 41.3 ps
     - 16.3 ps; 31.7 ps (goal: at most 45 ps)
     - 25.7 ps; 39.7 ps
     - 19.9 ps; 32.8 ps (goal: at most 45 ps)
     - 24.8 ps; 44.5 ps
     - 23.5 ps; 36.8 ps (goal: at most 45 ps)
   * - Vt mix
     - SLVT at most 28% of cells
     - 9.8% of cells
     - 9.8%
     - 11.0%
     - 11.0%
     - 8.9% (goal: at most release 1.2's 11.0%)
     - 10.3%
     - 8.7%
     - 9.5%
     - 8.5%
     - 9.7%
     - 8.5%
   * - Throughput
     - at most 2,048 cycles a frame
     - 1,784
     - 1,784
     - 1,784
     - 1,784
     - 1,784
     - 1,784
     - 1,495
     - 1,783
     - 1,495
     - 1,783
     - 1,495
   * - Cells
     - about 48,000
     - 44,533 at synthesis, 64,281 placed and repaired
     - 64,291 placed
     - 44,612 at synthesis, 72,714 placed, 2,164 of them spares
     - the same cells (frozen), 10 spares in use
     - 45,297 at synthesis, 60,854 placed, 2,164 of them spares (goal: at
       most 61,000); 9,061.4 um2 (goal: at most 9,300)
     - 45,746 at synthesis, 62,102 placed, 2,164 of them spares (goal: at
       most 72,714); 9,284.4 um2 (goal: at most 9,878)
     - 38,694 at synthesis, 52,741 placed, 1,788 of them spares (goal: at
       most 54,740); 7,839.1 um2 (goal: at most 8,255)
     - 45,545 at synthesis, 61,444 placed, 2,164 of them spares (goal: at
       most 72,714); 9,236.0 um2 (goal: at most 9,878)
     - 38,664 at synthesis, 53,097 placed, 1,788 of them spares (goal: at
       most 54,740); 7,883.3 um2 (goal: at most 8,255)
     - 45,545 at synthesis, 62,005 placed, 2,164 of them spares (goal: at
       most 72,714); 9,312.2 um2 (goal: at most 9,878)
     - 38,664 at synthesis, 53,154 placed, 1,788 of them spares (goal: at
       most 54,740); 7,904.3 um2 (goal: at most 8,255)
   * - Spare cells
     - 1% to 2% of the cell area, in clusters (release 1.2)
     - none
     - none
     - 44 clusters, 167.9 um2, 1.7%
     - 2,154 free, 10 used
     - the same 44 clusters and mix, all free
     - the same 44 clusters and mix, all free
     - 36 clusters, 140.5 um2, 1.8%
     - the same 44 clusters and mix, all free
     - the same 36 clusters and mix, all free
     - the same 44 clusters and mix, all free
     - the same 36 clusters and mix, all free
   * - ECO
     - no start cell moved, at most 100 added and 20 removed (1.1); no cell
       added, removed, moved or resized, at most 50 nets (1.3)
     -
     - 0 moved, 12 added, 2 removed, 0 resized, 36 nets routed again
     - (new base layout)
     - 0 moved, 0 added, 0 removed, 0 resized, 32 nets changed (goal: at
       most 50)
     - (new base layout)
     - (new base layout)
     - (new product)
     - (new base layout)
     - (new base layout)
     - (new clock tree and routing)
     - (new clock tree and routing)
   * - Outline
     - 49,300 to 50,300 um2, width 1.35 to 1.45 x height
     - 263.574 x 189.000 um, 49,815 um2, 1.395
     - the same (frozen)
     - the same (frozen)
     - the same (frozen)
     - the same (frozen)
     - the same (frozen)
     - 242.352 x 171.180 um, 41,486 um2, 1.416 (52% of the first synthesis;
       goal: within 1%)
     - the same (frozen)
     - the same
     - the same (frozen)
     - the same
   * - Pins
     - stream west, APB south, test north
     - as planned (floorplan and abstract checks)
     - the same (frozen)
     - release 1.1's (frozen)
     - the same (frozen)
     - release 1.1's (frozen)
     - release 1.1's (frozen)
     - stream west, APB south, test north (pins placed by side)
     - release 1.1's (frozen)
     - the same
     - release 1.1's (frozen)
     - release 1.8's
   * - Layers
     - signals M1 to M7, a third of M7 reserved, power on M8 and M9
     - no signal above M7, 33.5% of M7 tracks in bands
     - the same
     - the same
     - M1 to M4 and V1 to V3 changed, V4 to Pad frozen
     - no signal above M7, the M7 bands kept
     - no signal above M7, the M7 bands kept
     - no signal above M7, 33.4% of M7 tracks in bands
     - no signal above M7, the M7 bands kept
     - no signal above M7, the M7 bands kept
     - no signal above M7, the M7 bands kept
     - no signal above M7, the M7 bands kept
   * - Clock trunk
     - M5 and M6 only
     - all trunk wire on M5 and M6
     - the same
     - the same
     - the same
     - the same (SLVT cells)
     - the same
     - all trunk wire on M5 and M6
     - the same
     - the same
     - the same
     - the same, with a relay on the SRAM branch
   * - Static IR drop
     - at most 3% per rail, fed at one point per M9 strap every 50 um
     - 1.28% on VDD, 1.26% on VSS
     - the same
     - the same
     - the same
     - 1.28% (9.0 mV)
     - 1.28% (9.0 mV) at 1.0 GHz, 1.33% (9.3 mV) at 1.1 GHz
     - 1.28% (9.0 mV)
     - 1.28% (9.0 mV) at 1.0 GHz, 1.33% (9.3 mV) at 1.1 GHz
     - 1.28% (9.0 mV)
     - 1.28% (9.0 mV) at 1.0 GHz, 1.33% (9.3 mV) at 1.1 GHz
     - 1.28% (9.0 mV)
   * - Power
     - (workload)
     - 80.7 mW, 66.2 mW of it in the SRAM models
     - 80.7 mW
     - 80.0 mW
     - 80.0 mW
     - 78.01 mW (goal: at most 79.0 mW), 66.2 mW of it in the SRAM models
     - 78.21 mW at 1.0 GHz (goal: at most 80.0 mW), 81.89 mW at 1.1 GHz
       (goal: at most 88.0 mW)
     - 63.47 mW (goal: at most 67.5 mW), 54.59 mW of it in the SRAM models
     - 78.15 mW at 1.0 GHz (goal: at most 80.0 mW), 81.83 mW at 1.1 GHz
       (goal: at most 88.0 mW)
     - 63.43 mW (goal: at most 67.5 mW), 54.59 mW of it in the SRAM models
     - 78.57 mW at 1.0 GHz (goal: at most 80.0 mW), 82.28 mW at 1.1 GHz
       (goal: at most 88.0 mW)
     - 63.77 mW (goal: at most 67.5 mW)
   * - DRC, LVS
     - clean (ASAP7: no class beyond a stock block's)
     - clean
     - clean
     - clean
     - clean; no new marker of a kept rule in the 11 windows of the change
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 100% and 99.4%; 30 of 30 and 19 of 20
     - the same, with the new tests
     - the same
     - 100% and 99.4%; 30 of 30 and 19 of 20, with the new tests
     - 100% and 99.4%; 30 of 30 and 19 of 20
     - 100% and 99.4%; 30 of 30 and 19 of 20
     - 100% and 99.6%; 30 of 30 and 19 of 20
     - 100% and 99.6%; 30 of 30 and 19 of 20, with the new test
     - 100% and 99.6%; 30 of 30 and 19 of 20, with the new test
     - 100% and 99.6%; 30 of 30 and 19 of 20
     - 100% and 99.6%; 30 of 30 and 19 of 20

Release documents
-----------------

Each release from 1.1 on has a document of its own, which gives the change
in full.

.. list-table::
   :header-rows: 1

   * - Release document
     - Content
   * - `release_1_1.rst <release_1_1.rst>`__
     - The release 1.1 change and how the ECO is made and signed off
   * - `release_1_2.rst <release_1_2.rst>`__
     - The release 1.2 revision: sources, spare cells, clock tree, footprint
   * - `release_1_3.rst <release_1_3.rst>`__
     - The release 1.3 revision: the ``STATUS`` clear, its mapping onto spare
       cells, the routing and sign-off of the metal-only change
   * - `release_1_4.rst <release_1_4.rst>`__
     - The release 1.4 revision: the growth and power analysis of release
       1.2's layout, the fixes at their causes, those not kept, and the goals
   * - `release_1_5.rst <release_1_5.rst>`__
     - The release 1.5 revision: the 1.1 GHz grade, the analysis of release
       1.4's layout at 909 ps, the fixes, the attempts and the results at
       both clocks
   * - `release_1_6.rst <release_1_6.rst>`__
     - The release 1.6 revision: the derivative's plan, estimates, per-unit
       changes, one source for both products, the bench changes and the
       results
   * - `release_1_7.rst <release_1_7.rst>`__
     - The release 1.7 revision: scan enable and capture timing, the
       product and ECC proofs, the bench's error counter tests, the FF
       model and the review
   * - `release_1_8.rst <release_1_8.rst>`__
     - The release 1.8 revision: ``in_ready`` closed by the core reset, its
       test, the new layouts and the two flow changes that they decided
   * - `release_1_9.rst <release_1_9.rst>`__
     - The release 1.9 revision: the clock-path slew miss, the project's
       check of it, the clock tree and repair changes and their results
