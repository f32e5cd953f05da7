Run 038: release 1.8, release run from a clean checkout
=======================================================

A clean clone of the release commit 2bd17a7, with ``build/`` a link to an
empty folder, ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release``,
which builds both products side by side, signs off ``wasp_sse`` at both
grades and ``wasp_sse16`` with the release bars against
``runs/signoff.csv``, and runs the project checks of each product.

.. code-block:: text

   SIGNOFF PASS wasp_sse_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wasp_sse16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   goals 12 of 12, record 17 of 17 (each); faults 12 of 12 (wasp_sse, wasp_sse16)

The final DEFs of both products are byte for byte those of run 037.
Continuous integration (``.ci/run`` on a clean clone of the release commit
with an empty ``HOME``, pinned to four cores beside this run) passed in
3,160 s.

Every project check of both products passed, and the make ended with exit
0 after 135 minutes. The release bars compare every recorded figure with
run 037's rows, so the release run repeated the record's figures.
