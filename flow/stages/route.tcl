# Wasp-SSE routing

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_root/lib/timing.tcl
source $flow_root/lib/route.tcl
source $flow_root/../scripts/clock_report.tcl

load_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $tree_dont_use_cells
set_wire_rc -clock -layer M5

# Layers
# Signals on M2 to M7, with the M7 bands blocked by the floorplan. Clock
# nets that reach no register or SRAM clock pin stay on M5 and M6.
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets [clock_trunk_nets]
puts "[llength $trunk_nets] clock trunk nets held to $clock_layers"
run_hook trunk_nets

# Global route
# It must end without overflow: a route that overflows stops the flow
# here, with the congestion report beside the log.
file mkdir $build_dir/route
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_clock_figures $build_dir/route/global
report_timing_summary $build_dir/route/global
report_hold_summary $build_dir/route/global

# Repair on the global routes
# Design repair keeps 10% of each limit in hand for the router's detours,
# which the global routes don't show. Without it, nets of weak drivers such
# as the full adders' sum outputs came out of extraction up to 50% over
# the slew limit.
note_growth $build_dir/route "clock tree stage"
set violators [limit_violators $test_ports]
set cells_before [instance_names]
repair_design_with_test_ports $test_ports 10
note_growth $build_dir/route "electrical repair"
note_repair_causes $build_dir/route $violators $cells_before
repair_timing -setup {*}$setup_tool_args
note_growth $build_dir/route "setup repair"
repair_timing -hold -hold_margin 0 {*}$hold_tool_args
note_growth $build_dir/route "hold repair"
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_figures $build_dir/route/global_repaired
report_timing_summary $build_dir/route/global_repaired
report_hold_summary $build_dir/route/global_repaired
global_connect

# Detailed route
detailed_route -output_drc $build_dir/route/violations.rpt -verbose 1

# Clock trunk layers
reroute_trunk_layers $build_dir/route $build_dir/route/violations.rpt
puts "router violations after detailed routing: [count_violations $build_dir/route/violations.rpt]"
check_antennas -report_file $build_dir/route/antenna.txt

# Reports on the routed design, estimated from the routes
report_clock_figures $build_dir/route
save_stage route
