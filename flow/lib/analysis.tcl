# Records for the growth analysis
# Each stage writes what it treated: the nets of the netlist before repair,
# every cell that a repair step added or resized with the net it serves,
# and the failing endpoints at each step. scripts/growth_analysis.py reads
# them. Nothing here changes the design.

# Master of each instance, as a dict from instance name to master name
proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc master_area {master} {
    expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}

# Signal nets with their driver, the driver's unit, the units of the loads,
# fanout, half-perimeter of the pins and ports, into a file
proc note_nets {file} {
    set channel [open $file w]
    puts $channel [join {net driver driver_master driver_unit driver_input driver_inputs fanout load_units hpwl_um ports} \t]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver -
        set driver_master -
        set driver_unit -
        set driver_input -
        set driver_inputs {}
        set units {}
        set ports {}
        set fanout 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
                set driver_master [[$inst getMaster] getName]
                set driver_unit [unit_of $driver]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend driver_inputs [[$input getNet] getName]
                    }
                }
                if {[regexp {^(BUF|INV|HB)} $driver_master]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            set driver_input [[$input getNet] getName]
                        }
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                incr fanout
                dict set units [unit_of [$inst getName]] 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver port
                set driver_unit port
            } else {
                incr fanout
                dict set units port 1
            }
        }
        set hpwl 0.0
        if {[llength $xs] > 1} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set hpwl [to_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        }
        set unit_list [expr {[dict size $units] ? [join [lsort [dict keys $units]] ,] : "-"}]
        set port_list [expr {[llength $ports] ? [join $ports ,] : "-"}]
        puts $channel [join [list [$net getName] $driver $driver_master $driver_unit $driver_input [expr {[llength $driver_inputs] ? [join $driver_inputs ,] : "-"}] $fanout $unit_list [format %.1f $hpwl] $port_list] \t]
    }
    close $channel
}

# Net whose signal a new cell carries: up from its first input through the
# other new cells, to the net of a cell that was there before the step.
# Gives the net and its driver (an instance name, "port" or "-").
proc served_net {inst before} {
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            set input $iterm
            break
        }
    }
    if {$input eq ""} {
        return {- -}
    }
    set net [$input getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] [expr {[llength [$net getBTerms]] ? "port" : "-"}]]
        }
        if {[dict exists $before [$driver getName]]} {
            return [list [$net getName] [$driver getName]]
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return [list [$net getName] [$driver getName]]
        }
        set net $next
    }
    return [list [$net getName] -]
}

# Cells that a step added or resized, appended to a file: the step, the
# cause (the limit that the served net broke, for the electrical repair),
# added or resized, the cell, its master, the served net and its driver,
# and the area added
proc note_cells {file step before {violators {}}} {
    set db [ord::get_db]
    set new [expr {![file exists $file]}]
    set channel [open $file a]
    if {$new} {
        puts $channel [join {step cause change inst master net net_driver area_um2} \t]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} {
            continue
        }
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
            if {$old eq [$master getName]} {
                continue
            }
            set output -
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output [[$iterm getNet] getName]
                }
            }
            set delta [expr {[master_area $master] - [master_area [$db findMaster $old]]}]
            puts $channel [join [list $step $step resized $name [$master getName] $output $name [format %.4f $delta]] \t]
            continue
        }
        lassign [served_net $inst $before] net driver
        set cause $step
        if {[dict size $violators]} {
            set cause margin
            if {[dict exists $violators $net]} {
                foreach kind {capacitance slew fanout} {
                    if {$kind in [dict get $violators $net]} {
                        set cause $kind
                        break
                    }
                }
            }
        }
        puts $channel [join [list $step $cause added $name [$master getName] $net $driver [format %.4f [master_area $master]]] \t]
    }
    close $channel
}

# Start a stage's records afresh
proc start_records {folder} {
    file mkdir $folder
    file delete $folder/cells.tsv $folder/endpoints.tsv
}

# Failing setup endpoints at the slow corner, appended to a file with the
# step: endpoint, its unit, slack, startpoint
proc note_endpoints {file step} {
    set new [expr {![file exists $file]}]
    set channel [open $file a]
    if {$new} {
        puts $channel [join {step endpoint unit slack_ps startpoint} \t]
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_full_name [get_property $path endpoint]]
        puts $channel [join [list $step $pin [unit_of $pin] [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]] \t]
    }
    close $channel
}
