Run 025: release 1.5, attempts at 909 ps
========================================

Each attempt went on top of the one before and was judged at placement
and after the clock tree against release 1.4's flow at 909 ps (attempt A)
and release 1.4's own figures at 1.0 GHz, before the layout was routed.
All ran in the working tree at ``FLOW_THREADS=8`` with
``CORE_PERIOD_PS=909``. Setup is the flow's own figure at SS with every
derate: ideal clocks at placement, the built tree after it, the flow's
extraction from routing on. Cells are all placed instances but fill and
taps, spares included.

At placement and after the tree
-------------------------------

.. code-block:: text

   attempt                                     synthesis   placement WNS ps       cells at   area    tree WNS ps
                                               SLVT        before / after repair   placement  um2     (after its repair)
   release 1.4 at 1.0 GHz (run 022's flow)       6.0%        -  / -3.5            57042      8530.0  +9.6
   A  release 1.4's flow at 909 ps              6.9%     -164.6 / -53.0           56696      8617.3  -113.1
   B  A + start select after the adder,         9.0%          - / -73.2           57007      8660.2     -
      synthesis aiming at 94% of the period
   C  B + the adder a kept module              11.0%     -106.4 / -25.3           57186      8641.8   -55.2
   D  C + high half by the low half's carry     8.1%     -100.7 / +1.9            58255      8751.6    -2.8
   E  D + routed rounds to 15 ps setup and      8.1%     -100.7 / +1.9            58255      8751.6    -2.8
      5 ps hold
   F  E + long nets behind clock gates split    8.1%     -100.7 / +1.9            58255      8751.6    -2.6

What each attempt showed
------------------------

A. Synthesis estimated the clock met with 0 ps to spare. After placement
the lane adders missed by 53 ps, and after the tree by 113 ps: the
launching ``accumulate_start`` sat on a tap padded by a BUFx2 and four
levels of leaf tree (405 ps), the capturing accumulator on one level
(323 ps at the early derate). The repair after the tree changed no cell,
since its worst end could not be mended.

B. The RTL change alone did nothing: synthesis folded the select back into
the adder as ``(start ? 0 : accumulator) + product``, with the flag at the
head of the carry chain behind three slew buffers (placement -73.2 ps).
The aim brought the failing endpoints at placement from 121 to 60 and the
estimate's spare time to 55 ps.

C. With the adder in a module of its own (``keep_hierarchy``), the flag
left the carry chain: no path from ``accumulate_start`` failed. The
adder's own paths remained in two lanes of bank 4: ``accumulator[15]``
and ``product[15]`` to ``accumulator[31]``, a ripple of 16 full adders on
the sign extension, whose sign bit feeds all 16 upper bits through slew
buffers. After the tree: -55.2 ps, the launching product register again on
a padded tap.

D. The high half is chosen among the accumulator's high half and its two
neighbours, which are ready before the low half's carry. The lanes' depth
fell to a 16-bit add and a three-way select. Placement met (+1.9 ps), and
the tree's repair closed all but one gate unit path (-2.8 ps). Routed, the
layout reached +14.0 ps before its repair rounds and +26.4 ps after them
(flow extraction), 62,003 cells, 9,275.7 um2, SLVT 10.4%. Sign-off at
1.1 GHz (``--only slack,electrical,clocks,power``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst
         clkbuf_leaf_3_bank_4__lane_1__u_mac_lane__051_/A 0.08115 ns (at most 0.08)
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=81.861 period_ns=0.909 setup_slack_ns=0.027901 hold_slack_ns=0.001949

Two misses remained: hold at FF was 1.9 ps against the goal of 3 ps, since
the routed rounds repaired hold to 3 ps on the flow's extraction; and the
clock gate of bank 4 lane 1's accumulator drove its eight leaf buffers
directly over 93 um (the lane's registers lie in two groups in the lane
channel), 82 ps at the leaves' inputs. The gate has no larger size, so the
routed rounds could not mend it.

Routed and signed off
---------------------

Sign-off ran ``--only slack,electrical,clocks`` (and ``power`` where a
figure is given) on each layout, at 1.1 GHz unless named.

.. code-block:: text

   attempt   cells   area um2  SLVT   setup ps  hold FF ps  skew ps  electrical       power mW
   D         62003    9275.7   10.4%    +27.9      +1.9      41.9    3 slew pins       81.86
   E         62080    9281.6   10.3%    +18.8      +2.7        -     3 slew pins       81.86
   E 1.0 GHz                            +109.8     +2.7        -     3 slew pins       78.18
   F         62102    9284.4   10.3%    +18.1      +4.4      41.3    pass                -

E. The rounds stopped at 15 ps on the flow's extraction, so setup fell
from +27.9 to +18.8 ps, still 8.8 ps over the goal; the cells and area
hardly moved. The flow read hold at FF as +5.1 ps and sign-off as +2.7 ps,
2.4 ps below it, so the 5 ps of the rounds is not a large margin. At 1.0
GHz the same layout has 91 ps more setup and draws 78.18 mW.

F. The tree stage split the nets behind two clock gates (bank 4 lane 1's
accumulator, 73.6 ps on the estimate, and an operand buffer hidden
register, 66.2 ps) into north and south branches. The skew at the tree
stage rose from 41.5 to 47.0 ps, the routed rounds' tap trim brought it
back, and sign-off read 41.3 ps. Electrical passed, hold at FF was
+4.4 ps. Attempt F is the layout of the recorded run 026.
