Run 017: growth and power analysis of release 1.2's layout
==========================================================

Release 1.2's layout (commit 81ca416, the flow of run 013) was rebuilt in a
clean clone at ``FLOW_THREADS=8``, with the records of
``flow/lib/analysis.tcl`` added to the stages. The records only report:
the layout came out with run 013's figures (72,714 placed cells, 9,877.6
um2, setup +23.1 ps on the flow's own extraction). Sign-off's power
(``--only power``) gave 80.04 mW, as in runs 013 and 014. The tables come
from ``scripts/growth_analysis.py`` and ``scripts/power_analysis.py``
(``make growth-analysis power-analysis``) and are the "before" of release
1.4.

Growth by repair step
---------------------

.. code-block:: text

   placement: electrical repair (slew)           9146 cells   805.9 um2
   placement: electrical repair (capacitance)     297 cells    30.0 um2
   placement: electrical repair (no limit)        783 cells    58.9 um2
   placement: setup repair                      19132 added, 1453.1 um2; about 6,200
                                                electrical repair cells removed;
                                                387.5 um2 in resizing (net +12,874)
   clock tree stage: tree, scan reorder         +1111 cells  339.1 um2
   clock tree stage: repair                      +381 cells   33.9 um2
   global and extracted routes: repair           +138 cells    9.6 um2

Setup repair at placement inserted 18,286 buffers and inverters (16,285
``rebuffer`` cells stand at the end), rebuilt 1,677 cones of logic (2,847
``remap`` cells) and resized 60,569 cells, 30,441 of them to another
threshold voltage. The tool's own
message says it: before detailed routing all cells are sized together,
most of them on paths that meet.

Growth by net class (all repair steps)
--------------------------------------

The class is that of the net at the root of each cell's buffer or inverter
tree.

.. code-block:: text

   class                    cells  area um2  nets
   activation broadcast       472      41.3   127
   weight buses              1773     169.9   716
   state-bank buses          5461     564.1  3703
   core reset fan-out        1492     145.5   179
   control fan-out           4311     422.0  1944
   scan enable                451     103.9   624
   port paths                 131      12.5   209
   between columns           4384     405.5  4056
   within a unit            11578     931.9 38749

Failing setup endpoints at placement
------------------------------------

.. code-block:: text

   startpoint                                  first placement   after electrical repair
   u_reset_sync_core/stage2 (core reset)             6440                 559
   u_operand_buffer/channel_accumulate_start          180                 291
   u_operand_buffer/channel_activation                 49                  95
   u_gate_unit/values1                                 21                  52
   others                                              68                  31
   all (WNS)                                   6758 (-1274.3 ps)     1028 (-441.2 ps)

Every endpoint first fails at the first placement; none first fails after
the clock tree.

By unit, with the worst slack in ps (the clock tree stage's endpoints are
those that the electrical and setup repair at placement left or that the
tree made):

.. code-block:: text

   unit                              first placement    electrical repair       clock tree
   u_operand_buffer                   1887 (-1024.3)          7 (  -35.0)                -
   24 MAC lanes                       1431 (-1274.3)        524 ( -441.2)     20 ( -122.2)
   state banks                        1414 ( -988.4)          4 (  -69.6)                -
   weight banks and decoders           673 (-1211.8)         45 (  -91.3)                -
   u_mask_decode                       326 (-1216.1)         41 ( -289.8)                -
   u_gate_unit                         325 (-1034.7)        128 ( -139.9)     11 (  -27.7)
   u_state_port                        259 (-1141.1)        257 ( -334.5)                -
   u_framer                            159 (-1013.1)          8 (  -64.1)                -
   u_sequencer                         125 (-1144.9)         12 ( -199.9)                -
   u_csr                               108 ( -622.8)          2 (   -7.5)                -
   u_stream_in                          33 ( -567.5)                    -                -
   u_mem_init                           17 (-1002.9)                    -                -

The core reset's tree of synthesis (AND2x6, an INVx4 and buffers) serves
registers of every column from each buffer.

Power by kind (sign-off's figures, 80.04 mW in all)
---------------------------------------------------

.. code-block:: text

   kind                              cells  internal switching leakage  total mW
   SRAM macros (Liberty part)           10    26.901     0.020   1.289    28.209
   clock tree buffers                 1327     4.153     2.404   0.048     6.604
   registers on the free clock        1938     2.314     0.025   0.005     2.344
   registers behind a gate            7269     1.712     0.053   0.021     1.785
   setup and slew repair cells       25230     0.392     0.852   0.079     1.323
   logic of synthesis                33483     0.522     0.590   0.056     1.167
   clock gates                         118     0.249     0.264   0.001     0.514
   spares, hold cells, ties, ports    3349     0.087     0.002   0.005     0.093

By unit, SRAM models aside (the cells that synthesis and layout put at
the top level, clock tree and repair among them, count as ``top``; the
release 1.4 column is run 022's):

.. code-block:: text

   unit                                release 1.2      release 1.4
                                     cells      mW    cells      mW
   top (trees, repair, ports)        20564   7.626    14118   6.618
   24 MAC lanes                      13294   2.637    10498   2.521
   u_gate_unit                        8147   1.082     7388   0.191
   u_operand_buffer                  10455   0.470     9537   0.459
   u_sequencer                        1185   0.321     1244   0.323
   u_framer                           2295   0.250     2295   0.250
   u_mask_decode                      4640   0.226     4214   0.226
   6 weight banks and decoders        3200   0.885     3067   0.870
   4 state banks                      5840   0.098     5577   0.102
   other units                        3094   0.242     2916   0.242

Sign-off adds 38.0 mW of ``power.macro_mw`` to the macros' Liberty power
(66.2 mW in all). Of the 118 clock gates, 58 with 5,649 registers are open
in under 5% of the workload's cycles (0.12 mW for those registers) and 60
with 1,620 registers in over 75% (1.67 mW). The 1,938 registers on the
free clock take 2.34 mW; 801 of them are the data registers of
``u_gate_unit``, whose valid bits are set in 4.2% of the cycles. Leakage
outside the SRAMs is 0.21 mW: 0.12 mW in 8,014 SLVT cells, 0.09 mW in
64,700 LVT cells.

What it decided
---------------

The fixes of release 1.4 (doc/release_1_4.rst) and their order: the core
reset and other long trees of synthesis, the lane start flag, the repair
mode at placement, and the gate unit's free-running registers.
