Run 023: release 1.4, release sign-off
======================================

Commit 8c2c8bf was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 10"`` rebuilt
every result, ran the whole sign-off with the release bars, then every
project check. It took 40 minutes and exited 0.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        12 of 12 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels

The final DEF is byte for byte that of run 022 (commit 2f1925b; the
commits between change documents, records and comments only), and every
figure equals run 022's record. Every project check passed, among them
the spare check with the plan's 44 clusters, the Vt mix at 8.9% SLVT
(within 28% and release 1.2's 11.0%), the abstract and timing model checks
with their failing cases, and the scan shift through all 16 chains of the
final netlist.

Release 1.4 is this commit.
