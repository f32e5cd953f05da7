Run 003: first routed layout and whole sign-off
===============================================

The first routed layout went through the clock tree, routing, fill and GDS,
and the whole sign-off ran on a saved copy of it (``signoff run`` with the
layout variables pointed at the copy). Every check reached a verdict. The
run took 38 minutes on 8 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0
   * - Router violations
     - 0
   * - Setup WNS at SS, func (flow)
     - +36.4 ps
   * - Hold WNS, func (flow)
     - +2.7 ps at SS, +0.5 ps at FF
   * - Register clock skew at SS
     - 30.6 ps (insertion 357 to 388 ps)
   * - SRAM clock ahead of the registers at FF
     - 60.7 ps
   * - Hold buffers after the clock tree
     - 825
   * - Cell area
     - 9,788 um2

The report's failures, with the cause found for each:

.. code-block:: text

   FAIL  gatesim   12 of 24 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones
   FAIL  equiv     fail registers: 74 of 9206 registers' next states differ
                   from the synthesised netlist: bank[4].lane[2].u_mac_lane.accumulator[28] ...
   FAIL  electrical  fail slew/func/SS: 503 pins over; worst
                   state[0].u_state_bank/macro_write_word[134]$_DFF_P_/SE 0.2574 ns
   FAIL  slack     fail setup/shift/SS: -4.3021 ns, rst_n to
                   u_apb_bridge/u_acknowledge_sync/stage1$_DFF_P_/D
                   fail hold/shift/SS: -0.34999 ns, presetn to u_reset_sync_apb_clk/stage1$_DFF_P_/D
   FAIL  drc       fail rule/M7.W.2: 4543 of 'Max. horizontal width of M7 : 640nm'
                   fail rule/V6.S.1-2-3: 50288 of 'Min. spacing between V6 : 45nm'
   FAIL  crossings fail unlisted/func: 112 crossings with no [[crossing]] entry
   FAIL  structure fail unread_input: paddr[0], paddr[1]

- The synthesized netlist passes every run at gate level, but the routed one
  fails all of them. The clock-tree stage rewired functional nets: the pin
  ``u_apb_slave/_190_ A``, fed through a repair buffer by
  ``u_apb_bridge/held_read_data[21]`` after placement, is driven by
  ``u_csr/weight_bank[0]`` after the tree. The run records after this one
  give the step and its fix.
- The scan-enable tree leaves 503 scan-enable pins above the 80 ps limit.
- In ``shift`` the reset ports kept the 1 ns bound of the ``func`` crossing
  constraints against an input delay of 4.5 ns, and had no hold exception.
- The power grid's via stacks put wide M7 pads and V6 arrays at a 34 nm
  pitch, which the deck rejects.
- The crossing and unread-input entries were missing from the sign-off
  configuration, and were added.

Power and IR drop could not be judged, because the workload fails on the
routed netlist. The remaining checks passed: coverage (lines 100%, branches
99.4%), mutants (30 of 30, and 19 of 20 in control logic), bench, design,
placement, grid, routing, LVS, macros, clocks, constraints, exceptions and
the port budgets.
