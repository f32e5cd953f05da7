Run 039: release 1.9, clock-path slew of release 1.8's layouts and its mend
============================================================================

The constraints hold the data paths to 80 ps of slew and every pin on a
clock path to 50 ps (``set_max_transition -clock_path 50 [all_clocks]``
in ``constraints/func.sdc`` and ``shift.sdc``). Sign-off's electrical
check passed release 1.8's layouts, but pins on clock paths stood over
50 ps. The run wrote the project's own check of that limit, saw it fail on
release 1.8's layouts, found the causes in the clock tree stage and the
routed repair rounds, and laid both products out again with the fixes, in
the main checkout (``make final FLOW_THREADS=8`` for each product side by
side, about eight minutes each).

The check
---------

``scripts/clock_slew.tcl`` walks the clock network from the source of each
clock that the constraints create, through buffers, inverters and clock
gates (their clock input only), to the registers' and SRAMs' clock pins,
and reads the slew at every pin of every net on the way, driver and loads,
in one session for each mode (``func``, ``shift``) and corner (SS, TT, FF).
It takes the limit from the constraints' ``set_max_transition
-clock_path`` line, and fails on a pin over it, on a missing or doubled
limit, on a missing parasitics file and on a pin that the timer doesn't
know. ``make clock-slew`` reads the flow's extraction of the final layout,
``make clock-slew-signoff`` sign-off's (``parasitics/SS.spef``, ``TT.spef``
and ``FF.spef`` of the product's first configuration).

Release 1.8's layouts (commit 6241773, rebuilt from an empty ``build/``;
the final DEFs are those of runs 037 and 038):

.. code-block:: text

   wasp_sse, flow's extraction
   clock slew func slow: 12094 pins on 1396 nets, worst 65.97 ps at clkbuf_leaf_5_bank_4__lane_2__u_mac_lane__051_/A, 41 over 50 ps
   clock slew func typical: 12094 pins on 1396 nets, worst 54.37 ps at clkbuf_leaf_5_bank_4__lane_2__u_mac_lane__051_/A, 7 over 50 ps
   clock slew func fast: 12094 pins on 1396 nets, worst 53.50 ps at clkbuf_leaf_8_bank_4__u_secded_decoder__001_/A, 7 over 50 ps
   (shift: the same figures at each corner)
   FLOW-ERROR: clock slew: 41 pins over the limit of 50 ps in mode func at slow
   wasp_sse, sign-off's extraction (signoff run signoff/wasp_sse_fast.toml --only electrical)
   clock slew func slow: 12094 pins on 1396 nets, worst 64.05 ps at clkbuf_leaf_5_bank_4__lane_2__u_mac_lane__051_/A, 37 over 50 ps
   clock slew func typical: 12094 pins on 1396 nets, worst 53.10 ps at clkbuf_leaf_5_bank_4__lane_2__u_mac_lane__051_/A, 7 over 50 ps
   clock slew func fast: 12094 pins on 1396 nets, worst 53.35 ps at clkbuf_leaf_8_bank_4__u_secded_decoder__001_/A, 6 over 50 ps
   wasp_sse16, flow's extraction
   clock slew func slow: 9867 pins on 948 nets, worst 59.10 ps at clkbuf_leaf_1_u_operand_buffer__00866_/A, 37 over 50 ps
   clock slew func typical: 9867 pins on 948 nets, worst 52.06 ps at clkbuf_leaf_0_bank_3__lane_0__u_mac_lane__051_/A, 9 over 50 ps
   clock slew func fast: 9867 pins on 948 nets, worst 53.12 ps at clkbuf_leaf_0_bank_3__lane_0__u_mac_lane__051_/A, 9 over 50 ps
   (shift: the same figures at each corner)

On sign-off's parasitics the check finds the same pins as the report on
release 1.8 (37 at SS, 6 at FF, ``clkbuf_leaf_8_bank_4__u_secded_decoder__001_/A``
at 53.35 ps against 53.33 ps); at SS it reads the worst pin 0.08 ps higher,
and at TT 7 pins where the report has 8. The flow's own extraction reads
up to 2 ps higher at SS. ``make clock-slew-bad`` swaps the most loaded leaf
clock buffer of the final layout for BUFx2 in the check's session; the
check then fails and names that buffer's output pin (``FAIL
clkbuf_leaf_..._/Y``) and its 30-odd register clock pins at about 131 ps.

Causes
------

Every pin over the limit was the input of a leaf buffer of a gated tree,
on the first net below a clock gate or below a tree buffer at the largest
size:

- The tree stage upsized the driver of each clock net over 35 ps on the
  placement's estimate, but a clock gate (all 122 stand at ICGx8DC) or a
  BUFx24 has no larger size, and such nets stayed as they were (in
  ``wasp_sse``, nets of 37.7 to 57.4 ps on the estimate).
- Nets behind clock gates were split only over 60 ps on the estimate,
  with a reason written against the data paths' 80 ps. In ``wasp_sse`` that
  split four nets of the operand buffer, and none of the lanes' gated nets
  (``bank[4].lane[2].u_mac_lane/_051_``: 56.4 ps on the estimate, 66.0 ps
  extracted; an ICGx8DC driving eight BUFx12f over 55 um).
- The routed repair rounds aim clock nets at 46 ps but only upsize, so they
  listed the same nets as having no larger size and went on.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 039-1
     - Gated trees mended before the taps' trees are built, with 30 ps set
       at each gate's clock input
     - Stopped in the tree stage: after the tree builder's root buffer was
       taken out, some gated nets drove their registers with no tree
       below (251 ps on the estimate), and each pass split the same nets
       again. The mend stays after both trees.
   * - 039-2
     - After both trees, a slow net whose driver can't grow is split with
       every net of its level, each half behind a BUFx12 within 10 um of
       the driver; no level split twice
     - ``wasp_sse``: clock-path slew at SS worst 43.1 ps, none over 50;
       setup +16.0 ps at 909 ps, hold at FF +5.1 ps. ``wasp_sse16``: setup
       -157.6 ps and 15 data slew failures: the routed repair's electrical
       repair, aiming 10% under the 80 ps limit, strung buffers up to
       20 um away behind a full adder's sum output that read 73.8 ps into
       one buffer 3.4 um away (209 ps after); and ``clock_sram_stack_west/A``
       at 50.44 ps, behind the hub's SRAM driver at BUFx24, 83 um south of
       the north-edge state stacks.
   * - 039-3
     - 039-2 with the routed rounds' electrical repair to the limits
       (no margin), and a relay among the stacks on ``wasp_sse16``'s SRAM
       branch (product setting ``hub_sram_relay``)
     - Both products pass the check: worst 43.14 ps and 39.56 ps at SS on
       the flow's extraction, 42.16 ps and 38.39 ps on sign-off's; no data
       slew failure; ``wasp_sse`` setup +16.0 ps at 909 ps, ``wasp_sse16``
       +25.5 ps at 1,000 ps, hold at FF +5.1 ps in both (flow's figures)

``make signoff`` signed attempt 039-3 off with ``--record`` (the rows that
it wrote were not kept): ``wasp_sse16`` gave SIGNOFF PASS
(skew over all registers 44.2 ps against its goal of 45 ps, 32.8 ps in
release 1.8), but ``wasp_sse_fast`` failed two goals, and its sign-off of
``wasp_sse`` at 1.0 GHz was stopped:

.. code-block:: text

   FAIL  goals        10 of 12 items passed
           fail clock_skew_ns: 0.046085 (at most 0.045)
           fail hold_slack_ns: 0.001512 (at least 0.003)
   SIGNOFF FAIL wasp_sse_fast (not signed off): 28 passed; failed: goals

Every project check of ``wasp_sse16`` passed but the growth analysis, which
read a growth note that attempt 039-2's second routed round had left in the
working build; in attempt 039-3 that round had nothing to repair and wrote
none. A repair stage with no round now removes the old note.

Sign-off's skew is the spread of the registers' clock arrivals at SS in
``func``: from ``bank[5].u_weight_bank/read_word[20]`` at 341.1 ps to
``u_mask_decode/mask_stage_last`` at 387.2 ps. The hold miss was in the
mode ``shift`` at FF, from ``scan_en`` into the scan enable pins of the gate
unit's ``values2`` registers, which stand 60 ps after the mean arrival
(0.2755 ns against the reference register's 0.2159 ns); the routed repair
rounds time the functional constraints, which hold ``scan_en`` at 0, so
they never saw it. The mend split 30 levels in ``wasp_sse`` and 20 in
``wasp_sse16``, after the taps' trees, which had been balanced without
them, so each split gate's registers stood a level later than the rest of
their tap, and the tap trim of the first routed round, which pads whole
taps, then left the earliest registers of such taps lower.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result (sign-off's timing group)
   * - 039-4
     - 039-3, the routed rounds also judging and repairing the hold of
       ``scan_en`` as the mode ``shift`` times it, and the taps' trees
       taken out and built again after the mend (pclk's too)
     - ``wasp_sse``: skew 47.4 ps (``u_mask_decode`` at 390.2 ps,
       ``bank[0].lane[3].u_mac_lane/product[0]`` behind a clock gate that
       drives its registers itself at 342.7 ps), hold 6.3 ps, setup
       +18.4 ps. ``wasp_sse16``: skew 38.3 ps, hold 5.7 ps, setup
       +31.8 ps, but pclk's new tree hung on its pin and 6 pins passed
       50 ps at SS (52.75 ps at ``u_apb_bridge/u_held_gate/u_cell/CLK``)
   * - 039-5
     - 039-3 with the ``scan_en`` hold repair, and the tree builder's root
       buffer behind every clock gate kept, so that the taps' trees stay
       balanced as built (15 and 9 splits)
     - ``wasp_sse``: skew 44.5 ps, hold 5.5 ps, setup +18.0 ps, latency
       382.1 ps. ``wasp_sse16``: setup -109.2 ps and skew 48.3 ps on the
       flow's final timing
   * - 039-6
     - ``wasp_sse`` as 039-5; ``wasp_sse16`` as 039-4 with pclk's tree
       left as first built (product settings ``gate_root_buffers`` and
       ``rebuild_tap_trees``)
     - ``wasp_sse``: the final DEF of 039-5, byte for byte.
       ``wasp_sse16``: skew 36.8 ps, hold 5.8 ps, setup +31.3 ps, latency
       342.7 ps

Attempt 039-6 is release 1.9's layout. The check on it, on the flow's and
sign-off's extraction (sign-off's timing group of attempts 039-5 and
039-6):

.. code-block:: text

   wasp_sse, flow's extraction
   clock slew func slow: 12408 pins on 1553 nets, worst 42.68 ps at clock_sram_stack_west/A, 0 over 50 ps
   clock slew func typical: 12408 pins on 1553 nets, worst 40.07 ps at clock_sram_stack_west/A, 0 over 50 ps
   clock slew func fast: 12408 pins on 1553 nets, worst 39.85 ps at clock_sram_stack_west/A, 0 over 50 ps
   wasp_sse, sign-off's extraction
   clock slew func slow: 12408 pins on 1553 nets, worst 43.10 ps at clock_sram_stack_west/A, 0 over 50 ps
   clock slew func typical: 12408 pins on 1553 nets, worst 40.59 ps at clock_sram_stack_west/A, 0 over 50 ps
   clock slew func fast: 12408 pins on 1553 nets, worst 40.42 ps at clock_sram_stack_west/A, 0 over 50 ps
   wasp_sse16, flow's extraction
   clock slew func slow: 10049 pins on 1039 nets, worst 38.81 ps at clkbuf_leaf_1_u_operand_buffer__00866_/A, 0 over 50 ps
   clock slew func typical: 10049 pins on 1039 nets, worst 32.30 ps at clock_sram_bank_0_u_weight_bank_u_ram/A, 0 over 50 ps
   clock slew func fast: 10049 pins on 1039 nets, worst 32.05 ps at clock_sram_bank_0_u_weight_bank_u_ram/A, 0 over 50 ps
   wasp_sse16, sign-off's extraction
   clock slew func slow: 10049 pins on 1039 nets, worst 39.12 ps at clock_sram_bank_1_u_weight_bank_u_ram/A, 0 over 50 ps
   clock slew func typical: 10049 pins on 1039 nets, worst 36.88 ps at clock_sram_bank_1_u_weight_bank_u_ram/A, 0 over 50 ps
   clock slew func fast: 10049 pins on 1039 nets, worst 36.67 ps at clock_sram_bank_1_u_weight_bank_u_ram/A, 0 over 50 ps
   (shift: the same figures at each corner, in every case)

Commits 04473b2 (the check), e5194bb (attempt 039-3) and d1a6c26
(attempt 039-6). Run 040 records release 1.9's figures.
