Release 1.5 revision
====================

Release 1.5 adds a 1.1 GHz speed grade for the SoC's premium variant. It is
a new base layout of release 1.4's function on release 1.1's footprint,
with the plan's 44 spare clusters, closed with ``clk`` at 0.909 ns at SS
and everything else of the specification unchanged. The same layout is
signed off at 1.0 GHz, so one GDS serves both grades. The function at the
ports, the register map, the footprint and the abstract do not change.

The grade is a variable of the constraints: ``constraints/func.sdc`` takes
the period from ``CORE_PERIOD_PS`` (909 or 1000, with no default), the
flow closes at 909, and the two sign-off configurations set it by mode.
``signoff/wasp_sse_fast.toml`` includes the locked limits of the 1.1 GHz
grade and ``signoff/wasp_sse.toml`` those of the 1.0 GHz grade. Both
include ``signoff/wasp_sse_layout.toml`` with the files, macros, scan
insertion, crossings, feed points and frozen footprint, and each runs the
power workload at its own clock.

Analysis of release 1.4's layout at 909 ps
------------------------------------------

Release 1.4's final layout was timed with the grade's constraints before
any fix (run 024, ``make period-analysis``). Sign-off found setup 65.6 ps
short, with 493 of 19,957 endpoints failing by 13.15 ns in all, and power
of 81.67 mW. The worst 4,046 endpoints were classed by register pair and
cause, on the flow's extraction (worst -65.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Row
     - Paths (start to end)
     - Failing, worst
     - Finding
   * - P1
     - ``mac_lane`` ``accumulate_start`` to ``accumulator``
     - 327, -65.8 ps
     - The start flag zeroes the adder's input, so synthesis puts it at
       the head of a 32-bit ripple of full adders behind three slew
       buffers for its fanout of 32. The paths are already 52% SLVT, and
       Vt cannot give back the 76 ps needed. Needs the RTL.
   * - P2
     - ``mac_lane`` ``product`` to ``accumulator``
     - 1, -21.9 ps (hidden behind P1)
     - The product's sign bit feeds all 16 upper bits of the sign-extended
       sum, another ripple of 16 full adders. Needs the adder's structure.
   * - P3
     - ``operand_buffer`` ``channel_activation`` to ``product``,
       ``gate_values`` to ``gate_unit`` ``values1``
     - 112, -65.4 ps
     - The activation broadcast to a channel's lanes and the word across
       the columns: 190 to 220 ps of buffers. Sizing and Vt.
   * - P4
     - ``gate_unit`` stages, ``mask_decode``, ``csr`` counters
     - 175, -65.8 ps
     - 24 to 30 cells at 19 to 74% SLVT. Vt and sizing cover most of them.
   * - P5
     - ``in_valid`` to ``stream_in``
     - 16, -3.9 ps
     - The 450 ps input budget leaves 459 ps, 254 ps of it in the buffer
       tree of a fanout of 16. Sizing.

No failing path touches an SRAM. The launch and capture registers of the
failing paths lose 45 to 60 ps to the derates on their clock paths, no
more than the met paths do, so the tree is not a cause at the layout of
release 1.4. It became one in the first trial at 909 ps (run 025, attempt
A), where the lane flag launched from a padded tap 85 ps after its
accumulators captured.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 36

   * - Fix
     - Change
     - Rows
     - Run
   * - F1
     - The lane's start flag selects after the adder, and the adder is a
       module of its own (``rtl/mac_lane_adder.sv``, ``keep_hierarchy``),
       so that synthesis cannot fold the select back. Its high half is
       chosen among the accumulator's high half and its two neighbours by
       the low half's carry and the product's sign, which leaves a 16-bit
       add and a three-way select. ``make adder-proof`` proves it equal to
       the plain sum.
     - P1, P2
     - 025, attempts B to D: placement from -73.2 to +1.9 ps
   * - F2
     - Synthesis aims at 94% of the period, for the slew buffers that
       placement adds and its estimate does not foresee (128 ps before
       repair on P1).
     - P1 to P5
     - 025, attempt B: failing endpoints at placement 121 to 60
   * - F3
     - The routed repair rounds repair setup to 15 ps, the grade's goal of
       10 ps with 5 ps for the estimates of changed nets, and hold to 5 ps.
     - Hold at FF
     - 025, attempt E
   * - F4
     - The tree stage splits a net behind a clock gate into north and
       south branches where its slew passes 60 ps on the placement's
       estimate. The gate has no larger size, and a lane's registers can
       lie in two groups 90 um apart.
     - Slew at two gates
     - 025, attempt F
   * - F5
     - Release 1.4's SLVT goal of 11% is dropped for the specification's
       28%, since the repair at 909 ps places SLVT where paths need it.
     - P3, P4
     - ``make vt-check``

Rows P3 to P5 are closed by release 1.4's repair mode, which is kept:
placement repair without cone rebuilding or Vt swaps, and the repair after
the tree, which swaps Vt on failing paths. No pipeline stage was added, so
the frame stays at 1,784 cycles and the hidden-state loop as it was.

Attempts not kept or not tried:

* The select after the adder alone (run 025, attempt B): synthesis folded
  it back, and placement missed by 73.2 ps.
* Synthesis with the transition limit and a fanout bound in its estimate,
  and the aim back at 1.0, was not tried (design review, R5-4).
* An activation register for each bank and a split of a gate unit stage
  were not needed, and would move the sequencer's fixed column offsets
  (R5-10).

Power budget
------------

The cap of 80.0 mW at 1.0 GHz leaves about 2 mW over release 1.4's
78.01 mW, and the cap of 88.0 mW at 1.1 GHz allows the same logic power
scaled with the clock, so the 1.0 GHz cap binds first (R5-7). Release 1.5
adds no register, and its cells grow by 2%.

What the grade costs
--------------------

Against release 1.4 (run 022), by the stage of the flow that adds it, in
the flow's own counts (cells but fill and taps, spares included):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4
     - Release 1.5
     - Cause
   * - Synthesis, after the scan swap
     - 45,297 cells, 7,060.2 um2
     - 45,746 cells (+449), 7,153.6 um2 (+93.4)
     - The aim of 94% (F2) and the lane adders' neighbours (F1)
   * - Electrical repair at placement
     - +8,322 cells, +705.7 um2
     - +9,177 cells (+855), +795.1 um2 (+89.4)
     - Slew buffers on the faster drivers and the adders' wider fanout
   * - Setup repair at placement
     - +172 cells, +494.0 um2
     - +196 cells, +539.5 um2 (+45.5)
     - Sizing on the paths of rows P3 and P4
   * - Clock tree stage
     - +2,025 cells, +397.7 um2
     - +1,967 cells, +390.0 um2
     - The tree, its repair at SS and FF and the split of two gate nets
       (F4)
   * - Routed repair rounds
     - +1,787 cells, +133.7 um2
     - +1,880 cells, +142.8 um2
     - Slew and hold repair on the routes, hold now to 5 ps (F3)
   * - Final
     - 60,854 cells, 9,061.4 um2
     - 62,102 cells (+1,248), 9,284.4 um2 (+223.0)
     -

No register was added. The SLVT share rose from 8.9% to 10.3% of the
cells: at synthesis from 6.0% to 8.1% under the aim, and the rest from the
repair after the tree, which swaps Vt on failing paths only.

Results
-------

Sign-off of the recorded run 026 (commit a1b6e07, a clean clone with
``build/`` empty, ``make signoff FLOW_THREADS=8``) gave SIGNOFF PASS for
both configurations, and every project check passed. The release run 027
repeated it with the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal at 1.1 GHz
     - 1.1 GHz (run 026)
     - Goal at 1.0 GHz
     - 1.0 GHz (run 026)
     - Release 1.4 at 1.0 GHz (run 022)
   * - Setup in ``func`` at SS
     - at least +10 ps
     - +18.1 ps
     - at least +20 ps
     - +109.1 ps
     - +25.4 ps
   * - Hold at FF (at SS)
     - at least +3 ps
     - +4.4 ps (+14.4 ps)
     - at least +3 ps
     - +4.4 ps (+14.4 ps)
     - +3.6 ps (+6.4 ps)
   * - Register latency and skew at SS
     - at most 400 and 45 ps
     - 360.6 and 41.3 ps
     - at most 400 and 45 ps
     - 360.6 and 41.3 ps
     - 368.8 and 40.1 ps
   * - Power on the workload
     - at most 88.0 mW
     - 81.89 mW
     - at most 80.0 mW
     - 78.21 mW
     - 78.01 mW
   * - of it clock, sequential, combinational, leakage
     -
     - 6.86, 3.65, 2.50, 1.50 mW
     -
     - 6.30, 3.37, 2.34, 1.50 mW
     - 6.16, 3.37, 2.27, 1.48 mW
   * - of it SRAM models
     -
     - 68.87 mW
     -
     - 66.20 mW
     - 66.20 mW
   * - Placed cells, spares included
     - at most 72,714
     - 62,102
     - at most 72,714
     - 62,102
     - 60,854
   * - Cell area
     - at most 9,878 um2
     - 9,284.4 um2
     - at most 9,878 um2
     - 9,284.4 um2
     - 9,061.4 um2
   * - SLVT cells
     - at most 28%
     - 10.3%
     - at most 28%
     - 10.3%
     - 8.9%
   * - Static IR drop on ``VDD``
     - at most 3%
     - 1.33%
     - at most 3%
     - 1.28%
     - 1.28%
   * - Port register skew, shift setup at SS
     -
     - 17.1 ps, +640 ps
     -
     - 17.1 ps, +640 ps
     - 18.3 ps, +618 ps
   * - Wire length
     -
     - 601,923 um
     -
     - 601,923 um
     - 557,827 um

The footprint is frozen against release 1.1's (ports, pins, pin order and
outline), the 44 spare clusters stand, 24 of them with a clock gate, and
the frame takes 1,784 cycles. Coverage is 100% of lines and 99.4% of
branches, and the mutants are caught 30 of 30 and 19 of 20 (the known
``mask_frame`` survivor). The nine planted faults (the eight of the
``STATUS`` clear and the adder's swapped neighbours) each fail the bench.
