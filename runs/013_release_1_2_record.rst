Run 013: release 1.2, recorded sign-off
=======================================

Commit af452bc was checked out clean, with ``build/`` empty, and
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 10"`` rebuilt every
result from synthesis and ran the whole sign-off with ``--record`` and then
every project check. Sign-off ended SIGNOFF PASS with 29 checks and wrote
the figures into ``runs/signoff.csv``, where they replace release 1.0's
row for ``wasp_sse``. Every project check but the cell growth report passed
(see Cells by cause). A sign-off without ``--record`` on the same layout,
built in the working tree before, gave the same figures and failed only the
comparison with release 1.0's row (cell area, wire length and excepted
endpoints), as a new layout must.

Release 1.2 is a new base layout on release 1.1's footprint, with the
IRQ_ENABLE bit 1 change in the sources, 2,164 spare cells, and a shorter
clock tree (see Release 1.2 revision).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 44: 24 control clusters, 3 in each lane channel, 11 on the grid
   * - Cells
     - 2,164: 1,060 logic cells (68 ``SDFHx1``, 24 ``ICGx1``), 1,060
       ``TIELOx1``, 44 ``TIEHIx1``
   * - Area
     - 167.9 um2, 1.7% of the final standard-cell area (9,877.6 um2)

.. image:: ../doc/spares.png
   :alt: Spare clusters (red) over the final placement

``make spare-picture`` drew the picture from the final DEF of this run.
The spare check found every spare fixed, every input on a tie of its own
cell or, for the flops' clocks, on a free clock net, every cluster holding
the whole mix and no output with a load. The planted faults of
``tests/cases/bad_spares`` were each reported.

Clock tree
----------

Release 1.1's tree (run 012) had a register latency of 458 ps and a skew of
65.7 ps at SS, by sign-off's figures. The causes, found by walking the
drivers of the latest and earliest registers on run 012's extracted layout,
and the changes that each took are below. Each change was tried in a build
of its own from the same placement, and judged by ``scripts/clock_skew.tcl``
on the final layout (mean latency and spread of the registers at SS, in
ps).

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - Latency, skew at SS
   * - Run 012 as released
     -
     - 462, 70
   * - The tree builder's root buffer stood in series with every tap, a
       few micrometres from it
     - Taken out after the leaf trees are built
     - 425, 49
   * - The same in front of every clock gate's tree
     - Taken out too
     - 415, 53
   * - Leaf trees of BUFx4 stages of 30 to 37 ps, up to 7 levels
     - BUFx8 and BUFx12, clusters of 32 over 25 um
     - 405, 57
   * - Padding set on the placement's estimates left the taps' means 39 ps
       apart at SS once extracted
     - The first routed repair round sets each tap's padding on the
       extracted wires
     - 391, 38 (without spares)
   * - With the spares placed, one lane tap's leaf tree balanced a weight
       decoder's load gate whose 39 registers span 145 um, and stood 31 ps
       after all other taps; the trim then padded every tap to it
     - Such a tap leaves its relay before padding, and the trim measures
       each chain's delay instead of assuming one
     - 433, 43, then 403, 42
   * - The lane splitter drove 12 loads over 100 um at 45 ps of slew;
       the routed repair left the out_ready port path at +7.8 ps
     - A splitter of its own for the lane SRAM drivers; the routed rounds
       repair setup to 20 ps
     - 403, 44 (setup +23.1 ps)

Moving the clock gates to the middle of their registers was tried and
dropped: a state bank's capture gate then reached registers on both sides
of its macro, and its tree grew to 321 ps. Copying clock gates by the tree
builder's own option changed nothing, because the gates' trees are built
before the taps' trees.

.. list-table::
   :header-rows: 1

   * - Clock figure (``make clock-skew``)
     - Release 1.1, SS
     - Release 1.2, SS
     - Release 1.1, FF
     - Release 1.2, FF
   * - Registers: least, mean, most (ps)
     - 420, 462, 490
     - 384, 403, 428
     - 261, 281, 305
     - 235, 247, 268
   * - Register skew
     - 69.6 ps
     - 44.3 ps
     - 43.5 ps
     - 33.2 ps
   * - Spread of the taps' means
     - 40.0 ps
     - 18.6 ps
     - 16.2 ps
     - 15.9 ps
   * - SRAM clock pins: mean, skew (ps)
     - 357, 36.0
     - 294, 21.1
     - 216, 13.1
     - 182, 9.1
   * - SRAM clock ahead of the registers
     - 105.1 ps
     - 108.8 ps
     - 65.1 ps
     - 65.0 ps

Sign-off reads a register latency of 398.6 ps and a skew of 43.3 ps at SS,
within the goals of 400 ps and 45 ps, and the port registers within 11.8 ps
of the mean (50 ps allowed). The latency goal is met by 1.4 ps only.

Worst paths
-----------

From sign-off's reports of this run:

.. code-block:: text

   setup, func, SS  +23.5 ps  u_operand_buffer/channel_accumulate_start[1]
                              -> bank[3].lane[3].u_mac_lane/accumulator[19]
   hold, func, FF   +5.0 ps   bank[0].lane[0].u_mac_lane/accumulator[9]
                              -> bank[0].lane[3].u_mac_lane/product[15]
   hold, func, SS   +13.5 ps

The stream port path ``out_ready`` into ``u_mask_decode/out_data``, the
worst in releases 1.0 and 1.1, came out at +7.8 ps on the flow's extraction
before the routed rounds aimed at 20 ps of setup slack; it is no longer
among the worst.

Before and after
----------------

Release 1.1's figures are sign-off's in run 012, release 1.2's sign-off's
in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, ``func`` at SS
     - +16.2 ps
     - +23.5 ps
   * - Hold slack at SS, at FF (every mode)
     - +3.4 ps, +4.4 ps
     - +13.5 ps, +5.0 ps
   * - Setup slack, ``shift`` at SS
     - +647.9 ps
     - +652.3 ps
   * - Register clock latency at SS, at FF
     - 458.0 ps, 280.1 ps
     - 398.6 ps, 245.3 ps
   * - Register clock skew at SS
     - 65.7 ps
     - 43.3 ps
   * - Port register skew
     - 23.3 ps
     - 11.8 ps
   * - Clock slew, worst
     - 21.6 ps
     - 21.9 ps
   * - Static IR drop, worst rail
     - 1.28%
     - 1.28%
   * - DRC (deck), router violations
     - 0, 0
     - 0, 0
   * - Power (workload), of it the clock
     - 80.7 mW, 7.75 mW
     - 80.0 mW, 7.12 mW
   * - Placed cells
     - 64,291
     - 72,714
   * - Cell area
     - 9,575.6 um2
     - 9,877.6 um2
   * - Wire length
     - 647 mm
     - 593 mm

Cells by cause
--------------

``make cell-growth``, taps and fill aside. In this run the report itself
failed ("cells changed between stages before step routed"), because the
tap trim changed the cells before the first note of its round; commit
dc8f10c notes the trim as a step of its own. The table below is from the
same layout rebuilt with that commit (the final DEF is identical):

.. code-block:: text

   Cause                                                        cells  area um2
   synthesized netlist                                          44612    6381.7
   scan swap (flops to scan flops)                                 +0    +671.2
   electrical repair: capacitance limit                          +297     +30.0
   electrical repair: slew limit                                +9391    +826.9
   electrical repair: fanout limit                                 +0      +0.0
   electrical repair: no limit broken (margin or wire)           +933     +70.6
   scan enable tree and scan outputs                             +623     +64.1
   spare cells                                                  +2164    +167.9
   port buffers                                                  +188     +16.4
   electrical repair: sizing and removal                           +5      +2.0
   setup repair                                                +12905   +1267.8
   clock tree                                                   +1327    +351.3
   scan reorder                                                  -239     -13.9
   hold repair                                                   +508     +41.6
   after repair on the routed design                            72714    9877.6
   growth: +28102 cells (+63.0%), +3495.9 um2 (+54.8%); taps and fill aside

Not checked
-----------

- No metal-only change was made on the spares, so the procedure of the
  physical plan (section Spare cells) and the routing room at each cluster
  are not proved.
- The register latency meets its goal by 1.4 ps; a change of the tree or
  the placement can take it over 400 ps again.
- Figures that involve the SRAMs rest on their typical-only views and are
  estimates.
