# Wasp-SSE layout settings

# Design
# The 24-lane block, six weight banks and four state banks.
set design wasp_sse
set weight_bank_count 6
set state_bank_count 4

# Columns from west to east
# Each logic column is as wide as its rows and each macro column as wide as
# its macros. The logic widths come from the cell areas at the first
# synthesis, as the physical plan derives them.
set columns {
    west logic 3.024
    state_a macro 33.25
    hub logic 44.28
    state_b macro 33.25
    w0 macro 20.33
    lane_1 logic 4.86
    w1_w2 macro 40.66
    lane_2 logic 4.86
    w3_w4 macro 40.66
    lane_3 logic 4.86
    w5 macro 20.33
}

# Core height in rows and the margin between core and die
# 692 rows give both 1.4 for the outline and 52% for the whole, with a
# strip of rows 17.8 um tall under the macros.
set core_rows 692
set core_margin 1.08

# Weight banks: bank, column, side of the column and orientation
# MY turns the pins east. W1, W3 and W5 are mirrored in x (MX), so their
# read data lies high and their lanes sit in the north half of the lane
# channel, while W0, W2 and W4 keep their read data low for the south half.
set weight_layout {
    0 w0 west MY
    1 w1_w2 west MX
    2 w1_w2 east MY
    3 w3_w4 west MX
    4 w3_w4 east MY
    5 w5 west MX
}

# Gap between the top of a weight bank and the north edge of the core
# The banks stand against the north edge, over the strip of rows.
set weight_top_gap 0.048

# State banks, from the north edge down each stack: bank, column and
# orientation
# Stack A faces its pins east (MY) and stack B west, both to the hub.
set state_layout {
    1 state_a MY
    0 state_a MY
    3 state_b R0
    2 state_b R0
}

# Unit regions of the first global placement: name, west and east edge of
# the strip under the macros that the region takes, its columns above the
# strip, and for a lane region its banks and channel, for a hub region its
# units and the heights that it is cut to, if any
# An edge is a band's side over a macro column, a column's side or the
# core's side, with an offset where one follows. The pieces of the strip
# under the state stacks and the west part of W0 go to the hub, the others
# to the lane channel between their bands. Each lane region takes its two
# banks' units and the operand buffer's copies for its channel.
set lane_regions {
    lane_1 {band w0 east} {band w1_w2 west} {lane_1} {0 1} 0
    lane_2 {band w1_w2 east} {band w3_w4 west} {lane_2} {2 3} 1
    lane_3 {band w3_w4 east} {core east} {lane_3} {4 5} 2
}
set hub_regions {
    hub {column west east} {band w0 west} {hub} {
        {^u_(sequencer|operand_buffer|gate_unit|framer|mask_decode|state_port|apb_slave|apb_bridge|csr|mem_init|reset_sync_[a-z_]+)/}
        {^state\\?\[\d+\\?\]\.u_state_bank/}
    } {}
}

# Cells of no unit go to their neighbours' region; the stream port
# registers stay free in the west strip
set free_units {^u_stream_in/}

# Pins
# Every signal pin keeps the place, layer and shape that it has in release
# 1.1, so that the SoC's floorplan does not change. Release 1.1 placed the
# stream ports on the west edge, APB, interrupt, clock and core reset on
# the south edge under the hub, and the test ports on the north edge over
# the hub. The make file names the footprint DEF.
set pin_source footprint

# Logic columns, found between the macro columns, from west to east
set logic_column_names {west hub lane_1 lane_2 lane_3}

# Clock trunk
# The east run has a repeater in lane channel 1 and the splitter in lane
# channel 2, the middle one, so the three channels see the same depth and
# nearly the same wire. The west run ends in the west strip.
set east_repeater_column lane_1
set lane_splitter_column lane_2
set west_spine west

# SRAM branch of the hub
# The state stacks stand on the hub's two edges, about 50 um north of the
# hub's SRAM driver, which drives their repeaters itself: that net stays
# under 44 ps at them on the extracted wires at SS.
set hub_sram_relay 0

# Leaf trees behind the clock gates
# The tree builder's root buffer behind each clock gate stays, and the
# taps' trees stay as first built. With the root buffers taken out, the
# gated nets that had to be split stood a level later than the rest of
# their tap, and skew over all registers read 46.1 ps at sign-off against
# the goal of 45 ps; with the taps' trees built again over them, 47.4 ps;
# with the root buffers kept, 44.5 ps (run 039).
set gate_root_buffers keep
set rebuild_tap_trees 0

# Spines: name, column and place across it
# The hub holds most of the registers and has two spines, at a quarter and
# three quarters of its width. Every other spine runs up the middle of its
# column.
set spine_places {
    hub_0 hub 0.25
    hub_1 hub 0.75
    lane_1 lane_1 middle
    lane_2 lane_2 middle
    lane_3 lane_3 middle
    west west middle
}

# Taps of each spine
# Six on each hub spine, five in each lane channel and two in the west
# strip give stretches of about the same register count.
set tap_counts {hub_0 6 hub_1 6 lane_1 5 lane_2 5 lane_3 5 west 2}

# Setup margin of the repair rounds on the routed design
# The 1.1 GHz grade asks for 10 ps of setup slack in func at SS, so the
# rounds repair setup to 15 ps. The 1.0 GHz grade then has 91 ps more.
set routed_setup_margin 15

# Spare clusters
# 24 control clusters, three in each lane channel and the rest on the grid
# make the plan's 44, 1.7% of the cell area.
set spare_cluster_count 44
