Run 032: release 1.7, scan enable and capture timing on release 1.6's layouts
=============================================================================

Release 1.6's final layouts of both products (the DEFs of runs 026 and 030,
unchanged) were timed in the mode ``shift`` with ``scan_en`` left free, at
SS and FF, one corner a session. ``make mode-timing`` ran the new scan
timing check (``scripts/scan_timing.tcl``), and sign-off's timing and
crossing checks ran alone (``--only``, each with its own ``--out``) on both
products with the change. Nothing of the layouts changed.

Cause and change
----------------

``constraints/shift.sdc`` held ``scan_en`` at 1. The scan flop's data
checks carry no condition on its enable, so every register's functional
input was already timed at 100 MHz in that mode, but with the enable held
constant no scan enable pin had a setup or hold check, and ``func`` holds
it at 0. With the case analysis gone, the one mode times both values and
the change between them.

.. list-table::
   :header-rows: 1

   * - Scan enable pins with setup and hold checks
     - ``wasp_sse``
     - ``wasp_sse16``
   * - Scan flops and clock gates of the layout
     - 9,228 and 122
     - 7,907 and 92
   * - Reached by ``scan_en`` through buffers alone
     - 9,228 and 122
     - 7,907 and 92
   * - Timed with release 1.6's shift constraints
     - 0 of 9,350
     - 0 of 7,999
   * - Timed with release 1.7's
     - 9,350 of 9,350
     - 7,999 of 7,999

The spares (68 flops and 24 gates in ``wasp_sse``, 60 and 24 in
``wasp_sse16``) keep their inputs tied and are counted apart.

Results
-------

.. code-block:: text

   wasp_sse, shift, SS
   scan slow: scan enable max slack 4452.1 ps, scan_en -> u_apb_bridge/held_write$_SDFF_PP0_/SE (clk/pclk)
   scan slow: scan enable min slack 47.0 ps, scan_en -> u_operand_buffer/cell_register[1].value[153]$_DFFE_PP_/SE (clk/clk)
   scan slow: capture register to register in one clock max slack 9107.7 ps
   scan slow: capture min slack 13.8 ps, u_mask_decode/mask_stage_frame[2]$_DFF_P_/QN -> u_mask_decode/mask_frame[2]$_DFFE_PP_/D (clk/clk)
   wasp_sse, shift, FF
   scan fast: scan enable max slack 4900.6 ps
   scan fast: scan enable min slack 30.6 ps, scan_en -> u_mask_decode/mask_encoder[63]$_DFF_P_/SE (clk/clk)
   scan fast: capture register to register in one clock max slack 9489.7 ps
   scan fast: capture min slack 7.9 ps, pwdata[4] -> u_apb_bridge/held_write_data[4]$_DFF_P_/D (pclk/pclk)
   wasp_sse16, shift, SS
   scan slow: scan enable max slack 4668.6 ps, scan_en -> u_apb_bridge/u_held_gate/u_cell/SE (clk/pclk)
   scan slow: scan enable min slack 35.0 ps, scan_en -> state[1].u_state_bank/read_word[76]$_DFF_P_/SE (clk/clk)
   scan slow: capture register to register in one clock max slack 9026.6 ps
   scan slow: capture min slack 20.9 ps, pwdata[31] -> u_apb_bridge/held_write_data[31]$_DFF_P_/D (pclk/pclk)
   wasp_sse16, shift, FF
   scan fast: scan enable max slack 5016.4 ps
   scan fast: scan enable min slack 22.4 ps, scan_en -> state[1].u_state_bank/read_word[189]$_DFF_P_/SE (clk/clk)
   scan fast: capture register to register in one clock max slack 9460.6 ps
   scan fast: capture min slack 6.8 ps, pwdata[31] -> u_apb_bridge/held_write_data[31]$_DFF_P_/D (pclk/pclk)

The worst capture setup over all endpoints is a crossing's bound of
1,000 ps (``held_read_data`` to ``pslverr``, 636.3 ps at SS in
``wasp_sse``), which is why the check also reports the worst path from a
register to a register of the same clock. The worst hold in the mode is
the same path as in release 1.6's shift mode, so the capture cycle adds no
hold miss. ``scan_en`` has its least hold margin at FF, 30.6 ps and
22.4 ps, against a budget that counts from the mean ``clk`` arrival
(232 ps and 213 ps after the pin at FF).

Sign-off's checks of the mode on both products (``--only``, 1.0 GHz
configurations):

.. code-block:: text

   wasp_sse    setup/shift/SS 0.6403 ns   hold/shift/FF 0.004373 ns (result4[125] -> mask_gate[118]/D)
   wasp_sse16  setup/shift/SS 0.65495 ns  hold/shift/FF 0.006005 ns (pwdata[28] -> held_write_data[28]/D)
   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics (both)
   FAIL  crossings    unlisted/shift: 9559 (wasp_sse), 8208 (wasp_sse16) crossings with no [[crossing]] entry: presetn ... rst_n ...
   PASS  crossings    9 of 9 items passed   (both, with the reset entry of the mode shift)
   timed_endpoints 49,434 and 42,531, excepted_endpoints 19,026 and 16,324

The crossing failure is finding R7-1 of the release 1.7 plan review. With
``test_mode`` high the reset synchronizers pass ``rst_n`` and ``presetn``
straight to the registers, which the search now sees in capture. The
``[[crossing]]`` entry of scheme ``other`` for the mode ``shift`` in
``signoff/wasp_sse_common.toml`` states that the tester holds both resets
high. Sign-off prints it as not verified.

Both clocks in one capture
--------------------------

To give the reason for one clock a capture (R7-4), the four hold false
paths of the crossings were taken out of a scratch copy of the shift
constraints and both products timed at FF:

.. code-block:: text

   wasp_sse    hold WNS -186.2 ps  u_apb_bridge/write_data[17]/D; address[0]/D -184.96; u_request_sync/stage1/D -169.86
   wasp_sse16  hold WNS -161.4 ps  u_apb_bridge/write_data[16]/D; address[7]/D -158.53; u_request_sync/stage1/D -127.98

The held request and the request toggle of ``pclk`` reach ``clk``'s
registers before the later ``clk`` edge that captures them. In a capture
with one clock alone the source does not change, so none of these paths
can race.

Failing cases
-------------

``make scan-timing-bad`` planted, in each product's loaded final layout
one at a time, an inverter in the ``scan_en`` tree, ``scan_en`` on a spare
gate's input, a spare flop's data on a functional net, a scan flop's enable
on a tie and an added plain flop, and the check caught each. On release
1.6's shift constraints it reported 9,350 (7,999) enable pins without
setup or hold checks and failed.

What was not checked
--------------------

No test-mode timing model is written, so the SoC takes the ``scan_en``
window from the integration notes (section Scan). The crossings of the
resets in the mode ``shift`` are of scheme ``other``, which sign-off takes
on the reason alone. No pattern generator ran, so the capture procedure
rests on the timing above.
