# Setup and hold of one mode at one corner

# Mode, corner and stage
# The session loads one corner alone and gives the constraints of the mode
# that corner's role, as sign-off does. The stage must have its SPEF.
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
    set corner $::env(TIMING_CORNER)
}
set stage final
if {[info exists ::env(TIMING_STAGE)]} {
    set stage $::env(TIMING_STAGE)
}
set timing_corners [list $corner]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl

load_stage $stage
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set spef $build_dir/$stage/$design.spef
if {![file exists $spef]} {
    flow_error "no parasitics of $stage: $spef"
}
read_spef $spef

# Reports go beside the layout unless a folder is given
set report_dir $build_dir/$stage
if {[info exists ::env(TIMING_REPORT_DIR)]} {
    set report_dir $::env(TIMING_REPORT_DIR)
    file mkdir $report_dir
}

# Worst setup and hold paths
set mode [file rootname [file tail $::env(FLOW_SDC)]]
if {$mode eq "func"} {
    append mode " at $::env(CORE_PERIOD_PS) ps"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $stage $setup [sta::total_negative_slack -max] $hold]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/hold_[string map {" at " _ " ps" ""} $mode]_$corner.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/setup_[string map {" at " _ " ps" ""} $mode]_$corner.txt

# Scan enable and capture paths of the shift mode
if {$mode eq "shift"} {
    source $script_dir/scan_timing.tcl
}
