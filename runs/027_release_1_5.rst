Run 027: release 1.5, sign-off of both grades with the release bars
===================================================================

Commit b77a054 was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 10"`` rebuilt
every result, signed off both configurations with the release bars and
ran every project check, in 68 minutes. The make target exited 0.

.. code-block:: text

   signoff 1.6d: wasp_sse_fast (block, asap7)
   PASS  goals        12 of 12 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=9284.4 power_mw=81.888 period_ns=0.909
            setup_slack_ns=0.018075 hold_slack_ns=0.004373
   SIGNOFF PASS wasp_sse_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: wasp_sse (block, asap7)
   PASS  goals        12 of 12 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=78.207 period_ns=1 setup_slack_ns=0.10907
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels

The final DEF is byte for byte run 026's (commit a1b6e07; the commits
between change a comment in no stage's input, records and documents), and
every figure equals run 026's. The GDS has the same size and differs in
1,212 bytes within its first 1.8 MB, where the library and cell headers
carry the date of writing; it was not compared further. Every project
check passed, as in run 026.
