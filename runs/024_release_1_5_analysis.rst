Run 024: release 1.4's layout at 909 ps
========================================

Release 1.4's layout (commit 8c2c8bf) was rebuilt in a clean clone at
``FLOW_THREADS=8`` and came out as in runs 022 and 023. Its final database
was then timed with the functional constraints at the 1.1 GHz grade's
period (``CORE_PERIOD_PS=909``), with nothing else changed. Sign-off's
``slack``, ``sdc``, ``clocks`` and ``power`` checks of
``signoff/wasp_sse_fast.toml`` ran on the same files (``-D final=...``).
The path tables come from ``scripts/period_analysis.tcl`` and
``scripts/period_analysis.py`` (``make period-analysis``), on the worst
4,046 endpoints of ``clk`` at the slow corner with the flow's extraction.

Sign-off at 909 ps
------------------

.. code-block:: text

   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.065632 ns (at least 0),
         bank[5].lane[3].u_mac_lane/accumulate_start$_DFF_P_/QN to
         bank[5].lane[3].u_mac_lane/accumulator[31]$_DFF_P_/D;
         493 of 19957 endpoints miss, by 13.15 ns in all
   PASS  clocks  16 of 16 items passed
   PASS  sdc     23 of 23 items passed
   PASS  power   4 of 4 items passed        power_mw=81.673
   figures: period_ns=0.909 setup_slack_ns=-0.065632 hold_slack_ns=0.00356

Hold is the same as at 1.0 GHz, since it does not depend on the period.
Power rises from 78.01 mW to 81.67 mW with the clock.

Slack histogram
---------------

Of the worst 4,046 endpoints, 631 lie below the grade's goal of +10 ps and
about 550 below zero.

.. code-block:: text

   slack ps        paths
    -70 ..  -60       38  #####
    -60 ..  -50       43  ######
    -50 ..  -40       72  ##########
    -40 ..  -30       88  ############
    -30 ..  -20      135  ###################
    -20 ..  -10       94  #############
    -10 ..   +0       80  ###########
     +0 ..  +10       81  ###########
    +10 ..  +20       75  ##########
    +20 ..  +50      199
    +50 .. +210     3116  (release 1.4's met paths; the repair stopped at +25)

Failing paths by register pair
------------------------------

Indices are folded. Cells is the deepest path's cell count, SLVT the mean
share of SLVT cells on the paths, Vt the mean delay that SLVT twins of the
path's LVT cells would give back (SLVT is 0.80 to 0.85 of LVT on the
common cells at SS), fanout the largest on the path.

.. code-block:: text

   paths  worst  cells  SLVT   Vt   fanout  path um  start -> end
     327  -65.8     28   52%  70.2     29    139.4  mac_lane accumulate_start -> accumulator
      80  -65.4     28   54%  67.0     22    123.1  operand_buffer channel_activation -> mac_lane product
      38  -65.2     27   19% 108.2     21    155.7  mask_decode mask_encoder -> mask_bytes
      32  -44.3     27   24% 108.7     17    176.8  operand_buffer gate_values -> gate_unit values1
      28  -62.8     30   69%  42.7     11    171.9  gate_unit values1 -> forget_term2
      26  -65.8     26   74%  40.1     14    131.6  gate_unit input_term2 -> tanh_cell3
      23  -60.0     29   46%  77.1     16    155.6  gate_unit values1 -> input_term2
      16  -64.3     28   57%  62.6      9    162.7  gate_unit output_gate3 -> result4
      14  -43.9     24   38%  83.2     12     94.9  csr single_flags -> single_count
      14  -27.1     21    0% 130.4     15     33.1  csr double_flags -> double_count
      13   -3.9     11    9%  54.1     16     73.0  in_valid (port) -> stream_in held_data
      10  -12.9     23   46%  132.1    14    115.5  operand_buffer gate_kind, gate_residual -> gate_unit values1

By cause, in the order in which ``period_analysis.py`` assigns them
(SRAM access, port, clock arrival over 40 ps net of the common path, wire
and fanout across units, logic depth):

.. code-block:: text

   cause                         paths  worst  depth  SLVT  buffer ps  Vt ps  Vt could close
   port budget                      16   -3.9   11.0    9%     253.7   54.0        16
   clock arrival                   212  -65.8   23.8   48%     145.8   72.9       167
   wire and fanout across units     61  -65.4   23.9   41%     217.7   84.3        53
   logic depth                     342  -65.8   24.2   49%     141.7   72.9       307

No failing path starts or ends at an SRAM. The clock arrival class is not
a fault of the tree: with the 9.2% late and 5% early derates, two
registers 370 ps down the tree with little common path lose 45 to 60 ps,
and the failing paths lose no more than the met ones do (median 63 ps
against 81 ps before the common path is taken off).

What each class needs
---------------------

* ``accumulate_start -> accumulator`` (half of the failing paths). The
  start flag zeroes the adder's input (``accumulator_base``), so synthesis
  puts it at the head of a 32-bit ripple of full adders, behind an
  inverter and three slew buffers for its fanout of 32. The paths already
  carry 52% SLVT, and the Vt that is left (70 ps) does not cover the 76 ps
  needed. This needs the RTL: the flag must select after the adder.
* ``product -> accumulator`` comes next once that is done: the product's
  sign bit feeds all 16 upper bits of the sign-extended add, a ripple of
  16 more full adders. This too is a matter of the adder's structure.
* ``channel_activation -> product`` (activation broadcast to 24 lanes plus
  the 8 by 8 multiplier) and ``gate_values -> values1`` (177 um across the
  columns): buffer delay of 190 to 220 ps. Placement and sizing, with Vt.
* ``gate_unit`` stages, ``mask_decode`` and ``csr`` counters: 24 to 30
  cells at 19 to 74% SLVT; Vt and sizing cover the need in most of them.
* ``in_valid``: the 450 ps input budget leaves 459 ps, of which 254 ps go
  to the buffer tree of its fanout of 16. Sizing.

The placement picture of release 1.4 (``doc/placement.png``, run 022)
shows where the lane paths run: the six weight banks stand as columns
with channels of about 5 um between them, and the lanes of banks 1 to 5
fill those channels and the row south of the macros. A lane in a channel
is a strip up to 110 um tall (``bank[1].lane[0]``'s accumulators span
52 to 126 um in y), so its adder, its start flag and its clock gate's
loads are spread along the channel. The gate unit and operand buffer fill
the wide field between the state banks and the weight banks, where the
``gate_values -> values1`` word crosses from one unit's region to the
other's.

Run 025 gives the attempts and the figures at placement.
