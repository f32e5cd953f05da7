# Stage checks that stop the flow

# Stop the flow with a message
proc flow_error {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Every macro is placed, fixed, on the manufacturing grid, inside the core
# and apart from every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            flow_error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$grid > 0 && $value % $grid != 0} {
                flow_error "macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_error "macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                flow_error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "checked $count macros: placed, fixed, on grid, inside the core, apart"
}

# Every supply pin of every instance is on its supply net, and each supply
# net passes the grid check
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        flow_error "$open supply pins are not on a supply net"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            flow_error "supply net $net is not one connected grid: $message"
        }
    }
    puts "checked supply pins and the grid of $nets"
}

# No timing endpoint lacks a constraint
proc check_constrained {report_file} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
    set channel [open $report_file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        flow_error "unconstrained endpoints or unclocked registers, listed in $report_file"
    }
    puts "checked that every endpoint is constrained"
}
