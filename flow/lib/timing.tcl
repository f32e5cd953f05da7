# Timing reports

# Unit of an instance: its first level of hierarchy, or top
proc unit_of {name} {
    if {[regexp {^([^/]+)/} $name -> unit]} {
        regsub -all {\\} $unit {} unit
        return $unit
    }
    return top
}

# Worst slack, total negative slack and the worst path of each unit whose
# endpoints come within a margin of failing, into a folder
proc report_timing_summary {folder {margin 100}} {
    file mkdir $folder
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set channel [open $folder/timing.txt w]
    puts $channel [format "setup WNS %.1f ps" $wns]
    puts $channel [format "setup TNS %.1f ps" $tns]
    close $channel
    puts [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $folder/worst_paths.txt

    # Worst endpoint of each unit
    set worst {}
    set near {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set unit [unit_of $pin]
        set slack [get_property $path slack]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $pin [get_full_name [get_property $path startpoint]]]
        }
        dict incr near $unit
    }
    set channel [open $folder/paths_by_unit.txt w]
    puts $channel [format "%-28s %8s %6s  %s" unit "slack ps" "ends" "worst path; ends within $margin ps of failing"]
    set rows {}
    dict for {unit entry} $worst {
        lappend rows [list $unit {*}$entry]
    }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row unit slack end start
        puts $channel [format "%-28s %8.1f %6d  %s -> %s" $unit $slack [dict get $near $unit] $start $end]
    }
    close $channel
}

# Worst hold slack and the failing endpoints by kind, at each corner, into
# hold.txt in a folder
# The kinds are SRAM inputs, scan inputs, inputs from a port and the
# other register inputs.
proc report_hold_summary {folder} {
    file mkdir $folder
    set channel [open $folder/hold.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set kinds {sram 0 scan 0 port 0 register 0}
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set endpoint [get_property $path endpoint]
            set start [get_full_name [get_property $path startpoint]]
            if {[get_property [get_cells -of_objects $endpoint] is_macro]} {
                dict incr kinds sram
            } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
                dict incr kinds scan
            } elseif {![string match */* $start]} {
                dict incr kinds port
            } else {
                dict incr kinds register
            }
        }
        set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0] slack]
        set line [format "hold %-5s WNS %.1f ps, failing endpoints: %d SRAM inputs, %d scan inputs, %d from ports, %d other" $corner $worst {*}[dict values $kinds]]
        puts $channel $line
        puts $line
    }
    close $channel
}

# Repair slew and load with the test ports free
# The functional constraints hold the test ports by case analysis, which
# leaves the scan enable tree and the test mode nets untimed, so the case
# analysis is lifted for the time of the repair. A margin of 10% of each
# limit covers what extraction and the router's detours add later.
proc repair_design_with_test_ports {ports} {
    unset_case_analysis [get_ports $ports]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports $ports]
}
