# Wasp-SSE timing repair on the routed design

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_root/lib/timing.tcl
source $flow_root/lib/analysis.tcl
source $flow_root/lib/route.tcl
source $flow_root/lib/clock.tcl
source $flow_root/../scripts/clock_report.tcl

set from_stage $::env(FLOW_ECO_FROM)
set eco_stage $::env(FLOW_ECO_STAGE)
load_stage $from_stage
source $platform/setRC.tcl
set_dont_use $tree_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets [clock_trunk_nets]
run_hook trunk_nets

# Timing on the parasitics extracted from the routed design
# The constraints come after the parasitics, because the port budgets
# count from the register nearest the mean clock arrival, which the
# extracted wires decide. Read before them, the budgets of in_valid came
# out 9.6 ps easier than sign-off's.
read_spef $build_dir/$from_stage/$design.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
file mkdir $build_dir/$eco_stage
# A stage that needs no repair round writes no growth notes, so none of an
# earlier run may stay
file delete $build_dir/$eco_stage/growth.txt
report_timing_summary $build_dir/$eco_stage/before
report_hold_summary $build_dir/$eco_stage/before
start_records $build_dir/$eco_stage
note_endpoints $build_dir/$eco_stage/endpoints.tsv "routed"

# Repair round
# Setup, hold, slew and load are repaired on the extracted wires, the
# changed cells are placed, and the router mends the nets that they touch.
# A round runs only where something fails. The stage's own extraction
# session then times the result.
set setup_worst [sta::worst_slack -max]
# Hold counts scan_en at the scan enable pins too, as the mode shift times
# it: from the mean clock arrival with no minimum delay
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports $test_ports]
set slew_failures [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports $test_ports]

# Clock slew to aim at on the extracted wires, under the clock paths'
# limit of 50 ps, and the margin of hold for the nets that the round
# changes, which are timed on estimates until the next extraction
# Sign-off's extraction has read hold at FF up to 2.4 ps below the flow's,
# and the goal is 3 ps, so hold is repaired to 5 ps.
# Slew and load are repaired to the limits themselves, with no margin: the
# nets that the electrical repair sees carry extracted parasitics, and a
# full adder's sum output reads about 74 ps into a single buffer beside it,
# which no buffering brings under a margin of 10% on the limit of 80 ps;
# buffers strung behind it only lengthen its net.
set clock_slew_aim 46.0
set slew_margin 0
set hold_margin 5

# Setup margin of the rounds, the product's goal with 5 ps for the nets
# that a round changes, which are timed on estimates until the next
# extraction
set setup_margin $routed_setup_margin
puts [format "routed design: setup %.1f ps, hold %.1f ps, %d slew failures" $setup_worst $hold_worst $slew_failures]
set rounds 0

# Tap trim on the extracted wires
# The taps were padded on the placement's estimates, which leave their
# means tens of picoseconds apart at SS once extracted. The first round
# moves each tap's padding towards the latest tap that has none, counted
# at SS, where the latency and skew are judged. A BUFx2 pad takes about
# 19 ps there. The SRAM buffers' padding then follows, so that each SRAM
# stays 60 ps ahead of the registers at FF, where a pad takes about
# 11.5 ps.
set promoted {}
set trimmed {}
if {$eco_stage eq "eco1"} {
    set trim [trim_taps 19.0 10.0]
    set promoted [dict get $trim promoted]
    set trimmed [dict get $trim padding]
    lappend trimmed {*}[trim_srams $trimmed 11.5 $sram_lead]
}
if {$setup_worst < $setup_margin || $hold_worst < 0 || $slew_failures > 0 || [llength $trimmed] || [llength $promoted]} {
    incr rounds
    global_route -start_incremental
    note_growth $build_dir/$eco_stage "routed"
    hold_trunk clock_ 0
    foreach tap $promoted {
        promote_tap [[ord::get_db_block] findInst $tap]
    }
    foreach {tap count} $trimmed {
        set_padding [[ord::get_db_block] findInst $tap] $count $clock_pad_cell
    }
    hold_trunk clock_ 1
    if {[llength $trimmed] || [llength $promoted]} {
        set trunk_nets [clock_trunk_nets]
        run_hook trunk_nets
    }
    puts "upsized the drivers of [upsize_clock_drivers $clock_slew_aim 0] clock nets"
    note_growth $build_dir/$eco_stage "tap trim"
    set masters_before [instance_masters]
    repair_design_with_test_ports $test_ports $slew_margin
    note_growth $build_dir/$eco_stage "electrical repair"
    note_cells $build_dir/$eco_stage/cells.tsv "electrical repair" $masters_before
    set masters_before [instance_masters]
    repair_timing -setup -setup_margin $setup_margin {*}$setup_tool_args
    note_growth $build_dir/$eco_stage "setup repair"
    note_cells $build_dir/$eco_stage/cells.tsv "setup repair" $masters_before
    set masters_before [instance_masters]
    # Hold of scan_en at the scan enable pins is repaired with the rest:
    # the latest registers stand some 60 ps after the mean at FF
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args
    set_case_analysis 0 [get_ports scan_en]
    note_growth $build_dir/$eco_stage "hold repair"
    note_cells $build_dir/$eco_stage/cells.tsv "hold repair" $masters_before
    detailed_placement
    fix_trunk clock_
    check_placement -verbose
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $build_dir/$eco_stage/violations.rpt -verbose 1
    reroute_trunk_layers $build_dir/$eco_stage $build_dir/$eco_stage/violations.rpt
    puts "router violations after the repair round: [count_violations $build_dir/$eco_stage/violations.rpt]"
    check_antennas -report_file $build_dir/$eco_stage/antenna.txt
}
puts "repair rounds: $rounds"

# The database is saved with the router's patches, before any extraction
save_stage $eco_stage
