# Floorplan

source [file dirname [info script]]/setup.tcl
source $flow_root/lib/floorplan.tcl
source $flow_root/stages/scan.tcl

# Netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Grid units
set row_height 0.27
set site_width 0.054
set halo 1.0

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
# the core, each bank as the product's layout gives it. Pins face the
# neighbouring logic column: MY turns them east.
set weight_banks [find_units fakeram7_2048x39 weight_bank]
set state_banks [find_units fakeram7_256x256 state_bank]
if {[dict size $weight_banks] != $weight_bank_count || [dict size $state_banks] != $state_bank_count} {
    flow_error "expected $weight_bank_count weight banks and $state_bank_count state banks, found [dict size $weight_banks] and [dict size $state_banks]"
}
foreach {bank column side orient} $weight_layout {
    set inst [dict get $weight_banks $bank]
    lassign [dict get $column_box $column] x0 x1
    set x [expr {$side eq "west" ? $x0 : $x1 - 20.33}]
    set y [pin_aligned_y $inst $orient [expr {$core_y1 - 166.6 - $weight_top_gap}] M4]
    put_macro $inst $x $y $orient
}

# The banks of a stack stand at least 72 nm apart, the M4 spacing of wide
# metal, because their M4 obstructions face each other.
set stack_top {}
foreach {bank column orient} $state_layout {
    if {![dict exists $stack_top $column]} {
        dict set stack_top $column [expr {$core_y1 + 0.072}]
    }
}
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
# During global placement each unit is held in its region, which takes its
# column and the pieces of the strip of rows under the macros that the
# product gives it. The copies of the broadcast and lane controls that the
# operand buffer keeps for each lane channel go to that channel. Cells of
# no unit join the region that most of their neighbours are in. The
# regions are removed after global placement, so buffers and the clock
# tree go anywhere.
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
foreach {name west east region_columns banks channel} $lane_regions {
    set patterns {}
    foreach bank $banks {
        lappend patterns [format $bank_pattern $bank]
    }
    make_region $name [region_boxes $region_columns [region_edge $west] [region_edge $east]] [concat $patterns [channel_copies $channel]]
}
foreach {name west east region_columns patterns limits} $hub_regions {
    make_region $name [region_boxes $region_columns [region_edge $west] [region_edge $east] $limits] $patterns
}
join_neighbours $free_units 24

# Ports
# The product either takes every signal pin from a footprint DEF or places
# them on the sides of its plan.
if {$pin_source eq "footprint"} {
    puts "placed [place_pins_from_def $::env(FLOW_FOOTPRINT)] pins from $::env(FLOW_FOOTPRINT)"
} else {
    place_pins_by_side
}

# Power grid
source $flow_root/stages/pdn.tcl

# Checks
check_macros
check_supplies [list $power_net $ground_net]

save_stage floorplan
