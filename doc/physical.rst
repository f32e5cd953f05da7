Wasp-SSE physical plan
======================

Wasp-SSE is laid out as one flat ASAP7 block. Its ten SRAM macros stand in
columns against the north edge of the core, with logic channels between
them, in the order of the data flow from west to east. This document derives
the outline, the columns, the reserved M7 bands, the power grid, the pins and
the scan chains from the synthesis of the complete RTL. The stage scripts
in ``flow/stages`` build exactly these figures from the settings in
``flow/products/wasp_sse.tcl``, and
``scripts/check_floorplan.py`` holds each placed design to them.

Speed grades
------------

One layout serves both speed grades of ``clk``. It is closed at the 1.1 GHz
grade's period of 909 ps (``CORE_PERIOD_PS`` in ``flow/products/wasp_sse.mk``) and signed
off on the same files at 0.909 ns with ``signoff/wasp_sse_fast.toml`` and at
1.0 ns with ``signoff/wasp_sse.toml``. Each of the two includes its own
locked limits (``signoff/wasp_sse_fast.limits.toml`` and
``signoff/wasp_sse.limits.toml``) and ``signoff/wasp_sse_layout.toml``,
common to both, which holds the files, the macros, the scan insertion, the
crossings, the feed points and the frozen footprint.
``constraints/func.sdc`` takes the period from ``CORE_PERIOD_PS`` (1000 or
909), which has no default, so a session without it stops.
``constraints/shift.sdc`` serves both grades. The periods and port budgets
are the specification's (section Speed grades).

.. list-table::
   :header-rows: 1

   * - Goal
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Setup slack in ``func`` at SS
     - at least 20 ps
     - at least 10 ps
   * - Hold slack at FF
     - at least 3 ps
     - at least 3 ps
   * - Clock latency of ``clk``
     - at most 400 ps
     - at most 400 ps
   * - Clock skew of ``clk``
     - at most 45 ps
     - at most 45 ps
   * - Placed cells, spares included
     - at most 72,714
     - at most 72,714
   * - Cell area
     - at most 9,878 um2
     - at most 9,878 um2
   * - Power on the workload at TT
     - at most 80.0 mW
     - at most 88.0 mW
   * - SLVT cells (``make vt-check``)
     - at most 28%
     - at most 28%

The cell and area bounds are release 1.2's figures. Every functional path
of ``clk`` gains 91 ps at 1.0 ns, the port paths included, because the
port budgets keep their absolute values and the crossing bounds follow the
period. The 1.1 GHz grade's setup goal therefore decides the closure, and
the 1.0 GHz grade's follows from it. Hold does not depend on the period.
Release 1.4's own goal of no more SLVT than release 1.2's 11% is dropped
for the specification's 28%, because the repair at 909 ps places SLVT
where paths need it.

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
     - 88.19 um
     - 1,378 (33.5%)

Each band is a routing blockage on M7 from the south to the north edge of the
die, so neither the router nor the power grid puts a shape there.

Power grid
----------

The cells take their supply from M1 and M2 rails along every row. Straps run
on M9 only, in VDD and VSS pairs of 0.96 um with 0.5 um between them, and
they are the block's supply pins. Each logic column gets one pair for every
11 um of its width, spread evenly (four in the hub, one elsewhere), and each
macro column gets one pair on each side of its band, 20 pairs in all. A via
stack joins each rail to each strap above it, and another joins the SRAM
supply pins on M4 to the straps over them.

An M8 strap across a logic column would cut the via stacks of the other
net's rails under it, so M8 carries two ties of 0.3 um along the south margin
of the die, outside the core, which join all VDD straps and all VSS straps
into one grid each. The vias between M8 and M9 use a cut pitch of 0.114 um.

The stacks from the rails and the SRAM pins have at most five columns of
cuts at a pitch of 0.086 um. A stack leaves a pad on M7 exactly as wide as
its cut array, and M7 allows neither more than 640 nm across its direction
nor a width that is an even multiple of 32 nm. Five cuts give 376 nm, and at
that pitch no number of cuts gives a multiple of 32 nm. The earlier arrays of
seven cuts at 0.08 um made pads of 512 nm, which broke rule M7.W.3 (runs 004
and 005). Straps of 1 um and more need 1 um of spacing to their neighbour,
so the straps stay under that width.

Feed points
~~~~~~~~~~~

The SoC feeds each M9 strap from its bumps at points 50 um apart along the
strap, the first 20 um above the south edge of the die, so each strap has
four feed points. Sign-off's static drop takes exactly these points from the
``[power]`` table of ``signoff/wasp_sse_layout.toml``, which both grades'
configurations include and which ``scripts/feed_points.py`` writes from the
final DEF. ``make feed-check`` fails when the table and the straps of the
final layout disagree.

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

The netlist comes from the second of two synthesis passes: the first pass's
netlist is floorplanned, and the second pass reads that floorplan's die,
pins, macros and unit regions, so that its drivers are sized and its trees
built for the wires that the floorplan gives (release 1.4).

From release 1.5 synthesis aims at 94% of the period (about 854 ps at
909 ps). At the full period, the placed layout came out later than
synthesis's estimate on the lane adders, by up to 128 ps before repair and
53 ps after it, most of it in the slew buffers that placement adds. Each
lane's adder (``rtl/mac_lane_adder.sv``) is a module that synthesis keeps
whole, with the start select after it and a high half chosen by the low
half's carry, so that the start flag no longer heads a 32-bit carry chain.

The units are held in their columns for the first global placement, which
is driven by wire length alone. The regions are then removed. Every tree
of buffers and inverters of synthesis with 64 loads or more over 100 um is
then built again by location (``flow/lib/trees.tcl``): the loads in
serpentine order by stripes of 20 um, 16 to a cell, inverters at the first
level for the loads of the other polarity and BUFx4 above, each cell in the
middle of its group. The core reset's tree had served registers of every
column from each buffer. The chains are stitched, and the placement is run
again from there, before port buffers, electrical repair, detailed
placement and setup repair. Setup repair at placement sizes and buffers
only: from release 1.4 it rebuilds no cones of logic and swaps no
threshold voltage, which took 3,200 cells and SLVT to 13.7% in run 018. The figures below are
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

Spare cells
-----------

From release 1.2 the block carries clusters of spare cells, so that a late
change can be made in the metal layers alone (M1 and up). The place stage
(``flow/stages/spares.tcl``) adds them after the second global placement,
before repair, and fixes them after the first legalization, so that the
clock tree, repair, the scan reorder and fill leave them where they stand.
Every name begins with ``spare_``, followed by the cluster and the cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - Reason
   * - ``SDFHx1``
     - 1, and 2 in a control cluster
     - A new register, of the block's own scan flop
   * - ``INVx1``
     - 6
     - Inversions, and the select of the multiplexer; release 1.1 used four
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any two-input function
   * - ``AND3x1``, ``AND4x1``, ``AO21x1``, ``OA21x2``, ``AO32x1``, ``OA33x2``
     - 1 each
     - Enables, clears and decodes in front of a register; release 1.1's
       change used each of them
   * - ``AO22x1``
     - 2
     - One as a 2:1 multiplexer with an inverter on its select (the cell
       library holds no multiplexer), one as an AND-OR of two terms
   * - ``OA22x2``, ``XOR2x1``
     - 1 each
     - An OR-AND of two terms, and a parity, compare or toggle bit
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - A slew or hold fix, or a long new net
   * - ``ICGx1``
     - 1 in a control cluster
     - A new enable on a group of registers
   * - ``TIELOx1``
     - 1 for each cell above
     - The inputs of that cell
   * - ``TIEHIx1``
     - 1
     - A constant 1 for a change; its output is open

Control clusters stand at the centres of groups of the control units'
cells, one for about 300 cells and at most four a unit: the register block,
the APB slave and bridge, the sequencer, the framer, the stream input, the
mask and decode unit, the memory initializer and the state port. Three
plain clusters stand in each lane channel (at a fifth, half and four
fifths of the core's height), and the rest on a 30 um grid over the other
rows. The plan has 44 clusters: 24 control clusters, 9 in the lane
channels and 11 on the grid. The control clusters follow their units'
cells, so the grid points near them change from layout to layout; until
release 1.3 the grid dropped every point within 15 um of another cluster,
which gave 11 grid clusters in release 1.2 (run 013) and 10 in a layout of
release 1.4 (run 019). From release 1.4 the grid takes the free points
farthest from the other clusters, as many as the count of 44 asks, and the
spare check fails on any other count of clusters or of clusters with a
clock gate.

Each logic cell has its own tie, so a metal-only change that cuts one
cell's inputs opens no other spare. The spare flops take their clock from
the free clock of their domain (``clk``, and ``pclk`` for the APB slave's
cluster) as sinks of the tree, so a change rewires only their data and
output and finds them balanced. Their data, scan input and scan enable are
tied low, they are on no scan chain, and every output is open.

A change that uses a spare flop leaves it off the chains unless it also
cuts its scan input and scan enable from the tie, joins the scan enable to
the nearest ``scan_enable_buffer_`` net, and cuts one hop of a chain of the
same clock near it to run through the flop. The flop's inverting output
then changes the polarity and length of that chain, which the scan shift
simulation takes from the netlist. A change that uses the spare clock gate
must give its enable the domain's reset (an ``AO21`` with the reset on one
input), its test enable ``scan_en``, and its clock pin the free clock; the
registers behind it are then one gate delay later (about 44 ps at SS), so
a data-path enable through the multiplexer is the first choice.

``make views`` writes the spare list (``wasp_sse_spares.csv``: name,
master, cluster, place, orientation, status and new function) after
``scripts/check_spares.py`` has found every spare fixed, every input on a
tie of its own cell (or, for a flop's clock, on a free clock net), every
cluster holding the whole mix, and no output with a load. A spare that a
metal-only change uses must instead be on the change's list, with every
input on a signal, its output loaded and its tie cell's output left alone
on its net.

Release 1.3 made the first metal-only change on these spares (the Wasp-SSE
release 1.3 revision). Its procedure serves the next change:

#. Map the changed logic by hand onto kinds of the mix, in a patch
   description that names the reused nets with the cell that drives each.
   Reuse only nets wired on M1 to M4, because a net that gains a pin is
   routed again in full.
#. Let ``scripts/assign_spares.py`` take the spares, with buffers of the
   mix on wires of more than about 20 um, and read its report.
#. Make the edits and route in a scratch session from the DEF, in which
   every other net is special with its own shapes, on M2 to M4 alone
   (``flow/eco/metal_route.tcl``). Splice the routed nets into the patched
   DEF (``scripts/splice_nets.py``), then check it and write the final
   database (``flow/eco/metal_final.tcl``).
#. Sign off with ``[frozen]`` keeping the base layers and every layer from
   V4 up, and run the change's DRC over the windows that its wires cross.

Ten cells in the register block's clusters routed in 5 seconds with no
violation, 32 nets differ from release 1.2, and the flow's DRC deck found no
new marker of a rule that release 1.2 keeps in the 11 windows that the
wires cross.

The make fragment that drove these steps for release 1.3, with its patch
description, is in release 1.3's commit, af0e1ec. No make target of the
main line runs these steps.

Clock tree
----------

``clk`` enters the south edge under the hub and reaches its registers
through a trunk of placed buffers, leaf trees under the trunk's taps, and a
branch of its own for the ten SRAM clock pins. ``pclk`` has a tree of its own
from its pin. Every clock net above the last buffer level routes on M5 and
M6. Only the leaf nets, which reach a register or SRAM clock pin, use M2 to
M4. ``flow/stages/clock.tcl`` builds the tree from the macro positions,
which give the columns, and from the placed registers.

Trunk
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
     - Drives
   * - Root
     - BUFx16f
     - Above the ``clk`` pin
     - A repeater halfway up the hub, on M5
   * - Climb repeater
     - BUFx12
     - Halfway up the hub
     - The first level, on M5
   * - First level
     - Four BUFx12
     - Middle of the hub
     - The east run, the west run, the hub's half spines and the hub's SRAM
       branch
   * - East repeater and splitters
     - BUFx12, two BUFx16f
     - Middle of lane channels 1 and 2
     - The half spines of the three lane channels, and apart their SRAM
       drivers, on M6
   * - Hub and west repeaters
     - Two BUFx12 on each run
     - Beside the first level, and at the west edge of the hub and in the
       west strip
     - The half spines of the hub and of the west strip, which so stand at
       the depth of the lane channels' half spines
   * - Half spines
     - BUFx12, one for each half of each spine
     - Middle of the core
     - One relay 25 um out for the taps within 50 um of the middle, and one
       72 um out for those beyond
   * - Relays
     - BUFx12
     - On the spine
     - The taps of their reach, on M5
   * - Taps
     - 29 BUFx12
     - Along the spines
     - The leaf trees

From release 1.4 every trunk cell of the table is the SLVT one. The gate
unit's four clock gates each drive 145 to 239 registers over the hub's
height, and their trees came out 6 to 7 levels deep; with an LVT trunk the
mean register latency at the tree stage was 425 ps (run 018). The SLVT
trunk is about 50 ps faster, for some 90 cells.

The hub has two spines, at a quarter and three quarters of its width, with
six taps each. Each lane channel has one spine of five taps and the west
strip one of two. Every register and clock gate joins the spine nearest to
it, and each spine's loads are cut along y into stretches of nearly equal
register count, a clock gate counting for the registers behind it. Each
stretch gets a tap at its middle, so the leaf trees come out of about the
same depth. The trunk nets have double spacing on M5 and M6. A wider wire
would need a width of the layers' width tables, which the cuts under it
cannot follow. No trunk net runs much over 50 um from its driver, which keeps
its slew under 40 ps on the placement's estimate.

Leaf trees
~~~~~~~~~~

The tree builder first builds a tree on the output of each of the 122 clock
gates (118 until release 1.3), then one on each tap's net, so that the taps' trees count the delay
behind each clock gate and balance the gated registers against the free
ones. The tree builder leaves the trunk as it stands. From release 1.2 the
leaf trees are built of BUFx8 and BUFx12, with clusters of up to 32 sinks
over at most 25 um, and the tree builder's own root buffer behind each tap
is taken out, since it stood in series with the tap a few micrometres
away. Until release 1.8 the root buffer behind each clock gate was taken
out too; together these took about 55 ps off every register's latency
(runs 012 and 013). From release 1.9 the product decides: ``wasp_sse``
keeps the root buffer behind each clock gate, so that the taps' trees,
which were balanced with it in place, stay balanced, and the root buffer,
which can grow, drives the gate's first branch level. ``wasp_sse16`` takes
it out, and once the long branches are mended it takes the taps' trees out
and builds them again over the gated trees as they then stand (pclk's tree
stays as first built). The other choices missed the skew goal of 45 ps in
``wasp_sse`` (46.1 ps and 47.4 ps at sign-off) and setup in ``wasp_sse16``
(-109.2 ps in the flow), run 039.

The constraints hold every pin on a clock path to 50 ps of slew, apart
from the 80 ps of the data paths. Where a branch of the trunk or of a leaf
tree passes 35 ps on the placement's estimate, its driver grows, because
extraction adds up to a third on the long clock wires of a lane channel.
From release 1.9, where the driver has no larger size (a clock gate, all
of which stand at ICGx8DC by then, or a BUFx24), the net is split instead:
its loads north and south of the driver each go behind a new BUFx12 within
10 um of the driver, so that the driver, which can't grow, drives short
wires and the new buffers, which can, the long ones. A split goes to every
load alike: a clock gate's net is split as a whole, and a tree buffer's
net together with the nets of every buffer on the same input net, so that
each register below gains the same one level. No level is split twice.
Split nets occur behind the clock gates of the lanes, the weight banks,
the state banks and the operand buffer, where a gate's registers can lie in
two groups 90 um apart. In release 1.9 the mending split 15 levels in
``wasp_sse`` and 21 in ``wasp_sse16`` (run 039). The splits come after the
taps' trees were first built, so in ``wasp_sse`` a split gate's registers
stand a level later than the rest of their tap; in ``wasp_sse16`` the
taps' new trees balance them.

Every tap stands at the same trunk depth, so the taps differ only in their
wires and in the depth of their leaf trees. A leaf tree that balances a deep
gated branch (such as a weight bank decoder's load gate, whose 39 registers
span 145 um of a lane channel) can come out a level deeper than all others.
Such a tap, more than 15 ps later than the next, leaves its relay and hangs
on the half spine. Chains of BUFx2 in front of the early taps then bring the
mean latency of each tap's registers towards that of the latest tap,
counted at both corners. Cells and wires scale apart between the corners,
so the chain length is the mean of what each corner wants.

The placement's estimates leave the taps' means up to 40 ps apart at SS
once the wires are extracted. The first repair round on the routed design
therefore measures each tap's mean, earliest and latest register latency
and the delay of its chain at SS on the extracted wires. From release 1.4 it
sets the chains for the narrowest band from the earliest to the latest
register of all taps: for each start of the band that a tap's earliest
register can take, every tap gets the fewest pads that put its earliest
register in the band, and the start with the least spread wins. The band
starts no later than the earliest register of the tap that stands latest
without padding, so one tap at least keeps no pad: unbounded, the search
once found a band 1 ps narrower 95 ps later, padded every tap and took the
mean latency from 380 to 475 ps (run 020). Until
release 1.3 each chain brought its tap's mean to the latest tap's without
padding; with the gate unit's deep gated branches on one hub tap that left
42.4 ps of skew where the band gives 36.6 ps on the same layout (run 018). A
tap that stands more than 10 ps after all others would leave its relay
there too. The SRAM buffers' chains follow, so
that every SRAM stays 60 ps ahead of the new register latency at FF. The
round then repairs hold and setup and routes the changed nets again, and the
second round repairs on a new extraction.

SRAM branch
~~~~~~~~~~~

Each SRAM clock pin has a BUFx12 beside it. These buffers are driven from
the level of the half spines, two levels above the taps, so the SRAMs are
clocked ahead of the registers by about the depth of the relay and the leaf
trees. The lane channels' SRAM drivers hang on a splitter of their own
beside the spines' splitter, because on one net the splitter drove 12 loads
over 100 um at 45 ps of slew. In a
lane channel the west bank's pin lies at the north end and the east bank's at
the south end, and each is reached from its own driver. The state banks'
pins lie on the two edges of the hub, each stack's pair reached from a
repeater on its edge. Padding then sets each SRAM 60 ps ahead of the mean
register latency at FF. The SRAM's input hold is 50 ps, and the OCV derates
take about 15 ps more off the register that drives the pin, which its
clock-to-output of about 25 ps covers in part. The SRAMs' clock pins are
taken off the clock net before the tree builder runs and joined to their
buffers after it, so that it neither balances them against the registers nor
builds a tree for them.

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the tree stands, each domain's chains are stitched again in the order
of the tree: by tap, then by leaf net, then by place, each group following
the serpentine by its centre. The chains keep their ports, lengths and the
synchronizer rule. Most scan hops then join two flops on one leaf net, whose
clock paths differ by a few picoseconds. In run 010, 897 hops join two leaf
nets, 28 of them two taps.

Results
~~~~~~~

The figures are from the final layout of run 013 (release 1.2) with
extracted parasitics, as the flow's own timing reads them in its sessions of
both corners, and rest on the SRAMs' typical-only views, so they are
estimates. A latency is the mean of a pin's early and late arrival, with the
derates of the constraints. Skew is the spread of that latency over all
registers. Release 1.1's figures (run 012) are given for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Release 1.1, SS and FF
   * - Register latency, mean
     - 403 ps
     - 251 ps
     - 462 ps, 287 ps
   * - Register skew
     - 44 ps
     - 33 ps
     - 70 ps, 44 ps
   * - SRAM clock latency, mean
     - 294 ps
     - 185 ps
     - 357 ps, 220 ps
   * - SRAM clock ahead of the registers
     - 109 ps
     - 66 ps
     - 105 ps, 67 ps
   * - Largest clock pin slew
     - 31 ps
     - 31 ps
     - 31 ps, 31 ps
   * - ``pclk`` register latency and skew
     - 83 ps, 12 ps
     - 49 ps, 7 ps
     - 135 ps and 2 ps, 79 ps and 4 ps

Sign-off's clock check of run 013 reads a latency of 398.6 ps and a skew of
43.3 ps at SS, and the stream and scan port registers within 11.8 ps of the
mean, against 50 ps allowed. Before hold repair at the tree stage, no SRAM
input misses hold at either corner. The endpoints that miss are below, and
repair at both corners adds 369 hold buffers (918 in release 1.1). The
inputs from ports, whose budget allows no hold time, are 37 of the 42
endpoints at SS and 39 of the 118 at FF.

.. list-table::
   :header-rows: 1

   * - Endpoints that miss hold after the tree
     - SS
     - FF
   * - SRAM inputs
     - 0
     - 0
   * - Scan inputs
     - 4
     - 21
   * - Inputs from ports
     - 37
     - 39
   * - Other register inputs
     - 1
     - 58
   * - Worst hold slack
     - -48.5 ps
     - -35.8 ps

``make cts`` builds the tree and prints these figures. ``scripts/clock_report.tcl``
writes them at every routed stage into ``clock.txt`` of the stage's folder.

Routing
-------

Signals route on M2 to M7, with M1 for pin access alone, and the M7 bands
are routing blockages. Clock nets that reach no register or SRAM clock pin
are held to M5 and M6. Global routing of the block ends without overflow.
In run 010 the tightest place is in the hub beside the trunk's first
level, at 120% of what detailed routing can fill, and 3.4% of the die is
above 100%. Detailed routing closes with no
violation, and the antenna check finds none (the kit has no antenna rules).
The hub at 69% and the lane channels at 64 to 74% utilization after
placement thus route clean, so the floorplan keeps its columns.

The router can drop a trunk net below M5 for a few tracks to pass an
obstacle. After detailed routing the flow runs ``scripts/check_clock_layers.py``
on the layout, and routes each such net again, first among the nets with
wire beside the piece and without its wide spacing, until the check passes.
The check counts as pin access, with the vias, pieces of M1 to M4 of at most
0.5 um that start within 0.5 um of a cell of the net, and fails on any other
piece. ``make clock-check`` runs it on the final layout, and
``make clock-check-bad`` shows that it fails on ``tests/cases/bad_clock``,
whose trunk runs 30 um on M3 and 2 um on M4.

The stages ``eco1`` and ``eco2`` then time the routed design on extracted
parasitics, which a session of its own writes, because extraction drops the
router's patches from the database in memory. Where setup, hold, slew or
load fails, each repairs them, with the case analysis of the test ports
lifted so that the scan enable tree is repaired too, and routes the changed
nets. The second round mends what the new wires of the first break. From
release 1.5 the rounds repair setup to 15 ps (25 ps before) and hold to
5 ps (3 ps before). The nets that a round changes are timed on estimates
until the next extraction, so setup keeps 5 ps over the 1.1 GHz grade's
goal of 10 ps. Hold keeps 2 ps over its goal of 3 ps, because sign-off's
extraction has read hold at FF up to 2.4 ps below the flow's (run 025).
``final`` fills every row with filler cells and writes the database and
the DEF before any extraction.

.. list-table::
   :header-rows: 1

   * - Figure of run 010, at SS with every derate
     - Global route
     - Routed, extracted
     - Final, extracted
   * - Setup WNS
     - -3.6 ps
     - +14.7 ps
     - +9.5 ps
   * - Hold WNS at FF
     - -9.7 ps
     - -1.9 ps
     - +3.1 ps
   * - Slew or load failures
     - not counted
     - 49
     - 0
   * - Router violations
     - not routed
     - 0
     - 0

Signal wire is 647,157 um in run 010, 14,607 um of it on the clock trunk.

Final layout and views
----------------------

``scripts/merge_gds.py`` streams the final DEF to
``build/flow/final/wasp_sse.gds`` with KLayout, with the layer map of the
platform's technology file and the cells' layouts from the kit's GDS, kept
as instances. The kit has no layout of the SRAM macros, so they stay empty
cells, which sign-off takes as black boxes. ``make views`` writes the
hand-off views into ``build/flow/views`` in a session that loads the slow
corner alone, and then the FF timing model in a session that loads the fast
corner alone.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``wasp_sse.lef``
     - Abstract: one obstruction a layer over the block, with the six
       reserved M7 bands and the M9 supply pins left open
   * - ``wasp_sse_ss_aged.lib``
     - Timing model at SS with the aging derate, written from the
       constraints without ``set_driving_cell``, which would add the port's
       driving cell to every arc. Its arcs do not depend on the period, so
       it serves both grades
   * - ``wasp_sse_ff.lib``
     - Timing model at FF with the hold sign-off's derates and no aging,
       from the same constraints in the fast corner's role
   * - ``wasp_sse.v``
     - Netlist without fillers and taps
   * - ``wasp_sse.spef``
     - Parasitics of the final layout
   * - ``wasp_sse.sdc``
     - Constraints as the session read them, at 909 ps, without the driving
       cells
   * - ``wasp_sse_func.sdc``, ``wasp_sse_func_fast.sdc``,
       ``wasp_sse_shift.sdc``
     - Constraints of each mode, read on the final layout in a session of
       its own and written back without the port-budget procedures that the
       constraints source. The functional ones are written for each grade,
       at 1.0 ns and 0.909 ns, and the shift ones serve both

The timing model writer leaves the derates off the clock-to-output arcs
and the clock tree paths, which made a late stream output over 50 ps short.
``flow/stages/model_arcs.tcl`` times those tables again in the views
session with the derates, and ``flow/stages/views_ff.tcl`` does the same
at FF, where the writer's early arcs came out up to 20 ps late and hid hold
at the outputs. ``make liberty-check`` and ``make liberty-check-ff`` then
compare every port path, late and early, through each model with the
netlist and its SPEF at the model's corner. For the outputs that
comparison rests on the same timer that wrote the tables, so it checks the
tables' interpolation and loads rather than an independent characterization.

Static IR drop
--------------

Sign-off's ``ir`` check measures the static drop at the typical corner with
the power of the workload, with the grid fed only at the feed points of the
``[power]`` table. Runs 006 and 010 read 1.28% on VDD and 1.26% on VSS,
both worst at state bank S0, against the 3% that each rail may drop. The flow's own
estimate of run 004, fed the same way on the earlier grid, read 3.0% on VDD
and 4.4% on VSS, worst at the west edge of the hub, which the two pairs over
the hub then fed from 11 um away.

Wasp-SSE 16
-----------

The 16-lane derivative ``wasp_sse16`` is laid out by the same stage scripts
from its own settings (``flow/products/wasp_sse16.tcl`` and ``.mk``). Its
outline, columns, bands and pins are tabled in the Wasp-SSE 16 physical
plan, which the abstract check reads. This section gives the reason for
each choice. Everything not named here is as in the 24-lane block, and the
derivative closes at 1,000 ps, the period of its only grade.

Outline
~~~~~~~

The first synthesis gave 38,308 cells, 7,907 flops and 6,022.6 um2 after
the scan swap, so 52% asks for 11,582 um2 of rows after the macros, their
halos and the M7 bands. The tallest macro column sets the height. A stack
of two state banks is 168.17 um and an upright weight bank 166.6 um, so the
core needs at least 623 rows. Each arrangement below was computed before
anything was placed.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Outline at 52%
     - Outcome
   * - The 24-lane plan: both state stacks beside the hub, weight banks
       upright, no strip of rows under the macros
     - about 227 x 170.6 um, 1.33
     - Too narrow for the rule of 1.35 to 1.45
   * - All four state banks alone at the north edge, each in its own
       column
     - about 253 x 169.8 um, 1.49
     - Too wide
   * - Weight banks turned by 90 degrees
     - not computed
     - The state stacks would still set the height, the 94 M4 pins of a
       bank would face north or south, away from its lanes, and the
       bank's M4 supply rails would run along the M9 straps
   * - S0 and S1 alone side by side at the north edge, stack B of S2 and
       S3 kept
     - 242.352 x 171.180 um, 1.416
     - Chosen

Splitting one stack turns 84 um of a state column into rows under the two
banks and adds one state column to the width, which brings the outline into
the range at the same utilization. The core is 626 rows high, three more
than stack B needs: at 623 rows S2's halo reached the south margin and the
grid's macro halo cut both M8 supply ties under the stack, so the supply
split in two (run 029, attempt 16-01). The weight banks stand in the middle
of the core's height, so no row fits under them within a halo.

Columns and regions
~~~~~~~~~~~~~~~~~~~

The weight banks stand upright in their 24-lane orientations (W0 and W2
with read data low, W1 and W3 mirrored with read data high), so each lane
channel holds one bank's lanes in each half and its 64 bits of corrected
weights travel only across the channel. The lane channels are 7.56 um wide,
against 4.86 um in the 24-lane block, because no strip of rows lies under
the weight banks to widen them. That gives each 53% at the first synthesis.
The hub stands between S1 and stack B, as the 24-lane hub stands between
the stacks, and the stream side, register block, sequencer and state port
take the rows under S0 and S1, near the west pins.

The hub is held in three regions at the first global placement. Held in one
L-shaped region it started at 57.1%, over the floorplan check's 56.5%, and
spread the gate unit over 120 um (-19.8 ps at placement, attempt 16-02).
With the operand buffer and the gate unit in one region of the 27.5 um hub
column, the gate unit's carry chains ran 90 um up and down it (-28.4 ps
after the tree, attempt 16-03). The gate unit and S2's wrapper therefore
take the hub's lowest 60 um (``hub_south``, 52.3%), the operand buffer and
the wrappers of S1 and S3 the rest (``hub``, 52.1%), and the rows under S0
and S1 the stream side and control units (``hub_west``, 54.3%). Placement
then ends at +15.2 ps (attempt 16-04).

Bands, grid and pins
~~~~~~~~~~~~~~~~~~~~

Six M7 bands lie over the macro columns only, 1,264 of the 3,786 tracks
(33.4%), with no row under a band. The grid is the 24-lane block's: M9
strap pairs in every channel and beside every band, M8 ties in the south
margin. The derivative has no earlier footprint, so its pins are placed by
side: stream ports on M4 along the west edge beside the rows under S0, APB
and ``irq`` on M5 on the south edge between the bands of S0 and S1 under
the register block, ``clk`` and ``rst_n`` under the middle of the hub, and
the test ports on the north edge over the hub.

Clock tree and spares
~~~~~~~~~~~~~~~~~~~~~

The trunk is the 24-lane block's: root under the hub, an east run with its
repeater in lane channel 1 and the splitter in lane channel 2, and hub and
west runs, so that every half spine stands at the same depth. The west run
ends in the state channel, whose spine also takes the registers of the
strip west of S1's band. The hub has one spine of 8 taps: with two spines
at a quarter and three quarters of its width, the clock gates of the gate
unit and operand buffer stood west of the middle, and the west spine took
2,742 registers against 173 (attempt 16-03). The state stacks stand at
the north edge, 42 and 83 um north of the hub's SRAM driver, so from
release 1.9 a relay among them, on the hub's axis at the middle of their
repeaters' heights, drives both stack repeaters, one level more for every
state bank alike: driven by the hub's SRAM driver itself at BUFx24, the
west stack's repeater read 50.4 ps at SS, over the clock paths' limit of
50 ps (run 039). The derivative keeps the 24
control clusters of spare cells (its control units are the 24-lane
block's), three in each lane channel and six on the grid: 36 clusters.
