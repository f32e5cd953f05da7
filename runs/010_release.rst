Run 010: release 1.0 with the Vt mix check
==========================================

Run 009 released commit 42f85d5, whose project checks only printed the Vt
mix. Commit 3dd1950 adds ``vt-check``, which fails when SLVT cells pass 28%
of the standard cells, with its bad case, and makes the bad-case report
check one make function. Neither touches an input of a layout stage, so the
layout was expected to come out unchanged.

A clean clone of commit 3dd1950 beside the locked limits, with ``build/``
empty, ran ``make signoff SIGNOFF_FLAGS="--release -j 12"`` in 29 minutes
(8 threads for the flow, 12 cores for sign-off). The target ended with
status 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 438 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wasp_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF is byte for byte that of run 009, and every figure of the
report equals run 009's but the simulator's run time, so the figures, worst
paths and project checks of runs 008 and 009 stand for this run. The new
check printed ``pass: SLVT cells are 9.8% of the standard cells, within the
limit of 28%``, and its bad case failed as it must. Continuous integration
passed on the commit.
