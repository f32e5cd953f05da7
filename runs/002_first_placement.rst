Run 002: first placement on the designed floorplan
==================================================

The complete RTL was synthesized, floorplanned in the planned columns with
the reserved M7 bands and the power grid, scan-swapped, placed, stitched into
16 chains and repaired at SS with every derate (5% OCV, the 4% aging derate,
10% on the typical-only SRAM views) and ideal clocks.

Before repair, the worst paths were in the gate unit and the lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst path
     - Slack before repair
   * - ``gate_unit``
     - ``input_term2`` to ``tanh_cell3``
     - -282 ps (167 endpoints)
   * - ``mac_lane``
     - lane-channel ``accumulate_start`` to the accumulator
     - -214 ps
   * - ``mac_lane``
     - lane-channel activation copy to the product register
     - -64 ps
   * - ``mask_decode``
     - ``mask_encoder`` to ``mask_bytes``
     - -48 ps

The accumulate-start select sits ahead of the accumulator's carry chain and
drives every bit of it, so its fan-out costs most. Repair sized and buffered
these paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -282 ps
     - +63.0 ps
   * - Setup TNS at SS
     - -20,183 ps
     - 0
   * - Cells
     - 44,981
     - 66,306
   * - Cell area
     - 7,044 um2
     - 9,066 um2
   * - SLVT share
     - 4.6%
     - 8.6%

The starting utilization was 51.7% overall. At the first global placement the
columns stood at 55.6% (hub), 52.0%, 47.7% and 47.7% (lane channels 1 to 3)
and 7.4% (west strip), so no column started above 56% (DR-3). After repair
and taps the hub reached 69% and the lane channels 64 to 74%, which made
routability the main risk of the next stage.

The placed netlist was proved equal to the RTL with ``scan_en`` held low and
the scan outputs removed. Not checked in this run: hold, clock tree, routing.
