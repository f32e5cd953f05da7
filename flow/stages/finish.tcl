# Wasp-SSE final layout

source [file dirname [info script]]/setup.tcl
source $flow_root/lib/route.tcl

load_stage eco2

# Fill every row
# Plain filler cells alone, because decoupling cells added after routing
# can break spacing to the wires. The taps stay where they are.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies [list $power_net $ground_net]

# Antenna check of the final database
file mkdir $build_dir/final
check_antennas -report_file $build_dir/final/antenna.txt

# Database, DEF and netlist, before any extraction
write_verilog $build_dir/final/$design.v
save_stage final
