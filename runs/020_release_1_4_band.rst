Run 020: release 1.4, the spare count mended and the tap trim's band
====================================================================

Commit e1bd3f1 (the plan's 44 spare clusters) was checked out clean twice,
the second time with a trial that kept 5% instead of 10% of the slew limit
in hand on the global routes, and ``make signoff FLOW_THREADS=8`` with
``--record`` started on both. Both were stopped after the flow, because
their layouts missed the goals:

.. code-block:: text

                              cells   area um2  setup ps  SLVT   latency mean  skew ps
   e1bd3f1                    61250    9123.0    +25.4   15.0%      474.9       48.2
   e1bd3f1, 5% on the routes  61573    9142.9    -25.2   14.9%      513.1       49.3

Both trees stood at a mean of 380 ps after the clock tree stage, as in run
019. The first routed round then trimmed the tap padding to a band of 35.0
ps that started at 462.4 ps (501.7 ps in the trial), where run 019's
started at 365.2 ps: the search of the narrowest band took any start, and
one 1 to 2 ps narrower lay five to seven pads later for every tap. The
extra padding raised the latency by about 95 ps, and the repair rounds then
spent SLVT swaps and cells on the setup that it cost.

Commit 153351d starts the band no later than the earliest register of the
tap that stands latest without padding, so that one tap at least keeps no
pad. Replayed on the figures of this run's first round, the trim then gives
a band of 37.0 ps from 339.7 ps with 66 pads. The spare grid filled the
plan's count: 44 clusters, one grid cluster 14.2 um from a control
cluster, which the legalizer set beside it.
