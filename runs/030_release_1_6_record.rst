Run 030: release 1.6, recorded sign-off of Wasp-SSE 16
======================================================

The derivative's layout of attempt 16-04 (run 029) was rebuilt in the main
checkout with ``make final views PRODUCT=wasp_sse16 FLOW_THREADS=8``, at
the content of commit 4584ec1 for every design and flow input, and came out
with the same final DEF. Its feed points were written into
``signoff/wasp_sse16_layout.toml``, and ``signoff run
signoff/wasp_sse16.toml --record -j 10`` ran the whole sign-off in 27
minutes. A run before it without ``--record`` had passed every check but
the record, which had no row yet.

.. code-block:: text

   signoff: wasp_sse16 (block, asap7)
   PASS  goals        12 of 12 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_frame=1495 synth_cells=38694 die_area_um2=41486
            cell_area_um2=7839.1 power_mw=63.465 setup_slack_ns=0.033704
            hold_slack_ns=0.006005 die_aspect=1.4158
   SIGNOFF PASS wasp_sse16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse16``
     - Goal or estimate
     - ``wasp_sse`` at 1.0 GHz (run 026)
   * - Setup in func at SS
     - +33.7 ps
     - at least +20
     - +109.1 ps
   * - Hold at FF, at SS
     - +6.0 ps, +16.7 ps
     - at least +3
     - +4.4 ps, +14.4 ps
   * - Register latency, skew, port skew at SS
     - 328.5, 31.7, 16.3 ps
     - at most 400, 45
     - 360.6, 41.3, 17.1 ps
   * - Placed cells, at synthesis
     - 52,741, 38,694
     - at most 54,740 (estimate 52,133)
     - 62,102, 45,746
   * - Cell area
     - 7,839.1 um2
     - at most 8,255 (estimate 7,862.1)
     - 9,284.4 um2
   * - Power on the workload
     - 63.47 mW (54.59 mW SRAMs)
     - at most 67.5 (estimate 64.32)
     - 78.21 mW (66.20 mW SRAMs)
   * - Die, aspect
     - 41,485.8 um2, 1.416
     - 41,071 to 41,900; 1.35 to 1.45
     - 49,815 um2, 1.395
   * - Static IR drop
     - 1.28% (8.97 mV)
     - at most 3%
     - 1.28%
   * - Wire length
     - 518,580 um
     -
     - 601,923 um
   * - Coverage, mutants
     - 100%, 99.6%; 30 of 30, 19 of 20
     - 90%; 26 of 30, 14 of 20
     - 100%, 99.6%; 30 of 30, 19 of 20

Against the 24-lane block, by unit (``scripts/unit_figures.py`` on both
final DEFs, ``make power-analysis`` on both sign-off power runs), with the
plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``wasp_sse`` cells, um2
     - ``wasp_sse16`` cells, um2
     - Estimate cells, um2
   * - MAC lanes and adders
     - 11,682, 1,675.7
     - 7,981, 1,110.7
     - 7,748, 1,115.7
   * - Operand buffer
     - 9,872, 1,678.1
     - 7,435, 1,286.4
     - 7,228, 1,259.4
   * - Top level: repair, ports, scan enable
     - 10,859, 1,234.0
     - 9,761, 1,102.7
     - 9,105, 1,044.8
   * - Weight banks and decoders
     - 2,985, 527.5
     - 2,001, 347.3
     - 1,985, 353.8
   * - Clock tree
     - 1,575, 324.0
     - 1,120, 227.1
     - 1,349, 277.6
   * - Spare cells
     - 2,164, 167.9
     - 1,788, 140.5
     - 1,918, 148.8
   * - Gate unit, state banks, mask and decode, framer, state port,
       sequencer, control units
     - 22,965, 3,677.2
     - 22,655, 3,624.4
     - 22,800, 3,662.0
   * - All
     - 62,102, 9,284.4
     - 52,741, 7,839.1
     - 52,133, 7,862.1

The top level's repair cells fall less than the design's size (by 10%
against 16%): the derivative's hub is narrower and its gate unit and
operand buffer stand in separate regions, whose buses the slew repair
buffers. The clock tree falls more than the registers, because the hub has
one spine instead of two.

.. list-table::
   :header-rows: 1

   * - Part
     - ``wasp_sse`` (mW)
     - ``wasp_sse16`` (mW)
     - Estimate (mW)
   * - SRAMs (Liberty plus the specification's 3 and 5 mW)
     - 66.20
     - 54.59
     - 54.56
   * - Top level: clock tree and repair
     - 6.71
     - 4.59
     - 5.75
   * - MAC lanes
     - 2.60
     - 1.90
     - 1.73
   * - Weight bank logic and decoders
     - 0.89
     - 0.67
     - 0.59
   * - Operand buffer
     - 0.47
     - 0.41
     - 0.35
   * - Other units and state banks
     - 1.34
     - 1.31
     - 1.33
   * - All
     - 78.21
     - 63.47
     - 64.32

The two weight banks' SRAMs account for 11.61 mW of the 14.74 mW saved.
Each lane draws 0.119 mW against 0.108 mW at 24 lanes, which the estimate
did not foresee (it scaled the lanes by 16/24); the cause was not
examined. The top level's repair and clock tree more than make up for it.

SLVT is 8.7% of the cells (``make vt-check``). The equivalence of the RTL
with the synthesized netlist was compared with ``scan_en`` and
``test_mode`` at 0.
