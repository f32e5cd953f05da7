Run 005: narrower straps against rule M7.W.3
============================================

Run 004 left 9,681 markers of rule M7.W.3 ("M7 horizontal width may not be
an even integer multiple of its minimum width") at the grid's via stacks.
M7's width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, so this run
narrowed the M9 straps from 0.6 to 0.544 um, taking the stacks' M7 pads to a
width of the table. The layout also carried a 10% slew and capacitance
margin in the design repair. Only drc, slack and electrical were judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - M7.W.3 markers
     - 9,681
     - 9,592
   * - Setup slack at SS
     - +40.7 ps
     - +20.0 ps
   * - Hold slack
     - +4.7 ps
     - +5.2 ps
   * - slack, electrical
     - pass
     - pass

.. code-block:: text

   FAIL  drc  fail rule/M7.W.3: 9592 of 'M7 horizontal width may not be an
              even integer multiple of its minimum width' at (58.72, 114.72)

The markers stay, so the strap width does not set the failing M7 width. The
likeliest source is the M7 enclosure of the via arrays in the stacks, which
was not confirmed in this session. The flow was returned to the 0.6 um
straps of run 004, whose whole sign-off the README reports. The next attempt
is to read the marker shapes and give the stacks fixed vias whose M7
enclosure has a width of the table.
