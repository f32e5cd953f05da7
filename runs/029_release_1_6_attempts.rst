Run 029: release 1.6, layout attempts of Wasp-SSE 16 and the 24-lane rebuild
=============================================================================

The derivative was laid out by the shared stage scripts with
``make final PRODUCT=wasp_sse16 FLOW_THREADS=8``. Each attempt was judged at
placement or after the tree before the next one. Figures are the flow's
(slow corner with the derates) on the SRAMs' typical-only views, so
estimates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage reached
     - Change
     - WNS (ps)
     - Hold FF (ps)
   * - 16-01
     - Floorplan
     - 623 rows
     - supply split
     -
   * - 16-02
     - Placement
     - 626 rows, one L-shaped hub region
     - -19.8 (TNS -90.2)
     -
   * - 16-03
     - Clock tree
     - Hub in two regions, west strip left free, two hub spines
     - -1.6 placed, -28.4 after the tree
     - +2.4
   * - 16-04
     - Final
     - Gate unit in the hub's south, one hub spine of 8 taps, routed
       repair to 25 ps
     - +15.2 placed, +25.8 tree, +26.6 final
     - +5.2

16-01: with stack B in the least height, S2's halo reached the south margin
and the grid's macro halo removed both M8 ties under the stack.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s)
   FLOW-ERROR: supply net VDD is not one connected grid: PSM-0069

Three rows more keep the halo 0.21 um above the ties.

16-02: one hub region started at 57.1% (the floorplan check's limit is
56.5%) and spread the gate unit over 120 um.

.. code-block:: text

   u_gate_unit  -19.8 ps  84 ends  u_gate_unit/values1[81] -> u_gate_unit/forget_term2[1][11]
   values1[81] at (85.6, 132.3), its logic at (72-76, 10-19): 118 ps of buffered wire

16-03: the hub in two regions placed at -1.6 ps, but the gate unit's carry
chains still ran up and down the 27.5 um hub column (-28.4 ps after the
tree), and with two spines the west one took 2,742 registers and the east
one 173 (skew 47.8 ps on the placement's estimate).

16-04: the gate unit and S2's wrapper take the hub's lowest 60 um, one
spine of 8 taps serves the hub, and the routed rounds repair setup to 25 ps
(the derivative's goal is 20 ps, R6-5). Global route has no overflow (the
tightest place at 118% of what detailed routing can fill, 2.8% of the die
over 100%), detailed routing ends with no violation. 52,741 cells,
7,839.1 um2, SLVT 8.7%, latency 330.6 ps and skew 30.5 ps at SS. Sign-off's
timing checks on this layout: setup +33.7 ps in func at SS, hold +6.0 ps at
FF, latency 328.5 ps, skew 31.7 ps. The early check passes.

The 24-lane rebuild
-------------------

``make final`` of ``wasp_sse`` with the shared scripts, in a clean copy, gave
a final DEF byte-identical to release 1.5's (``cmp`` exits 0, sha256
8864df3f), with every intermediate netlist and DEF equal too. The RTL
changes for 16 lanes synthesize to the same 24-lane netlist.
