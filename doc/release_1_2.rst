Release 1.2 revision
====================

Release 1.2 is a new base layout of the same block on release 1.1's
footprint. It takes release 1.1's change into the sources, adds a designed
set of spare cells so that later changes can be made in the metal layers
alone, and shortens the clock tree, whose register latency and skew are the
largest figures that the SoC's clock balancing and the block's timing
margins carry. Ports, pins, pin order and outline stay those of release
1.1, so the SoC's floorplan does not change.

This section is the plan of the revision, written before the flow changed.
The result follows in the run record named in the README.

Sources
-------

The IRQ_ENABLE bit 1 change of release 1.1 stands in ``rtl/csr.sv``, the
testbench and the model, as the specification's section RTL freeze says.
Sign-off's rtl and equiv checks prove the new layout against this RTL and
its synthesis. The ECO stage's procedures stay in ``flow/eco/`` for the next
change.

Spare cells
-----------

Mix
~~~

The mix follows what release 1.1's change needed and what control fixes
need. Release 1.1 took one scan flop, four inverters, an AND-OR and an
OR-AND gate of each of two sizes, a three- and a four-input AND and a
buffer. A control fix usually needs a gate or two of AND-OR logic in front
of a register, an inverter, a 2:1 select, a parity or compare bit, and
sometimes a new register or a new enable.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Reason
   * - ``SDFHx1``
     - 1, and 2 in a control cluster
     - A new or split register, of the block's own scan flop
   * - ``INVx1``
     - 4
     - Inversions, and the select of the 2:1 multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any two-input function, and wider ANDs and ORs in pairs
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - An enable or a clear in front of a register
   * - ``AO22x1``
     - 2
     - One as a 2:1 multiplexer with an inverter on its select (the kit's
       cells hold no multiplexer), one as an AND-OR of two terms
   * - ``OA22x2``
     - 1
     - An OR-AND of two terms
   * - ``XOR2x1``
     - 1
     - A parity, compare or toggle bit
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - A slew or hold fix, or a long new net
   * - ``ICGx1``
     - 1 in a control cluster
     - A new enable on a group of registers
   * - ``TIELOx1``
     - 2
     - The tie of the cluster's inputs, at most 12 inputs each

A cluster holds 18 logic cells and two ties (about 2.0 um2), a control
cluster 20 and two ties (about 2.6 um2).

Places
~~~~~~

Clusters are placed after the second global placement, before repair, at
points that the stage computes from the placed design:

- control clusters at the centres of groups of the control units' cells:
  the register block and the APB slave and bridge, the sequencer, the
  framer, the stream input, the mask and decode unit, the memory
  initializer and the state port, one cluster for about every 250 of their
  cells;
- plain clusters on a grid of about 30 um over the rows of the hub, the
  west strip and the south strip, where no control cluster lies within
  15 um, and three in each lane channel (north, middle and south).

About 60 clusters give about 140 um2, 1.5% of the standard-cell area of
release 1.1 (9,576 um2), inside the 1 to 2% aimed at.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every input of a spare, the flops' clock, data, scan input and scan enable
and the clock gate's clock, enable and test enable among them, is tied to a
``TIELOx1`` of its cluster, and every output is left open. The spare flops
are therefore not on the clock tree and not on a scan chain. This was
chosen over joining them to the nearest leaf net and a chain because:

- the clock targets of this release rest on the tree's balance, and 60 to
  90 flops on leaf nets would load and shift those leaves, draw clock power
  and take part in the balancing for nothing;
- the scan chains keep their plan (lengths, order, the synchronizer rule),
  and no chain runs through a flop whose data is constant.

A metal-only ECO brings a spare flop into use by cutting its clock pin from
the tie net and joining it to the nearest leaf net of the clock tree (each
cluster lies among registers, so a leaf net passes within a few micrometres),
and its data pin to the new logic. Its scan pins stay tied, so the flop is
not scanned unless the ECO also cuts one scan hop near it and routes it
through the flop's scan input and output; the ECO's record says which.
The added load on a leaf net (one clock pin, about 0.6 fF) moves that
leaf's latency by well under a picosecond.

Kept by every stage
~~~~~~~~~~~~~~~~~~~

Names begin with ``spare_``. The cells are placed FIXED and marked
dont-touch, as are their tie nets, before the clock tree, so that repair,
the scan reorder, the removal of dangling buffers, the ECO sweep and fill
leave them. The scan procedures skip them by name.

Hand-off view and check
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the spare list (name, master, cluster, location).
A project check fails unless every spare is placed and fixed, every input
is on a tie net, and no output has a load; it is shown to fail on a bad
copy.

Clock tree
----------

Where the latency and skew come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 (run 012) the register latency at SS is 458 ps and the skew
65.7 ps. A register's clock path at SS (``scripts/clock_skew.tcl`` and a
walk of the drivers on the final layout) is built of:

- the trunk to the tap's input, 250 to 383 ps: eight buffer levels of about
  30 ps on every path (root, climb repeater, first level, two repeaters or
  the east repeater and the splitter, half spine, relay, tap), plus up to
  nine BUFx2 pads of about 20 ps each in front of the early taps;
- the leaf tree, 167 to 200 ps: the tree builder's own root buffer right
  behind each tap, a second buffer in series with the tap about 13 um from
  it (about 27 ps); branch levels; the cluster buffers; and for most
  registers a clock gate with a tree of its own (7,226 of the 9,116
  registers are gated);
- one more level on some branches, added by the flow's slew mending after
  the trees were balanced (for example ``clknet_0_clock_lane_3_tap_4_out_north``),
  which adds about 30 ps to those registers alone.

The skew has two parts of similar size: the spread of the taps' mean
latencies (40 ps), of which the pads' step of about 20 ps is part, and the
spread under single taps (up to 39 ps), from the mending splits and from
gated against free branches.

The lane taps are far from the clock pin (up to about 350 um of wire), so
their trunk is near what its wire needs at about 50 um a stage; the hub and
west runs have two repeaters each only to stand at the lane trunk's depth.

Changes
~~~~~~~

- The tree builder's root buffer behind each tap is taken out once the
  leaf trees stand, so each tap drives its first branch level: one level
  less on every register path.
- Slew mending sizes drivers up and splits no branch after balancing; a
  branch that still passes the limit is reported, and the leaf trees aim at
  a lower slew instead, so that no register gets a level that its tap's
  neighbours lack.
- With the lane leaf trees shallower, the hub and west runs lose the
  repeaters that only matched depth, where the balance allows.
- The taps are balanced in finer steps: besides the BUFx2 pads, the tap
  buffer's size (BUFx6f to BUFx16f) trims the tap's delay in steps of a few
  picoseconds.
- After routing, a scripted round on the extracted design compares the taps'
  mean latencies and trims the tap sizes again.
- The SRAM branch keeps its structure. Padding sets each SRAM 60 ps ahead of
  the mean register latency at FF, as before, so the SRAMs' 50 ps input hold
  stays covered at FF and the early clock costs the same setup as before.

Targets: register latency at SS at most 400 ps and skew at SS at most 45 ps,
as sign-off goals on ``clock_latency_ns`` and ``clock_skew_ns`` and measured
by ``scripts/clock_skew.tcl`` at SS and FF; port registers within 50 ps of
the mean; clock slew and the M5/M6 trunk rule in force; setup in ``func`` at
SS at least +16 ps and hold at least +3 ps at SS and FF in every mode.

Footprint
---------

Ports, pins, pin order and outline stay release 1.1's. The floorplan
scripts are unchanged, and sign-off's ``[frozen]`` check holds the new
layout (keep = ports, pins, pin order, outline) against a start file in the
repository: release 1.1's final DEF cut to its die area, rows and pins by
``scripts/footprint_start.py``. The file says that it is generated, by which
script and from which commit. Placement, clock tree and layers are not
frozen.

Verification
------------

The whole bench, coverage and mutants at the locked bars, the gate-level
bench, the scan shift through all 16 chains, the four-state reset check and
every project check run on the new layout, with the spare check and its
failing copy. The run record gives the spare set, the clock latency and
skew at SS and FF before and after with the cause of each change, the worst
paths, and a before-and-after table against release 1.1.
