Run 008: whole sign-off with the figures recorded
=================================================

A clean clone of commit 1a6e1ec built every result with ``make signoff``
(synthesis to the views, about 7 minutes on 8 threads), and the whole
sign-off then ran on it with ``--record`` on 12 cores in 26 minutes. A
release run can't record, so the first ``make signoff`` call, given
``--release --record``, stopped at sign-off with a configuration error and
went on with the project's own checks, which all passed. The layout
differs from that of run 006 by the clock tree and repair changes of run
007 and the second routed repair round.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 592 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wasp_sse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared, because the clone had no locked limits beside
it; the limits file in ``signoff/`` is the locked one, copied unchanged.

Worst paths
-----------

Setup in ``func`` at SS, from the stream handshake input to an output data
register, counted from the mean clock arrival at the registers:

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_mask_decode/out_data[31]$_DFFE_PP_
   Path Type: max
                                           1.3561   data arrival time
                                -0.0300    1.3918   clock uncertainty
                                -0.0182    1.3736   library setup time
                                           0.0176   slack (MET)

Hold in ``func`` at FF, a scan hop between two registers of the CSR unit:

.. code-block:: text

   Startpoint: u_csr/inject_check[5]$_DFFE_PP_
   Endpoint: u_csr/inject_data[0]$_DFF_P_
   Path Type: min
                                           0.2883   data arrival time
                                 0.0080    0.3105   clock uncertainty
                                -0.0306    0.2799   clock reconvergence pessimism
                                 0.0040    0.2839   library hold time
                                           0.0044   slack (MET)

Worst path in ``shift`` at SS, the bounded crossing of the APB read data
(the chains themselves have 10 ns):

.. code-block:: text

   Startpoint: u_apb_bridge/held_read_data[13]$_DFF_P_ (clocked by clk)
   Endpoint: u_apb_slave/pslverr$_DFF_P_ (clocked by pclk)
   Path Group: path delay
                                           0.3334   data arrival time
                                 1.0000    1.0000   max_delay
                                -0.0188    0.9812   library setup time
                                           0.6479   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 008
   * - Setup slack, func at SS
     - +40.7 ps
     - +17.6 ps
   * - Hold slack, worst mode and corner
     - +4.7 ps (FF)
     - +3.4 ps (SS), +4.4 ps at FF
   * - Setup slack, shift at SS
     - +649 ps
     - +648 ps
   * - Register clock latency and skew at SS
     - 457 ps, 69.7 ps
     - 458 ps, 65.7 ps
   * - Port register skew, clk at SS
     - 37 ps
     - 23 ps
   * - Largest clock slew at TT
     - 28 ps
     - 21.6 ps
   * - Power on the workload
     - 80.1 mW
     - 80.7 mW, 66.2 mW of it in the SRAM models
   * - Static drop, VDD and VSS
     - 1.97% (fed over all M9 pins)
     - 1.28% and 1.26% (fed at 80 points a net)
   * - DRC markers of judged rules
     - 9,681 (M7.W.3)
     - 0
   * - Cells after placement and repair
     - 66,306
     - 64,281
   * - Cell area
     - 9,585 um2
     - 9,574 um2
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The project's own checks in the same ``make signoff`` call all passed: the
floorplan check with its column utilization, the clock trunk layers, clock
skew and insertion at SS and FF, setup and hold of each mode at each corner,
the cell growth report, the feed points, the abstract, the timing model and
the netlist view, each with its bad case, the four-state reset check with
its planted fault, and the scan shift through all 16 chains of the final
netlist, with one cut chain caught. The final netlist has 9.8% SLVT cells.

Open after this run
-------------------

- The control mutant that inverts the enable of ``mask_frame`` under the
  condition ``mask_stage_valid`` in ``rtl/mask_decode.sv`` (line 127)
  survives every testbench run, as it did in run 004. A probe in a mutated
  copy found that it never differs from the design where the register is
  read, so it is listed as a known survivor in tb/README.rst rather than
  given a test that could not exist.
- Figures that involve the SRAMs rest on their typical-only views and are
  estimates.
