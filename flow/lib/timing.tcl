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
