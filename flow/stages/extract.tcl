# Wasp-SSE extraction and timing of a routed stage

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_root/lib/timing.tcl
source $flow_root/../scripts/clock_report.tcl

# The stage's database is only read
# Extraction drops the router's patches from the database in memory, so
# this session saves nothing, and the stages that follow read its SPEF.
set stage $::env(FLOW_STAGE)
load_stage $stage
source $platform/setRC.tcl

# Parasitics from the kit's one set of extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$design.spef
read_spef $build_dir/$stage/$design.spef

# Constraints on the extracted wires, which decide the port budgets'
# reference register
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Timing, clock and limits on the extracted wires
set folder $build_dir/$stage/extracted
report_clock_figures $folder
report_timing_summary $folder
report_hold_summary $folder

# Limits with the test ports free, as the scan enable tree switches in the
# shift mode
unset_case_analysis [get_ports $test_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
puts "limits: [sta::max_slew_violation_count] slew failures"
