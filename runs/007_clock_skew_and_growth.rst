Run 007: clock skew and cell growth
===================================

The flow ran from synthesis to the final database twice, with the aging
derate as a factor in the constraints and the power grid as it stands in
the working tree: first as committed (the before column below), then with
the clock tree and repair changes of this record. The skew and insertion
figures come from ``scripts/clock_skew.tcl``, run on the final database and
its SPEF in one session for each corner, which gives the constraints that
corner's role as sign-off does (run it in the layout tool with
``FLOW_BUILD``, ``FLOW_SDC``, ``FLOW_THREADS`` and ``CLOCK_CORNER`` set to
``slow`` or ``fast``; it writes ``skew_CORNER.txt`` into the stage's folder).
The cell figures come from
``scripts/cell_growth.py``. Sign-off's slack, electrical and clocks checks
ran on a copy of the second layout. All timing rests on the SRAMs'
typical-only views, so it is an estimate.

Where the skew comes from
-------------------------

Leaving the SRAM branch aside, the register skew at SS has two parts of
about the same size: the spread of the taps' mean latencies, and the spread
of the registers under one tap. From the first run:

.. code-block:: text

   registers    9116     437.3     469.3     508.1      70.8   (least, mean, most, skew ps)
   Spread of the tap means: 41.8 ps
   clock_hub_1_tap_3     4   929   286.9   448.5   464.4   484.5   36.0   (padding, registers, trunk, least, mean, most, spread)
   clock_lane_3_tap_4    0   135   255.6   422.6   437.8   456.3   33.7

The latest registers sit behind clock gates whose first leaf net the flow's
own mending had split after the trees were balanced (for example the write
gate of ``state[2].u_state_bank`` under ``clock_hub_1_tap_3``, 198 ps below
its tap against about 170 ps for the rest of that tap). The earliest are the
free registers of a lane tap without padding (``bank[4]`` and ``bank[5]``
control under ``clock_lane_3_tap_4``). The taps' means drift apart because
the hub and west taps were one and three buffer levels shallower than the
lane taps and took chains of up to 13 BUFx2 in front of them, 160 in all,
whose delay scales apart from the BUFx12 levels and wires of the lane trunk
between the corners and between estimate and extraction.

Changes to the tree
~~~~~~~~~~~~~~~~~~~

- The hub and west runs get two BUFx12 repeaters each, so every half spine
  stands at the same depth as those of the lane channels.
- Every tap hangs on a relay, one 25 um out for taps within 50 um of the
  middle and one 72 um out beyond, so that no tap sits a level above the
  others.
- The leaf trees aim at 30 ps of slew instead of 35 ps, so the flow's mending
  at 35 ps has fewer branches to split.

Padding fell from 228 to 161 buffers (96 of them in front of taps, from 160).
Mending the gated trees before the taps' trees were built was tried and
dropped: it split the clock gates' own output nets, and the skew at the
clock-tree stage rose from 47.4 to 51.9 ps.

Where the cells come from
-------------------------

``scripts/cell_growth.py build/hk`` reads the growth notes that the stage
scripts now write at each step, with the cells of each electrical repair
traced to the limit that their net broke before it, and the stage
differences of the saved databases by cell name. From the second run, taps
and fill aside:

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
   * - Synthesized netlist
     - 44,533
     - 6,371.8
   * - Scan swap
     - 0
     - +671.1
   * - Scan enable tree and scan outputs
     - +623
     - +64.0
   * - Port buffers
     - +188
     - +16.5
   * - Electrical repair, slew limit
     - +9,554
     - +831.2
   * - Electrical repair, capacitance limit
     - +348
     - +35.6
   * - Electrical repair, fanout limit
     - 0
     - 0
   * - Electrical repair, no limit broken
     - +1,711
     - +130.6
   * - Setup repair
     - +4,124
     - +922.8
   * - Clock tree
     - +1,750
     - +422.3
   * - Scan reorder
     - -70
     - -6.6
   * - Hold repair
     - +985
     - +84.0
   * - Tie cells
     - +1
     - 0.0
   * - After repair on the routed design
     - 63,927
     - 9,543.9

No fanout limit is set, by the constraints or the kit, so no buffer was added
for fanout. The cells of "no limit broken" serve nets that met their limits
when the repair began: the router keeps its own allowance for the wire still
to come (842 of them at placement and 702 on the global routes).

In the first run the stage differences put most of the growth after the
clock tree, where the setup repair added 11,756 cells for 79 failing
endpoints at -31.7 ps, and hold repair added 1,505:

.. code-block:: text

   cts      71433 cells    9989.4 um2
     setup repair                                              +11756    +880.4
     clock tree                                                 +1824    +368.5
     hold repair                                                +1505    +131.7

Changes to repair
~~~~~~~~~~~~~~~~~

- From the clock tree on, setup repair changes only the cells of failing
  paths, with the router's own option for it in ``tools/hooks/settings.tcl``.
  By default it resized and buffered the whole design together. Placement
  keeps the default, because the restricted repair left -281 ps there.
- The 10% slew and capacitance margin of the electrical repair is gone from
  the clock-tree stage, where the repair on the global routes follows. It
  came back on the global routes (see Integration), and stays in the
  repair on extracted wires, since the nets it changes are timed on
  estimates until the next extraction.
- Port buffers stay, because sign-off wants a buffer at every port that
  switches. Hold repair already padded only the ends that miss its margin.
- Clock inverters are kept out of the data paths at placement. Setup repair
  had used one as a large inverter on a scan hop, and the scan restitch of
  the clock-tree stage then found no source for that scan input.

The placement itself is unchanged: its own electrical and setup repair
remain the largest items, and are open below.

Results
-------

Timing is the flow's own on extracted parasitics, skew and insertion are
from ``scripts/clock_skew.tcl``, and the shift mode and FF figures of the
second run from ``scripts/mode_timing.tcl``, each in one session per corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after placement, after the routed repair
     - 59,527, 72,027
     - 59,597, 63,927
   * - Cell area after placement, after the routed repair
     - 8,920.5, 10,052.3 um2
     - 8,921.4, 9,543.9 um2
   * - Hub utilization after placement, after the routed repair
     - 65.5%, 73.4%
     - 65.7%, 69.3%
   * - Register insertion and skew at SS
     - 469.3 ps, 70.8 ps
     - 462.1 ps, 66.6 ps
   * - Register insertion and skew at FF
     - 281.1 ps, 38.3 ps
     - 281.4 ps, 41.4 ps
   * - SRAM clock insertion and skew at SS
     - 361.4 ps, 39.0 ps
     - 358.4 ps, 33.9 ps
   * - SRAM clock insertion and skew at FF
     - 218.5 ps, 13.2 ps
     - 217.1 ps, 12.5 ps
   * - SRAM clock ahead of the registers at FF
     - 62.6 ps
     - 64.3 ps
   * - Padding buffers
     - 228
     - 161
   * - Setup WNS at SS, func and shift
     - +30.5 ps, not run
     - +18.1 ps, +649.9 ps
   * - Hold worst at SS, func and shift
     - +4.3 ps, not run
     - +5.4 ps, +5.4 ps
   * - Hold worst at FF, func and shift
     - +3.1 ps, not run
     - +5.4 ps, +5.4 ps
   * - Router violations after the routed repair
     - 20
     - 0
   * - Clock trunk check
     - pass, after one reroute of ``clock_lane_2_sram_south_out``
     - pass, no reroute
   * - Slew failures on the final layout (flow)
     - 3
     - 4

The flow's two-corner sessions time FF with the SS role of the constraints,
so their FF hold reads +3.1 ps in both runs. Sign-off on the second layout
(``--only slack,electrical,clocks``, on a copy in ``build/hk/snap1``) reads a
register latency of 457.6 ps and a skew of 61.4 ps at SS, against 69.7 ps in
run 004, with the port registers within 22.4 ps of the mean:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst bank[4].lane[0].u_mac_lane/wire34706/A 0.09605 ns (at most 0.08)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.019183 hold_slack_ns=0.003863

Its setup slack is +19.2 ps in func and +653.6 ps in shift at SS, and its
hold slack +3.9 ps at SS and +4.4 ps at FF in both modes.

Integration
-----------

The two changes went into the flow with the grid of run 006 and two more
changes for the slew misses of the second run:

- The repair on the routed design runs in two rounds (stages ``eco1`` and
  ``eco2``), each on the parasitics extracted after the stage before it.
  The second round mends the nets that the first round's new wires break.
- The electrical repair on the global routes keeps its 10% margin again.
  Without it, the sum output of a full adder (``bank[4].lane[0]``, whose
  FAx1 has no larger size) drove 9 um of wire at 120 ps after extraction,
  which neither routed round could mend. With the margin, the final layout
  has no slew miss.

A check of the tree changes alone was made on the same grid: with the
restricted setup repair but the old trunk (no repeaters, relays only for
the far taps), the register skew read 92.1 ps at SS and 55.7 ps at FF in
the flow's own timing, against 69.6 ps and 43.5 ps with the even trunk
depth, so the restricted repair is kept only together with the new trunk.

.. list-table::
   :header-rows: 1

   * - Figure, layout of commit 72d8736
     - Flow
     - Sign-off (``--only slack,electrical,clocks,routing``)
   * - Cells after the routed repair, taps and fill aside
     - 64,281 (71,172 with the flow of run 006)
     -
   * - Register insertion and skew at SS
     - 462.4 ps, 69.6 ps
     - 458.0 ps, 65.7 ps (63.2 ps in run 006)
   * - Register insertion and skew at FF
     - 281.4 ps, 43.5 ps
     -
   * - SRAM clock insertion at SS and FF
     - 357.3 ps, 216.3 ps
     -
   * - SRAM clock ahead of the registers at FF
     - 65.1 ps
     -
   * - Setup slack at SS, func and shift
     - +9.9 ps, +645.4 ps
     - +17.6 ps, +647.9 ps
   * - Hold slack at SS and FF, both modes
     - +4.4 ps, +5.5 ps
     - +3.4 ps, +4.4 ps
   * - Slew misses
     - 0
     - 0 (electrical passes)

The restricted setup repair leaves less setup slack than the flow of run
006 (+51.6 ps at sign-off), because it no longer upsizes paths that meet.

Open
----

- Skew at SS is 65.7 ps at sign-off, above the 45.6 ps of run 003 and the
  63.2 ps of run 006. The spread under single taps, up to 40 ps, is left:
  the leaf trees are balanced on the tree's own estimates, and the split
  branches and extraction move them apart. A rebalance of the standing leaf
  trees with the router's own command changed nothing. Moving the padding
  onto the extracted latencies of a first routed run, or taps with fewer
  registers each in the hub, are untried.
- Placement still adds 15,064 cells: 10,475 buffers of electrical repair,
  nearly all for nets over the slew limit, and 3,926 cells of setup repair,
  which closes -281 ps with ideal clocks and sizes up cells on paths that
  meet. Neither was reduced here.
