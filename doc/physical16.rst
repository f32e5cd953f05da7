Wasp-SSE 16 physical plan
=========================

Wasp-SSE 16 is the 16-lane derivative of Wasp-SSE, built from the same RTL
with the define ``WASP_SSE16`` as the flat ASAP7 block ``wasp_sse16``. It
has four weight banks and the same four state banks, and is laid out by the
stage scripts of ``flow/stages`` from the settings in
``flow/products/wasp_sse16.tcl`` (``make final PRODUCT=wasp_sse16``, into
``build/flow16``). This document gives its outline, columns, bands and pins;
everything that is not stated here is as in the Wasp-SSE physical plan.

Outline
-------

The first synthesis of the derivative gave 38,308 cells and 6,022.6 um2
after the scan swap, so 52% asks for 11,582 um2 of rows. A stack of two state
banks is 168.17 um tall and an upright weight bank 166.6 um, so the core is
at least 623 rows high. With both state stacks beside the hub, as in the
24-lane block, the die at 52% would be only 1.33 times as wide as high. S0
and S1 therefore stand alone side by side against the north edge, with rows
under them, which adds one state column to the width. The core is 626 rows
high, three more than stack B needs, because S2's halo would otherwise reach
the M8 supply ties in the south margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 242.352 x 171.180 um, width 1.416 x height
   * - Core
     - 240.192 x 169.020 um (626 rows of 0.27 um), 1.08 um inside the die
   * - Row area
     - 11,546.6 um2 after the macros, their halos and the bands
   * - Starting utilization
     - 52.2% of the first synthesis, 52.5% of the netlist of the second pass

Columns
-------

.. list-table::
   :header-rows: 1

   * - Column
     - x (um, from the die's west edge)
     - Width (um)
     - Contents
   * - West strip
     - 1.080 to 4.104
     - 3.024
     - Stream port registers, port buffers, in the rows under S0
   * - S0
     - 2.080 to 35.330
     - 33.25
     - Alone against the north edge, MY, pins east
   * - State channel
     - 36.330 to 41.730
     - 5.400
     - S0's wrapper beside its pins
   * - Register strip
     - 26.080 to 51.936
     - 25.856
     - Rows under S0 and S1 between their bands: register block, state
       port, sequencer, stream side
   * - S1
     - 42.742 to 75.992
     - 33.25
     - Alone against the north edge, MY, pins east
   * - Hub
     - 77.000 to 104.540
     - 27.540
     - Operand buffer, and the gate unit in its lowest 60 um
   * - Stack B
     - 105.544 to 138.794
     - 33.25
     - S2 under S3, R0, pins west
   * - W0
     - 140.806 to 161.136
     - 20.33
     - MY, pins east, read data low
   * - Lane channel 1
     - 162.136 to 169.696
     - 7.560
     - Lanes 0 to 7
   * - W1 and W2
     - 170.722 to 211.382
     - 40.66
     - W1 MX (pins west, read data high), W2 MY
   * - Lane channel 2
     - 212.382 to 219.942
     - 7.560
     - Lanes 8 to 15
   * - W3
     - 220.942 to 241.272
     - 20.33
     - MX, against the east edge of the core

The weight banks stand in the middle of the core's height, so no row fits
under them. The lane channels are 7.56 um wide, because no strip of rows
lies under the weight banks to widen them.

Reserved M7 bands
-----------------

.. list-table::
   :header-rows: 1

   * - Band over
     - x (um)
     - Tracks
   * - S0
     - 11.232 to 26.080
     - 232
   * - S1
     - 51.936 to 66.784
     - 232
   * - Stack B
     - 114.720 to 129.568
     - 232
   * - W0
     - 146.400 to 155.488
     - 142
   * - W1 and W2
     - 181.920 to 200.096
     - 284
   * - W3
     - 226.528 to 235.616
     - 142
   * - Total
     - 80.896 um
     - 1,264 (33.4%)

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``in_*``, ``out_*``
     - West
     - M4
     - Along the edge beside the rows under S0
   * - APB, ``irq``
     - South
     - M5
     - Under the register strip, 26.1 to 51.9 um
   * - ``clk``, ``rst_n``
     - South
     - M5
     - At the middle of the hub, 90.3 and 91.3 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - North
     - M5
     - Over the hub
