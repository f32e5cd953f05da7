Run 006: grid via stacks against M7.W.3, and the point feed
============================================================

Runs 004 and 005 failed rule M7.W.3 ("M7 horizontal width may not be an even
integer multiple of its minimum width"). ``scripts/measure_markers.py`` read
the M7 shapes under a spread of the markers of run 004 from its GDS and DEF:

.. code-block:: text

   9681 markers of M7.W.3; edge lengths (um): 0.512 x9450, 0.192 x231
   marker (um)                        shape x0..x1 (um)  width height cuts below cuts above  stack / under
     58.406   94.743   58.918   94.743  58.406..58.918   0.512  0.054          7          7  VDD via8_9_600_80_1_6 via7_8_600_54_1_7 via6_7_600_54_1_7 ... VIA23_1_8 / rows
    139.053   24.405  139.565   24.405 139.053..139.565  0.512  0.054          7          7  VSS via8_9_600_96_1_6 via7_8_600_96_1_7 via6_7_600_96_1_7 ... / bank[0].u_weight_bank/u_ram (fakeram7_2048x39)
    187.511   35.979  187.703   35.979 187.511..187.703  0.192  0.054          3          3  VSS via8_9_259_96_1_3 via7_8_259_96_1_3 via6_7_259_96_1_3 ... / bank[2].u_weight_bank/u_ram (fakeram7_2048x39)

Every marker lies on the M7 pad of a power via stack, from a row rail or
from an SRAM supply pin to an M9 strap, on both nets, over rows and over
the weight banks alike. The V6 and V7 via rules give M7 no enclosure across
its direction, so the pad is exactly as wide as the cut array: seven cuts of
32 nm at the 80 nm cut pitch make 512 nm (16 x 32 nm), and the three cuts
where a strap overlaps an SRAM pin for only 0.26 um make 192 nm (6 x 32 nm).
That is why narrower straps (run 005) changed nothing: 0.544 um still holds
seven cuts.

Fix
---

The stacks now take at most five columns of cuts at a pitch of 86 nm, which
makes a 376 nm pad. At that pitch no number of cuts gives a multiple of
32 nm, so a strap that overlaps a pin only in part can't break the rule
either. Reading the same layout showed a second fault of the grid: each
strap statement drew its pair twice, the second 50 um on, and the copies
that collided with other straps were dropped, so the grid had 30 VDD and 27
VSS strap positions. Each pair is now drawn once. The logic columns get a
pair for every 11 um of width (four over the hub in place of two), and the
straps are 0.96 um wide, the widest that keeps the 0.5 um spacing of the
technology's spacing table. A first try at 1.2 um left 20 router markers of
M9 spacing, since a strap of 1 um or more needs 1 um to the next.

The sign-off configuration now lists the feed points of each strap, four
50 um apart from y = 20 um, written by ``scripts/feed_points.py`` from the
final DEF. ``make feed-check`` holds them to the layout, and fails on
``tests/cases/bad_feed``, whose one VSS strap lies 2 um off its listed
points.

Results
-------

The layout was built from the commit that introduced the fix, with the
aging derate as a factor. Only drc, routing, grid, ir, slack, electrical and
clocks were judged (``--only``), on a copy of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - M7.W.3 markers (103 of 513 windows)
     - 9,681
     - 0
   * - Other judged deck rules broken
     - none
     - none
   * - Router markers
     - 0
     - 0
   * - Strap positions, VDD / VSS
     - 30 / 27
     - 20 / 20
   * - Static drop, VDD / VSS
     - 1.97% / 1.97% (fed over all M9 pins)
     - 1.28% / 1.26% (fed at 80 points a net)
   * - Flow's own drop estimate, point feed, VDD / VSS
     - 3.02% / 4.44%
     - 1.79% / 1.88%
   * - Setup slack at SS (sign-off)
     - +40.7 ps
     - +51.6 ps
   * - Hold slack (sign-off, worst corner)
     - +4.7 ps
     - +3.4 ps

.. code-block:: text

   PASS  grid         7 of 7 items passed, 46 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  clocks       16 of 16 items passed, 476 s
   FAIL  drc          3 of 4 items passed, 691 s
           fail pending/rule/M7.W.3: nothing fails under the pending row wasp_sse:drc:rule/M7.W.3: remove the row
   PASS  ir           2 of 2 items passed, 717 s
           note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 80 points of power.sources
      drop/VDD pass 1.2819 % (at most 3), 8.97 mV at state[0].u_state_bank/u_ram (21.729, 61.68)
      drop/VSS pass 1.2624 % (at most 3), 8.84 mV at state[0].u_state_bank/u_ram (21.729, 61.68)

The drc failure is the stale pending row, which was then removed together
with the rows of the point-fed drop and of the clock trunk layers, whose
check passed on this layout too. The deck ran on the same sample of 103
windows as in run 004, so rules outside those windows were not seen in
this run. The flow's own drop estimate was retired after this run, since
sign-off now judges the same feed.
