Wasp-SSE integration notes
==========================

Wasp-SSE is delivered as one flat ASAP7 hard macro, ``wasp_sse``, of
263.574 x 189.000 um. It runs its engine on ``clk`` at 1.0 GHz, or at
1.1 GHz in the premium speed grade from the same layout, and its APB slave
on ``pclk`` at 100 MHz. It takes its supply on M9 straps and leaves a third
of the M7 tracks over it to your routes. The ports and registers are
specified in the Wasp-SSE interface document, and the layout is derived in the
Wasp-SSE physical plan. This document tells you how to place, supply, clock,
reset and test the block in the SoC, and which view to use for each task.
The 16-lane derivative ``wasp_sse16`` is integrated the same way, and
section Wasp-SSE 16 gives its own figures.

Figures named run 040 were measured on the layouts of release 1.9, the
current ones, by their recorded sign-off and the make targets given with
them. Figures named run 037 are of release 1.8's layouts. Figures named
run 026 are of release 1.5's layout of ``wasp_sse``,
which releases 1.6 and 1.7 kept, and run 030 of release 1.6's layout of
``wasp_sse16``, which release 1.7 kept. Figures named run 022 were
measured on the release 1.4 layout and its views, and run 024 timed that
layout at the 1.1 GHz grade's period. Older runs name older figures:
run 013 those of release 1.2, and runs 010 and 011 those of releases 1.0
and 1.1. Every timing and power figure rests in part on the SRAM views of
the PDK, which are typical-only, and is therefore an estimate.

Speed grades
------------

The 1.0 GHz and 1.1 GHz grades share one layout and one set of views. They
differ in the period of ``clk``, in the functional constraints that you
time the block with and in power (see Power). Set the following in your
constraints for the grade that you build.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Period of ``clk``
     - 1.000 ns
     - 0.909 ns
   * - Period of ``pclk``
     - 10 ns
     - 10 ns
   * - Stream input and output delay on your side, against ``clk``
     - 450 ps and 400 ps
     - 450 ps and 400 ps
   * - APB and ``irq`` input and output delay on your side, against
       ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - Block's functional constraints
     - ``wasp_sse_func.sdc``
     - ``wasp_sse_func_fast.sdc``
   * - Block's shift constraints
     - ``wasp_sse_shift.sdc``
     - ``wasp_sse_shift.sdc``
   * - Timing model for setup
     - ``wasp_sse_ss_aged.lib``
     - ``wasp_sse_ss_aged.lib``
   * - Timing model for hold
     - ``wasp_sse_ff.lib``
     - ``wasp_sse_ff.lib``

The stream budgets keep their absolute values in both grades, so your side
keeps its time at 1.1 GHz and the block absorbs the shorter period. The
timing models' arcs do not depend on the period, so each model serves
both grades, and the period of ``clk`` comes from your own constraints.

Views
-----

``make views`` writes the views below from the final database into the
folder ``views`` of the build, and ``make final`` writes the GDS into the
folder ``final``. Only the slow corner is loaded while the views are written,
and the FF timing model is written afterwards in a session of its own with
only the fast corner loaded, so no view mixes corners.

``make views final`` builds the views of the layout at the checked-out
commit, which on the main line is release 1.9 (``wasp_sse16`` with
``PRODUCT=wasp_sse16``). Earlier releases are built from their own
commits (see Wasp-SSE releases, section Building an earlier release). At
release 1.3's commit, af0e1ec, ``make eco-views`` wrote the views of
release 1.3 into the folders ``status_clear/views`` and
``status_clear/final`` of the build, beside those of release 1.2.

Release 1.9 builds the clock trees of both products again, so that every
pin on a clock path stays within the constraints' 50 ps of slew (see the
Wasp-SSE physical plan, section Leaf trees), and routes both products
again. Synthesis, placement, the pins of both products and the RTL are
release 1.8's. ``wasp_sse`` keeps release 1.1's outline, pins, supply
straps and reserved M7 bands, which sign-off's frozen check holds, so a
floorplan made for an earlier release serves it unchanged.
``wasp_sse16`` keeps release 1.8's outline, pins, supply straps and bands
(see Wasp-SSE 16). In both products the clock tree, repair and routing are
new, so take release 1.9's GDS, netlist, SPEF, timing models and spare
list, and balance your clocks for their new insertion delays (see
Clocks). A spare assignment made on an earlier list must be made again on
release 1.9's. The registers are unchanged, so software sees no change
from release 1.7.

Release 1.5 is a new base layout of release 1.4's function on release
1.1's footprint, closed at the 1.1 GHz grade's period so that it serves
both grades. Its outline, pins, supply straps and reserved M7 bands are
release 1.1's, as in release 1.4, and sign-off's frozen check holds the
outline and pins, so a floorplan made for an earlier release serves it
unchanged. Its placement, clock tree and routing
are new, so take its GDS, netlist, SPEF, timing model and spare list, and
balance your clock for its insertion delay (see Clocks). A spare
assignment made on release 1.4's list must be made again on release 1.5's.
Software sees no change from release 1.4.

Release 1.4 is a new base layout of release 1.3's function on release
1.1's footprint. Its outline, pins (name, layer, shape and place), supply
straps and reserved M7 bands are those of release 1.1, held by sign-off's
frozen check and the floorplan's pin source. A floorplan made for release
1.1, 1.2 or 1.3 therefore serves it unchanged, and its abstract has the
same pins, shapes and obstructions. Its placement, clock tree and routing
are new, so take its GDS, netlist, SPEF, timing model and spare list, and
balance your clock for its insertion delay (see Clocks). Release 1.2 was
the first new base layout on this footprint, and the first to carry spare
cells for metal-only changes.

Release 1.4's spare list holds 44 clusters of 2,164 cells, all free (see
the physical plan, section Spare cells). A metal-only change made on
release 1.2, such as release 1.3's, does not carry over to release 1.4,
because the placement is new. Its spare assignment must be made again on
release 1.4's list.

Release 1.3 is release 1.2 changed in the metal layers alone. Software sees
one change, which holds for every later release too: bits 2 (``DOUBLE``)
and 3 (``SINGLE``) of ``STATUS`` are write-1-to-clear, where releases 1.0
to 1.2 ignore every write of ``STATUS``. A driver that writes ``STATUS`` with
those bits at 1, by writing all ones, by writing back a value that it read,
or by a save and restore of the registers, now clears the pending error
reports. Use the handler sequences of the interface document (section
Error reporting) for release 1.3 and later, which never write ``ECC_COUNT``
while the engine runs.

For the SoC, release 1.4 is a new layout, so every mask changes. Release
1.3 altered only the masks M1, V1, M2, V2, M3, V3 and M4 of release 1.2
over the register block, where ten spare cells took the change and 32
nets differ from release 1.2. Its other masks, from V4 up, are release
1.2's, held by sign-off's frozen check. Its cells and their places, the
fill, the outline, the pins and the clock tree are release 1.2's, so its
abstract has the same pins, shapes and obstructions (the file lists the
supply pins first) and the floorplan and power grid made for release 1.2
serve it unchanged. For release 1.3, take its own GDS, netlist, SPEF,
timing model and spare list, in which each used spare carries its new
function. The arcs of its timing model differ from release 1.2's by
0.01 ps at most, except the clock-to-output of ``scan_out[10]``, which is
0.6 ps longer.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use it for
   * - ``wasp_sse.gds``
     - Layout. The SRAM macros are empty cells, because the PDK gives them
       as abstracts only
     - Stream-out, DRC and LVS of the SoC, after you merge the layouts of
       ``fakeram7_2048x39`` and ``fakeram7_256x256``
   * - ``wasp_sse.lef``
     - Abstract with the pins, one obstruction on each of M1 to M9, the
       reserved M7 bands open and the M9 supply pins open
     - Floorplan, power grid and routing of the SoC
   * - ``wasp_sse_ss_aged.lib``
     - Timing model at SS (0.63 V, 100 C) with OCV and the aging derate,
       for both grades
     - Setup timing of the SoC at SS
   * - ``wasp_sse_ff.lib``
     - Timing model at FF (0.77 V, 0 C) with OCV and no aging, for both
       grades. Its early arcs carry the early derates
     - Hold timing of the SoC at FF
   * - ``wasp_sse.v``
     - Netlist without fillers and taps
     - Flat timing with the SPEF, gate-level simulation, equivalence
   * - ``wasp_sse.spef``
     - Parasitics of the final layout, from the PDK's one set of extraction
       rules
     - Flat timing at any corner
   * - ``wasp_sse_func.sdc``, ``wasp_sse_func_fast.sdc``,
       ``wasp_sse_shift.sdc``
     - Constraints of each mode at SS, standing alone, with the port drivers
       and loads of the block's budgets. The functional ones are those of
       the 1.0 GHz and the 1.1 GHz grade, and the shift ones serve both
     - Timing the block alone from the netlist and the SPEF
   * - ``wasp_sse.sdc``
     - Functional constraints at SS at 0.909 ns without the port drivers,
       from which the timing model was written
     - Reproducing the timing model
   * - ``wasp_sse_spares.csv``
     - Every spare cell: name, master, cluster, place, orientation, status
       and, for a spare that a change uses, its new function (release 1.2
       on)
     - Planning a metal-only change (see the physical plan, section Spare
       cells)

Use the views at these corners:

.. list-table::
   :header-rows: 1

   * - Task
     - Views
     - Corner
   * - Setup across the boundary
     - ``wasp_sse_ss_aged.lib``
     - SS, 0.63 V, 100 C, with aging
   * - Hold across the boundary
     - ``wasp_sse_ff.lib``, or for flat timing ``wasp_sse.v`` and
       ``wasp_sse.spef`` with the PDK's FF libraries and the SRAM views
     - FF, 0.77 V, 0 C
   * - Power and static IR drop
     - ``wasp_sse.lef`` for the pins, the figures below for the load
     - TT, 0.70 V, 25 C

The FF timing model carries the derates of the block's hold sign-off: 0.95
early and 1.05 late on cells and nets, and 0.90 early and 1.10 late on the
SRAMs, without aging. Its early clock-to-output arcs give the earliest
arrival at each output with these derates, which is what hold at your
registers needs. If you time hold flat instead, apply the same derates. The
stand-alone constraints carry the SS values, in which the late cell derate
includes the aging factor (1.092, and 1.144 on the SRAMs). Each port budget in
them counts from the register whose clock arrival is nearest the mean at SS.

The timing models count every arc from the edge at the ``clk`` or ``pclk``
pin, so their setup and hold arcs contain the block's clock insertion delay.
The hold arcs of the stream inputs therefore ask for data held for some
time after the edge at the ``clk`` pin, and a tree balanced as described
under Clocks gives that hold. ``make liberty-check`` times the late and the
early path through every port but the clocks and the asynchronous resets,
through the SS model and through the netlist with its SPEF at SS.
``make liberty-check-ff`` does the same for the FF model at FF, so it holds
the hold arcs and the early clock-to-output arcs. Both time each path with
an ideal clock edge and 10 fF on the outputs, and again with a 40 ps clock
transition and 40 fF, and require the model to agree with the block within
1% of the block's own delay or 2 ps. On release 1.9's views the 744 port
paths of each model agreed within that limit, in both products (run 040).

Pins
----

The stream ports lie on the west edge on M4. The APB ports, ``irq``, ``clk``
and ``rst_n`` lie on the south edge on M5, under the hub, with ``clk`` and
``rst_n`` at its middle. The test ports lie on the north edge on M5, over the
hub. Every pin is a shape at the die edge, so you reach it from outside the
block. ``make lef-check`` holds the abstract to these sides and layers, and
to the bands and obstructions below.

.. include:: pin_table.inc

``make pin-table VIEWS_RUN=NNN`` writes these tables again from the abstract
of run NNN.

Port budgets
~~~~~~~~~~~~

The delays below are your side's share of each port path, in both grades.
The block meets its timing when your logic and wires take no more than the
input delay to bring data to an input, and need no more than the output
delay after an output, both counted from the mean clock arrival at the
block's registers. The
budgets assume that each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, late
     - Output delay, late
   * - ``in_valid``, ``in_data``, ``in_stream``, ``out_ready``,
       ``scan_in[14:0]``
     - ``clk``
     - 450 ps
     -
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_stream``,
       ``scan_out[14:0]``
     - ``clk``
     -
     - 400 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``scan_in[15]``
     - ``pclk``
     - 4.5 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``, ``scan_out[15]``
     - ``pclk``
     -
     - 4.5 ns

The early delays are 0 for every port. ``rst_n`` and ``presetn`` are
asynchronous and need no timing from you. In the shift mode every port has
4.5 ns against its 100 MHz clock.

Reserved M7 bands
-----------------

Six vertical bands on M7 are left to your routes. Each runs from the south to
the north edge of the die, and the block puts no shape in it. The
coordinates are those of the physical plan. ``make lef-check`` found every
band open in the abstracts of runs 010, 022 and 037.

.. list-table::
   :header-rows: 1

   * - Band over
     - x from (um)
     - x to (um)
     - M7 tracks
   * - State stack A
     - 13.920
     - 29.472
     - 243
   * - State stack B
     - 93.472
     - 109.024
     - 243
   * - W0
     - 125.280
     - 134.816
     - 149
   * - W1 and W2
     - 157.920
     - 176.928
     - 297
   * - W3 and W4
     - 205.408
     - 224.416
     - 297
   * - W5
     - 247.520
     - 257.056
     - 149

The bands hold 1,378 of the 4,118 M7 tracks over the die (33.5%). The
abstract obstructs M7 everywhere else, M1 to M6 and M8 over the whole block,
and M9 everywhere but on the supply pins.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on its M9 straps. Each strap is
a supply pin and runs from the south to the north edge. The supply table
above gives their widths and positions (run 037), which are release
1.1's. Feed the straps from your grid or bumps above them. M8 is obstructed
over the whole block, because the block ties its straps together on M8
along its south margin.

The block's static drop is judged with one feed point on each M9 strap every
50 um along it, at y = 20, 70, 120 and 170 um from the south edge of the
die, 80 points on each net, so your grid must feed the straps at least that
densely. The points are listed under ``[power]`` in
``signoff/wasp_sse_layout.toml``, which the sign-off of both grades reads.
The block's limit is 3% of the supply on each rail, and it is the block's own
share: the drop of your grid to the straps adds to it.

The power rises with the clock, so plan your supply for the grade that you
build. Each figure was measured at that grade's clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Power on the testbench workload, TT, release 1.9
     - 78.57 mW, of which 66.20 mW in the SRAM models (run 040)
     - 82.28 mW, of which 68.87 mW in the SRAM models (run 040)
   * - Power on the testbench workload, TT, release 1.8
     - 78.15 mW, of which 66.20 mW in the SRAM models (run 037)
     - 81.83 mW, of which 68.87 mW in the SRAM models (run 037)
   * - Power on the testbench workload, TT, releases 1.5 to 1.7
     - 78.21 mW, of which 66.20 mW in the SRAM models (run 026)
     - 81.89 mW, of which 68.87 mW in the SRAM models (run 026)
   * - Power on the testbench workload, TT, release 1.4's layout
     - 78.01 mW, of which 66.2 mW in the SRAM models (run 022)
     - 81.67 mW (run 024)
   * - Power on the testbench workload, TT, release 1.2
     - 80.0 mW (run 013)
     - not measured
   * - Static IR drop at sign-off, fed as assumed above, release 1.8
     - 1.28% on ``VDD`` (8.97 mV), 1.26% on ``VSS`` (8.84 mV) (run 037)
     - 1.33% on ``VDD`` (9.28 mV), 1.31% on ``VSS`` (9.14 mV) (run 037)
   * - Static IR drop at sign-off, fed as assumed above, releases 1.5 to
       1.7
     - 1.28% on ``VDD`` (8.97 mV), 1.26% on ``VSS`` (8.84 mV) (run 026)
     - 1.33% on ``VDD`` (9.28 mV), 1.31% on ``VSS`` (9.14 mV) (run 026)
   * - Static IR drop at sign-off, fed as assumed above, release 1.4
     - 1.28% on ``VDD`` (8.97 mV), 1.26% on ``VSS`` (8.84 mV) (run 022)
     - not measured

The SRAM models draw more than the 3 mW a weight bank and 5 mW a state bank
that the block's power budget gives them, so the drop figure holds for that
budget too.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing
between them is synchronized inside the block. The block's port budgets
count from the mean clock arrival at its registers, so balance your tree to
put the edge at the ``clk`` pin ahead of your own registers of the stream
interface by the mean latency below, and likewise for ``pclk``.

Both grades share one clock tree, so they share one insertion delay. The
figures below are the arrivals of a rising edge from each pin of release
1.9, with an ideal edge at the pin, the extracted parasitics of the final
layout and the derates of the constraints (0.95 early, 1.092 late on cells
at SS and 1.05 at FF, 1.05 late on nets), and for comparison the mean of
release 1.8. Each corner was timed in a session of its own (``make
clock-insertion``, runs 040 and 037). The SRAM clock pins are clocked early
on purpose and are listed apart. The registers include the 68 spare flops
(66 on ``clk``, 2 on ``pclk``).

Release 1.9's mean register latency of ``clk`` is 15 ps higher at SS and
10 ps higher at FF than release 1.8's, and that of ``pclk`` 5 ps and 4 ps
higher, because the tree builder's root buffer behind each clock gate now
stays, so rebalance a tree made for release 1.8 for the figures below, or
the stream and APB inputs lose that much hold and the outputs that much
setup at your registers. Release 1.7's mean of ``clk`` was 357.1 ps at SS
and 229.0 ps at FF (run 026), and its ``pclk`` 47.9 ps and 28.8 ps; trees
made for earlier releases are further off (release 1.4's mean of ``clk``
was 364.3 ps at SS, run 022, release 1.2's 31 ps higher at SS than release
1.4's, and release 1.1's 59 ps higher than release 1.2's).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Mean, release 1.8 (ps)
   * - ``clk``
     - SS
     - 9,204 registers
     - 328.3
     - 378.0
     - 438.5
     - 362.9
   * - ``clk``
     - SS
     - 10 SRAM clock pins
     - 239.9
     - 276.4
     - 318.4
     - 259.7
   * - ``clk``
     - FF
     - 9,204 registers
     - 209.4
     - 242.9
     - 280.6
     - 232.8
   * - ``clk``
     - FF
     - 10 SRAM clock pins
     - 162.5
     - 178.5
     - 194.6
     - 169.6
   * - ``pclk``
     - SS
     - 92 registers
     - 66.6
     - 74.2
     - 82.2
     - 69.2
   * - ``pclk``
     - FF
     - 92 registers
     - 40.3
     - 44.8
     - 49.9
     - 41.2

Each timing model gives the earliest and the latest arrival over registers
and SRAMs at its own corner as its clock tree paths, as a function of the
transition at the pin.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins. Each is taken by a two-flop
synchronizer in each clock domain, so it acts two or three cycles after the
pin falls and is released two or three cycles after the pin rises. Both
clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ready after release
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 cycles of ``pclk``
     - ``in_ready`` can rise within 300 cycles of ``clk``. APB accesses to
       ``clk``-domain registers succeed within 300 cycles of ``clk`` and 4
       cycles of ``pclk``
   * - ``presetn``
     - 4 cycles of ``clk`` and 4 cycles of ``pclk``
     - The setup phase of the first access may be sampled at the fourth
       rising edge of ``pclk`` after ``presetn`` rises

At power-up, hold both resets low together for the minimum length with both
clocks running, then release them. Until the core is ready,
``in_ready`` stays low and an access to a ``clk``-domain register completes
at once with ``pslverr``. A reset of one domain alone is allowed at any
time, and its effect on the other domain is given in the Wasp-SSE interface
document, section Resets. A core reset keeps the weights.

In test mode the reset synchronizers pass both pins straight through, so the
tester controls the resets directly. Hold them still while the chains shift.

Scan
----

The block has 16 scan chains, stitched by the flow after placement. Chains 0
to 14 hold the ``clk`` domain and chain 15 the ``pclk`` domain, so no chain
crosses clocks. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

Scan test runs with ``test_mode`` at 1 throughout, both resets held high,
and both clocks at 100 MHz with their rising edges together at the block's
pins. Keep ``test_mode`` and ``scan_en`` at 0 in normal operation.

To shift, hold ``scan_en`` at 1 and pulse both clocks. ``scan_en`` also
enables every clock gate, so every scan flop shifts on each rising edge of
its clock. Change ``scan_in`` away from the rising edges of its clock, and
sample ``scan_out`` before the next rising edge.

To capture, bring ``scan_en`` to 0 and pulse one clock alone: ``clk`` to
capture into chains 0 to 14, or ``pclk`` to capture into chain 15, never
both in one capture cycle. Each register then takes its functional input
behind its own clock gate, which its functional enable controls. The
crossings between ``clk`` and ``pclk`` have no hold check in either mode, so
a crossing captured while its source clock also pulses would race. With one
clock a capture, the source of every crossing is still, and its destination
takes a known value. With both clocks in one capture, the held address and
write data into ``clk`` and the request toggle into its synchronizer miss
hold at FF by up to 186 ps in ``wasp_sse`` and 161 ps in ``wasp_sse16``
(run 032, on release 1.7's layouts). Set the pattern generator's clock
constraints to match.

Change ``scan_en`` only between 0.4 ns and 4.7 ns after a rising edge of
``clk`` at its pin, once per change between shift and capture. Its budget
(0 to 4.5 ns) counts from the arrival of ``clk`` at the register nearest
the mean. For hold that is the early arrival, at most 343 ps after the pin,
and for setup the late arrival, at least 247 ps after the pin, over both
corners and both products (run 040). A change at the pin's edge would
therefore miss hold at the scan flops by 174 ps to 310 ps. The shift mode
times ``scan_en`` at every scan flop and clock gate, and the capture cycle,
at both corners (run 040).

.. list-table::
   :header-rows: 1

   * - Path in the mode ``shift`` (ps)
     - ``wasp_sse`` SS
     - ``wasp_sse`` FF
     - ``wasp_sse16`` SS
     - ``wasp_sse16`` FF
   * - ``scan_en`` setup slack
     - 4,477.7
     - 4,906.4
     - 4,636.3
     - 4,987.2
   * - ``scan_en`` hold slack
     - 33.4
     - 22.6
     - 72.9
     - 40.3
   * - Capture setup slack, register to register in one clock
     - 9,109.5
     - 9,492.9
     - 9,025.8
     - 9,446.3
   * - Capture hold slack, every functional input
     - 20.4
     - 6.6
     - 21.0
     - 6.8

The block's scan shift testbench is a simulation without delays. It
changes ``scan_in`` on the falling edge of ``clk`` and runs ``pclk`` a
quarter period after ``clk``, so that its own drive stays away from the
edges. That offset is the testbench's alone: the tester runs the clocks in
phase, as the constraints time them.

Every scan flop is an ``SDFH`` cell, which has only an inverted output, so
each flop inverts the data that it passes on, and buffers on a link can add
inverters. A bit that you shift in leaves ``scan_out`` after as many shifts
as its chain is long, inverted where the table says so. Within a chain, the
flops at every second position from ``scan_in`` hold the complement of the
shifted bit, unless a link inverter changes the count.
``python3 scripts/scan_chains.py wasp_sse.v --json chains.json`` lists the
flops of each chain in shift order.

The chains of release 1.9 (run 040, traced from the final netlist):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverting at ``scan_out``
   * - 0, 1, 3, 4, 5, 6, 8, 9, 10, 11, 13, 14
     - ``clk``
     - 609
     - yes
   * - 2, 7, 12
     - ``clk``
     - 610
     - no
   * - 15
     - ``pclk``
     - 90
     - no

The chains hold 9,228 flops in all. The 68 spare flops are on no chain.
The lengths and inversions are those of release 1.4's chains (run 022), but
the placement is new, so the flops stand in another order. Releases 1.0 to
1.3 had other orders and inversions (runs 010, 011 and 013): take the table
of the release that you test, or list the chains from its netlist with
``scripts/scan_chains.py``.

Wasp-SSE 16
-----------

The derivative is the hard macro ``wasp_sse16`` of 242.352 x 171.180 um,
with the same ports, registers, clocks, resets and scan as ``wasp_sse``
(see the interface document), at 1.0 GHz only. You build its views with
``make views final PRODUCT=wasp_sse16``, into the folders ``views`` and
``final`` of ``build/flow16``. Its figures below are from its recorded
run 040, timed as for ``wasp_sse``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``wasp_sse16``
     - ``wasp_sse``
   * - Outline
     - 242.352 x 171.180 um
     - 263.574 x 189.000 um
   * - Period of ``clk``, ``pclk``
     - 1.000 ns, 10 ns
     - 1.000 or 0.909 ns, 10 ns
   * - Port budgets on your side
     - stream 450 ps in, 400 ps out; APB and ``irq`` 4.5 ns
     - the same
   * - Functional and shift constraints
     - ``wasp_sse16_func.sdc``, ``wasp_sse16_shift.sdc``
     - ``wasp_sse_func.sdc`` (``_fast`` at 1.1 GHz), ``wasp_sse_shift.sdc``
   * - Timing models, abstract, netlist, parasitics, spare list
     - ``wasp_sse16_ss_aged.lib``, ``wasp_sse16_ff.lib``,
       ``wasp_sse16.lef``, ``wasp_sse16.v``, ``wasp_sse16.spef``,
       ``wasp_sse16_spares.csv``
     - the same with ``wasp_sse``
   * - Reserved M7 bands
     - six, over the macro columns, 1,264 of 3,786 tracks (33.4%)
     - six, 33.5%
   * - Supply straps on M9
     - 17 pairs, fed at 68 points on each net (y = 20, 70, 120 and
       170 um), listed in ``signoff/wasp_sse16_layout.toml``
     - 20 pairs, 80 points
   * - Power on the testbench workload, TT
     - 63.77 mW, of which 54.59 mW in the SRAM models
     - 78.57 mW at 1.0 GHz
   * - Static IR drop at sign-off, fed as assumed
     - 1.28% on ``VDD`` (8.97 mV), 1.25% on ``VSS`` (8.76 mV)
     - 1.28% on ``VDD`` at 1.0 GHz

Balance your clock tree for the derivative's own insertion delay, which is
about 40 ps lower at SS than ``wasp_sse``'s (``make clock-insertion
PRODUCT=wasp_sse16``, run 040). Its mean register latency of ``clk`` is
15.7 ps higher at SS and 8.1 ps higher at FF than release 1.8's (322.2 ps
and 208.9 ps, run 037), and that of ``pclk`` is the same. The SRAM clock
pins are clocked early on purpose.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - ``clk``
     - SS
     - 7,875 registers
     - 291.0
     - 337.9
     - 384.5
   * - ``clk``
     - SS
     - 8 SRAM clock pins
     - 197.7
     - 230.0
     - 267.7
   * - ``pclk``
     - SS
     - 92 registers
     - 57.9
     - 69.9
     - 80.7
   * - ``clk``
     - FF
     - 7,875 registers
     - 190.7
     - 217.0
     - 255.1
   * - ``clk``
     - FF
     - 8 SRAM clock pins
     - 139.0
     - 150.9
     - 165.1
   * - ``pclk``
     - FF
     - 92 registers
     - 36.2
     - 42.0
     - 47.2

The derivative's pins are placed by side: the stream ports on M4 along the
west edge, APB, ``irq``, ``clk`` and the resets on M5 along the south edge,
and the test ports on M5 along the north edge. Release 1.9's pins are
release 1.8's. Release 1.8 placed them again, so 171 of its 194 signal
pins stand elsewhere along their edges than in release 1.7, those of the
west edge by up to 21 um and those of the south edge by up to 11 um.
``clk``, ``rst_n``, ``test_mode``, ``scan_in`` and the supply pins keep
their places. Take release 1.8's or 1.9's abstract into your floorplan.

.. include:: pin_table16.inc

The derivative's chains are shorter than those of ``wasp_sse`` (release
1.9, run 040, traced from the final netlist ``wasp_sse16.v``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverting at ``scan_out``
   * - 0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14
     - ``clk``
     - 521
     - yes
   * - 3, 11
     - ``clk``
     - 522
     - no
   * - 15
     - ``pclk``
     - 90
     - no

The chains hold 7,907 flops in all. The 60 spare flops are on no chain.

Estimates
---------

The SRAM views of the PDK are typical-only. The block times them at SS and
FF with their typical delays, derated by 10% either way and by the aging
factor at SS, and measures their power from their typical model. Every
timing figure of the block and of the timing model that involves an SRAM,
and every power and drop figure in this document, is therefore an estimate.
The layouts of the SRAMs are not in the GDS, so the block's DRC and LVS take
them as black boxes, and the SoC's own checks are the first to see the
merged memories.
