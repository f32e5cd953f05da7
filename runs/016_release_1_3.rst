Run 016: release 1.3, release sign-off
======================================

Commit af0e1ec was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 10"`` rebuilt
release 1.2, made the release 1.3 change on it, ran the whole sign-off of
both with the release bars, then every project check. It took 68 minutes
and exited 0.

.. code-block:: text

   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       18 of 18 items passed
   PASS  goals        14 of 14 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wasp_sse_status_clear: 31 passed; not applicable: antenna, rebuilt, levels

The final DEFs of both releases are byte for byte those of run 015, and
every figure equals run 015's record. Every project check passed, among
them the change's record against release 1.2 (0 cells changed, 32 nets,
masks M1 to M4 and V1 to V3), its DRC over the 11 windows of its wires and
the failing copy of that check, the spare check with the list of used
spares, and the scan shift through all 16 chains of both netlists.

Release 1.3 is this commit.
