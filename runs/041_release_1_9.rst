Run 041: release 1.9, release run from a clean checkout
=======================================================

A clean clone of the release commit 253c401, with ``build/`` a link to an
empty folder, ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release``,
which builds both products side by side, signs off ``wasp_sse`` at both
grades and ``wasp_sse16`` with the release bars against
``runs/signoff.csv``, and runs the project checks of each product.

.. code-block:: text

   SIGNOFF PASS wasp_sse_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wasp_sse16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   goals 12 of 12, record 17 of 17 (each); faults 12 of 12 (wasp_sse, wasp_sse16)
   static IR drop 1.33% (9.28 mV) at 1.1 GHz, 1.28% (8.97 mV) at 1.0 GHz, 1.28% (8.97 mV) wasp_sse16
   DRC 0 violations, LVS clean; coverage 100% and 99.6%, mutants 30 of 30 and 19 of 20 (each)
   RTL equivalence: 636 (wasp_sse_fast) and 395 (wasp_sse16) register points left to random cycles

The final DEFs of both products are byte for byte those of run 040 (the
layouts of run 039's attempt 039-6). Every project check of both products
passed, the clock-path slew checks among them (worst 43.10 ps and 39.12 ps
at SS on this run's extraction, none over 50 ps in either mode at any
corner; the weak-buffer case fails as it should), and the make ended with
exit 0 after 101 minutes. Of the points left to random cycles, the lane
products and mask bytes (352 and 182), the SEC-DED decoders and the weight
word (208 and 137) are proved by ``make product-proof`` and ``make
ecc-proof``; the gate unit's 76 16-bit product points stay on random
cycles.

Continuous integration (``.ci/run`` on a clean clone of the release commit
with an empty ``HOME``, pinned to four cores beside this run) passed in
1,885 s.
