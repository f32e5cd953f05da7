Release 1.1 change
==================

This document describes release 1.1 as built at its commit, 512cf61. From
release 1.2 on the change is part of the sources, and the ECO's patches,
make fragment, stage script and configuration named below are no longer on
the main line; check out 512cf61 to rebuild release 1.1 with them. The ECO
stage's procedures stay in ``flow/eco/`` for the next ECO.

Release 1.1 raises ``irq`` on corrected weight errors. In release 1.0 a
single error in a weight word is corrected and counted, but only a double
error can raise ``irq``, so software that tracks latent faults has to poll
``ECC_COUNT``. Release 1.1 adds bit 1 of ``IRQ_ENABLE``, which enables
``irq`` on ``STATUS.SINGLE``. The Wasp-SSE interface document, sections
Registers, Error reporting, Where requests meet and Resets, gives the field
and its behaviour. Everything else at the ports is unchanged.

The change is made as an ECO on the signed release 1.0 layout. Release 1.0's
RTL, testbench, model, constraints and flow scripts stay as they are, and
``make`` still rebuilds release 1.0 and signs it off with its own
configuration.

Logic change
------------

The change sits in the register block (``csr``) and touches three registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
   * - ``u_csr.irq_enable_single``
     - New. ``IRQ_ENABLE[1]``, reset 0 by the core reset, written with
       ``IRQ_ENABLE``
   * - ``u_csr.irq_level``
     - Next state ``(double_sticky & irq_enable) | (single_sticky &
       irq_enable_single)``, in place of the first term alone
   * - ``u_apb_bridge.held_read_data[1]``
     - Next state also takes ``irq_enable_single`` when ``IRQ_ENABLE`` is
       read

The enable of bit 0 keeps its register name ``irq_enable``, and the new bit
is a register of its own, so that every release 1.0 register keeps its name
and pairs with the ECO netlist by name. ``irq_level`` stays a single register
with no logic between it and the ``pclk`` synchronizer, so the crossing keeps
its listed scheme (a two-flop synchronizer on a level). The counters, the
sticky bits and the clear logic are unchanged.

Patches
-------

The RTL, model and testbench changes are patches in ``eco/corrected_irq/``.
``make`` applies them to a copy of the sources in
``build/corrected_irq/source/``, which holds its own ``design.json``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``model.patch``
     - Register model of error reporting with both enables, and its tests
   * - ``rtl.patch``
     - ``rtl/csr.sv``
   * - ``tb.patch``
     - New tests of the testbench for bit 1, written from the interface
       document

ECO stage
---------

The ECO stage is a script on release 1.0's final database
(``build/flow/final/wasp_sse.odb``). It runs these steps, and no step places
or routes the rest of the block again.

1. Synthesize the patched RTL with the release 1.0 synthesis script and
   constraints.
2. Load the release 1.0 final database with its extracted parasitics and
   the flow's layer settings for signal and clock trunk nets.
3. Bring in the fan-in cones of the changed registers from the new netlist.
   Registers pair by name. Gates of the new netlist are matched to existing
   cells by function, and only logic that has no match is added. Gates that
   no longer drive anything are removed.
4. Swap the new flop for a scan flop, put its clock pin on the clock net of
   ``u_csr.irq_enable``, and stitch it into the chain right after that
   register. The stage stops unless both flops have the same clock root in
   the new netlist, so that the new cone holds the same enable logic.
5. Remove the fill cells around each new cell, lock every start cell, and
   place the new cells in the freed sites next to their loads.
6. Repair setup, hold, slew and load where they fail, with every start cell
   kept at its size, and legalize the repair cells the same way. The stage
   stops if any start cell has moved.
7. Route only the nets whose pins changed, by incremental global and
   detailed routing, fill the freed gaps, extract the parasitics at both
   corners, and write the DEF, netlist, GDS and hand-off views.

The new flop sits under the existing clock tree leaf of ``irq_enable``, so
the tree gains one sink and no buffer. The new chain is one flop longer than
in release 1.0, and because every scan flop inverts, its output changes
polarity. The Wasp-SSE integration notes give the chain lengths of both
releases.

A metal-only ECO, which keeps every base layer, is not possible here. The
release 1.0 layout has no spare cells, so a new flop and new gates need new
cells and therefore new base layers. A metal-only change would need spare
flops and gates placed and tied off before routing in the release that is to
be changed, with their inputs on nets that the metal change can reach.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration, ``signoff/wasp_sse_corrected_irq.toml``.
It includes the same locked limits file as release 1.0, names the patched
RTL and testbench, and takes the resynthesized patched netlist as the
synthesis netlist, against which equivalence is proved. Its ``[frozen]`` table
compares the ECO layout with release 1.0's final database.

.. list-table::
   :header-rows: 1

   * - Kept
     - Expected differences
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - None
   * - ``placement``
     - Cells of the old cones that the new logic replaces, and the fill
       cells whose sites the new cells take
   * - ``clock_tree``
     - The new flop as a sink of the leaf net of ``irq_enable``

The metal layers are not frozen, because the new cells need new wires and
the router may also move wires of neighbouring nets.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - Start cells moved (``cells_moved``)
     - 0
   * - Cells added (``cells_added``)
     - At most 100
   * - Cells removed (``cells_removed``)
     - At most 20
   * - Cells resized, nets rerouted
     - Recorded

Verification
------------

On the patched sources, the whole testbench runs with the new tests, with
coverage and mutants at the same bars as release 1.0. The new tests must fail
on release 1.0's RTL. On the ECO layout, sign-off proves the netlist equal to
the resynthesized patched RTL and checks it against the RTL, runs the
testbench on the netlist, and times every mode and corner. The project's own
checks run on it too: the scan shift through all 16 chains, the four-state
reset simulation, the clock trunk layers and the hand-off views.

Result
------

The first whole run of both releases (run 011) signed off release 1.1 with
12 cells added, 2 removed, none resized or moved, and 36 nets routed again,
with the frozen checks passing on the three listed changes. The run record
gives the before-and-after figures and the worst path through the new
logic. ``make eco-layout`` runs the ECO stage alone, in under a minute, and
``make eco-views``, ``make eco-checks`` and ``make eco-paths`` write the
views of release 1.1 and run the project's checks on it.
