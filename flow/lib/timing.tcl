# Timing reports

# Options of the tools' own for setup repair after the clock tree and at
# placement, unless the settings hook gave them
if {![info exists setup_tool_args]} {
    set setup_tool_args {}
}
if {![info exists place_setup_tool_args]} {
    set place_setup_tool_args {}
}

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
# analysis is lifted for the time of the repair. The margin is a percentage
# of each limit kept in hand.
proc repair_design_with_test_ports {ports {margin 0}} {
    unset_case_analysis [get_ports $ports]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports $ports]
}

# Count and area of the standard cells, taps, fill and macros aside, as a
# line for a step added to growth.txt in a folder
# The first note of a session starts the file afresh.
proc note_growth {folder step} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    file mkdir $folder
    set channel [open $folder/growth.txt [expr {[info exists ::growth_started] ? "a" : "w"}]]
    set ::growth_started 1
    puts $channel [format "%-28s %7d %10.1f" $step $count $area]
    close $channel
    puts [format "cells after %s: %d, %.1f um2" $step $count $area]
}

# odb instance terminal of a pin named in a timing report, or NULL
proc report_pin_iterm {name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        return NULL
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    $inst findITerm $pin_name
}

# Nets that break a slew, capacitance or fanout limit, with the test ports
# free as in the repair, as a dict from odb net name to the kinds of limit
proc limit_violators {ports} {
    unset_case_analysis [get_ports $ports]
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports $ports]
    set violators {}
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            continue
        }
        if {$kind eq "" || ![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            continue
        }
        set iterm [report_pin_iterm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [[$iterm getNet] getName]
        if {![dict exists $violators $net] || $kind ni [dict get $violators $net]} {
            dict lappend violators $net $kind
        }
    }
    return $violators
}

# Names of the instances of the design, as a dict
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells that the design repair added, by the limit that the net they serve
# broke before it, into a folder's growth.txt
# Each new cell is traced up through the other new cells to the net of
# the original driver. A net that broke the capacitance limit counts
# there, else one over the slew limit, else one over the fanout limit, and
# a net that broke none counts as kept in hand by the margin.
proc note_repair_causes {folder violators before} {
    set block [ord::get_db_block]
    set causes {capacitance {0 0.0} slew {0 0.0} fanout {0 0.0} margin {0 0.0}}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [dict exists $before [$driver getName]] || [$driver findITerm A] eq "NULL"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set kinds {}
        if {$net ne "NULL" && [dict exists $violators [$net getName]]} {
            set kinds [dict get $violators [$net getName]]
        }
        set cause margin
        foreach kind {capacitance slew fanout} {
            if {$kind in $kinds} {
                set cause $kind
                break
            }
        }
        set master [$inst getMaster]
        lassign [dict get $causes $cause] count area
        dict set causes $cause [list [incr count] [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]]
    }
    set channel [open $folder/growth.txt a]
    dict for {cause entry} $causes {
        puts $channel [format "%-28s %7d %10.1f" "  added for $cause" {*}$entry]
    }
    close $channel
}
