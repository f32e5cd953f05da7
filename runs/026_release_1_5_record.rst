Run 026: release 1.5, recorded sign-off at 1.1 GHz and 1.0 GHz
================================================================

Commit a1b6e07 was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 10"`` rebuilt
every result, ran the whole sign-off of both configurations and then every
project check, in 63 minutes. The layout is attempt F of run 025, which
came out cell for cell the same (62,102 cells, setup +1.9 ps at
placement).

.. code-block:: text

   signoff 1.6d: wasp_sse_fast (block, asap7)
   PASS  goals        12 of 12 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9284.4 wire_length_um=6.0192e+05 power_mw=81.888
            period_ns=0.909 setup_slack_ns=0.018075 hold_slack_ns=0.004373
   SIGNOFF PASS wasp_sse_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff 1.6d: wasp_sse (block, asap7)
   PASS  goals        12 of 12 items passed
   PASS  faults       9 of 9 items passed
         adder_neighbours_swapped caught by bench:run/test=workload: BENCH FAIL (256 errors)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=78.207 period_ns=1 setup_slack_ns=0.10907
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote the 1.1 GHz grade's figures into ``runs/signoff.csv`` under
``wasp_sse_fast`` and replaced release 1.4's under ``wasp_sse``. Every
project check passed: the floorplan, clock layer, feed point (now read
from ``signoff/wasp_sse_layout.toml``), Vt mix (10.3% SLVT, within 28%),
abstract, timing model, netlist, spare (the plan's 44 clusters, 24 with a
clock gate) and reset checks with their failing cases, the scan shift
through all 16 chains of the final netlist, and the growth and power
analyses. The equivalence of the RTL with the synthesized netlist passed
with the known note: 636 of its 29,157 compare points (the products of
the lanes' multipliers) rest on 20,000 random cycles.

Mode timing on the flow's extraction, one session a corner
(``make mode-timing``):

.. code-block:: text

   timing func at 909 ps slow final: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 13.5 ps
   timing func at 909 ps fast final: setup WNS 204.7 ps, TNS 0.0 ps, hold WNS 7.2 ps
   timing func at 1000 ps slow final: setup WNS 100.1 ps, TNS 0.0 ps, hold WNS 13.5 ps
   timing func at 1000 ps fast final: setup WNS 295.7 ps, TNS 0.0 ps, hold WNS 7.2 ps
   timing shift slow final: setup WNS 636.3 ps, TNS 0.0 ps, hold WNS 13.8 ps
   timing shift fast final: setup WNS 814.8 ps, TNS 0.0 ps, hold WNS 7.2 ps

The flow's setup at 909 ps reads 9 ps below sign-off's 18.1 ps here, and
its hold at FF 2.8 ps above sign-off's 4.4 ps. Sign-off's figures are the
ones that count; the flow's are what the routed rounds aim at.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 022)
     - Release 1.5 at 1.0 GHz
     - Release 1.5 at 1.1 GHz
   * - Cells at synthesis, placed (spares included)
     - 45,297; 60,854
     - 45,746; 62,102
     - the same
   * - Cell area
     - 9,061.4 um2
     - 9,284.4 um2
     - the same
   * - Power on the workload
     - 78.01 mW
     - 78.21 mW (goal: at most 80.0)
     - 81.89 mW (goal: at most 88.0)
   * - of it clock, sequential, combinational, leakage
     - 6.16, 3.37, 2.27, 1.48 mW
     - 6.30, 3.37, 2.34, 1.50 mW
     - 6.86, 3.65, 2.50, 1.50 mW
   * - Setup in func at SS
     - +25.4 ps
     - +109.1 ps (goal: at least +20)
     - +18.1 ps (goal: at least +10)
   * - Hold at SS and FF
     - +6.4 and +3.6 ps
     - +14.4 and +4.4 ps
     - the same
   * - Register latency and skew at SS
     - 368.8 and 40.1 ps
     - 360.6 and 41.3 ps
     - the same
   * - Clock insertion of ``clk`` at SS, FF (mean)
     - 364.3, 234.1 ps
     - 357.1, 229.0 ps
     - the same
   * - SLVT
     - 8.9%
     - 10.3%
     - the same
   * - Static IR drop, ``VDD``
     - 1.28%
     - 1.28%
     - 1.33%
   * - Wire length
     - 557,827 um
     - 601,923 um
     - the same

The layout grows by 1,248 cells and 223 um2, from synthesis (+449 cells
for the aim and the adders' neighbours) and the slew repair at placement
(+855). No register was added. doc/release_1_5.rst gives the stages.

What was left unchecked
-----------------------

The lane adder is kept whole by an attribute alone (R5-1), the flow's hold
at FF is 2 to 3 ps optimistic against sign-off's, and the figures that
touch the SRAMs rest on their typical-only views, as before.
