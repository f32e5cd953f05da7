# Options of the router's own for the flow's stages

# Bound the skew of each leaf tree, and aim its slew well under the limit
# of 50 ps, since extraction adds to the estimate
# The aim of 30 ps leaves the flow's own mending under 35 ps little to
# split: a split adds a buffer level to one branch of a leaf tree alone.
set cts_tool_args {-max_skew 25 -max_slew 30}

# Pad only the ends that miss hold, not those that meet it narrowly
set hold_tool_args {-hold_missed_only}

# Change only the cells of failing paths in setup repair from the clock
# tree on
# By default the repair sizes and buffers all cells together, most of them
# on paths that already meet, which added about 10,000 buffers after the
# clock tree for 79 failing endpoints. Its finishing step is left out:
# once the failing paths met, that step resized 10,734 cells, 6,049 of them
# to SLVT, which took SLVT from 7% of the cells to 15% (release 1.4, run
# 021). Barring the swaps in every step instead left setup 70 ps short on
# the routed design (run 022).
set setup_tool_args {-few_cells -skip_last_gasp}

# Placement keeps the default repair, which alone closes its misses, but
# rebuilds no cones of logic and swaps no cell to another threshold
# voltage: there, the rebuilt cones took 3,200 cells for 168 failing
# endpoints, where sizing and buffering alone close the same misses with
# 122, and the swaps took SLVT from 6% of the cells to 13%.
set place_setup_tool_args {-skip_remap -skip_vt_swap}
