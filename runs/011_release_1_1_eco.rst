Run 011: release 1.1 ECO, recorded with release 1.0
====================================================

Release 1.1 adds ``IRQ_ENABLE[1]``, which raises ``irq`` on corrected single
errors (Wasp-SSE release 1.1 change). The change was made as an ECO on the
release 1.0 final database. A clean clone of commit 331af37 beside the
locked limits, with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS="--record
-j 12"`` in 53 minutes (8 threads for the flow, 12 cores for sign-off). It
rebuilt release 1.0, applied the patches of ``eco/corrected_irq`` to a copy
of the sources, ran the ECO stage, wrote the views of both releases, and
ran both sign-offs and every project check. The target ended with status 0.

.. code-block:: text

   SIGNOFF PASS wasp_sse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 177 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 38 s
   SIGNOFF PASS wasp_sse_corrected_irq: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.0's figures equal those of run 008, so its rows of
``runs/signoff.csv`` are unchanged. The run added the rows of
``wasp_sse_corrected_irq``.

What changed in the netlist
---------------------------

The patched RTL synthesized to 44,612 cells, 79 more than release 1.0's
44,533, because synthesis maps parts of the design afresh after any change.
None of that reaches the layout, because the ECO stage took the patched netlist on in a trial, found one register whose
next state changed (``u_csr/irq_level``), one new register
(``u_csr/irq_enable_single``) and one start gate whose input moved (the
read path of ``IRQ_ENABLE`` into ``u_apb_bridge/held_read_data[1]``), and
copied only their cones. The rest of the new netlist matched the start
cells by function.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Added
     - 12: the new scan flop (``SDFHx1``), 10 gates of the two cones (4
       inverters, ``AO21``, ``AO32``, ``OA21``, ``OA33``, ``AND3``,
       ``AND4``) and one slew buffer on a new net
   * - Removed
     - 2: the gates of ``irq_level``'s old next state, ``u_csr/_1228_``
       (``INVx1``) and ``u_csr/_1229_`` (``AND3x2``)
   * - Resized, moved
     - 0 and 0
   * - Fill cells replaced
     - 48, whose sites the new cells took, and the gaps filled again
   * - Nets routed again
     - 30 whose pins changed, by the stage's count, and 36 that differ in
       sign-off's comparison, where the router also moved 6 neighbours

The new flop sits on the clock leaf net of ``u_csr/irq_enable`` and
follows it in chain 10, which holds 609 flops and inverts at
``scan_out[10]``. Sign-off's frozen check passed with exactly the three
listed changes (two cells removed from the placement, one flop added to the
clock tree), and the goals of at most 100 cells added, 20 removed and none
moved passed.

The metal layers were not frozen. The new cells needed new base layers,
because release 1.0 has no spare cells, and the router also moved wires of
neighbouring nets. A metal-only ECO would have needed spare flops and gates,
placed and tied off in release 1.0 before routing, near the register block.

Timing through the new logic
----------------------------

``make eco-paths`` times every path through the added cells, one corner a
session. The worst setup path at SS runs from the core reset synchronizer
(``u_reset_sync_core/stage2``) into the new flop's data pin, with 405.0 ps of
slack. The worst hold slack through the new cells is 41.0 ps at SS and
19.6 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, ``func`` at SS
     - +17.6 ps
     - +16.2 ps
   * - Hold slack at SS, at FF
     - +3.4 ps, +4.4 ps
     - +3.4 ps, +4.4 ps
   * - Setup slack, ``shift`` at SS
     - +647.9 ps
     - +647.9 ps
   * - Register skew at SS, port skew
     - 65.7 ps, 23.3 ps
     - 65.7 ps, 23.3 ps
   * - Static IR drop, VDD and VSS
     - 1.28%, 1.26%
     - 1.28%, 1.26%
   * - DRC (deck), router violations
     - 0, 0
     - 0, 0
   * - Power (workload)
     - 80.71 mW
     - 80.71 mW
   * - Placed cells, cell area
     - 64,281, 9,574.5 um2
     - 64,291, 9,575.6 um2
   * - Scan flops, chain 10
     - 9,206, 608
     - 9,207, 609

The worst setup path in ``func`` at SS is the same in both releases, from
``out_ready`` into ``u_mask_decode/out_data[31]``, and lost 1.4 ps. It does
not pass through the new logic. Whether one of its nets is among the six
neighbours that the router moved was not examined.

Tests and project checks
------------------------

The patched testbench passed all 12 runs, with 100% of lines and 99.4% of
branches, and caught 30 of 30 drawn mutants and 19 of 20 in control logic
(the survivor is release 1.0's ``mask_frame`` enable, see tb/README.rst).
No mutant was drawn in the new logic. The planted fault that puts release
1.0's register block into the patched copy failed the bench, as it must::

   pass release_1_0_register_block: caught by bench:run/test=weights: BENCH FAIL (16 errors),
   after: ERROR at cycle 2087: IRQ_ENABLE with every bit written: 0x028 reads 0x00000001,
   expected 0x00000003 under 0xffffffff

Run by hand on release 1.0's RTL, the five runs that set bit 1 (weights,
reset_core with two seeds and reset_apb with two seeds) failed, and the
other seven passed. Sign-off proved the ECO netlist equal to the
resynthesized patched netlist and matched it to the patched RTL, and the
gate-level bench passed on both netlists. On the ECO layout the scan shift
passed through all 16 chains, the four-state reset simulation of the
patched RTL passed, and the clock trunk, Vt mix (9.8% SLVT), feed point,
abstract and timing model checks passed, the last with the new ``irq`` arc.
