Release 1.3 revision
====================

Release 1.3 makes bits 2 (``DOUBLE``) and 3 (``SINGLE``) of ``STATUS``
write-1-to-clear, so that an interrupt handler can clear one kind of error
without losing a report of the other. The change is made in the metal
layers alone, on release 1.2's base layers, with ten of release 1.2's spare
cells. Ports, pins, outline, cells, fill, the clock tree and every layer
from V4 up stay those of release 1.2, so the SoC's floorplan and the
block's abstract do not change.

The plan below was reviewed before the flow changed. The review's eight
findings (R3-1 to R3-8) and the changes that they brought are in the design
review document, section Findings of the release 1.3 plan review; this
document gives the plan as carried out.

The defect
----------

The interface document (release 1.2, section Error reporting) tells a
handler for single errors to clear ``IRQ_ENABLE[1]`` and then write
``ECC_COUNT``. That write clears both counters and both sticky bits, and it
keeps only the errors of its own cycle. A double error taken after the
handler read ``STATUS`` and before the write takes effect is lost:
``STATUS.DOUBLE``, the double count and, with ``IRQ_ENABLE[0]`` set, ``irq``
all drop. The window spans the APB crossing, tens of nanoseconds, and a lost
report of an uncorrectable error is a safety defect in a car.

The new access
--------------

- Writing 1 to bit 2 of ``STATUS`` clears ``STATUS.DOUBLE`` alone, and
  writing 1 to bit 3 clears ``STATUS.SINGLE`` alone. A 0 leaves the bit.
  Bits 0 and 1 stay read-only.
- Neither counter changes, and ``irq`` follows the sticky bits and
  ``IRQ_ENABLE`` as before.
- An error taken on the edge at which the clear takes effect keeps its bit
  set, as a write of ``ECC_COUNT`` keeps the errors of its own cycle.
- ``ECC_COUNT``'s write, the reset values and every other register are
  unchanged. Releases 1.0 to 1.2 ignore writes to ``STATUS``, so software
  that writes ``STATUS`` with bit 2 or 3 set, including a write-back of a
  value that it read, now clears those bits.

The interface document gives the handler sequences for both kinds and the
rows of section Where requests meet. The specification and the model follow
it.

Sources
-------

``rtl/``, ``tb/`` and ``model/`` on main stay release 1.2's, and the
testbench equals the locked copy. As in release 1.1, the changes are
patches in ``eco/status_clear/`` (``rtl.patch``, ``tb.patch``,
``model.patch``), which the build applies to a copy under
``build/status_clear/source``. The RTL change is confined to ``csr``:

.. code-block:: systemverilog

   assign single_clear = register_write & select_status & write_data[3];
   assign double_clear = register_write & select_status & write_data[2];
   // each counter's clock gate: enable | single_clear (double_clear)
   // each sticky bit, when no ECC_COUNT clear: !single_clear | (single_flags != 0)

The counters need no change. Their clock gate now also opens on a clear,
and with no error in that cycle the count loads its own value.

Failing case
------------

The reason for an RTL change under the freeze is a bench test in the
``weights`` run. The handler for single errors reads ``STATUS``, clears
``IRQ_ENABLE[1]``, a double error arrives, and the handler then clears
``STATUS.SINGLE``. ``STATUS.DOUBLE``, the double count and ``irq`` must
survive. On release 1.2's RTL the test fails because ``STATUS`` ignores
the write (``DOUBLE kept by the handler's clear: 0x008 reads 0x0000000d,
expected 0x00000005``), and the double error is lost there by the handler
of release 1.2 (the model's tests show both sequences). With the change it
passes. The sign-off configuration of release 1.3 plants release 1.2's
``rtl/csr.sv`` into the patched copy as a fault that must fail the bench.

The tests of ``tb.patch`` clear each bit alone and both bits, write 0,
bits 0 and 1 and the bits above 3, check that the counters and the other
bit stay, follow ``irq`` down and up again, and cut writes of ``STATUS``,
``IRQ_ENABLE`` and ``ECC_COUNT`` with ``presetn`` at each of 64 cycles
(E-7). A sweep of the landing edge of a write across a planted error finds
the offset at which a ``STATUS`` clear meets the error, and an
``ECC_COUNT`` write there must keep the error and lose it one cycle later
(E-5). The sweep rests on every register write landing the same number of
cycles after its ``pclk`` edge, which the interface document does not
state, and a design in which both clears drop the error of their edge
passes it. The bench keeps its twelve runs.

Mapping onto spares
-------------------

The patched RTL is synthesized with release 1.2's script. The changed logic
is the next state of the two sticky bits, the enables of the two counters'
clock gates and the ``STATUS`` write decode. It is mapped by hand onto the
kinds of cell in the spare mix in ``eco/status_clear/spare_patch.txt``,
which reuses eleven nets of the layout, each wired on M1 to M4 alone and
each taken only if the cell that the file names drives it (R3-1, R3-6):

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Inputs
   * - ``status_write``
     - NOR2x1
     - inverted write strobe, inverted ``STATUS`` address decode
   * - ``status_write_long``, ``write_data_3_long``, ``write_data_2_long``
     - BUFx4, BUFx2, BUFx2
     - the decode and write data bits 3 and 2, across the 30 um between
       the decode and the clock gates (R3-3)
   * - ``single_enable``
     - AO21x1
     - decode and bit 3, or the gate's old enable
   * - ``single_clear_unmet``
     - AND4x1
     - decode, bit 3, and no single error flag
   * - ``single_next``
     - NOR2x1
     - the sticky bit's old next state (inverted), or a clear that meets no
       error
   * - ``double_enable``
     - AO21x1
     - decode and bit 2, or the gate's old enable
   * - ``double_clear_n``
     - NAND2x1
     - decode and bit 2
   * - ``double_next``
     - OA21x2
     - no clear or a double error, and the old next state

The enables of ``u_single_gate`` and ``u_double_gate`` and the data pins of
the two sticky registers move to the new nets. Every input of a used cell
joins a signal (R3-2). Sign-off's equiv check proves the patched layout
against the synthesized patched RTL, and its rtl check against the patched
RTL.

``scripts/assign_spares.py`` takes a free spare of each kind so that the
spans of the nets that the cells join are least, with wire charged four
times on a reused net and twice behind an x1 cell, and reports each choice:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
     - Nearest pin (um)
     - Farthest pin (um)
   * - ``spare_csr0_nor1``
     - csr0
     - ``status_write``
     - 1.7
     - 7.9
   * - ``spare_csr0_buf1``
     - csr0
     - ``status_write_long``
     - 1.7
     - 33.4
   * - ``spare_bridge0_buf0``
     - bridge0
     - ``write_data_3_long``
     - 11.2
     - 27.5
   * - ``spare_csr0_buf0``
     - csr0
     - ``write_data_2_long``
     - 1.7
     - 29.8
   * - ``spare_grid1_ao21``
     - grid1
     - ``single_enable``
     - 7.6
     - 29.4
   * - ``spare_csr1_and4``
     - csr1
     - ``single_clear_unmet``
     - 1.1
     - 31.8
   * - ``spare_csr1_nor1``
     - csr1
     - ``single_next``
     - 1.1
     - 6.0
   * - ``spare_csr1_ao21``
     - csr1
     - ``double_enable``
     - 1.4
     - 33.1
   * - ``spare_csr1_nand0``
     - csr1
     - ``double_clear_n``
     - 1.4
     - 33.4
   * - ``spare_csr1_oa21``
     - csr1
     - ``double_next``
     - 1.4
     - 7.6

Each used spare's inputs leave its tie. The tie cell stays, its output
alone on its net, with no load and no wire. No flop and no clock gate of
the spares is used, so the scan chains, the spare flops and the clock tree
stay as they are.

Routing
-------

No cell is added, removed, moved or resized, and the fill is unchanged.
The change stage (``flow/wasp_sse/status_clear.tcl``) reads release 1.2's
final DEF, makes the edits, and writes the patched DEF with every other net
on its wires. In the same scratch session every other net is then made
special, its wiring copied shape by shape, because the router loads the
wires of the design but may move them to make way. The 22 nets with two
pins or more that the change touches (ten new, twelve that gain or lose a
pin) are routed on M2 to M4, with no violation, and
``scripts/splice_nets.py`` puts their wiring into the patched DEF. The ten
tie nets keep one pin and lose their wires, so 32 nets differ from release
1.2. V4 and every layer above it are untouched, so the clock trunks on M5
and M6, the M7 reservation and the power grid keep their masks. The masks
that the change alters are M1 (via landings), V1, M2, V2, M3, V3 and M4.

Sign-off
--------

``signoff/wasp_sse_status_clear.toml`` has the patched copy as its design,
with:

- ``[frozen]``: start = release 1.2's final DEF, keep = ``base_layers``,
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, and
  layers = V4 and every layer above it;
- goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` each 0, ``nets_rerouted`` at most 50, setup slack in
  ``func`` at SS at least 16 ps, hold slack at least 3 ps, clock latency at
  most 400 ps and skew at most 45 ps;
- faults that each must fail the bench: release 1.2's ``csr.sv``, a clear
  that also clears the other bit, a clear that wins over an error on the
  same edge, a clear that also clears the count, an ``ECC_COUNT`` write
  that drops the error of its edge, a read of ``STATUS`` that clears, a
  write of any register that clears, and bits 2 and 3 swapped.

``make eco-record`` compares the layout with release 1.2 and fails on a net
that changed but is not on the change's list. ``make eco-paths`` reports
the paths through the used spares at SS and FF, one corner a session.
Sign-off's DRC deck samples windows of the die, so ``make eco-drc`` runs
the flow's deck over every window that the changed wires cross, in both
releases, and ``make eco-drc-sample`` says which changed wires lie in
sign-off's sample.

Views and checks
----------------

``make views`` on the change's build folder gives release 1.3's GDS, LEF,
Liberty, netlist, SPEF, SDCs and spare list, in which each used spare
carries its new function. The spare check holds unused spares to their
rules and used ones to the list of the change, and fails on
``tests/cases/bad_spares_used``. The whole bench, coverage, mutants, the
gate-level bench, the scan shift through all 16 chains, the four-state reset
check and every project check run on the changed layout. ``make signoff``
builds and signs off release 1.2 and then release 1.3.

After release 1.3
-----------------

This document describes release 1.3 as built at its commit, af0e1ec, where
``make signoff`` with ``build/`` empty builds release 1.2, makes the change
on it and signs off both. From release 1.4 on the change is part of
``rtl/``, ``tb/`` and ``model/``, and the patches, spare mapping, make
fragment and configuration named above are no longer on the main line. The
change stage is kept as ``flow/eco/metal_route.tcl`` and
``flow/eco/metal_final.tcl``, and the eight faults are faults of the main
configuration.
