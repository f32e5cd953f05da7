Run 019: release 1.4, recorded sign-off
=======================================

Commit d914d1c was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 10"`` rebuilt
every result, ran the whole sign-off and then every project check. It
ended with SIGNOFF PASS and wrote release 1.4's figures into
``runs/signoff.csv`` in place of release 1.2's.

.. code-block:: text

   PASS  goals        12 of 12 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, record

Every project check passed at the time: the floorplan, clock layer, feed point, Vt mix
(8.9% SLVT, within the 28% limit and release 1.2's 11.0%), abstract, timing
model, netlist, spare and reset checks with their failing cases, the scan
shift through all 16 chains of the final netlist, and the growth and power
analyses. The equivalence of the RTL with the synthesized netlist passed,
with a note that 638 of its 29,157 compare points (the products of the
lanes' multipliers) rest on 20,000 random cycles rather than a proof.

Against releases 1.2 and 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 013)
     - Release 1.3 (run 015)
     - Release 1.4 (run 019)
   * - Cells at synthesis, placed (spares included)
     - 44,612; 72,714
     - the same
     - 45,297; 60,902 (goal: at most 61,000)
   * - Cell area
     - 9,877.6 um2
     - the same
     - 9,072.4 um2 (goal: at most 9,300)
   * - Power on the workload
     - 80.04 mW
     - 80.0 mW
     - 78.07 mW (goal: at most 79.0)
   * - of it clock, sequential, combinational
     - 7.12, 4.21, 2.50 mW
     -
     - 6.22, 3.37, 2.27 mW
   * - of it leakage, SRAM models
     - 1.50, 66.21 mW
     -
     - 1.48, 66.20 mW
   * - Setup in func at SS
     - +23.5 ps
     - +23.5 ps
     - +24.8 ps (goal: at least +20)
   * - Hold at SS, at FF
     - +13.5 ps, +5.0 ps
     - +13.5 ps, +4.9 ps
     - +10.8 ps, +4.1 ps (goal: at least +3)
   * - Setup in shift at SS
     - +652 ps
     - +651 ps
     - +601 ps
   * - Register latency, skew at SS
     - 398.6 ps, 43.3 ps
     - the same
     - 378.9 ps, 34.5 ps (goals: at most 400, 45)
   * - Port register skew
     - 11.8 ps
     - the same
     - 14.5 ps (budget 50)
   * - Static IR drop
     - 1.28%
     - 1.28%
     - 1.28% (9.0 mV)
   * - Signal wire length
     - 592,968 um
     - about the same
     - 555,176 um
   * - SLVT share
     - 11.0%
     - 11.0%
     - 8.9%

The worst setup path in func at SS runs from
``bank[4].lane[0].u_mac_lane/accumulate_start`` to the lane's
``accumulator[16]`` (+24.8 ps): the lane's own start flag through its adder.
The worst hold path at FF, in both modes, runs between the SEC-DED decoders
of banks 4 and 5 (``data[10]`` to ``data[18]``, +4.1 ps). Shift's worst
setup path is the APB answer into ``pslverr`` on ``pclk``.

Growth by cause
---------------

``make cell-growth``, taps and fill aside:

.. code-block:: text

   Cause                                                        cells  area um2
   synthesized netlist                                          45297    6387.5
   scan swap (flops to scan flops)                                 +0    +672.7
   electrical repair: capacitance limit                          +282     +29.2
   electrical repair: slew limit                                +7630    +648.2
   electrical repair: no limit broken (margin or wire)          +2227    +172.1
   buffer trees of synthesis rebuilt by location                 +274     +21.5
   scan enable tree and scan outputs                             +625     +64.3
   spare cells                                                  +2117    +164.5
   port buffers                                                  +188     +16.4
   electrical repair: sizing and removal                          +27      -5.2
   setup repair                                                  +217    +498.0
   clock tree                                                   +1297    +344.1
   scan reorder                                                   -43      -4.3
   hold repair                                                   +764     +63.4
   after repair on the routed design                            60902    9072.4
   growth: +15605 cells (+34.5%), +2684.9 um2 (+42.0%); taps and fill aside

Repair added 10,386 cells in all, against 23,526 in release 1.2. Setup
repair now adds 217 cells and spends its area on sizing (+498 um2). Of the
electrical repair's cells that break no limit, about 950 come from the 10%
slew margin on the global routes, which covers the router's detours on the
nets of weak drivers (physical plan, section Routing). The spare count is
2,117 here against 2,164 in release 1.2: this layout has 43 spare
clusters, not the plan's 44. The control clusters follow their units'
cells, and the grid dropped each point within 15 um of one, which left 10
grid clusters here against 11 in release 1.2 (``grid10`` of release 1.2
is missing). The spare check held every cluster to its mix but did not
count the clusters, so it passed. Commit e1bd3f1 has the grid fill the
plan's count and the check count the clusters; it fails on this run's DEF.
Runs 020 and 021 follow that fix, and this layout is not the
release.

By net class (all repair steps, ``make growth-analysis``):

.. code-block:: text

   class                    release 1.2      release 1.4
                            cells  um2       cells  um2
   activation broadcast       472   41.3        74    8.7
   weight buses              1773  169.9       780  127.1
   state-bank buses          5461  564.1      2354  289.1
   core reset fan-out        1492  145.5       519   70.8
   control fan-out           4311  422.0      1853  270.0
   scan enable                451  103.9         1    0.1
   port paths                 131   12.5        74    9.7
   between columns           4384  405.5      1721  238.3
   within a unit            11578  931.9      2789  327.5

Power by kind
-------------

``make power-analysis``, sign-off's power of each instance, SRAM models
aside:

.. code-block:: text

   kind                           release 1.2         release 1.4
                                  cells    mW         cells    mW
   clock tree buffers              1327   6.604        1297   5.707
   registers on the free clock     1938   2.344        1162   1.418
   registers behind a gate         7269   1.785        8066   1.873
   setup and slew repair cells    25230   1.323       10292   0.946
   logic of synthesis             33483   1.167       35765   1.304
   clock gates                      118   0.514         122   0.514
   other cells                     3349   0.093        4198   0.102
   all                            72714  13.832       60902  11.865

The gate unit's four new gates are open in under 5% of the workload's
cycles: 62 gates with 6,446 registers now stand there (0.19 mW for the
registers), against 58 with 5,649. Leakage outside the SRAMs is 0.20 mW:
0.11 mW in 5,404 SLVT cells and 0.09 mW in 55,498 LVT cells.

Pictures
--------

``doc/layout.png`` (``make route-picture``), ``doc/placement.png``
(``make flow-picture``) and ``doc/spares.png`` (``make spare-picture``) are
from this run, as is the pin table of the integration notes.
