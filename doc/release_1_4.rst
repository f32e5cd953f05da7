Release 1.4 revision
====================

Release 1.4 is a new base layout of release 1.3's function on release
1.1's footprint, with the same 44 spare clusters. It takes back the area
and power that release 1.2's layout spent on repair, at the causes that
the growth and power analysis below finds. The function at the ports, the
register map, the footprint and the abstract do not change.

Analysis of release 1.2's layout
--------------------------------

The layout stages record what each repair step treats
(``flow/lib/analysis.tcl``): the nets before repair, every cell that a
step adds or resizes with the net that it serves, and the failing setup
endpoints at each step. ``scripts/growth_analysis.py`` groups the cells by
the class of the net at the root of its buffer tree, and
``scripts/power_analysis.py`` splits sign-off's power of each instance by
kind and unit, with the enable activity of each clock gate on the workload
(``make growth-analysis power-analysis``). The run record of release 1.4
holds the full tables; the rows that the fixes answer are these.

Growth (release 1.2, run 013's layout rebuilt):

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Finding
   * - G1 setup repair at placement
     - +19,132 added, about 6,200 removed, +387 um2 resized
     - After the electrical repair 1,028 endpoints fail (WNS -441 ps).
       The repair mode is the cause more than the endpoints: before
       detailed routing it sizes all cells together, most on paths that
       meet, rebuilt 1,677 cones of logic and swapped 30,441 cells to
       another threshold voltage.
   * - G2 core reset fan-out
     - 1,492 (1,046 slew, 25 capacitance, 417 setup at placement)
     - Synthesis builds the reset's tree of 179 nets by logic: one buffer
       serves registers in several columns. At the first placement 6,440
       endpoints fail from ``u_reset_sync_core/stage2`` (-1,274 ps), and
       559 still fail after the electrical repair.
   * - G3 lane start flag
     - in G1
     - ``channel_accumulate_start`` of each of the three lane channels
       drives 256 adder inputs in two columns: 291 of the 1,028 failing
       endpoints after the electrical repair.
   * - G4 slew repair on the state-bank buses
     - 2,384 slew, 145 no limit
     - The 256-bit read and write words between the state SRAMs and the
       state port cross the macro columns.
   * - G5 control fan-out and buses between columns
     - 4,311 and 4,384 (all steps)
     - Trees of synthesis again (over a third of them inverters only), and
       nets between units.

Power (sign-off's figures, 80.04 mW, of which 66.2 mW in the SRAM models):

.. list-table::
   :header-rows: 1

   * - Row
     - mW
     - Finding
   * - P1 clock tree buffers
     - 6.60
     - 1,327 buffers; the leaves of the lane columns are ``BUFx12f`` in
       SLVT.
   * - P2 registers on the free clock
     - 2.34
     - 1,938 registers, 801 of them the data registers of ``u_gate_unit``,
       whose valid bits are set in 4.2% of the workload's cycles.
   * - P3 registers behind clock gates
     - 1.79
     - 5,649 registers behind 58 gates with an enable duty under 5% take
       0.12 mW; 1,620 behind 60 gates with a duty over 75% take 1.67 mW.
   * - P4 repair cells
     - 1.32
     - 25,230 setup and slew repair cells.
   * - P5 leakage
     - 0.22
     - SLVT: 8,014 cells, 0.12 mW; LVT: 64,700 cells, 0.09 mW.

Fixes
-----

Each fix names the rows that it answers, and was judged at placement
against release 1.2's figures there before the layout was routed (run
018 gives every attempt, those not kept among them).

F1, rows G2, G5: trees by location (flow). After the first placement every
tree of buffers and inverters of synthesis with 64 loads or more, spread
over 100 um of half-perimeter or more, is taken apart and built again from
its loads' places (``flow/lib/trees.tcl``): loads in serpentine order by
stripes of 20 um, 16 to a cell, inverters at the first level for the loads
that see the inverse, ``BUFx4`` above, each cell in the middle of its
group, and the stripes doubling level by level. Buffers and inverters
only: the logic and its equivalence do not change. Smaller trees stay as
synthesis sized them: rebuilt, the 32 adder inputs of each lane's start
flag gained two cell levels and failed by 286 ps.

F2, rows G1, G3: lane start flag (RTL). Each ``mac_lane`` registers the
channel's first flag itself, with the clock, reset and input of the channel
copy that it replaces, so that the flag drives 32 adder inputs in its own
lane. The register is one per lane (24 for 3), on the free clock.

F3, rows P2, P3: gate unit clock gates (RTL). The data registers of each
stage of ``u_gate_unit`` sit behind a ``clock_gate`` that the stage
before's valid bit opens (``in_valid``, ``valid1`` to ``valid3``); the
valid bits stay on the free clock. Reset opens the gates, as in every
``clock_gate``, and ``scan_en`` opens them in shift. A stage's data change
only with an item, so the outputs at every valid item are those of release
1.3; between items they hold. Every reader of ``result_*`` qualifies it
with ``result_valid`` but one: the sequencer's store list takes
``result_cell_set`` and ``result_block`` on a mask store too, which reads
neither, so the ports see no difference (plan review, R4-14).

F4, rows G1, G4, G5: synthesis on the floorplan (flow). Synthesis runs
twice: the first pass is floorplanned, and the second reads that
floorplan's die, pins, macros and unit regions, so that drivers are sized
and trees built for the wires that layout will see.

F5, row G1: the repair mode at placement (flow). Setup repair at placement
sizes and buffers, but rebuilds no cones of logic and swaps no threshold
voltage: the cones took 3,200 cells for 168 failing endpoints, the swaps
took SLVT to 13.7% of the cells.

F6, rows P1 and the clock goals: trunk and tap trim (flow). The gate unit's
gated trees span the hub's height and came out 6 to 7 levels deep, which
made their tap the latest and padded every other tap to it. The trunk is
SLVT, about 50 ps faster, and the first routed round pads the taps to the
narrowest band of register latency, not to the latest tap's mean.

Every RTL change passes the locked testbench, coverage and mutants at the
locked bars, gate-level simulation and equivalence, and keeps 1,784 cycles
a frame.

Fixes not kept
--------------

Run 018 gives their figures: taking out synthesis's buffers before
placement (the electrical repair then built slow trees, setup missed),
timing-driven placement (it buffered the netlist twice, 76,206 cells),
setup repair that gives slack for area and power recovery at placement
(little area for much slack), and rebuilding the lane-local trees.

Targets
-------

Goals in ``signoff/wasp_sse.toml``: ``placed_cells`` at most 61,000,
``cell_area_um2`` at most 9,300, ``power_mw`` at most 79.0,
``setup_slack_func_SS_ns`` at least 0.020, ``hold_slack_ns`` at least
0.003, ``clock_latency_ns`` at most 0.400, ``clock_skew_ns`` at most 0.045,
and an SLVT share no higher than release 1.2's 11.0% (``make vt-check``).
The footprint stays frozen against release 1.1's, and everything release
1.2 met holds.

Results
-------

Run 022 (the record, commit 2f1925b) gives the figures below, and run 023,
the release run on commit 8c2c8bf, repeated them with the same final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 013)
     - Release 1.4 (run 022)
   * - Placed cells, spares included
     - 72,714
     - 60,854 (goal: at most 61,000)
   * - Cell area
     - 9,877.6 um2
     - 9,061.4 um2 (goal: at most 9,300)
   * - Cells added by repair (electrical and setup)
     - 23,526
     - 10,381
   * - Power on the workload
     - 80.0 mW
     - 78.01 mW (goal: at most 79.0)
   * - SLVT share
     - 11.0%
     - 8.9%
   * - Setup in func at SS
     - +23.5 ps
     - +25.4 ps (goal: at least +20)
   * - Hold at SS, at FF
     - +13.5 ps, +5.0 ps
     - +6.4 ps, +3.6 ps (goal: at least +3)
   * - Register latency, skew at SS
     - 398.6 ps, 43.3 ps
     - 368.8 ps, 40.1 ps

The budget of the fixes, in cells at the end of placement (run 018, at 7
threads): release 1.2 ended placement with 70,687 cells; the RTL changes
took it to 61,052, the trees by location and synthesis on the floorplan to
59,715 (59,369 with the trees of inverters at 64 loads), and the repair
mode at placement to 56,907. The clock tree, hold repair and the routed
rounds then add about 4,000.

Every RTL change passed the locked testbench, coverage (100% of lines,
99.4% of branches), mutants (30 of 30, and 19 of 20 in control logic, the
survivor being release 1.2's), gate-level simulation and equivalence in
runs 019 and 022, and the frame takes 1,784 cycles.
