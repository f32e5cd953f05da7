Release 1.2 revision
====================

Release 1.2 is a new base layout of the same block on release 1.1's
footprint. It takes release 1.1's change into the sources, adds a designed
set of spare cells so that later changes can be made in the metal layers
alone, and shortens the clock tree, whose register latency and skew were
the largest figures that the SoC's clock balancing and the block's timing
margins carried. Ports, pins, pin order and outline stay those of release
1.1, so the SoC's floorplan does not change.

The plan below was reviewed before the flow changed. The review's twelve
findings (R2-1 to R2-12) and the changes that they brought are in the
design review document, section Findings of the release 1.2 plan review;
this document gives the plan as carried out.

Sources
-------

The IRQ_ENABLE bit 1 change of release 1.1 stands in ``rtl/csr.sv``, the
testbench and the model, as the specification's section RTL freeze says,
and the testbench equals the locked copy. Sign-off's rtl and equiv checks
prove the new layout against this RTL and its synthesis. The ECO stage's
procedures stay in ``flow/eco/`` for the next change. Releases 1.0 and 1.1
are built from their own commits.

Spare cells
-----------

The mix follows what release 1.1's change needed (one scan flop, four
inverters, AO21, AO32, OA21, OA33, AND3, AND4 and a buffer) and what
control fixes need: gates in front of a register, inversions, a 2:1
select, a parity or compare bit, a new register or a new enable. The
physical plan, section Spare cells, gives the mix with the reason for each
cell, the places of the clusters, and how a metal-only change uses a spare
flop or the spare clock gate.

- Each cluster holds 23 logic cells (25 in a control cluster, with a second
  flop and a clock gate), each with a ``TIELOx1`` of its own beside it, and
  one ``TIEHIx1`` whose output is open. A cut of one cell's inputs then
  opens no other spare (R2-1), and a change finds a constant 1 (R2-2).
- Control clusters stand at the centres of groups of the control units'
  cells, one for about 300 cells; three plain clusters stand in each lane
  channel, and the rest on a 30 um grid over the other rows.
- The spare flops join the free clock of their domain as sinks of the
  tree, because 79% of the registers are gated and the nearest leaf net is
  most often a gated one (R2-3). Their data, scan input and scan enable are
  tied, and they are on no scan chain, so the chains keep their plan.
- The cells are placed after the second global placement, fixed after the
  first legalization and marked dont-touch (the flops only fixed, since the
  tree builder must connect them), and the scan procedures, the floorplan
  check and the chain tracer skip them by name.
- ``make views`` writes the spare list, and ``scripts/check_spares.py``
  (``make spare-check``) fails a layout unless every spare is fixed, every
  input is on a tie of its own cell or a flop's clock on a free clock net,
  every cluster holds the whole mix, and no output has a load.
  ``make spare-check-bad`` shows it fail on ``tests/cases/bad_spares``.

Clock tree
----------

In release 1.1 (run 012) a register's clock path at SS was built of eight
trunk levels of about 30 ps (root, climb repeater, first level, two
repeaters or the east repeater and the splitter, half spine, relay, tap),
up to nine BUFx2 pads in front of the early taps, and a leaf tree of 167 to
200 ps. Behind every tap and every clock gate the tree builder had put a
root buffer of its own, in series a few micrometres away; the leaf trees
used BUFx4 stages of 30 to 37 ps; and slew mending after balancing had
split some branches, adding a level under part of a tap. The taps' means
lay 40 ps apart at SS once extracted, because the padding was set on the
placement's estimates.

The trunk's levels stay: the lane taps lie up to 350 um of wire from the
clock pin, and the hub and west repeaters match their depth. The changes:

- the tree builder's root buffers behind the taps and the clock gates are
  taken out, and the leaf trees are built of BUFx8 and BUFx12 with clusters
  of up to 32 sinks over 25 um;
- slew mending sizes drivers up and splits no branch;
- a tap whose leaf tree balances a deep gated branch and stands more than
  15 ps after all others leaves its relay before the taps are padded;
- the lane channels' SRAM drivers hang on a splitter of their own, which
  halves the load of the spines' splitter;
- the first repair round on the routed design measures every tap's mean
  latency and the delay of its padding on the extracted wires at SS, and
  sets every chain so that the tap comes to the latest tap without padding;
  the SRAM buffers' chains then follow, so that every SRAM stays 60 ps
  ahead of the registers at FF (R2-9);
- the routed repair rounds aim at 20 ps of setup slack, for the goal of
  16 ps.

Targets: register latency at SS at most 400 ps and skew at SS at most 45 ps,
as sign-off goals on ``clock_latency_ns`` and ``clock_skew_ns`` and measured
by ``scripts/clock_skew.tcl`` at SS and FF; port registers within 50 ps of
the mean; clock slew and the M5/M6 trunk rule in force; setup in ``func`` at
SS at least +16 ps and hold at least +3 ps at SS and FF in every mode.

Footprint
---------

Ports, pins, pin order and outline stay release 1.1's. The pin placer had
ordered the pins by the netlist, and on the new RTL it moved 166 of them
(a first frozen check showed it), so the floorplan now takes every signal
pin, with its layer, shape, place and status, from
``signoff/start/release_1_1_footprint.def``. That file was cut from release
1.1's final DEF (commit 512cf61) by ``scripts/footprint_start.py``, and
says so. It holds the die area, rows and pins, and the ten SRAM macros,
because sign-off stops on a start with no cell. Sign-off's ``[frozen]``
table (keep = ports, pins, pin order, outline) compares the new layout with
it. Placement, clock tree and layers are not frozen. The supply straps come
from the unchanged grid script, and ``make feed-check`` holds them to the
feed points of the configuration, which are release 1.1's.

Result
------

Run 013 recorded the layout and run 014 signed it off with the release
bars; both records give the figures. In short, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 012)
     - Release 1.2 (run 013)
   * - Register clock latency, skew
     - 458.0 ps, 65.7 ps
     - 398.6 ps, 43.3 ps
   * - Setup slack in ``func``
     - +16.2 ps
     - +23.5 ps
   * - Hold slack at SS, at FF
     - +3.4 ps, +4.4 ps
     - +13.5 ps, +5.0 ps
   * - Spare cells
     - none
     - 2,164 in 44 clusters, 167.9 um2
   * - Cell area
     - 9,575.6 um2
     - 9,877.6 um2
