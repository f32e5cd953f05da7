# Wasp-SSE placement

source [file dirname [info script]]/setup.tcl
source $flow_root/stages/scan.tcl
source $flow_root/lib/timing.tcl
source $flow_root/lib/analysis.tcl
source $flow_root/lib/floorplan.tcl
source $flow_root/lib/clock.tcl
source $flow_root/stages/spares.tcl
source $flow_root/lib/trees.tcl

load_stage floorplan
start_records $build_dir/place
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Clock inverters stay off the data paths
# Setup repair may otherwise pick one as a large inverter.
set_dont_use {CKINVDC*}
set_routing_layers -signal $signal_layers

# Global placement in the columns
# The first placement holds each unit in its column and spreads the cells
# evenly there. It is driven by wire length alone, because the buffers of a
# timing-driven placement join no region and would crowd the west strip.
global_placement -density 0.60
save_stage global
remove_regions
note_growth $build_dir/place "first placement"

# Buffer trees of synthesis rebuilt by location
# Synthesis buffers the core reset, the broadcasts and the control nets by
# their logic, so that one buffer serves loads in every column. Each tree
# of buffers and inverters with 64 loads or more, spread over 100 um of
# half-perimeter or more, is built again from its loads' places. Smaller
# trees stay as synthesis sized them: rebuilt, the 32 adder inputs that
# each lane's start flag drives gained two cell levels and failed by
# 286 ps.
set masters_before [instance_masters]
rebuild_buffer_trees 64 100.0 16 BUFx4_ASAP7_75t_L INVx4_ASAP7_75t_L tree
note_growth $build_dir/place "buffer trees by location"
note_cells $build_dir/place/cells.tsv "buffer trees" $masters_before

# Scan chains stitched by location, with a tree on the enable
scan_stitch 10.0
scan_enable_tree
note_growth $build_dir/place "scan chains and enable tree"
check_constrained $build_dir/place/unconstrained.txt

# Placement again with the chains and the enable tree
# Timing repair follows as separate steps, which spend less area on
# buffers than a timing-driven placement.
global_placement -incremental -density 0.60

# Spare cells
# The clusters go in before repair, are legalized with the first detailed
# placement and stay fixed from then on.
add_spares $build_dir/place/spares.txt
note_growth $build_dir/place "spare cells"

# Port buffers, electrical repair and setup repair
# Sign-off wants a buffer at every port that switches. Each net that the
# electrical repair buffers is recorded with the limit that it broke.
buffer_ports
note_growth $build_dir/place "port buffers"
estimate_parasitics -placement
set violators [limit_violators $test_ports]
set cells_before [instance_names]
note_nets $build_dir/place/nets.tsv
note_endpoints $build_dir/place/endpoints.tsv "first placement"
set masters_before [instance_masters]
repair_design
note_growth $build_dir/place "electrical repair"
note_repair_causes $build_dir/place $violators $cells_before
note_cells $build_dir/place/cells.tsv "electrical repair" $masters_before $violators
detailed_placement
puts "fixed [fix_spares] spare cells"
estimate_parasitics -placement
report_timing_summary $build_dir/place/before_repair
note_endpoints $build_dir/place/endpoints.tsv "electrical repair"
set masters_before [instance_masters]
repair_timing -setup {*}$place_setup_tool_args
note_growth $build_dir/place "setup repair"
note_cells $build_dir/place/cells.tsv "setup repair" $masters_before
detailed_placement
check_placement -verbose

# Supplies of the new cells, and the checks of the floorplan again
global_connect
check_macros
check_supplies [list $power_net $ground_net]

# Timing at the slow corner
estimate_parasitics -placement
report_timing_summary $build_dir/place
write_verilog $build_dir/place/$design.v
save_stage place
