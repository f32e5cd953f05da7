Run 031: release 1.6, release sign-off of both products
=======================================================

Commit 1663f1c was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--release -j 10"`` rebuilt
both products, ran the whole sign-off of ``wasp_sse`` at both grades and of
``wasp_sse16`` with the release bars, then every project check of each
product. It exited 0 after 105 minutes, with continuous integration
running beside it for 20 of them.

.. code-block:: text

   SIGNOFF PASS wasp_sse_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasp_sse: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wasp_sse16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        12 of 12 items passed      (each configuration)
   PASS  faults       9 of 9 items passed        (wasp_sse, wasp_sse16)
   PASS  record       17 of 17 items passed      (each configuration)
   make signoff exit 0 after 105 min

The final DEF of ``wasp_sse`` is byte for byte release 1.5's (run 026), and
that of ``wasp_sse16`` byte for byte run 030's, so every figure equals
those runs'. The bench now prints 1,783 cycles a frame for ``wasp_sse``
where it printed 1,784 (R6-4).

Every project check passed for both products: floorplan, clock layer
(trunk on M5 and M6), clock skew, mode timing, cell growth, Vt mix (10.3%
and 8.7% SLVT), feed points, abstract, timing model, netlist, spare cells,
lane adder (24 and 16 lanes each keep their adder), four-state reset and
the scan shift through 16 chains of each final netlist, each check with its
failing case, and the growth and power analyses.

The equivalence of the RTL with the synthesized netlist rests on random
cycles for 533 of the 24-lane block's 29,157 compare points (the lanes'
products), as noted since run 026.
