Run 035: release 1.7, proof of the mask frame survivor
=====================================================

``make mask-frame-proof`` and ``make mask-frame-proof-bad`` ran for both
products at once, on the RTL of release 1.7 (the RTL is release 1.6's),
after the release commit. The proof compares the design with a copy that
holds the control mutant 95 (``tests/faults/mask_frame_enable_inverted.patch``,
the enable of ``mask_frame`` inverted) at every signal that leaves the
sequencer, operand buffer, gate unit and mask unit, from a start of zeros
with every other input free. ``tb/README.rst``, section Mutants, gives the
method.

.. list-table::
   :header-rows: 1

   * - Product
     - Proof
     - Failing case (mask frame stuck at 0)
   * - ``wasp_sse``
     - no difference, fixed point after 56,561 cycles, 86 minutes
     - counterexample after 27,056 cycles, 50 minutes
   * - ``wasp_sse16``
     - no difference, fixed point after 47,842 cycles, 56 minutes
     - counterexample after 22,450 cycles, 36 minutes

The mutant is equivalent at the ports, so no test can see it. Sign-off's
own mutant check still lists it as a survivor, since its proof gives no
answer in its time, and its bars hold with it (19 of 20 in control logic).

What was not checked: the step that turns clock-gated registers into
registers with an enable is the script's own and has no independent check,
and the proof is not among the release run's checks because of its time.
