Run 012: release 1.1
====================

Commit 512cf61 holds the release 1.1 ECO and the records of run 011. A clean
clone of it beside the locked limits, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS="--release -j 12"`` in 51 minutes (8 threads for the
flow, 12 cores for sign-off). It rebuilt release 1.0 and the ECO, signed off
both configurations with the release bars and ran every project check. The
target ended with status 0.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wasp_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 152 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 37 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wasp_sse_corrected_irq: 31 passed; not applicable: antenna, rebuilt, levels

The final DEFs of both releases are byte for byte those of run 011, and the
figures of both reports equal run 011's, so the change record, worst paths
and before-and-after table of run 011 stand for this run. Continuous
integration (``.ci/run`` on a clean checkout with an empty home folder)
passed on the commit in 14 minutes.
