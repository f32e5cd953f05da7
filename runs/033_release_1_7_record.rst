Run 033: release 1.7, recorded sign-off of both products
========================================================

A clone of commit 6927742, with ``build/`` a copy of the release 1.6 build
(run 031), ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 10"``.
The synthesis script's inputs had changed (``tools/tools.mk``), so both
products were synthesized again. Their netlists came out as before, no
layout stage ran again, and the final DEFs are byte for byte those of runs
026 and 030. To save time, ``wasp_sse16`` was signed off with ``--record
-j 5`` from a second clone of the same commit on the same build, beside
``wasp_sse``. The first clone's own attempt at ``wasp_sse16`` then stopped
at once, since the folder was in use, and that is the only failure of its
make. Its project checks of both products, which ran after it, all passed.
The rows of the three configurations went into ``runs/signoff.csv`` (commit
4a12f90). The commits after 6927742 up to the release change the Makefile's
targets and the documents, and none of what sign-off reads.

.. code-block:: text

   SIGNOFF PASS wasp_sse_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wasp_sse: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS wasp_sse16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   goals 12 of 12 (each), faults 12 of 12 (wasp_sse, wasp_sse16)
   mutants 30 of 30 and 19 of 20 (each); survivor 95, rtl/mask_decode.sv:127
   coverage 100% and 99.6% of branches (each)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse_fast``
     - ``wasp_sse``
     - ``wasp_sse16``
     - Release 1.6 (runs 026, 030)
   * - Setup slack in ``func`` at SS (ns)
     - 0.0181
     - 0.1091
     - 0.0337
     - the same
   * - Hold slack at FF (ns)
     - 0.0044
     - 0.0044
     - 0.0060
     - the same
   * - Setup slack in ``shift`` at SS (ns)
     - 0.6403
     - 0.6403
     - 0.6550
     - 0.640, 0.655
   * - Hold slack in ``shift`` at FF (ns)
     - 0.0044
     - 0.0044
     - 0.0060
     - the same
   * - Timed endpoints
     - 49,434
     - 49,434
     - 42,531
     - 40,084, 40,084, 34,532
   * - Exceptions
     - 23
     - 23
     - 23
     - 24
   * - Power (mW)
     - 81.89
     - 78.21
     - 63.47
     - the same
   * - Cycles a frame
     - 1,783
     - 1,783
     - 1,495
     - 1,784 (run 026), 1,495
   * - Compare points on random cycles
     - 533
     - 636
     - 470
     - 533, 636, 401

The endpoints added are the scan enable pins (9,350 and 7,999). One
exception fewer is counted, since the case analysis on ``scan_en`` is gone.
The faults are the nine of release 1.6 and the three error counter faults
of the weights run. Hold in ``shift`` at FF equals the functional hold, on
the same path.

The rtl check's undecided compare points differ between configurations
that share one netlist, since each point has a bounded time. All of them
but the gate unit's 76 are registers that ``make product-proof`` and
``make ecc-proof`` prove.

What was not checked: the record ran on a copied build, not from an empty
one, which the release run does.
