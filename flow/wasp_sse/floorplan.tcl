# Wasp-SSE floorplan

source [file dirname [info script]]/setup.tcl
source $flow_root/lib/floorplan.tcl
source $flow_root/wasp_sse/scan.tcl

# Netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Grid units
set row_height 0.27
set site_width 0.054
set halo 1.0

# Columns from west to east
# Each logic column is as wide as its rows and each macro column as wide as
# its macros. The widths of the logic columns come from their cell areas at
# the first synthesis, as the physical plan document derives them.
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
set core_rows 692
set core_margin 1.08

# Column positions
# A macro column takes a halo on its west side and, unless it ends the
# core, on its east side. Logic columns start and end on the site grid.
set x [expr {$core_margin}]
set column_box {}
set last_column [lindex $columns end-2]
foreach {name kind width} $columns {
    if {$kind eq "logic"} {
        dict set column_box $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    } else {
        set x [expr {$x + $halo}]
        dict set column_box $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        if {$name ne $last_column} {
            set x [snap_up [expr {$x + $halo}] $site_width]
        }
    }
}
set core_x1 $x
set core_y0 $core_margin
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 [expr {$core_x1 - $core_margin}] [expr {$core_y1 - $core_y0}]]

# Die, core and rows
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_margin $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros, found by master and unit
# The state stacks and the weight banks stand against the north edge of
# the core. Pins face the neighbouring logic column: MY turns them east.
# W1, W3 and W5 are mirrored in x (MX), so their read data lies high and
# their lanes sit in the north half of the lane channel, while W0, W2 and
# W4 keep their read data low for the south half.
set weight_banks [find_units fakeram7_2048x39 weight_bank]
set state_banks [find_units fakeram7_256x256 state_bank]
if {[dict size $weight_banks] != 6 || [dict size $state_banks] != 4} {
    flow_error "expected 6 weight banks and 4 state banks, found [dict size $weight_banks] and [dict size $state_banks]"
}
set weight_layout {
    0 w0 west MY
    1 w1_w2 west MX
    2 w1_w2 east MY
    3 w3_w4 west MX
    4 w3_w4 east MY
    5 w5 west MX
}
foreach {bank column side orient} $weight_layout {
    set inst [dict get $weight_banks $bank]
    lassign [dict get $column_box $column] x0 x1
    set x [expr {$side eq "west" ? $x0 : $x1 - 20.33}]
    set y [pin_aligned_y $inst $orient [expr {$core_y1 - 166.6 - 0.048}] M4]
    put_macro $inst $x $y $orient
}
set state_layout {
    1 state_a MY
    0 state_a MY
    3 state_b R0
    2 state_b R0
}
# The banks of a stack stand at least 72 nm apart, the M4 spacing of wide
# metal, because their M4 obstructions face each other.
set stack_top [dict create state_a [expr {$core_y1 + 0.072}] state_b [expr {$core_y1 + 0.072}]]
foreach {bank column orient} $state_layout {
    set inst [dict get $state_banks $bank]
    lassign [dict get $column_box $column] x0 x1
    set y [pin_aligned_y $inst $orient [expr {[dict get $stack_top $column] - 84.0 - 0.120}] M4]
    put_macro $inst $x0 $y $orient
    dict set stack_top $column $y
}

# Rows clear of the macros by their halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Reserved M7 bands
# A third of the M7 tracks over the block is left to the SoC, as vertical
# bands over the macro columns. Each macro column gives the same share of
# its width, centred, so the via stacks of the grid fit beside the band on
# both sides. No rows lie under a band.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [to_um [$m7 getPitch]]
set m7_offset [to_um [$m7 getOffset]]
set reserved_tracks [expr {int(ceil($die_x1 / $m7_pitch / 3.0))}]
set macro_width 0.0
foreach {name kind width} $columns {
    if {$kind eq "macro"} {
        set macro_width [expr {$macro_width + $width}]
    }
}
set bands {}
set band_tracks 0
foreach {name kind width} $columns {
    if {$kind ne "macro"} {
        continue
    }
    lassign [dict get $column_box $name] x0 x1
    set tracks [expr {int(ceil($reserved_tracks * $width / $macro_width))}]
    set centre [expr {($x0 + $x1) / 2.0}]
    set first [expr {round(($centre - $tracks * $m7_pitch / 2.0 - $m7_offset) / $m7_pitch)}]
    set band_x0 [format %.3f [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2.0}]]
    set band_x1 [format %.3f [expr {$band_x0 + $tracks * $m7_pitch}]]
    lappend bands [list $name $band_x0 $band_x1]
    incr band_tracks $tracks
    set block [ord::get_db_block]
    odb::dbObstruction_create $block $m7 [to_dbu $band_x0] 0 [to_dbu $band_x1] [to_dbu $die_y1]
    cut_rows_in_box $band_x0 0 $band_x1 $die_y1
    puts [format "M7 band over %-8s %9.3f to %9.3f um, %d tracks" $name $band_x0 $band_x1 $tracks]
}
puts "M7 bands reserve $band_tracks of [expr {int($die_x1 / $m7_pitch)}] tracks"

# Taps along every row piece, the narrow lane channels included
place_row_taps TAPCELL_ASAP7_75t_L 25.0

# Scan flops in place of plain flops
scan_swap

# Constraints, read on the scan netlist so that each of them is checked
read_sdc $::env(FLOW_SDC)

# Units guided to their columns
# During global placement each unit is held in its column. Below the
# macros lies a strip of rows, cut by the bands, whose pieces go to the
# nearest column: those under the state stacks and the west part of W0 to
# the hub, the others to the lane channel between their bands. The copies
# of the broadcast and lane controls that the operand buffer keeps for each
# lane channel go to that channel. Cells of no unit join the column that
# most of their neighbours are in, and the stream port registers stay free
# in the west strip. The regions are removed after global placement, so
# buffers and the clock tree go anywhere.
proc band_edge {name side} {
    global bands
    lassign [lsearch -index 0 -inline $bands $name] band_name x0 x1
    return [expr {$side eq "west" ? $x0 : $x1}]
}
proc strip_top {x0 x1} {
    global weight_banks state_banks core_y1 halo
    set top $core_y1
    foreach inst [concat [dict values $weight_banks] [dict values $state_banks]] {
        set box [$inst getBBox]
        if {[to_um [$box xMax]] + $halo > $x0 && [to_um [$box xMin]] - $halo < $x1} {
            set top [expr {min($top, [to_um [$box yMin]] - $halo)}]
        }
    }
    return $top
}
proc column_boxes {name west_edge east_edge} {
    global column_box core_y0 core_y1
    lassign [dict get $column_box $name] x0 x1
    set top [strip_top $west_edge $east_edge]
    return [list [list $west_edge $core_y0 $east_edge $top] [list $x0 $top $x1 $core_y1]]
}
lassign [dict get $column_box west] west_x0 west_x1
set bank_pattern {^bank\\?\[%d\\?\]\.}
proc channel_copies {channel} {
    set bits [list]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits [expr {8 * $channel + $bit}]
    }
    return [list \
        "^u_operand_buffer/channel_(product_enable|first|last|accumulate_enable|last_accumulate|shadow_load)\\\\?\\\[$channel\\\\?\\\]" \
        "^u_operand_buffer/channel_activation\\\\?\\\[([join $bits |])\\\\?\\\]"]
}
make_region lane_1 [column_boxes lane_1 [band_edge w0 east] [band_edge w1_w2 west]] \
    [list [format $bank_pattern 0] [format $bank_pattern 1] {*}[channel_copies 0]]
make_region lane_2 [column_boxes lane_2 [band_edge w1_w2 east] [band_edge w3_w4 west]] \
    [list [format $bank_pattern 2] [format $bank_pattern 3] {*}[channel_copies 1]]
make_region lane_3 [column_boxes lane_3 [band_edge w3_w4 east] $core_x1] \
    [list [format $bank_pattern 4] [format $bank_pattern 5] {*}[channel_copies 2]]
make_region hub [column_boxes hub $west_x1 [band_edge w0 west]] {
    {^u_(sequencer|operand_buffer|gate_unit|framer|mask_decode|state_port|apb_slave|apb_bridge|csr|mem_init|reset_sync_[a-z_]+)/}
    {^state\\?\[\d+\\?\]\.u_state_bank/}
}
join_neighbours {^u_stream_in/} 24

# Ports
# Every signal pin keeps the place, layer and shape that it has in release
# 1.1, so that the SoC's floorplan does not change. Release 1.1 placed the
# stream ports on the west edge, APB, interrupt, clock and core reset on
# the south edge under the hub, and the test ports on the north edge over
# the hub.
puts "placed [place_pins_from_def $::env(FLOW_FOOTPRINT)] pins from $::env(FLOW_FOOTPRINT)"

# Power grid
source $flow_root/wasp_sse/pdn.tcl

# Checks
check_macros
check_supplies [list $power_net $ground_net]

save_stage floorplan
