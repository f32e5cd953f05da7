Run 034: release 1.7, release run
=================================

A clean clone of the release commit 7aeff5d, with ``build/`` an empty
folder, ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release``. The
Makefile built and signed off the two products side by side, each with
seven sign-off jobs (the Makefile's ``SIGNOFF_JOBS``), then ran each product's
project checks. The run ended with exit 0 after 115 minutes.

.. code-block:: text

   SIGNOFF PASS wasp_sse_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wasp_sse16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   goals 12 of 12 and record 17 of 17 (each), faults 12 of 12 (wasp_sse, wasp_sse16)
   product proof: 448 of 448 (wasp_sse), 320 of 320 (wasp_sse16) register bits proved
   ecc proof: 243 of 243, 175 of 175 register bits proved
   scan fast: scan enable min slack 30.6 ps (wasp_sse), 22.4 ps (wasp_sse16)

Both final DEFs are byte for byte those of runs 026 and 030, and of the
recorded run 033, so every layout figure repeats. Every project check of
both products passed, the new ones among them: the scan enable and capture
check in ``make mode-timing`` and its failing cases, the product and ECC
proofs and theirs, the FF timing model check and its three failing cases,
and the error counter faults.

Sign-off's rtl check left 636 compare points to random cycles in both
configurations of ``wasp_sse`` and 470 in ``wasp_sse16``, all in the groups
that the project's proofs cover but the gate unit's 76.

Continuous integration (``.ci/run`` on a clean clone of the release commit,
with an empty ``HOME``) passed beside this run in 43 minutes, with its
processes held to four cores while the release run used the rest. It took
28.5 minutes on 31fcd18 on four cores beside the record run.

After the run, ``.ci/run`` alone on the landing commit 0594be7, which adds
only documents, records and the mask frame proof's make targets, passed in
21 minutes 48 seconds.
