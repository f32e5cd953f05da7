Run 021: release 1.4 with the band mended, SLVT over release 1.2's share
========================================================================

Commit 153351d was checked out clean and ``make signoff FLOW_THREADS=8``
with ``--record`` rebuilt every result; a second clone carried the trial
of 5% of the slew limit in hand on the global routes. The tap trim now
kept its band low (37.1 ps from 339.7 ps), and both layouts met their
cell, area, timing and clock figures on the flow's own extraction:

.. code-block:: text

                              cells   area um2  setup ps  SLVT   latency mean  skew ps
   153351d                    60422    9056.2    +28.1   15.2%      359.4       35.7
   153351d, 5% on the routes  60186    9037.3    +29.5   15.3%      359.1       39.6

Both broke the SLVT share of release 1.2 (11.0%, ``make vt-check``). The
count of SLVT cells stood at 4,132 after placement, as in run 019, and rose
to 9,148 in the clock tree stage, where run 019 added 808. There the setup
repair, which changes only the cells of failing paths from the clock tree
on, closed its 88 failing endpoints (WNS -41.3 ps) in two steps of 432
resized cells, and then, in its finishing step, resized 10,734 cells, 6,049
of them to another threshold voltage. In run 019 the same step could not
close its endpoints at that stage, so it never reached the finish, and the
routed rounds closed them.

Commit 5c254c8 has the repair from the clock tree on swap no threshold
voltage, and commit 2f1925b leaves the finishing step out instead. The 5%
margin on the routes saved 236 cells and was not kept. Run 022 built both
and records the second.
