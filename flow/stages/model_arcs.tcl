# Timing model arcs with the derates

# Tables of a timing model as written, with the line numbers of their values
# Returns the templates as name to {index_1 index_2}, the capacitance of
# each pin, and one entry {pin related type early kind template first last}
# for each delay table of a clock-to-output arc or a clock tree path.
proc model_tables {lines} {
    set templates {}
    set capacitance {}
    set tables {}
    set template ""
    set pin ""
    set table ""
    set number -1
    foreach line $lines {
        incr number
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            dict set templates $template {{} {}}
        } elseif {$template ne ""} {
            if {[regexp {^\s*index_([12])\("([^"]*)"\)} $line -> axis values]} {
                set axes [dict get $templates $template]
                dict set templates $template [lreplace $axes $axis-1 $axis-1 [split $values ,]]
            } elseif {[regexp {^\s*\}} $line]} {
                set template ""
            }
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {$pin ne "" && ![dict exists $capacitance $pin] && [regexp {^\s*capacitance : ([-0-9.]+);} $line -> value]} {
            dict set capacitance $pin $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set early 0
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond :} $line]} {
            set early 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\((\w+)\)} $line -> kind table_template]} {
            if {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
                flow_error "timing model: no derates for the $type arc of $pin"
            }
            set table [list $pin $related $type $early $kind $table_template [expr {$number + 1}]]
        } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
            lappend tables [list {*}$table [expr {$number - 1}]]
            set table ""
        }
    }
    return [list $templates $capacitance $tables]
}

# Earliest and latest arrival of one clock edge at a pin, relative to that
# edge at the clock's port, for a rise and a fall at the pin
proc edge_arrivals {pin clock edge} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock [expr {$edge eq "rise" ? "^" : "v"}]) r "
    set origin [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set found {}
    set at [string first $head $text]
    if {$at >= 0 && [regexp {^(\S+):(\S+) f (\S+):(\S+)} [string range $text $at+[string length $head] end] -> rise_early rise_late fall_early fall_late]} {
        foreach {name value} [list rise_early $rise_early rise_late $rise_late fall_early $fall_early fall_late $fall_late] {
            if {[string is double -strict $value]} {
                dict set found $name [expr {$value - $origin}]
            }
        }
    }
    return $found
}

# Values of a table in the writer's layout, one row of the first index a line
proc table_lines {rows} {
    set lines {}
    set count [llength $rows]
    for {set index 0} {$index < $count} {incr index} {
        set text "\"[join [lmap value [lindex $rows $index] {format %.2f $value}] ,]\""
        if {$index == 0} {
            set text " values($text"
        } else {
            set text " $text"
        }
        append text [expr {$index == $count - 1 ? ");" : ",\\"}]
        lappend lines $text
    }
    return $lines
}

# Retime the clock-to-output arcs and the clock tree paths of a model
# Each table point is timed in this session, with the derates of its
# constraints, at the clock port's transition and the output's load of the
# point. A load point of the model counts the pin's own capacitance, so the
# port takes the rest. The model is written over with the new values.
proc derate_model_arcs {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lassign [model_tables $lines] templates capacitance tables
    if {![llength $tables]} {
        flow_error "timing model: no clock-to-output arcs or clock tree paths in $file"
    }

    # Points of each clock's transition and each output's load
    set slews {}
    set loads {}
    set output_clock {}
    foreach table $tables {
        lassign $table pin related type early kind template
        lassign [dict get $templates $template] first_axis second_axis
        if {$type eq "rising_edge"} {
            foreach value $first_axis {
                dict set slews $related $value 1
            }
            foreach value $second_axis {
                dict set loads $pin $value 1
            }
            dict set output_clock $pin $related
        }
    }
    set rounds 0
    foreach points [dict values $loads] {
        set rounds [expr {max($rounds, [dict size $points])}]
    }

    # Arrival at each output for every clock transition and load
    # Each round gives every output of the clock its next load point, so
    # one timing update serves them all.
    set arrivals {}
    dict for {clock points} $slews {
        foreach slew [lsort -real [dict keys $points]] {
            set_input_transition $slew [get_ports $clock]
            for {set load_round 0} {$load_round < $rounds} {incr load_round} {
                set timed {}
                dict for {pin pin_loads} $loads {
                    if {[dict get $output_clock $pin] ne $clock} {
                        continue
                    }
                    set load_values [lsort -real [dict keys $pin_loads]]
                    if {$load_round >= [llength $load_values]} {
                        continue
                    }
                    set load [lindex $load_values $load_round]
                    set_load [expr {max(0.0, $load - [dict get $capacitance $pin])}] [get_ports $pin]
                    lappend timed $pin $load
                }
                foreach {pin load} $timed {
                    dict set arrivals $pin $slew $load [edge_arrivals [get_ports $pin] $clock rise]
                }
            }
        }
    }

    # Earliest and latest clock arrival at the registers and macros
    foreach table $tables {
        lassign $table pin related type early kind template
        if {$type eq "rising_edge"} {
            continue
        }
        set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
        foreach slew [lindex [dict get $templates $template] 0] {
            if {[dict exists $arrivals $pin $slew $edge]} {
                continue
            }
            set_input_transition $slew [get_ports $pin]
            set least {}
            set most {}
            foreach sink [all_registers -clock $pin -clock_pins] {
                set found [edge_arrivals $sink $pin $edge]
                if {[dict exists $found ${edge}_early]} {
                    lappend least [dict get $found ${edge}_early]
                    lappend most [dict get $found ${edge}_late]
                }
            }
            if {![llength $least]} {
                flow_error "timing model: clock $pin reaches no register"
            }
            dict set arrivals $pin $slew $edge [list [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most]]
        }
    }

    # New values, from the last table up so that line numbers hold
    set changed 0
    set largest 0.0
    foreach table [lsort -integer -decreasing -index 6 $tables] {
        lassign $table pin related type early kind template first last
        lassign [dict get $templates $template] first_axis second_axis
        set old [regexp -all -inline {[-0-9.]+} [join [lrange $lines $first $last]]]
        set rows {}
        if {$type eq "rising_edge"} {
            set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
            set name ${edge}_[expr {$early ? "early" : "late"}]
            foreach slew $first_axis {
                set row {}
                foreach load $second_axis {
                    set found [dict get $arrivals $pin $slew $load]
                    if {![dict exists $found $name]} {
                        flow_error "timing model: $pin has no $name arrival from $related"
                    }
                    lappend row [dict get $found $name]
                }
                lappend rows $row
            }
        } else {
            set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
            set side [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
            set row {}
            foreach slew $first_axis {
                lappend row [lindex [dict get $arrivals $pin $slew $edge] $side]
            }
            lappend rows $row
        }
        set new [concat {*}$rows]
        if {[llength $new] != [llength $old]} {
            flow_error "timing model: table of $pin at line [expr {$first + 1}] has [llength $old] values, not [llength $new]"
        }
        foreach before $old after $new {
            set largest [expr {max($largest, abs($after - $before))}]
        }
        set lines [lreplace $lines $first $last {*}[table_lines $rows]]
        incr changed
    }
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts [format "timing model: %d delay tables retimed with the derates, largest change %.1f ps" $changed $largest]
}

# Setup and hold tables of the inputs, with the line numbers of their values
# Returns one entry {pin related type edge template first last} a table.
proc constraint_tables {lines} {
    set tables {}
    set pin ""
    set type ""
    set table ""
    set number -1
    foreach line $lines {
        incr number
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$type in {setup_rising hold_rising}} {
                set table [list $pin $related $type $edge $template [expr {$number + 1}]]
            } elseif {$type ni {min_pulse_width minimum_period}} {
                flow_error "timing model: no alignment for the $type arc of $pin"
            }
        } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
            lappend tables [list {*}$table [expr {$number - 1}]]
            set table ""
        }
    }
    return $tables
}

# Align the setup and hold arcs of the inputs with the block's own paths
# The writer merges both senses of a reconvergent input path into one arc,
# and in_valid's hold came out 5 ps pessimistic. Each table is moved so
# that its point at zero transitions equals the worst path from the input
# at that edge to a register of the arc's clock, timed in this session
# without clock uncertainty, which the arcs leave to the user. A table
# whose worst path ends under a path delay of the constraints (the resets)
# stays as written. The session's constraints change, so this step comes
# last.
proc align_input_arcs {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lassign [model_tables $lines] templates
    set tables [constraint_tables $lines]
    if {![llength $tables]} {
        flow_error "timing model: no setup or hold arcs in $file"
    }

    # Zero transitions and no uncertainty, as at the tables' first point
    set_input_transition 0 [all_inputs]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # Move each table, from the last up so that line numbers hold
    set changed 0
    set kept 0
    set largest 0.0
    set largest_pin ""
    foreach table [lsort -integer -decreasing -index 5 $tables] {
        lassign $table pin related type edge template first last
        lassign [dict get $templates $template] first_axis second_axis
        if {[lindex $first_axis 0] != 0 || [lindex $second_axis 0] != 0} {
            flow_error "timing model: the $type table of $pin does not start at zero transitions"
        }
        set clock [get_clocks -quiet $related]
        if {$clock eq ""} {
            flow_error "timing model: no clock named $related for the $type arc of $pin"
        }

        # Worst path from the input at this edge
        set kind [expr {$type eq "hold_rising" ? "min" : "max"}]
        set ends [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            flow_error "timing model: no $kind path from a $edge at $pin to $related"
        }
        set end [lindex $ends 0]
        if {[$end is_path_delay]} {
            incr kept
            continue
        }
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set required [get_property [lindex $points end] required]
        if {$kind eq "min"} {
            set value [expr {$required - $delay}]
        } else {
            set value [expr {[get_property $clock period] - $required + $delay}]
        }

        # Shift every point by the difference at the first
        set old [regexp -all -inline {[-0-9.]+} [join [lrange $lines $first $last]]]
        if {[llength $old] != [llength $first_axis] * [llength $second_axis]} {
            flow_error "timing model: table of $pin at line [expr {$first + 1}] has [llength $old] values"
        }
        set shift [expr {$value - [lindex $old 0]}]
        set rows {}
        set count [llength $second_axis]
        for {set index 0} {$index < [llength $old]} {incr index $count} {
            lappend rows [lmap before [lrange $old $index [expr {$index + $count - 1}]] {expr {$before + $shift}}]
        }
        set lines [lreplace $lines $first $last {*}[table_lines $rows]]
        if {abs($shift) > abs($largest)} {
            set largest $shift
            set largest_pin "$pin $type $edge"
        }
        incr changed
    }
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts [format "timing model: %d setup and hold tables aligned with the paths, largest shift %.2f ps (%s), %d under a path delay kept" $changed $largest $largest_pin $kept]
}
