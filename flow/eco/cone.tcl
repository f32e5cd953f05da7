# Functional ECO procedures

# Cells and pin connections of the design, supply pins left out
# Returns a dict of instance name to a dict with its master and a dict of
# pin name to net name.
proc connection_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set snapshot [$inst getName] [dict create master [[$inst getMaster] getName] pins $pins]
    }
    return $snapshot
}

# Net of a pin in a snapshot, or an empty string
proc snapshot_net {snapshot inst pin} {
    if {![dict exists $snapshot $inst pins $pin]} {
        return ""
    }
    dict get $snapshot $inst pins $pin
}

# Driver of each net in a snapshot, as instance and pin
proc snapshot_drivers {snapshot} {
    set db [ord::get_db]
    set drivers {}
    set outputs {}
    dict for {inst record} $snapshot {
        set master_name [dict get $record master]
        if {![dict exists $outputs $master_name]} {
            set names {}
            foreach mterm [[$db findMaster $master_name] getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    lappend names [$mterm getName]
                }
            }
            dict set outputs $master_name $names
        }
        foreach pin [dict get $outputs $master_name] {
            if {[dict exists $record pins $pin]} {
                dict set drivers [dict get $record pins $pin] [list $inst $pin]
            }
        }
    }
    return $drivers
}

# Whether a master is a flip-flop
proc is_flop {master_name} {
    regexp {^(SDFH|DFFHQN|DFFHQ)} $master_name
}

# Cone of a functional change
# Compares the design before and after the netlist update. A register
# changes when its data pin moves to another net or driver, a register that
# is new is taken whole, and a start gate is rewired when one of its inputs
# moves. From the data pins of those registers and the moved inputs the
# cone is walked backwards through new cells only, and stops at nets that
# the start design already drives in the same way. Returns a dict of the
# registers that changed, the new registers, the new cells with their
# connections and the rewired inputs.
proc functional_delta {before after} {
    set drivers_before [snapshot_drivers $before]
    set drivers_after [snapshot_drivers $after]
    set changed {}
    set new_registers {}
    dict for {inst record} $after {
        if {![is_flop [dict get $record master]]} {
            continue
        }
        if {![dict exists $before $inst]} {
            lappend new_registers $inst
            continue
        }
        set net_before [snapshot_net $before $inst D]
        set net_after [snapshot_net $after $inst D]
        set driver_before [expr {[dict exists $drivers_before $net_before] ? [dict get $drivers_before $net_before] : ""}]
        set driver_after [expr {[dict exists $drivers_after $net_after] ? [dict get $drivers_after $net_after] : ""}]
        if {$net_before ne $net_after || $driver_before ne $driver_after} {
            lappend changed $inst
        }
    }

    # Start cells of the same master whose inputs moved to other nets
    set rewired {}
    dict for {inst record} $after {
        if {![dict exists $before $inst] || [is_flop [dict get $record master]]} {
            continue
        }
        if {[dict get $before $inst master] ne [dict get $record master]} {
            continue
        }
        dict for {pin net} [dict get $record pins] {
            if {[snapshot_net $before $inst $pin] ne $net} {
                dict set rewired $inst $pin $net
            }
        }
    }

    # New cells in the cones of the changed and new registers
    set cells {}
    set todo {}
    foreach inst [concat $changed $new_registers] {
        lappend todo [snapshot_net $after $inst D]
    }
    dict for {inst pins} $rewired {
        lappend todo {*}[dict values $pins]
    }
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {![dict exists $drivers_after $net]} {
            continue
        }
        lassign [dict get $drivers_after $net] driver pin
        if {[dict exists $before $driver] || [is_flop [dict get $after $driver master]]} {
            continue
        }
        dict set cells $driver [dict get $after $driver]
        dict for {input input_net} [dict get $after $driver pins] {
            if {$input ne $pin} {
                lappend todo $input_net
            }
        }
    }
    return [dict create changed $changed new_registers $new_registers cells $cells rewired $rewired]
}

# Remove cells that drive nothing, until none is left
# Taps, fillers and cells with no output stay. Returns the removed names.
proc sweep_dead_cells {candidates} {
    set block [ord::get_db_block]
    set removed {}
    set todo $candidates
    while {[llength $todo]} {
        set name [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set inst [$block findInst $name]
        # Spare cells have open outputs on purpose and stay
        if {$inst eq "NULL" || [is_flop [[$inst getMaster] getName]] || [string match spare_* $name]} {
            continue
        }
        set outputs 0
        set loads 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                incr outputs
                if {$net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            } elseif {[$iterm isInputSignal] && $net ne "NULL"} {
                lappend inputs $net
            }
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend todo [[$iterm getInst] getName]
                }
            }
        }
    }
    return $removed
}

# Net of a name, made if the design has none
proc net_of {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Whether an input pin is a link of a scan chain: a scan input, or a
# buffer or inverter whose output leads to scan inputs and scan outputs
# alone
proc scan_link {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return 0
    }
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set loads 0
        foreach load [$net getITerms] {
            if {$load eq $output} {
                continue
            }
            if {![scan_link $load]} {
                return 0
            }
            incr loads
        }
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
            incr loads
        }
        return [expr {$loads > 0}]
    }
    return 0
}

# Net at the root of a clock net in a snapshot, through buffers and
# inverters: the net that a port, a clock gate or another cell drives
proc clock_root {net snapshot} {
    set drivers [snapshot_drivers $snapshot]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $drivers $net]} {
            return $net
        }
        set driver [lindex [dict get $drivers $net] 0]
        set master [dict get $snapshot $driver master]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return $net
        }
        set net [snapshot_net $snapshot $driver A]
    }
    return $net
}

# Place the cells that are not start cells next to their loads
# An unplaced cell aims at the middle of the cells that it connects to, and
# one that repair has put down at its place. It then takes the nearest run of fill cells in the rows that is wide
# enough, and those fill cells go. The placer then checks the result,
# which must move no start cell. Returns the number of fill cells removed.
set eco_placed {}
proc place_new_cells {start_set {search_rows 12}} {
    set block [ord::get_db_block]
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_set [$inst getName]]} {
            lappend new_cells $inst
        }
    }

    # Runs of abutting fill cells in each row
    set rows {}
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] $row
    }
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            set box [$inst getBBox]
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }

    set removed 0
    foreach inst $new_cells {
        if {[dict exists $start_set [$inst getName]]} {
            continue
        }
        if {[dict exists $::eco_placed [$inst getName]]} {
            continue
        }
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set target_y [$box yMin]
        } else {
            lassign [connection_centre $inst] target_x target_y
        }
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach y [dict keys $fill] {
            set row [dict get $rows $y]
            set row_height [[$row getSite] getHeight]
            if {abs($y - $target_y) > $search_rows * $row_height} {
                continue
            }
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            set pieces [lsort -integer -index 0 [dict get $fill $y]]
            set start ""
            set end ""
            foreach piece [concat $pieces [list {-1 -1 {}}]] {
                lassign $piece x0 x1
                if {$start ne "" && $x0 == $end} {
                    set end $x1
                    continue
                }
                if {$start ne "" && $end - $start >= $width} {
                    set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
                    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
                    if {$x + $width > $end} {
                        set x [expr {$origin + (($end - $width - $origin) / $site) * $site}]
                    }
                    if {$x >= $start} {
                        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $y $row]
                        }
                    }
                }
                set start $x0
                set end $x1
            }
        }
        if {$best eq ""} {
            flow_error "no run of fill cells fits [$inst getName] near its loads"
        }
        lassign $best cost x y row
        set kept {}
        foreach piece [dict get $fill $y] {
            lassign $piece x0 x1 filler
            if {$x1 > $x && $x0 < $x + $width} {
                odb::dbInst_destroy $filler
                incr removed
            } else {
                lappend kept $piece
            }
        }
        dict set fill $y $kept
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set ::eco_placed [$inst getName] 1
    }

    # Legalize, with the start cells locked by the caller
    detailed_placement
    return $removed
}

# Lock the start cells, returning their placement status
proc lock_start_cells {start_set} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_set [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $status
}

# Give the start cells back their placement status
proc unlock_start_cells {status} {
    set block [ord::get_db_block]
    dict for {name placement} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $placement
        }
    }
}

# Middle of the placed cells that share a net with an instance, nets of
# many pins such as clocks left out
proc connection_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                set box [$neighbour getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        flow_error "new cell [$inst getName] connects to no placed cell"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
