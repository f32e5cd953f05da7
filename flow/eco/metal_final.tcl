# Metal-only change on spare cells: final layout of the change (release 1.3, built from its own commit)

source [file dirname [info script]]/../stages/setup.tcl
source $flow_root/lib/route.tcl

# Release 1.2's layout with the changed nets routed
read_def $build_dir/route/spliced.def
set eco_dir $build_dir/final
file mkdir $eco_dir

# Checks of the database
check_placement -verbose
check_supplies [list $power_net $ground_net]
check_antennas -report_file $eco_dir/antenna.txt
detailed_route -check_only -output_drc $eco_dir/violations.rpt -verbose 0
puts "router violations in the final layout: [count_violations $eco_dir/violations.rpt]"

# Used spares, for the path report
set channel [open $eco_dir/changes.txt w]
set assignment [open $::env(ECO_PATCH)/assignment.csv]
gets $assignment
while {[gets $assignment line] >= 0} {
    set name [lindex [split $line ,] 0]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_error "used spare $name is not in the final layout"
    }
    puts $channel "used $name [[$inst getMaster] getName]"
}
close $assignment
close $channel

# Database, DEF and netlist, before any extraction
write_verilog $eco_dir/$design.v
save_stage final
