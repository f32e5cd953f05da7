Run 009: release 1.0
====================

A clean clone of commit 42f85d5, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS="--release -j 12"``: synthesis to the views,
the whole sign-off with the release bars, and every project check after it.
It took 36 minutes with 8 threads for the flow and 12 cores for sign-off,
while other runs shared the machine for its first 15 minutes. The target
ended with status 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 727 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  gatesim      24 of 24 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wasp_sse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout is the one of run 008, rebuilt from the same sources, and every
figure equals the recorded one (the record check compares 15 of them).
The lock was not compared, because the clone had no locked limits beside
it; the continuous integration run on the same commit, in a checkout beside
them, passed its lock check. The worst paths are those of run 008.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
   * - Setup slack, func at SS
     - +17.6 ps
   * - Hold slack, func and shift at SS and FF
     - +3.4 ps and +4.4 ps
   * - Setup slack, shift at SS
     - +647.9 ps
   * - Register clock latency and skew at SS
     - 458 ps, 65.7 ps
   * - Port register skew, clk at SS
     - 23.3 ps
   * - Power on the workload
     - 80.7 mW, 66.2 mW of it in the SRAM models
   * - Static drop, VDD and VSS, at 80 feed points each
     - 1.28%, 1.26%
   * - DRC markers of judged rules, router markers
     - 0, 0
   * - Cells after placement and repair, cell area
     - 64,281, 9,574 um2
   * - Die, area and aspect
     - 263.574 x 189.000 um, 49,815 um2, 1.395
   * - Coverage, lines and branches
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
   * - SLVT share of the final netlist
     - 9.8%

Project checks in the same call: the floorplan check, the clock trunk
layers, clock skew and mode timing, the cell growth report, the feed
points, the abstract, the timing model and the netlist view with their bad
cases, the four-state reset check with its planted fault, and the scan
shift of all 16 chains of the final netlist (``SCAN SHIFT PASS: 16
chains``), with a cut chain caught. All passed.

The clock trunk check passed after global and detailed routing with no
reroute. The first routed repair round then dropped two trunk nets of the
hub below M5 for a few tracks (``clock_hub_1_north_out``, then
``clock_hub_1_north_relay_near_out``), where its incremental routing met the
repaired nets, and the flow's reroute of each such net with its neighbours
put them back on M5 and M6 in two rounds. The SRAM branch, where the last
pieces of run 004 lay, needed no reroute.

Not covered by this run: a timing model at FF (none is delivered), the DRC
deck outside its sample of 103 of 513 windows, and anything that rests on
the SRAMs' layouts, which the kit does not have.
