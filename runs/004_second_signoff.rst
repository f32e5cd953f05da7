Run 004: whole sign-off after the fixes of run 003
==================================================

The flow ran again from the floorplan with three fixes, and the whole
sign-off ran on a saved copy of the layout. It took 22 minutes on 12 cores.

- The scan restitch after the clock tree walked back from each scan output
  through every buffer to the chain's last flop. On six chains that walk
  passed a repair buffer that also drove functional loads, and rewiring its
  input moved those loads to the new last flop. The walk now stops at the
  first net with other loads. A step-by-step equivalence check of the clock
  stage against the placed netlist showed the 74 differing registers appear
  at the restitch and vanish with the fix.
- The ``shift`` constraints bound both resets to one shift period with no
  hold check, because the reset synchronizers pass the pins through in test
  mode and the tester holds them still during shift.
- The grid's straps went from 0.8 to 0.6 um with a 0.08 um cut pitch on the
  via stacks, for the M7 width and V6 spacing rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Failed checks
     - gatesim, equiv, rtl, structure, crossings, power, ir, drc, slack,
       electrical, record
     - drc, record
   * - Setup slack, func at SS
     - +26.8 ps
     - +40.7 ps
   * - Hold slack, func at FF
     - +3.5 ps
     - +4.7 ps
   * - Setup slack, shift at SS
     - -4,302 ps
     - +649 ps
   * - Slew violations
     - 503 pins
     - 0
   * - Register clock skew
     - 45.6 ps
     - 69.7 ps
   * - Power (workload)
     - not judged
     - 80.1 mW, of which the macros 66.2 mW
   * - Static IR drop
     - not judged
     - 1.97% (13.8 mV)
   * - Deck markers
     - 54,831
     - 9,681
   * - Cell area
     - 9,788 um2
     - 9,585 um2

The one deck rule still broken:

.. code-block:: text

   FAIL  drc  fail rule/M7.W.3: 9681 of 'M7 horizontal width may not be an
              even integer multiple of its minimum width' at (58.66, 94.74)

The via stacks from the rails to the M9 straps leave an M7 pad as wide as
the strap. M7's width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, so
run 005 tried straps of 0.544 um.

The clock layer check found 0.5 um of the 13,602 um of trunk wire off M5 and
M6, in nine pin-access pieces of one SRAM branch net, after three rounds of
rerouting. It stays a listed miss. The scan shift simulation passed on the
routed netlist through all 16 chains.
