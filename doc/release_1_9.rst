Release 1.9 revision
====================

Release 1.9 holds every pin on a clock path of both products within the
constraints' limit of 50 ps of slew (``set_max_transition -clock_path 50
[all_clocks]`` in ``constraints/func.sdc`` and ``shift.sdc``), and adds the
project's own check of that limit. The RTL, synthesis, placement, pins and
outline of both products are release 1.8's; the clock trees, the repair
after them and the routing are new. Every target and goal stays that of
release 1.8.

The miss
--------

Sign-off's electrical check holds the data pins to the constraints' 80 ps,
but it passed release 1.8's layouts with pins on clock paths over 50 ps.
On sign-off's extraction of release 1.8 ``wasp_sse`` had 37 such pins at
SS (worst 64.05 ps at ``clkbuf_leaf_5_bank_4__lane_2__u_mac_lane__051_/A``),
7 at TT and 6 at FF, in both modes; ``wasp_sse16`` had 37, 9 and 9 on the
flow's extraction (run 039). Every one was the input of a leaf buffer on
the first net below a clock gate or below a tree buffer of the largest
size: the clock tree stage grew the driver of each slow clock net, but a
clock gate (all stand at ICGx8DC) and a BUFx24 can't grow, and it split
nets behind clock gates only over 60 ps on the placement's estimate, a
figure that had been set against the data paths' 80 ps.

The check
---------

``make clock-slew`` walks the clock network from the source of each clock
that the constraints create, through buffers, inverters and clock gates, to
the registers' and SRAMs' clock pins, and holds the slew at every pin of
every net on the way to the limit that the constraints give, in ``func``
and ``shift`` at SS, TT and FF, one session each, on the flow's extraction
of the final layout. ``make clock-slew-signoff`` does the same on
sign-off's extraction (after a sign-off run of the product's first
configuration), and ``make clock-slew-bad`` swaps the most loaded leaf
clock buffer for BUFx2 in the check's session and must fail on that
buffer's pins. All three are among the project checks of ``make
signoff``. On release 1.8's layouts the check fails as it should (run 039).

The fix
-------

- A slow clock net whose driver has no larger size is split with every net
  of its level: a clock gate's net as a whole, a tree buffer's net together
  with those of the buffers beside it on the same input net. Each half of
  its loads goes behind a BUFx12 within 10 um of the driver, so every
  register below gains the same one level; no level is split twice (Wasp-SSE
  physical plan, section Leaf trees).
- ``wasp_sse`` keeps the tree builder's root buffer behind each clock gate
  (product setting ``gate_root_buffers``), so the taps' trees, balanced with
  it in place, stay balanced, and the root buffer, which can grow, drives
  the gate's first branch level. ``wasp_sse16`` takes it out, as release 1.8
  did, and builds the taps' trees again over the mended gated trees
  (``rebuild_tap_trees``). Each product has the choice that met its skew
  and setup goals in run 039.
- ``wasp_sse16``'s SRAM branch gets a relay among the state stacks at the
  north edge (``hub_sram_relay``).
- The routed repair rounds repair slew and load to the limits themselves,
  without margin: with a margin they buffered a full adder's sum output
  that met the limit and lengthened its net.
- The routed repair rounds judge and repair the hold of ``scan_en`` into
  the scan enable pins as the mode ``shift`` times it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 040)
     - ``wasp_sse`` at 1.1 GHz
     - ``wasp_sse`` at 1.0 GHz
     - ``wasp_sse16``
     - Release 1.8 (run 037)
   * - Worst clock-path slew at SS (``make clock-slew-signoff``)
     - 43.10 ps
     - the same
     - 39.12 ps
     - 64.05 ps (sign-off's extraction), 59.10 ps (flow's)
   * - Setup slack in ``func`` at SS
     - +18.0 ps (goal +10)
     - +109.0 ps (goal +20)
     - +31.3 ps (goal +20)
     - +17.9, +108.9, +27.3 ps
   * - Hold slack at FF
     - +5.5 ps (goal +3)
     - +5.5 ps
     - +5.8 ps (goal +3)
     - +5.8, +5.8, +6.2 ps
   * - Clock latency, skew at SS
     - 382.1 ps, 44.5 ps (goals 400, 45)
     - the same
     - 342.7 ps, 36.8 ps
     - 366.4, 39.7; 327.1, 32.8 ps
   * - Cells placed, cell area
     - 62,005, 9,312.2 um2
     - the same
     - 53,154, 7,904.3 um2
     - 61,444, 9,236.0; 53,097, 7,883.3 um2
   * - Power on the workload
     - 82.28 mW (goal 88.0)
     - 78.57 mW (goal 80.0)
     - 63.77 mW (goal 67.5)
     - 81.83, 78.15, 63.43 mW

The skew of ``wasp_sse`` stands 0.5 ps under its goal, and its mean register
latency rose 15 ps at SS with the root buffers kept; ``doc/open_items.rst``
lists both. For the SoC, every mask of both products changes, since the
clock trees and the cells that they legalize move; outlines, pins, straps
and bands are release 1.8's, and the integration notes give the new clock
insertion delays.

Records
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - 039
     - The check on release 1.8's layouts, the causes, and the attempts that
       decided the clock tree and repair changes
   * - 040
     - Record of the three configurations on release 1.9's layouts
   * - 041
     - The release run from a clean checkout

Release run
-----------

Run 041 checked out the release commit (253c401) clean, with ``build/``
empty, and ran ``make signoff SIGNOFF_FLAGS=--release``. It gave SIGNOFF
PASS with the release bars for ``wasp_sse_fast`` (30 checks), ``wasp_sse``
(31) and ``wasp_sse16`` (30), with the 12 goals and 17 recorded figures of
each and the 12 planted faults of both products, every project check of
both products passed, the three clock-path slew checks among them, and it
ended with exit 0 after 101 minutes. The final DEFs are byte for byte those
of run 040. Continuous integration passed on the release commit beside it.

What stays open
---------------

The open items of release 1.8 stand, with their figures taken again on the
new layouts, as ``doc/open_items.rst`` lists them. Release 1.9 adds these:
sign-off's electrical check does not apply the constraints' clock-path
limit, so the project's check stands in for it; ``wasp_sse``'s skew stands
0.5 ps under its goal; and the routed repair rounds time the mode ``shift``
only for the hold of ``scan_en``.
