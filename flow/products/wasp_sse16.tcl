# Wasp-SSE 16 layout settings

# Design
# The 16-lane derivative, four weight banks and the same four state banks.
set design wasp_sse16
set weight_bank_count 4
set state_bank_count 4

# Columns from west to east
# The weight banks stand upright as in the 24-lane block, since their
# 94 pins on the west or east edge keep the lanes beside the read data. A
# stack of two state banks (168.2 um) sets the core's height, and with both
# stacks the 52% utilization gives a width of only 1.33 times the height.
# S0 and S1 therefore stand side by side at the north edge, pins east, with
# a channel for S0's registers between them, and the hub's rows continue
# under both. The widths come from the cell areas of the first synthesis:
# 7.56 um gives each lane channel 53% and the hub column 27.54 um the whole
# 52%.
set columns {
    s0 macro 33.25
    state_channel logic 5.4
    s1 macro 33.25
    hub logic 27.54
    state_b macro 33.25
    w0 macro 20.33
    lane_1 logic 7.56
    w1_w2 macro 40.66
    lane_2 logic 7.56
    w3 macro 20.33
}

# Core height in rows and the margin between core and die
# 623 rows are the least that hold stack B (two banks and their 72 nm gap),
# but S2's halo would then reach the M8 supply ties in the south margin and
# cut them under stack B. Three rows more keep the halo clear of them.
set core_rows 626
set core_margin 1.08

# Weight banks: bank, column, side of the column and orientation
# As in the 24-lane block: W0 and W2 keep their read data low and face
# east (MY), W1 and W3 are mirrored in x (MX) with their read data high
# and face west, so each lane channel holds one bank's lanes in each half.
set weight_layout {
    0 w0 west MY
    1 w1_w2 west MX
    2 w1_w2 east MY
    3 w3 west MX
}

# Gap between the top of a weight bank and the north edge of the core
# The banks stand in the middle of the core's height, so that the 2.4 um
# that stack B leaves over them holds no row under a halo.
set weight_top_gap 1.21

# State banks, from the north edge down each stack: bank, column and
# orientation
# S0 and S1 stand alone against the north edge, pins east, S0's towards
# the state channel and S1's towards the hub. Stack B faces the hub from
# the east as in the 24-lane block.
set state_layout {
    0 s0 MY
    1 s1 MY
    3 state_b R0
    2 state_b R0
}

# Unit regions of the first global placement: name, west and east edge of
# the strip under the macros that the region takes, its columns above the
# strip, and for a lane region its banks and channel, for a hub region its
# units and the heights that it is cut to, if any
# Each lane region takes its column, its two banks' units and the operand
# buffer's copies for its channel. The hub is L-shaped: held in one region,
# the placer spread the gate unit from the strip under S0 to the north of
# the hub column, and its worst path ran 120 um between its own registers
# (-19.8 ps at placement). The strip west of S1's band and the state
# channel take the stream side, the state port, the sequencer, the
# register block and S0's wrapper. East of the band, the gate unit and
# S2's wrapper take the lowest 60 um, as the gate unit does in the 24-lane
# block; held with the operand buffer in the hub column, its carry chains
# still ran 90 um up and down it (-28.4 ps after the tree). The operand
# buffer and the wrappers of S1 and S3 take the rest. A strip of 3.024 um
# along the west edge is left to the stream port registers, as in the
# 24-lane block.
set lane_regions {
    lane_1 {band w0 east} {band w1_w2 west} {lane_1} {0 1} 0
    lane_2 {band w1_w2 east} {core east} {lane_2} {2 3} 1
}
set hub_regions {
    hub_south {band s1 east} {column hub east} {hub} {
        {^u_gate_unit/}
        {^state\\?\[2\\?\]\.u_state_bank/}
    } {0 60}
    hub {band s1 east} {column hub east} {hub} {
        {^u_operand_buffer/}
        {^state\\?\[[13]\\?\]\.u_state_bank/}
    } {60 {}}
    hub_west {core west 3.024} {band s1 west} {state_channel} {
        {^u_(sequencer|framer|mask_decode|state_port|apb_slave|apb_bridge|csr|mem_init|reset_sync_[a-z_]+)/}
        {^state\\?\[0\\?\]\.u_state_bank/}
    } {}
}

# Cells of no unit go to their neighbours' region; the stream port
# registers stay free in the west strip, beside the west pins
set free_units {^u_stream_in/}

# Pins
# No earlier footprint: the stream ports go on the west edge beside the
# rows under S0, APB and the interrupt on the south edge under the register
# block between the bands of S0 and S1, clock and core reset at the middle
# of the hub on the south edge, and the test ports on the north edge over
# the hub.
set pin_source sides
set pin_column hub
set apb_pin_span {{band s0 east} {band s1 west}}

# Logic columns, found between the macro columns, from west to east
set logic_column_names {state_channel hub lane_1 lane_2}

# Clock trunk
# The east run has a repeater in lane channel 1 and the splitter in lane
# channel 2, as in the 24-lane block, whose distances from the hub they
# nearly repeat. The west run ends in the state channel, whose spine also
# takes the registers under S0.
set east_repeater_column lane_1
set lane_splitter_column lane_2
set west_spine state_channel

# SRAM branch of the hub
# The state stacks stand at the north edge, 42 and 83 um north of the
# hub's SRAM driver at the middle of the core. Where that driver drives
# both stack repeaters itself at the largest size, the west one reads
# 50.4 ps on the extracted wires at SS (run 039), over the clock paths'
# limit of 50 ps, so a relay among the stacks drives them.
set hub_sram_relay 1

# Leaf trees behind the clock gates
# The tree builder's root buffer behind each clock gate is taken out, and
# the taps' trees are built again over the gated trees once they are
# mended. With the root buffers kept, setup read -109.2 ps at the flow's
# final timing, and with the taps' trees left as first built, skew over
# all registers read 44.2 ps at sign-off against the goal of 45 ps; built
# again, 36.8 ps (run 039).
set gate_root_buffers bypass
set rebuild_tap_trees 1

# Spines: name, column and place across it
# Each spine runs up the middle of its column. With two spines at a
# quarter and three quarters of the narrower hub, the clock gates of the
# gate unit and the operand buffer stood west of the middle and took 2,742
# registers to the west spine and 173 to the east one.
set spine_places {
    hub hub middle
    lane_1 lane_1 middle
    lane_2 lane_2 middle
    state_channel state_channel middle
}

# Taps of each spine
# About 500 registers a tap in the hub and the state channel, whose spine
# takes the registers under S0 and S1 west of S1's band (3,852 and 2,447
# registers at placement), and five in each lane channel (about 800) as in
# the 24-lane block.
set tap_counts {hub 8 lane_1 5 lane_2 5 state_channel 5}

# Setup margin of the repair rounds on the routed design
# The derivative asks for 20 ps of setup slack in func at SS at 1.0 GHz, so
# the rounds repair setup to 25 ps.
set routed_setup_margin 25

# Spare clusters
# 24 control clusters, three in each lane channel and six on the grid keep
# the 24-lane block's 1.7% of the cell area.
set spare_cluster_count 36
