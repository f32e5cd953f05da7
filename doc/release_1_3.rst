Release 1.3 revision
====================

Release 1.3 makes bits 2 (``DOUBLE``) and 3 (``SINGLE``) of ``STATUS``
write-1-to-clear, so that an interrupt handler can clear one kind of error
without losing a report of the other. The change is made in the metal
layers alone, on release 1.2's base layers, with release 1.2's spare cells.
Ports, pins, outline, cells, fill, the clock tree and every layer from V4 up
stay those of release 1.2.

This document is the plan for the change. It was written before the flow
changed and is kept as carried out.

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
  that writes ``STATUS`` with bit 2 or 3 set now clears those bits.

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

The reason for an RTL change under the freeze is a bench test in which a
double error lands inside the handler's window. It fails on release 1.2's
RTL and passes with the change. The sign-off configuration of release 1.3
plants release 1.2's ``rtl/csr.sv`` into the patched copy as a fault that
must fail the bench.

The tests added by ``tb.patch`` clear each bit alone and both bits, write
0 and bits 0 and 1, check that counters and the other bit stay, meet a
clear with an error of either kind on the same edge, run the failing case,
follow ``irq`` down and up again, and cut a clear off with ``presetn``. The
same patch closes two gaps of the design review: the edge at which a write
of ``ECC_COUNT`` takes effect when it meets an error (E-5), and writes of
``IRQ_ENABLE`` and ``ECC_COUNT`` cut off by ``presetn`` (E-7). The bench
keeps its twelve runs.

Mapping onto spares
-------------------

The patched RTL is synthesized with release 1.2's script. The changed logic
is the next state of the two sticky bits, the enables of the two counters'
clock gates and the ``STATUS`` write decode. It is mapped by hand onto the
kinds of cell in the spare mix, reusing nets that the layout already has
(the write strobe, address decodes and write-data bits), and written as a
patch description in ``eco/status_clear/``. Sign-off's equiv check proves
the patched layout against the synthesized patched RTL, and its rtl check
against the patched RTL.

A committed script assigns each patch cell to a free spare of its kind,
nearest to the pins that it joins, and reports each choice with its
distance. A used spare's inputs are cut from its tie, and the tie cell
stays with its output open. No flop and no clock gate of the spares is
used, so the scan chains, the spare flops and the clock tree stay as they
are.

Routing
-------

No cell is added, removed, moved or resized, and the fill is unchanged. Only
the nets that the change touches are routed. In a scratch session read from
release 1.2's final DEF, every other net is made special with its shapes
as special wires, so that the router keeps it. The changed nets are routed
on M2 to M4 with the vias between them, and their wiring is spliced into
the patched DEF. V4 and every layer above it are untouched, so the clock
trunks on M5 and M6, the M7 reservation and the power grid keep their
masks. The record lists the masks that the change alters.

Sign-off
--------

``signoff/wasp_sse_status_clear.toml`` has the patched copy as its design,
with:

- ``[frozen]``: start = release 1.2's final DEF, keep = ``base_layers``,
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, and
  layers = V4 and every layer above it;
- goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` each 0, ``nets_rerouted`` at most 50 and each one a net
  of the change, setup slack in ``func`` at SS at least 16 ps, hold slack at
  least 3 ps, clock latency at most 400 ps and skew at most 45 ps;
- faults that each must fail: release 1.2's ``csr.sv``, a clear that also
  clears the other bit, a clear that wins over an error on the same edge,
  and a clear that also clears the count.

The paths through the new logic (the write decode into the clock gates'
enables and the sticky bits) are reported at SS and FF, one corner a
session. The spares are LVT and nothing can be resized, so a failing path
is mended by choosing other spares or other existing nets. Sign-off's DRC
deck samples windows of the die, and the record says which of the changed
wires lie in them.

Views and checks
----------------

``make views`` builds release 1.3's GDS, LEF, Liberty, netlist, SPEF, SDCs
and spare list. The spare list marks each used spare with its new function,
and the spare check holds unused spares to their rules and used ones to the
list; it must fail on a copy that uses a spare which the list does not
mark. The whole bench, coverage, mutants, the gate-level bench, the scan
shift through all 16 chains, the four-state reset check and every project
check run on the ECO layout. ``make signoff`` builds and signs off release
1.2 and then release 1.3.
