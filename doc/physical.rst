Wasp-SSE physical plan
======================

Wasp-SSE is laid out as one flat ASAP7 block. Its ten SRAM macros stand in
columns against the north edge of the core, with logic channels between
them, in the order of the data flow from west to east. This document derives
the outline, the columns, the reserved M7 bands, the power grid, the pins and
the scan chains from the synthesis of the complete RTL. The scripts in
``flow/wasp_sse`` build exactly these figures, and
``scripts/check_floorplan.py`` holds each placed design to them.

Cell area
---------

Synthesis at the slow corner gave the figures below. The flow swaps
every flop for its scan flop after the floorplan, so the starting area is the
area after that swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 44,981
   * - Flops
     - 9,205
   * - SLVT cells
     - 2,089 (4.6%)
   * - RVT cells
     - 0
   * - Cell area at synthesis
     - 6,373 um2
   * - Cell area after the scan swap
     - 7,044 um2

A DFFHQNx1 takes 0.2916 um2 and its scan twin SDFHx1 0.3645 um2, so the swap
adds 0.0729 um2 for each flop, 671 um2 in all.

The cells fall into the columns as follows. Cells that synthesis left at the
top level (175 um2, mostly inverters between units) join the column that most
of their neighbours are in.

.. list-table::
   :header-rows: 1

   * - Column
     - Units
     - Scan-inserted area (um2)
   * - West strip
     - ``stream_in``
     - 19
   * - Hub
     - sequencer, operand buffer, gate unit, framer, mask and decode, state
       port, state-bank wrappers, APB slave and bridge, registers, memory
       initializer, reset synchronizers
     - 4,928
   * - Lane channel 1
     - lanes 0 to 7, decoders and weight-bank wrappers 0 and 1
     - 642
   * - Lane channel 2
     - lanes 8 to 15, decoders and wrappers 2 and 3
     - 639
   * - Lane channel 3
     - lanes 16 to 23, decoders and wrappers 4 and 5
     - 641

The hub holds 70% of the cell area, far more than the architecture's early
estimate of 3,300 to 3,700 um2. The operand buffer (1,473 um2), the gate unit
(940 um2) and the four state-bank wrappers (256 um2 each) make up most of it.
The copies of the broadcast and lane controls that the operand buffer keeps
for each lane channel are placed in that channel.

Outline
-------

The macros set the height. A weight bank is 166.6 um tall and a state stack
168 um, and each keeps a halo of 1 um. The channels set the width. The
starting utilization of 52% needs 7,044 / 0.52 = 13,546 um2 of rows. With the
macro columns at full height, the channels that this takes make the block
about 1.55 times as wide as high, so the core is made taller than the macros.
The macros stand against the north edge of the core, and a strip of rows
17.8 um tall runs under them. Its pieces between the bands belong to the
columns next to them, which lets the hub and the lane channels be narrower.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 263.574 x 189.000 um, width 1.395 x height
   * - Core
     - 261.414 x 186.840 um (692 rows of 0.27 um), 1.08 um inside the die
   * - Row area
     - 13,627 um2 after the macros, their halos and the bands
   * - Starting utilization
     - 51.7%

The core height of 692 rows is the one at which the widths below give both
1.4 for the outline and 52% for the whole.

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
     - 3.024 (56 sites)
     - Stream port registers, port buffers
   * - State stack A
     - 5.104 to 38.354
     - 33.25
     - S0 under S1, MY, pins east
   * - Hub
     - 39.366 to 83.646
     - 44.280 (820 sites)
     - Engine control and datapath, state ports, APB
   * - State stack B
     - 84.646 to 117.896
     - 33.25
     - S2 under S3, R0, pins west
   * - W0
     - 119.908 to 140.238
     - 20.33
     - MY, pins east, read data low
   * - Lane channel 1
     - 141.264 to 146.124
     - 4.860 (90 sites)
     - Lanes 0 to 7
   * - W1 and W2
     - 147.124 to 187.784
     - 40.66
     - W1 MX (pins west, read data high), W2 MY
   * - Lane channel 2
     - 188.784 to 193.644
     - 4.860
     - Lanes 8 to 15
   * - W3 and W4
     - 194.644 to 235.304
     - 40.66
     - As W1 and W2
   * - Lane channel 3
     - 236.304 to 241.164
     - 4.860
     - Lanes 16 to 23
   * - W5
     - 242.164 to 262.494
     - 20.33
     - MX, against the east edge of the core

The lane channels come out at 4.86 um rather than the 10 um first planned,
because each also takes the strip under its two neighbouring macro columns,
between their bands. There the lanes of W0, W2 and W4, whose read data lies
low, sit next to their pins. The hub takes the strip under both state stacks
and the west part of W0. The macro positions are aligned so that every SRAM
pin lies on an M4 track.

The per-column starting utilization, measured after the first global
placement with each unit held in its column, is below. The targets are 52%
for the whole and no column above about 56%.

.. list-table::
   :header-rows: 1

   * - Column
     - Cells (um2)
     - Rows (um2)
     - Utilization
   * - Hub
     - 5,049
     - 9,077
     - 55.6%
   * - Lane channel 1
     - 654
     - 1,257
     - 52.0%
   * - Lane channel 2
     - 649
     - 1,359
     - 47.7%
   * - Lane channel 3
     - 649
     - 1,360
     - 47.7%
   * - West strip
     - 43
     - 574
     - 7.4%

The west strip stays nearly empty on purpose: it is a few cells wide and
takes the port buffers and the hold buffers of the 72 stream ports later.

Reserved M7 bands
-----------------

A third of the M7 tracks over the block is left to the SoC. The die is
263.574 um wide and M7 has a pitch of 64 nm, so 4,118 tracks cross it and
at least 1,373 are reserved. Each macro column gives the same share of its
width, rounded up to whole tracks and centred, which leaves room for the
grid's via stacks to the SRAM supply pins on both sides of each band. No
band lies over a logic channel, so every channel keeps its own via stacks,
and no rows lie under a band in the strip.

.. list-table::
   :header-rows: 1

   * - Band over
     - x (um)
     - Tracks
   * - State stack A
     - 13.920 to 29.472
     - 243
   * - State stack B
     - 93.472 to 109.024
     - 243
   * - W0
     - 125.280 to 134.816
     - 149
   * - W1 and W2
     - 157.920 to 176.928
     - 297
   * - W3 and W4
     - 205.408 to 224.416
     - 297
   * - W5
     - 247.520 to 257.056
     - 149
   * - Total
     - 83.93 um
     - 1,378 (33.5%)

Each band is a routing blockage on M7 from the south to the north edge of the
die, so neither the router nor the power grid puts a shape there.

Power grid
----------

The cells take their supply from M1 and M2 rails along every row. Straps run
on M9 only, in VDD and VSS pairs of 0.6 um with 0.5 um between them, and
they are the block's supply pins. Each logic column gets one pair for every
16 um of its width (two in the hub, one elsewhere), and each macro column
gets one pair on each side of its band. A via stack joins each rail to each
strap above it, and another joins the SRAM supply pins on M4 to the straps
over them.

An M8 strap across a logic column would cut the via stacks of the other
net's rails under it, so M8 carries two ties of 0.3 um along the south margin
of the die, outside the core, which join all VDD straps and all VSS straps
into one grid each. The vias between M8 and M9 use a cut pitch of 0.114 um,
and the stacks from the rails and the SRAM pins a cut pitch of 0.08 um. The
straps are 0.6 um wide because every stack leaves a pad on M7 as wide as the
strap, and M7 allows at most 640 nm across its direction. The first layout
had 0.8 um straps and default via arrays, and broke that rule and the 45 nm
V6 spacing (run 003).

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
     - Along the edge, next to the west strip
   * - APB, ``irq``
     - South
     - M5
     - Under the hub, 39.4 to 83.6 um
   * - ``clk``, ``rst_n``
     - South
     - M5
     - At the middle of the hub, 61.0 and 62.0 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - North
     - M5
     - Over the hub

Taps
----

The flow places its own taps, a TAPCELL_ASAP7_75t_L at both ends of every
row piece and at most 25 um apart between them. The stock tap insertion
drops row pieces under 14 um wide, which would leave the lane channels with
no rows. The first floorplan has 8,032 taps.

Scan
----

After the floorplan every DFFHQN flop is swapped for the SDFH flop of the
same drive, with its enable on ``scan_en``. SDFH has only an inverted output,
as DFFHQN does, so each chain inverts from one flop to the next, and the
data that leaves ``scan_out`` is the complement at every second position.

After the first global placement the flops are stitched by location. The
flops of each domain are ordered along a serpentine of stripes 10 um wide,
north-going and south-going in turn, and the order is cut into chains of equal
length. The first stage of every synchronizer is stitched right before its
second stage, so that it feeds no other flop and never ends a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 607 or 608
   * - 15
     - ``pclk``
     - 90

``scan_en`` drives a tree of BUFx4 built by location, 16 loads a buffer, three
levels deep (583, 37 and 3 buffers), so the port itself drives three.

Placement
---------

The units are held in their columns for the first global placement, which
is driven by wire length alone. The regions are then removed, the chains are
stitched, and the placement is run again from there, before port buffers,
electrical repair, detailed placement and setup repair. The figures below are
at the slow corner with the derates of the constraints and ideal clocks, and
rest on the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +63.0 ps, 0 ps
   * - Standard cells
     - 66,306 (taps aside)
   * - Cell area
     - 9,066 um2, 29% over the scan-inserted netlist
   * - SLVT cells
     - 8.6%

Repair grows every column, most of all lane channel 1:

.. list-table::
   :header-rows: 1

   * - Column
     - Utilization after placement
   * - Hub
     - 69.1%
   * - Lane channel 1
     - 73.6%
   * - Lane channel 2
     - 67.5%
   * - Lane channel 3
     - 64.0%
   * - West strip
     - 13.6%
