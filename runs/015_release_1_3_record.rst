Run 015: release 1.3, metal-only change, recorded sign-off
=========================================================

Commit c3ef16e was cloned clean, with ``build/`` a link to an empty folder,
and ``make signoff FLOW_THREADS=8`` rebuilt release 1.2, made the release
1.3 change on its final layout, signed off both with ``--record`` and ran
every project check. It took 55 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS wasp_sse: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       18 of 18 items passed
   PASS  goals        14 of 14 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS wasp_sse_status_clear: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.2's figures equal those of run 013, and its rows of
``runs/signoff.csv`` did not change.

Failing case
------------

The handler test of the ``weights`` run, with release 1.2's ``rtl/csr.sv``
planted into the patched copy (fault ``release_1_2_register_block``):

.. code-block:: text

   caught by bench:run/test=weights: BENCH FAIL (34 errors)
   ERROR: DOUBLE kept by the handler's clear: 0x008 reads 0x0000000d, expected 0x00000005

With the change, all twelve runs pass. Each of the other seven planted
faults fails the ``weights`` run (1 to 12 errors).

Spare assignment
----------------

``scripts/assign_spares.py`` on release 1.2's final DEF and spare list:

.. list-table::
   :header-rows: 1

   * - Instance
     - Kind
     - Cluster
     - Function
     - Nearest pin (um)
     - Farthest pin (um)
   * - ``spare_csr0_nor1``
     - NOR2x1
     - csr0
     - ``status_write``
     - 1.7
     - 7.9
   * - ``spare_csr0_buf1``
     - BUFx4
     - csr0
     - ``status_write_long``
     - 1.7
     - 33.4
   * - ``spare_bridge0_buf0``
     - BUFx2
     - bridge0
     - ``write_data_3_long``
     - 11.2
     - 27.5
   * - ``spare_csr0_buf0``
     - BUFx2
     - csr0
     - ``write_data_2_long``
     - 1.7
     - 29.8
   * - ``spare_grid1_ao21``
     - AO21x1
     - grid1
     - ``single_enable``
     - 7.6
     - 29.4
   * - ``spare_csr1_and4``
     - AND4x1
     - csr1
     - ``single_clear_unmet``
     - 1.1
     - 31.8
   * - ``spare_csr1_nor1``
     - NOR2x1
     - csr1
     - ``single_next``
     - 1.1
     - 6.0
   * - ``spare_csr1_ao21``
     - AO21x1
     - csr1
     - ``double_enable``
     - 1.4
     - 33.1
   * - ``spare_csr1_nand0``
     - NAND2x1
     - csr1
     - ``double_clear_n``
     - 1.4
     - 33.4
   * - ``spare_csr1_oa21``
     - OA21x2
     - csr1
     - ``double_next``
     - 1.4
     - 7.6

Nets and masks
--------------

The change stage held 74,984 nets as special wiring and routed the 22
nets of two pins or more in 5 seconds: 304 um of global route, 250 um of
wire (M2 3 um, M3 69 um, M4 178 um), no router violation and no antenna
violation. ``make eco-record`` against release 1.2:

.. code-block:: text

   cells: 0 added, 0 removed, 0 resized, 0 moved, of 208572
   nets changed: 32
   masks altered: M1, V1, M2, V2, M3, V3, M4
   masks kept: V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad

The 32 nets are the ten new nets, the ten tie nets of the used spares
(each left with its tie's output alone and no wire), and twelve nets of
release 1.2 that gained or lost a pin: ``u_csr/_0018_`` (inverted write
strobe), ``u_apb_bridge/_0069_`` (inverted ``STATUS`` decode),
``u_csr/_0100_`` and ``u_csr/_0103_`` (write data bits 2 and 3),
``u_csr/u_single_gate/_02_`` and ``u_csr/u_double_gate/_01_`` (the gates'
old enables), ``net27097`` and ``u_csr/_0025_`` (single error flags),
``u_csr/_0028_`` (any double error flag), ``u_csr/_0276_``,
``u_csr/_0277_`` and ``u_csr/_0656_`` (the sticky bits' old next states).
Sign-off's frozen check counts the same 32 as ``nets_rerouted``.

Timing of the new logic
-----------------------

``make eco-paths``, one corner a session:

.. code-block:: text

   new logic slow: 10 output pins, setup WNS 178.0 ps, hold WNS 113.2 ps
   new logic fast: 10 output pins, setup WNS 571.6 ps, hold WNS 48.0 ps

The worst setup path at both corners runs from the core reset synchronizer
through the single gate's old enable and the new AO21 into
``u_single_gate``. The worst hold paths end at the sticky registers, from
``single_flags[0]`` at SS and from ``write_data[2]`` at FF.

DRC
---

Sign-off's DRC deck ran on 103 of the die's 513 windows and passed.
``make eco-drc-sample`` finds 109 of the 254 changed wire pieces in those
windows:

.. code-block:: text

   net net27097: 19 pieces, 26.9 um, 8 pieces (21.1 um) in the sample
   net status_clear_double_clear_n: 5 pieces, 1.7 um, 5 pieces (1.7 um) in the sample
   net status_clear_double_enable: 7 pieces, 5.3 um, 7 pieces (5.3 um) in the sample
   net status_clear_double_next: 4 pieces, 3.6 um, 4 pieces (3.6 um) in the sample
   net status_clear_single_clear_unmet: 4 pieces, 1.5 um, 4 pieces (1.5 um) in the sample
   net status_clear_single_enable: 8 pieces, 8.9 um, 1 pieces (3.3 um) in the sample
   net status_clear_single_next: 6 pieces, 6.2 um, 6 pieces (6.2 um) in the sample
   net status_clear_status_write: 3 pieces, 2.0 um, 0 pieces (0.0 um) in the sample
   net status_clear_status_write_long: 29 pieces, 42.4 um, 11 pieces (23.5 um) in the sample
   net status_clear_write_data_2_long: 16 pieces, 32.7 um, 12 pieces (31.3 um) in the sample
   net status_clear_write_data_3_long: 14 pieces, 33.8 um, 8 pieces (30.2 um) in the sample
   net u_apb_bridge/_0069_: 25 pieces, 11.6 um, 0 pieces (0.0 um) in the sample
   net u_csr/_0018_: 10 pieces, 5.3 um, 0 pieces (0.0 um) in the sample
   net u_csr/_0025_: 18 pieces, 12.3 um, 9 pieces (8.6 um) in the sample
   net u_csr/_0028_: 12 pieces, 9.0 um, 12 pieces (9.0 um) in the sample
   net u_csr/_0100_: 25 pieces, 14.0 um, 0 pieces (0.0 um) in the sample
   net u_csr/_0103_: 19 pieces, 20.8 um, 0 pieces (0.0 um) in the sample
   net u_csr/_0276_: 10 pieces, 6.4 um, 6 pieces (4.2 um) in the sample
   net u_csr/_0277_: 4 pieces, 1.9 um, 4 pieces (1.9 um) in the sample
   net u_csr/_0656_: 5 pieces, 3.4 um, 5 pieces (3.4 um) in the sample
   net u_csr/u_double_gate/_01_: 6 pieces, 4.8 um, 6 pieces (4.8 um) in the sample
   net u_csr/u_single_gate/_02_: 5 pieces, 7.6 um, 1 pieces (0.7 um) in the sample

The pieces are counted from the DEF's path points, so a wire with bends
counts a piece a segment. ``make eco-drc`` ran the flow's deck over the 11 windows that the
changed wires cross, in release 1.2 and in release 1.3: away from the
windows' edges the change adds six markers of M4.S.5 (parallel run length
on adjacent tracks), a rule that release 1.2 breaks 304 times in the same
windows and that sign-off does not judge, and none of any other rule.
``make eco-drc-bad`` fails as it should on a planted M2 piece.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, ``func`` at SS
     - +23.5 ps
     - +23.5 ps
   * - Hold slack at SS and FF
     - +13.5 ps, +5.0 ps
     - +13.5 ps, +4.9 ps
   * - Setup slack, ``shift`` at SS
     - +652.3 ps
     - +651.1 ps
   * - Register clock latency and skew at SS
     - 398.6 ps, 43.3 ps
     - 398.6 ps, 43.3 ps
   * - Port register skew
     - 11.8 ps
     - 11.8 ps
   * - Static IR drop
     - 1.28% on ``VDD``
     - 1.28% on ``VDD``
   * - DRC markers of the stock rules in the sample (not judged)
     - 110,678
     - 110,680
   * - Wire length
     - 592,968 um
     - 593,130 um
   * - Power on the workload
     - 80.0 mW
     - 80.0 mW

Project checks on the layout of release 1.3, all passing: clock layers,
clock skew (403.0 ps mean and 44.3 ps skew at SS, 247.1 ps and 33.2 ps at
FF, the SRAMs 108.8 ps and 65.0 ps ahead), mode timing, Vt mix (11.0%
SLVT), the abstract and timing model checks, the spare check with ten used
spares on the list, the feed points, the four-state reset check of the
patched RTL, and the scan shift through all 16 chains of the changed
netlist.
