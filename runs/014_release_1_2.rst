Run 014: release 1.2, release sign-off
======================================

Commit 987708a was checked out clean, with
``build/`` empty, and ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 10"``
rebuilt every result and ran the whole sign-off with the release bars, then
every project check. It took 31 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF is byte for byte that of run 013, and every figure equals
run 013's record: register clock latency 398.6 ps and skew 43.3 ps at SS,
port register skew 11.8 ps, setup slack +23.5 ps in ``func`` at SS, hold
slack +13.5 ps at SS and +5.0 ps at FF, cell area 9,877.6 um2. Every
project check passed, the cell growth report among them (it failed in run
013, see that record), the spare check with 2,164 spare cells in 44
clusters, and each check's failing copy. Continuous integration passed on
the commit in 9 minutes 43 seconds.

Release 1.2 is this commit.
