# Wasp-SSE clock tree

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_root/lib/timing.tcl
source $flow_root/lib/analysis.tcl
source $flow_root/lib/route.tcl
source $flow_root/stages/scan.tcl
source $flow_root/../scripts/clock_report.tcl

load_stage place
note_growth $build_dir/cts placed
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $tree_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires priced as M5
# The platform prices clock wires at 51 ohm/um, but the trunk runs on M5
# and M6 at 12 to 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [to_um [$core yMin]]
set core_y1 [to_um [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# Cells of the trunk
# Every trunk net keeps its slew under 40 ps on the placement's estimates,
# which leaves room for what extraction adds under the limit of 50 ps, so
# no trunk net runs much over 100 um of wire from its driver. The SRAM
# clock pin loads its buffer with 25 fF.
# The trunk is SLVT: the gated trees of the gate unit span the hub's height
# and came out 8 ps later than the latest tap of release 1.2, which took the
# mean register latency to 425 ps at the tree stage with an LVT trunk. The
# SLVT trunk is about 50 ps faster for some 90 cells.
set root_cell BUFx16f_ASAP7_75t_SL
set trunk_cell BUFx12_ASAP7_75t_SL
set splitter_cell BUFx16f_ASAP7_75t_SL
set sram_cell BUFx12_ASAP7_75t_SL

# Logic columns from west to east
# They are the gaps between the macro columns, named by the product: the
# hub, the lane channels and the column that the west run reaches.
set column_spans [logic_columns 1.0 2.0]
if {[llength $column_spans] != [llength $logic_column_names]} {
    flow_error "expected [llength $logic_column_names] logic columns, found [llength $column_spans]: $column_spans"
}
set lane_names {}
foreach name $logic_column_names span $column_spans {
    if {[string match lane_* $name]} {
        lappend lane_names $name
    }
    lassign $span x0 x1
    dict set column_x $name [expr {($x0 + $x1) / 2.0}]
    dict set column_box $name $span
    puts [format "column %-7s %8.3f to %8.3f um" $name $x0 $x1]
}
lassign [dict get $column_box hub] hub_x0 hub_x1
set hub_width [expr {$hub_x1 - $hub_x0}]

# SRAM clock pins off the clock net until the tree is built
set clock_net [[$block findBTerm clk] getNet]
set sram_pins [take_macro_clock_pins $clock_net]
puts "took [llength $sram_pins] SRAM clock pins off [$clock_net getName]"

# Root at the clock pin and its climb
# clk enters the south edge under the hub. The root buffer stands just
# inside the core above the pin, and its net climbs the hub on M5 to a
# repeater halfway to the middle of the core.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [place_clock_buffer clock_root $root_cell $pin_x [expr {$core_y0 + 0.5}]]
set climb [place_clock_buffer clock_climb $trunk_cell $pin_x [expr {($core_y0 + $middle_y) / 2.0}]]
set trunk_nets [list [clock_net clock_trunk_root $root [list $climb]]]

# First level at the middle of the hub
# East, west and hub drivers, and the driver of the hub's SRAM branch.
set hub_middle_x [dict get $column_x hub]
set east [place_clock_buffer clock_east $trunk_cell [expr {$hub_middle_x + 2.0}] $middle_y]
set west [place_clock_buffer clock_west $trunk_cell [expr {$hub_middle_x - 2.0}] $middle_y]
set hub [place_clock_buffer clock_hub $trunk_cell $hub_middle_x [expr {$middle_y - 0.54}]]
set hub_sram [place_clock_buffer clock_hub_sram $trunk_cell $hub_middle_x [expr {$middle_y + 0.54}]]
lappend trunk_nets [clock_net clock_trunk_climb $climb [list $east $west $hub $hub_sram]]

# East run on M6 to the lane channels
# A repeater halves the run, and the splitter drives the spines of every
# lane channel, so the channels see the same depth.
set east_repeater [place_clock_buffer clock_east_repeat $trunk_cell [dict get $column_x $east_repeater_column] [expr {$middle_y + 2.16}]]
set splitter [place_clock_buffer clock_lane_split $splitter_cell [dict get $column_x $lane_splitter_column] $middle_y]
lappend trunk_nets [clock_net clock_trunk_east $east [list $east_repeater]]
lappend trunk_nets [clock_net clock_trunk_east_repeat $east_repeater [list $splitter]]

# Half spines
# Each spine runs on M5 up and down its column from two drivers at the
# middle of the core, one for the north half and one for the south half,
# at the place across its column that the product gives.
set spine_x {}
set spine_columns {}
foreach {spine column place} $spine_places {
    if {$place eq "middle"} {
        dict set spine_x $spine [dict get $column_x $column]
    } else {
        lassign [dict get $column_box $column] x0 x1
        dict set spine_x $spine [expr {$x0 + $place * ($x1 - $x0)}]
    }
    dict set spine_columns $spine $column
}
set half_spines {}
foreach spine [dict keys $spine_x] {
    foreach half {north south} offset {1.08 -1.08} {
        dict set half_spines $spine $half [place_clock_buffer clock_${spine}_${half} $trunk_cell [dict get $spine_x $spine] [expr {$middle_y + $offset}]]
    }
}
set lane_loads {}
foreach spine $lane_names {
    lappend lane_loads [dict get $half_spines $spine north] [dict get $half_spines $spine south]
}
lappend trunk_nets [clock_net clock_trunk_lanes $splitter $lane_loads]

# SRAM splitter of the lane channels
# The lanes' SRAM drivers hang on a splitter of their own beside the
# spines' splitter, at the same depth. With them on one net the splitter
# drove 12 loads over 100 um at 45 ps of slew, the slowest stage of the
# lane trunk.
set sram_splitter [place_clock_buffer clock_lane_sram_split $splitter_cell [dict get $column_x $lane_splitter_column] [expr {$middle_y - 2.16}]]
[$sram_splitter findITerm A] connect [[$east_repeater findITerm Y] getNet]
set lane_srams {}
set sram_loads {}
foreach name $lane_names {
    foreach half {north south} offset {3.24 -3.24} {
        set sram_driver [place_clock_buffer clock_${name}_sram_$half $trunk_cell [dict get $column_x $name] [expr {$middle_y + $offset}]]
        dict set lane_srams $name $half $sram_driver
        lappend sram_loads $sram_driver
    }
}
lappend trunk_nets [clock_net clock_trunk_lane_srams $sram_splitter $sram_loads]

# Repeaters of the hub and west runs
# The lane channels sit three buffer levels below the first level (east
# driver, repeater, splitter), the hub and the west column one. Two
# repeaters on each of these runs give every half spine the same depth, so
# that padding in front of the taps makes up for wire and leaf trees alone
# and not for whole buffer levels, which scale apart from a chain of small
# pads between the corners. The hub's repeaters stand beside the first
# level, the west run's at the west edge of the hub and in the column of
# the west spine.
set hub_spine_drivers {}
dict for {spine column} $spine_columns {
    if {$column eq "hub"} {
        lappend hub_spine_drivers {*}[dict values [dict get $half_spines $spine]]
    }
}
set hub_repeat_1 [place_clock_buffer clock_hub_repeat_1 $trunk_cell [expr {$hub_middle_x - 4.0}] [expr {$middle_y - 0.54}]]
set hub_repeat_2 [place_clock_buffer clock_hub_repeat_2 $trunk_cell [expr {$hub_middle_x + 4.0}] [expr {$middle_y - 0.54}]]
lappend trunk_nets [clock_net clock_trunk_hub $hub [list $hub_repeat_1]]
lappend trunk_nets [clock_net clock_trunk_hub_repeat_1 $hub_repeat_1 [list $hub_repeat_2]]
lappend trunk_nets [clock_net clock_trunk_hub_repeat_2 $hub_repeat_2 $hub_spine_drivers]
set west_repeat_1 [place_clock_buffer clock_west_repeat_1 $trunk_cell [expr {$hub_x0 + 1.5}] [expr {$middle_y + 0.54}]]
set west_repeat_2 [place_clock_buffer clock_west_repeat_2 $trunk_cell [dict get $spine_x $west_spine] [expr {$middle_y + 3.24}]]
lappend trunk_nets [clock_net clock_trunk_west $west [list $west_repeat_1]]
lappend trunk_nets [clock_net clock_trunk_west_repeat_1 $west_repeat_1 [list $west_repeat_2]]
lappend trunk_nets [clock_net clock_trunk_west_repeat_2 $west_repeat_2 [dict values [dict get $half_spines $west_spine]]]

# Taps
# Each register and clock gate joins the spine nearest to it across the
# columns. Along each spine the loads are cut into stretches that hold
# about the same number of registers, a clock gate counting for the
# registers behind it, and each stretch gets a tap at its middle, driven
# from the half spine of its side. Equal loads give leaf trees of about the
# same depth. The product gives each spine's tap count.
set spine_reach 50.0
set spine_loads {}
foreach load [weighted_loads $clock_net [list $root]] {
    set x [lindex $load 2]
    set nearest ""
    dict for {spine x_spine} $spine_x {
        set distance [expr {abs($x - $x_spine)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $spine
            set nearest_distance $distance
        }
    }
    dict lappend spine_loads $nearest $load
}
set taps {}
set tap_nets {}
dict for {spine count} $tap_counts {
    set half_taps {north {} south {}}
    set index 0
    foreach group [slice_loads [dict get $spine_loads $spine] $count] {
        lassign $group y weight iterms
        set tap [place_clock_buffer clock_${spine}_tap_$index $trunk_cell [dict get $spine_x $spine] $y]
        set net [clock_net clock_${spine}_tap_${index}_out $tap {}]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        puts [format "tap %-22s at %7.2f %7.2f: %4d loads, %5d registers" [$tap getName] [dict get $spine_x $spine] $y [llength $iterms] $weight]
        dict lappend half_taps [expr {$y >= $middle_y ? "north" : "south"}] $tap
        lappend tap_nets $net
        lappend taps $tap
        incr index
    }
    dict for {half loads} $half_taps {
        set driver [dict get $half_spines $spine $half]
        if {![llength $loads]} {
            # A half with no tap loses its driver
            odb::dbInst_destroy $driver
            continue
        }

        # Relays
        # Every tap hangs on a relay, so that all taps sit at the same
        # depth: one 25 um out for the taps within 50 um of the middle,
        # and one 72 um out for those beyond, so that no stretch of the
        # spine runs much over 50 um.
        set sign [expr {$half eq "north" ? 1.0 : -1.0}]
        set reaches {near {} far {}}
        foreach tap $loads {
            set distance [expr {abs([lindex [inst_centre $tap] 1] - $middle_y)}]
            dict lappend reaches [expr {$distance > $spine_reach ? "far" : "near"}] $tap
        }
        set relays {}
        foreach reach {near far} offset {25.0 72.0} {
            set reach_taps [dict get $reaches $reach]
            if {![llength $reach_taps]} {
                continue
            }
            set relay [place_clock_buffer [$driver getName]_relay_$reach $trunk_cell [dict get $spine_x $spine] [expr {$middle_y + $sign * $offset}]]
            lappend trunk_nets [clock_net [$relay getName]_out $relay $reach_taps]
            lappend relays $relay
        }
        lappend trunk_nets [clock_net [$driver getName]_out $driver $relays]
    }
}
[$root findITerm A] connect $clock_net

# SRAM branch
# Each SRAM clock pin gets a buffer beside it, driven from a branch that
# leaves the trunk at the level of the half spines, one level above the
# taps. In a lane channel the west bank's pin lies at the north end and
# the east bank's at the south end, each reached from its own half. The
# state banks' pins lie on the two edges of the hub, each stack's pair
# reached from a repeater on its edge between them.
set sram_buffers {}
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set box [$inst getBBox]
    set side [expr {$pin_x > [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] ? 1.0 : -1.0}]
    set name [string trimright clock_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    set buffer [place_clock_buffer $name $sram_cell [expr {$pin_x + $side * 1.6}] $pin_y]
    dict set sram_buffers $buffer $iterm
}
set branch_loads {}
set stack_repeaters {}
foreach edge {west east} x [list [expr {$hub_x0 + 1.5}] [expr {$hub_x1 - 1.5}]] {
    dict set stack_repeaters $edge [list $x {}]
}
dict for {buffer iterm} $sram_buffers {
    lassign [inst_centre $buffer] x y
    if {$x < $hub_x1 + 5.0} {
        set edge [expr {$x < $hub_middle_x ? "west" : "east"}]
        dict lappend branch_loads $edge $buffer
        continue
    }
    set nearest ""
    foreach name $lane_names {
        set distance [expr {abs([dict get $column_x $name] - $x)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    set half [expr {$y >= $middle_y ? "north" : "south"}]
    dict lappend branch_loads [dict get $lane_srams $nearest $half] $buffer
}
set stack_list {}
foreach edge {west east} {
    set loads [dict get $branch_loads $edge]
    set ys [lmap buffer $loads {lindex [inst_centre $buffer] 1}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set repeater [place_clock_buffer clock_sram_stack_$edge $trunk_cell [lindex [dict get $stack_repeaters $edge] 0] $y]
    lappend trunk_nets [clock_net [$repeater getName]_out $repeater $loads]
    lappend stack_list $repeater
}
# Where the product asks for it, a relay on the hub's axis at the mean
# height of the stack repeaters drives them, one level more for every
# state bank alike
if {$hub_sram_relay} {
    set ys [lmap repeater $stack_list {lindex [inst_centre $repeater] 1}]
    set relay [place_clock_buffer clock_hub_sram_relay $trunk_cell $hub_middle_x [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    lappend trunk_nets [clock_net clock_hub_sram_relay_out $relay $stack_list]
    set stack_list [list $relay]
}
lappend trunk_nets [clock_net clock_hub_sram_out $hub_sram $stack_list]
foreach name $lane_names {
    foreach half {north south} {
        set driver [dict get $lane_srams $name $half]
        if {![dict exists $branch_loads $driver]} {
            flow_error "SRAM branch [$driver getName] has no SRAM"
        }
        lappend trunk_nets [clock_net [$driver getName]_out $driver [dict get $branch_loads $driver]]
    }
}
dict for {buffer iterm} $sram_buffers {
    clock_net [$buffer getName]_out $buffer {}
}

# Double spacing on the trunk
# Wider wire would need a width from the layers' tables of widths, which
# the cuts below it can't follow, so the rule widens the spacing alone.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trunk kept as built
puts "trunk of [hold_trunk clock_ 1] buffers"

# Cells under the new trunk buffers move aside
detailed_placement

# Long branches
# Where a branch of the trunk or of a leaf tree would pass 35 ps of slew on
# the placement's estimate, its driver grows, because extraction adds up
# to a third to the estimate on the long clock wires of a lane channel,
# and the clock paths' limit is 50 ps. Where the driver has no larger
# size (a clock gate, or the largest buffer), the net is split together
# with every net of its level, so that each load below gains the same one
# level: a split of one branch alone would add a level under some
# registers of a tap and not under the others.
proc mend_branches {roots} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set mended [upsize_clock_drivers 35.0 1 $roots]
        puts "pass $pass: mended $mended slow branches of the leaf trees"
        if {!$mended} {
            break
        }
    }
}

# Leaf trees
# The gated nets get their trees first, so that the trees of the taps
# count the delay behind each clock gate and balance the gated registers
# against the free ones. The trunk nets are left as they are. pclk gets a
# tree of its own from its pin. A gated tree can span a whole lane
# channel, so no wire of the tree runs over 50 um between two of its
# cells; in a lane channel, a lane's registers can lie in two groups 90 um
# apart. The leaf trees take no wide spacing: only the trunk above the
# taps carries the rule of its own.
set gated_roots {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend gated_roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_options [list -root_buf $trunk_cell -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_size 32 -sink_clustering_max_diameter 25 -distance_between_buffers 50 -apply_ndr none {*}$cts_tool_args]
clock_tree_synthesis -clk_nets $gated_roots {*}$tree_options
set leaf_roots [lmap net $tap_nets {$net getName}]
lappend leaf_roots [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_roots {*}$tree_options

# Root buffers of the leaf trees taken out
# The tree builder puts a buffer of its own at the root of each tree, in
# series with the tap or clock gate a few micrometres away. Each tap
# drives the first branch level itself, one level less on every register's
# path, and the taps are balanced after this. Behind the clock gates the
# product decides (gate_root_buffers): taken out, each gate drives its
# first branch level itself; kept, that level hangs on a buffer that can
# grow where the gate can't, and the taps' trees, which were balanced with
# it in place, stay balanced.
set bypass_roots $leaf_roots
if {$gate_root_buffers eq "bypass"} {
    set bypass_roots [concat $gated_roots $leaf_roots]
} elseif {$gate_root_buffers ne "keep"} {
    flow_error "gate_root_buffers must be keep or bypass, not $gate_root_buffers"
}
set bypassed 0
foreach name $bypass_roots {
    incr bypassed [bypass_root_buffer [$block findNet $name]]
}
puts "took out $bypassed root buffers of the leaf trees"

# Long branches mended
mend_branches {}
detailed_placement

# Taps' trees built again, where the product asks for it
# The taps' trees were balanced against the gated trees as the tree
# builder left them, before root buffers were taken out and nets split.
# Taken out and built again over the gated trees as they now stand, they
# balance the gated registers against the free ones of their tap, and
# their long branches are mended as before. No level of a gated tree is
# split again. pclk's tree, which hangs on its pin with no trunk, stays
# as built.
proc tree_buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            lappend found {*}[tree_buffers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
if {$rebuild_tap_trees} {
    set tap_roots [lmap net $tap_nets {$net getName}]
    set tap_tree_buffers {}
    foreach name $tap_roots {
        lappend tap_tree_buffers {*}[tree_buffers_below [$block findNet $name]]
    }
    puts "taking out [llength $tap_tree_buffers] buffers of the taps' trees"
    if {[llength $tap_tree_buffers]} {
        remove_buffers {*}$tap_tree_buffers
    }
    clock_tree_synthesis -clk_nets $tap_roots {*}$tree_options
    set bypassed 0
    foreach name $tap_roots {
        incr bypassed [bypass_root_buffer [$block findNet $name]]
    }
    puts "took out $bypassed root buffers of the taps' new trees"
    mend_branches {}
    detailed_placement
}
fix_trunk clock_

# SRAM clock pins on their branch
hold_trunk clock_ 0
dict for {buffer iterm} $sram_buffers {
    $iterm connect [[$buffer findITerm Y] getNet]
}

# Taps balanced by padding
# The taps differ in the depth of their trunk and of their leaf trees.
# Buffers in front of the early taps bring the mean latency of each tap's
# registers towards that of the latest tap, at both corners.
# A tap whose leaf tree came out a level deeper than all others first
# leaves its relay, so that the others are not padded to it.
set trunk_net_names [lmap net $trunk_nets {$net getName}]
promote_late_taps $taps 15.0 {estimate_parasitics -placement}
set trunk_nets {}
foreach name $trunk_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend trunk_nets $net
    }
}
set tap_sinks [balance_taps $taps $clock_pad_cell {estimate_parasitics -placement} $build_dir/cts]

# SRAM clock ahead of the registers
# Each SRAM buffer is padded until its SRAM is clocked ahead of the mean
# register latency at the fast corner, where hold binds.
lead_srams $sram_buffers [concat {*}[dict values $tap_sinks]] $sram_lead $clock_pad_cell {estimate_parasitics -placement}
hold_trunk clock_ 1
detailed_placement
run_hook trunk_nets

# Cells of the tree
note_growth $build_dir/cts "clock tree"

# Scan chains in the order of the clock leaves
scan_reorder 10.0
note_growth $build_dir/cts "scan reorder"

# Constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_figures $build_dir/cts/before_repair
report_timing_summary $build_dir/cts/before_repair
report_hold_summary $build_dir/cts/before_repair

# Slew and load repair of the new scan hops, then setup and hold repair
# at both corners
# Hold is repaired to a margin of 2 ps for the change from estimated to
# extracted wires.
set hold_margin 2
set violators [limit_violators $test_ports]
set cells_before [instance_names]
start_records $build_dir/cts
note_endpoints $build_dir/cts/endpoints.tsv "clock tree"
set masters_before [instance_masters]
repair_design_with_test_ports $test_ports
note_growth $build_dir/cts "electrical repair"
note_repair_causes $build_dir/cts $violators $cells_before
note_cells $build_dir/cts/cells.tsv "electrical repair" $masters_before $violators
set masters_before [instance_masters]
repair_timing -setup {*}$setup_tool_args
note_growth $build_dir/cts "setup repair"
note_cells $build_dir/cts/cells.tsv "setup repair" $masters_before
set masters_before [instance_masters]
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
puts "hold repair added $hold_buffers cells"
note_growth $build_dir/cts "hold repair"
note_cells $build_dir/cts/cells.tsv "hold repair" $masters_before
detailed_placement
check_placement -verbose
global_connect
check_supplies [list $power_net $ground_net]

# Reports
estimate_parasitics -placement
report_clock_figures $build_dir/cts
report_timing_summary $build_dir/cts
report_hold_summary $build_dir/cts
set channel [open $build_dir/cts/hold_buffers.txt w]
puts $channel "hold repair added $hold_buffers cells"
close $channel
save_stage cts
