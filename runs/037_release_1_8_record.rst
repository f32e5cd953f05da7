Run 037: release 1.8, recorded sign-off of both products
========================================================

In the main checkout at commit ccc0ea8, on the layouts of run 036 with the
stages from the first routed repair round on run again (both flow changes
in), ``make signoff FLOW_THREADS=8`` signed off the three configurations
with ``--record``, the two products side by side, and ran the project
checks of each product. The rows of the three configurations went into
``runs/signoff.csv``. The record ran in the working checkout, not from a
clean clone, which the release run 038 does.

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
     - Release 1.7 (run 033)
   * - Setup slack in ``func`` at SS (ns)
     - 0.0179
     - 0.1089
     - 0.0273
     - 0.0181, 0.1091, 0.0337
   * - Hold slack at FF (ns)
     - 0.0058
     - 0.0058
     - 0.0062
     - 0.0044, 0.0044, 0.0060
   * - Setup slack in ``shift`` at SS (ns)
     - 0.4060
     - 0.4060
     - 0.3068
     - 0.6403, 0.6403, 0.6550
   * - Synthesized cells
     - 45,545
     - 45,545
     - 38,664
     - 45,746, 45,746, 38,694
   * - Placed cells
     - 61,444
     - 61,444
     - 53,097
     - 62,102, 62,102, 52,741
   * - Cell area (um2)
     - 9,236.0
     - 9,236.0
     - 7,883.3
     - 9,284.4, 9,284.4, 7,839.1
   * - Power (mW)
     - 81.83
     - 78.15
     - 63.43
     - 81.89, 78.21, 63.47
   * - Static IR drop
     - 1.33%
     - 1.28%
     - 1.28%
     - 1.33%, 1.28%, 1.28%
   * - Clock latency, skew (ps)
     - 366.4, 39.7
     - 366.4, 39.7
     - 327.1, 32.8
     - 360.6, 41.3; 328.5, 31.7
   * - Cycles a frame
     - 1,783
     - 1,783
     - 1,495
     - the same
   * - Compare points on random cycles
     - 636
     - 636
     - 472
     - 533, 636, 470

The worst setup path at 1.1 GHz is a lane accumulator's, as in release
1.7. ``in_valid`` to the port register, which failed the goal in run 036,
reads +20.1 ps on the flow's final timing. The worst setup path in
``shift`` is new: with ``test_mode`` high the reset synchronizer passes
``rst_n`` straight to the core reset, which now reaches ``in_ready``, so
the path from ``rst_n`` to ``in_ready`` is timed under the shift
constraints' bound on the reset pins, +406 ps (``wasp_sse``) and +307 ps
(``wasp_sse16``).

Sign-off's RTL equivalence left the same groups to random cycles as in
release 1.7: the lane products and mask bytes (352 of ``wasp_sse_fast``'s
636, 256 of ``wasp_sse16``'s 472), which ``make product-proof`` proves, the
SEC-DED decoders and the weight word (208 and 140), which ``make
ecc-proof`` proves, and the gate unit's 76 16-bit product points.

Every project check of both products passed, and ``make signoff`` ended
with exit 0 after 130 minutes (both products side by side, the two
configurations of ``wasp_sse`` one after the other). The timing models of
both products were written with the aligned input arcs: 392 tables
aligned in each, largest shift -4.47 ps at SS and -2.68 ps at FF on
``wasp_sse`` (``in_valid`` hold, falling), -4.97 and -2.46 ps on
``wasp_sse16``, and both model checks passed on both products (744 port
paths within 1% or 2 ps). The project's scan timing check gives
``scan_en`` a hold slack of +17.4 ps at FF on ``wasp_sse`` (+30.6 ps on
release 1.7's layout) and +33.3 ps on ``wasp_sse16``, and the SLVT share
is 9.5% and 8.5% of the standard cells. Most of ``wasp_sse16``'s signal
pins moved along their edges (171 of 194, by up to 21 um), since the
derivative's pins are placed by side on each layout; its outline, straps
and bands are unchanged.

What was not checked: the record ran in the working checkout on the
build of run 036, not from an empty build, which the release run 038
does.
