Run 001: trial synthesis and the lane count
===========================================

The first synthesis of the complete RTL at ``LANES = 24`` ran at the slow
corner against the 1.0 ns clock, with LVT cells and SLVT allowed. It decides
the lane count, which the specification lets fall to 20 or 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 44,937
   * - Flops
     - 9,548
   * - Cell area
     - 6,472 um2, and 7,168 um2 after the scan swap
   * - SLVT share
     - 3.4% of cells
   * - Worst slack, ideal clocks and fan-out wires, before repair
     - -129 ps

At ``LANES = 24`` the block has 44,937 cells against the planned 48,000. A
bank of four lanes with its decoder and weight-bank wrapper is about 2,130
cells, and the operand buffer shrinks with the hidden size, so
``LANES = 20`` would give about 42,000 cells and ``LANES = 16`` about
39,000. ``LANES = 24`` is
nearest to 48,000, so the lane count stays at 24 and the model keeps the
planned size.

The hub holds 4,928 um2 of the scan-inserted area, above the plan's early
estimate of 3,300 to 3,700 um2, mostly the operand buffer (1,497 um2), the
gate unit (929 um2) and the four state-bank wrappers (255 um2 each). The
floorplan sizes the hub from this figure (see the physical plan).
