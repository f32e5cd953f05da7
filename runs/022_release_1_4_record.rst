Run 022: release 1.4, recorded sign-off
=======================================

Commit 2f1925b was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 5"`` rebuilt every
result, ran the whole sign-off and then every project check. Beside it a
clean clone of commit 5c254c8, which bars threshold swaps in the repair
after the clock tree instead of leaving out its finishing step, reached
the final layout with setup 70.0 ps short on the flow's own extraction
(-70.0 ps; 60,843 cells, SLVT 8.2%) and was stopped.

.. code-block:: text

   PASS  goals        12 of 12 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote release 1.4's figures into ``runs/signoff.csv`` in place of run
019's. Every project check passed: the floorplan, clock layer, feed point,
Vt mix (8.9% SLVT, within the 28% limit and release 1.2's 11.0%),
abstract, timing model, netlist, spare (the plan's 44 clusters, 24 with a
clock gate) and reset checks with their failing cases, the scan shift
through all 16 chains of the final netlist, and the growth and power
analyses. The equivalence of the RTL with the synthesized netlist passed
with the note of run 019: 638 of its 29,157 compare points (the products of
the lanes' multipliers) rest on 20,000 random cycles.

Against releases 1.2 and 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 013)
     - Release 1.3 (run 015)
     - Release 1.4 (run 022)
   * - Cells at synthesis, placed (spares included)
     - 44,612; 72,714
     - the same
     - 45,297; 60,854 (goal: at most 61,000)
   * - Cell area
     - 9,877.6 um2
     - the same
     - 9,061.4 um2 (goal: at most 9,300)
   * - Power on the workload
     - 80.04 mW
     - 80.0 mW
     - 78.01 mW (goal: at most 79.0)
   * - of it clock, sequential, combinational
     - 7.12, 4.21, 2.50 mW
     -
     - 6.16, 3.37, 2.27 mW
   * - of it leakage, SRAM models
     - 1.50, 66.21 mW
     -
     - 1.48, 66.20 mW
   * - Setup in func at SS
     - +23.5 ps
     - +23.5 ps
     - +25.4 ps (goal: at least +20)
   * - Hold at SS, at FF
     - +13.5 ps, +5.0 ps
     - +13.5 ps, +4.9 ps
     - +6.4 ps, +3.6 ps (goal: at least +3)
   * - Setup in shift at SS
     - +652 ps
     - +651 ps
     - +618 ps
   * - Register latency, skew at SS
     - 398.6 ps, 43.3 ps
     - the same
     - 368.8 ps, 40.1 ps (goals: at most 400, 45)
   * - Port register skew
     - 11.8 ps
     - the same
     - 18.3 ps (budget 50)
   * - Static IR drop
     - 1.28%
     - 1.28%
     - 1.28% (9.0 mV)
   * - Signal wire length
     - 592,968 um
     - about the same
     - 557,827 um
   * - SLVT share
     - 11.0%
     - 11.0%
     - 8.9%

The worst setup path in func at SS runs from
``bank[5].lane[3].u_mac_lane/accumulate_start`` to the lane's
``accumulator[31]`` (+25.4 ps): the lane's own start flag through its
adder. The worst hold path at FF, in both modes, is a scan hop from
``bank[4].lane[2].u_mac_lane/result[10]`` to
``u_operand_buffer/channel_last_accumulate[2]`` (+3.6 ps); at SS the worst
is +6.4 ps.

Growth by cause
---------------

``make cell-growth``, taps and fill aside:

.. code-block:: text

   Cause                                                        cells  area um2
   synthesized netlist                                          45297    6387.5
   scan swap (flops to scan flops)                                 +0    +672.7
   electrical repair: capacitance limit                          +282     +29.2
   electrical repair: slew limit                                +7605    +646.8
   electrical repair: fanout limit                                 +0      +0.0
   electrical repair: no limit broken (margin or wire)          +2222    +171.5
   buffer trees of synthesis rebuilt by location                 +274     +21.5
   scan enable tree and scan outputs                             +625     +64.3
   spare cells                                                  +2164    +167.9
   port buffers                                                  +188     +16.4
   electrical repair: sizing and removal                          +58      -4.3
   setup repair                                                  +214    +496.4
   clock tree                                                   +1295    +342.5
   scan reorder                                                   -43      -4.3
   hold repair                                                   +673     +53.3
   after repair on the routed design                            60854    9061.4
   growth: +15557 cells (+34.3%), +2673.9 um2 (+41.9%); taps and fill aside

By net class (all repair steps, ``make growth-analysis``):

.. code-block:: text

   class                    release 1.2      release 1.4
                            cells  um2       cells  um2
   activation broadcast       472   41.3        74    8.7
   weight buses              1773  169.9       781  127.2
   state-bank buses          5461  564.1      2374  289.4
   core reset fan-out        1492  145.5       521   71.1
   control fan-out           4311  422.0      1858  271.2
   scan enable                451  103.9         0    0.0
   port paths                 131   12.5        50    7.5
   between columns           4384  405.5      1728  238.6
   within a unit            11578  931.9      2518  302.4

Power by kind
-------------

``make power-analysis``, sign-off's power of each instance, SRAM models
aside:

.. code-block:: text

   kind                           release 1.2         release 1.4
                                  cells    mW         cells    mW
   clock tree buffers              1327   6.604        1295   5.641
   registers on the free clock     1938   2.344        1162   1.418
   registers behind a gate         7269   1.785        8066   1.873
   setup and slew repair cells    25230   1.323       10297   0.947
   logic of synthesis             33483   1.167       35765   1.303
   clock gates                      118   0.514         122   0.517
   other cells                     3349   0.093        4147   0.102
   all                            72714  13.832       60854  11.802

By unit (cells at the top level, the clock tree and repair among them,
count as ``top``):

.. code-block:: text

   unit                                release 1.2      release 1.4
                                     cells      mW    cells      mW
   top (trees, repair, ports)        20564   7.626    14118   6.618
   24 MAC lanes                      13294   2.637    10498   2.521
   u_gate_unit                        8147   1.082     7388   0.191
   u_operand_buffer                  10455   0.470     9537   0.459
   u_sequencer                        1185   0.321     1244   0.323
   u_framer                           2295   0.250     2295   0.250
   u_mask_decode                      4640   0.226     4214   0.226
   6 weight banks and decoders        3200   0.885     3067   0.870
   4 state banks                      5840   0.098     5577   0.102
   other units                        3094   0.242     2916   0.242

The gate unit's four new gates are open in under 5% of the workload's
cycles: 62 gates with 6,446 registers now stand there (0.19 mW for the
registers), against 58 with 5,649 in release 1.2, and the registers on the
free clock fell from 1,938 to 1,162. Leakage outside the SRAMs is 0.20 mW:
0.11 mW in 5,421 SLVT cells and 0.08 mW in 55,433 LVT cells.

Spares and pictures
-------------------

The 44 clusters of the plan stand: 24 control clusters, 9 in the lane
channels and 11 on the grid, 2,164 cells (167.9 um2), all free, with the
mix of release 1.2. One grid cluster stands 14.2 um from a control
cluster; the legalizer set them side by side.

``doc/layout.png`` (``make route-picture``), ``doc/placement.png``
(``make flow-picture``) and ``doc/spares.png`` (``make spare-picture``) are
from this run, as are the pin table and the clock insertion figures of the
integration notes.
