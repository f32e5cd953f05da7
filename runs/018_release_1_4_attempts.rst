Run 018: release 1.4, attempts at the growth and power
======================================================

The fixes of release 1.4 were tried one at a time on top of each other,
each judged at placement against release 1.2's figures there (run 017)
before the layout was routed. The runs were in clones of the working tree
at ``FLOW_THREADS=7``, two side by side, so their figures are not those of
a release run (the thread count takes part in the results); they decided
what went into the flow. Setup and hold are the flow's own extraction
unless sign-off is named, latency and skew the flow's mean and spread of
register latency at SS.

At placement
------------

.. code-block:: text

   attempt                                   cells at the   area    WNS before /
                                             end of place   um2     after repair ps
   release 1.2 (run 017)                        70687      9462.5   -441.2 / +55.9
   C  RTL changes alone                         61052      9041.2   -232.6 / +50.9
   D  C + buffer trees by location (32 loads)   60232      8896.0   -270.0 / +47.0
   E  D + synthesis on the floorplan            59715      8683.9   -106.5 / +48.7
      E + setup repair giving slack for area    59637      8770.4            +58.7
      E + power recovery after repair           59428      8660.2            +29.2
   G  E + trees with inverters (32 loads)       66977      9101.4   -286.3 / +54.6
   H  E + trees with inverters (64 loads,       59369      8713.9   -108.0 / +68.8
      100 um)
   I  H + repair without rebuilding cones       56880      8484.2   -108.0 / +44.6
   J  I + repair without Vt swaps               56907      8522.9   -108.0 /  -0.2

Routed
------

.. code-block:: text

   attempt                          cells   area um2  setup ps  SLVT   latency  skew ps
   release 1.2 (run 017)            72714    9877.6    +23.1   11.0%   403.0    44.3
   A  buffers of synthesis removed  70852    9521.0    -79.5   13.1%
   B  A + timing-driven placement   76206    9921.9    +20.2    7.7%
   C  RTL changes alone             64800    9590.0    +20.1    9.4%   408.6    41.2
   D  C + buffer trees              63801    9422.2    -20.8    7.8%   402.2    39.3
   E  D + synthesis on floorplan    63277    9222.5    +28.4    9.1%   414.1    41.4
   F  E + SLVT trunk                63286    9198.7    +20.7    9.1%   373.5    40.8
   H  F + inverter trees (64/100)   62911    9236.1    +25.5   11.0%   368.4    40.1
   I  H + no cone rebuilding        60765    9029.3    +25.5   13.7%   364.1    50.1
   J  I + no Vt swaps               60784    9064.1    +25.3    9.0%   377.0    42.4
   K  J + band trim of the taps     60781    9064.0    +25.3    8.9%   373.1    36.6

What each attempt showed
------------------------

- A and B (no RTL change): taking out synthesis's buffers before placement
  left the electrical repair to build the trees, and the core reset then
  failed 4,284 endpoints after it (WNS -540 ps); setup repair spent the
  cells back and the layout missed setup. A timing-driven placement on top
  buffered and sized the netlist twice (74,277 cells before the electrical
  repair). Neither was kept.
- C: the per-lane start flag took the 291 failing lane endpoints out, and
  setup repair at placement fell from +12,874 to +4,051 cells. The gate
  unit's four clock gates each drive 145 to 239 registers over the hub's
  height: in E their trees came out 6 to 7 levels deep, 203 to 251 ps
  behind the gate, and the mean register latency at the tree stage was
  425.0 ps (release 1.2: 414.1 ps). The latest tap before padding moved from 409.0 ps to
  423.3 ps in C and 417.5 ps in E, and every tap is padded to it.
- D: sign-off on this layout gave 78.52 mW (clock 6.41, sequential 3.37,
  combinational 2.54, leakage 1.48 mW), latency 0.3988 ns, skew 0.0405 ns,
  hold +4.6 ps and setup -1.9 ps: the last routed round chained five
  ``BUFx2`` behind a full adder's sum in a lane and left no round to time
  them. The routed rounds now aim at 25 ps.
- E: synthesis on the first pass's floorplan sized drivers for the wires;
  WNS after the electrical repair went from -270 to -107 ps.
- The two options of area for slack at placement gave little: setup repair
  with slack for area ended larger, and power recovery took 287 cells for
  19.5 ps of WNS. Neither was kept.
- F: an SLVT trunk cut the mean latency by about 50 ps; sign-off hold at
  FF +3.8 ps.
- G: rebuilding every tree of 32 loads also rebuilt each lane's start flag
  tree (32 adder inputs): two more cell levels, -286 ps, and +9,846 setup
  repair cells. H restricts the rebuild to 64 loads over 100 um.
- I: without cone rebuilding, setup repair at placement added 122 cells
  (against 2,611 with it), but swapped 5,442 cells to SLVT (13.7% at the
  end, goal 11.0%), and skew rose to 50.1 ps. J bars the Vt swaps there:
  9.0%.
- K: the tap trim that pads to the narrowest band of register latency
  took skew from 42.4 to 36.6 ps on J's routed layout.

K's flow is the one of commit d914d1c, whose record run is run 019.
