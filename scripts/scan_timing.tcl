# Scan enable and capture timing

# Sourced by mode_timing.tcl in the session of the shift mode, once the
# layout, the constraints and the parasitics are read.
source $script_dir/scan_checks.tcl
set block [ord::get_db_block]

# Structure of the scan enable
# Every register must be a scan flop, a clock gate or a tied spare, and
# scan_en must reach every scan enable through buffers and nothing else.
set failures [scan_structure $block]
puts [format "scan %s: %d scan flops, %d clock gates, %d spare flops and gates with tied inputs" \
    $corner [llength $scan_pins(flop_enable)] [llength $scan_pins(gate_enable)] $scan_counts(spares)]
puts [format "scan %s: scan_en reaches %d of %d scan flop enables, %d of %d clock gate enables" \
    $corner $scan_counts(reached_flops) [llength $scan_pins(flop_enable)] $scan_counts(reached_gates) [llength $scan_pins(gate_enable)]]

# Setup and hold checks at every enable pin
set enable_pins [concat $scan_pins(flop_enable) $scan_pins(gate_enable)]
set untimed [untimed_pins $enable_pins]
puts [format "scan %s: %d enable pins timed for setup and hold, %d untimed" $corner \
    [expr {[llength $enable_pins] - [llength $untimed]}] [llength $untimed]]
if {[llength $untimed] > 0} {
    lappend failures "[llength $untimed] enable pins have no setup or no hold check, first [lindex $untimed 0]"
}
foreach failure $failures {
    puts "scan $corner: FAIL $failure"
}
if {[llength $failures] > 0} {
    flow_error "scan enable: not every scan flop and clock gate enable is reached and timed"
}

# Worst path to a group of endpoints
# With same_clock set, only paths from a register to a register of the
# same clock count, which leaves out the crossings' maximum delays and the
# port budgets.
proc worst_path {kind pins {same_clock 0}} {
    set count [expr {$same_clock ? 500 : 1}]
    foreach path [find_timing_paths -to [get_pins $pins] -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {!$same_clock} {
            return $path
        }
        set start [get_property $path startpoint_clock]
        set end [get_property $path endpoint_clock]
        set from_register [string match */* [get_full_name [get_property $path startpoint]]]
        if {$from_register && $start ne "" && $end ne "" && [get_name $start] eq [get_name $end]} {
            return $path
        }
    }
    return {}
}

proc path_line {label kind path} {
    global corner
    if {$path eq ""} {
        flow_error "no $kind path to the $label"
    }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set clocks [get_name [get_property $path startpoint_clock]]/[get_name [get_property $path endpoint_clock]]
    puts [format "scan %s: %s %s slack %.1f ps, %s -> %s (%s)" $corner $label $kind $slack $start $end $clocks]
}

# Worst scan enable paths
foreach kind {max min} {
    path_line "scan enable" $kind [worst_path $kind $enable_pins]
}
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/scan_enable_hold_$corner.txt
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/scan_enable_setup_$corner.txt

# Worst capture paths
# Capture takes each register's functional input: every register data pin
# but the scan inputs and enables, and every clock gate's own enable.
set capture_pins {}
foreach pin [get_pins -quiet [all_registers -data_pins]] {
    set leaf [get_name $pin]
    if {$leaf ne "SI" && $leaf ne "SE" && $leaf ne "ENA"} {
        lappend capture_pins [get_full_name $pin]
    }
}
set capture_pins [concat $capture_pins $scan_pins(gate_function)]
puts [format "scan %s: %d capture endpoints" $corner [llength $capture_pins]]
foreach kind {max min} {
    path_line capture $kind [worst_path $kind $capture_pins]
    path_line "capture register to register in one clock" $kind [worst_path $kind $capture_pins 1]
}
report_checks -to [get_pins $capture_pins] -path_delay min -group_path_count 3 -format full_clock_expanded > $report_dir/capture_hold_$corner.txt
report_checks -to [get_pins $capture_pins] -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/capture_setup_$corner.txt

puts "scan $corner: PASS"
