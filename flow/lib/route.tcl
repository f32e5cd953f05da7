# Routing procedures

source [file dirname [info script]]/clock.tcl

# Names of the clock nets from the clock ports down that reach only
# buffers, inverters and clock gates, and so lie above the last buffer
# level of their tree; with all set, every clock net; with roots, the nets
# from those down instead
proc clock_trunk_nets {{all 0} {roots {}}} {
    set block [ord::get_db_block]
    set trunk {}
    set todo {}
    foreach port {clk pclk} {
        lappend todo [[$block findBTerm $port] getNet]
    }
    if {[llength $roots]} {
        set todo [lmap name $roots {$block findNet $name}]
    }
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set reaches_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_passing [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            } else {
                set reaches_sink 1
            }
        }
        if {$all || !$reaches_sink} {
            lappend trunk [$net getName]
        }
    }
    return $trunk
}

# Count of the violations in a report of the router
proc count_violations {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Next larger buffer of the same flavour, or an empty string
proc larger_buffer {master_name} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} $master_name -> size flavour]} {
        return ""
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]_$flavour
}

# Split a clock net along the column: the loads on each side of its driver
# go behind a new buffer, so that every load gains the same one level, and
# the names of the new buffers return
# Each new buffer stands between the driver and the centre of its loads,
# at most 10 um from the driver: the driver, which has no larger size,
# then drives short wires, and the new buffer, which can grow, the long
# ones.
proc split_clock_net {net driver} {
    lassign [inst_centre $driver] driver_x driver_y
    set sides {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        dict lappend sides [expr {$y >= $driver_y ? "north" : "south"}] [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set buffers {}
    dict for {side loads} $sides {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set x [expr {$driver_x + max(-10.0, min(10.0, $sum_x / [llength $loads] - $driver_x))}]
        set y [expr {$driver_y + max(-10.0, min(10.0, $sum_y / [llength $loads] - $driver_y))}]
        # Plain names, since escaped brackets in a new net's name reach the
        # parasitics file in a form that its readers reject
        regsub -all {[^A-Za-z0-9_]+} [$net getName]_$side _ name
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [lmap load $loads {lindex $load 2}]] \
            -location [list $x $y] -buffer_name $name -net_name $name
        lappend buffers $name
    }
    return $buffers
}

# The nets to split together with a clock net, as a key and a list of net
# and driver pairs, or an empty list where the level can't be split evenly
# A clock gate's net stands alone. A buffer's net goes with the nets of the
# other buffers on its input net, provided that net drives buffers alone.
proc clock_split_level {net driver} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return [list [$net getName] [list $net $driver]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    set parent [$input getNet]
    set pairs {}
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sibling [$iterm getInst]
        if {![string match BUFx* [[$sibling getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
            return {}
        }
        set output [[$sibling findITerm Y] getNet]
        if {$output eq "NULL"} {
            return {}
        }
        lappend pairs $output $sibling
    }
    return [list [$parent getName] $pairs]
}

# Upsize the driver of each clock net whose loads see a slew over a limit
# in ps, or, with split set, split the nets of a leaf tree's level where
# the driver has no larger size, and return the count; with roots, only in
# the trees under those nets
# Repair of the design rules leaves clock nets alone, and extraction can
# find a slew over the tree's own estimate on a long branch. A split adds
# one buffer level, so it goes to every load at once: a clock gate's net
# is split as a whole, and a tree buffer's net together with the nets of
# every buffer beside it on the same input net. A level whose input net
# also drives clock sinks can't be split evenly, and no level is split
# twice: those are reported instead.
proc upsize_clock_drivers {limit split {roots {}}} {
    global clock_split_levels
    if {![info exists clock_split_levels]} {
        set clock_split_levels {}
    }
    set block [ord::get_db_block]
    set count 0
    foreach name [clock_trunk_nets 1 $roots] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst <= $limit || $driver eq ""} {
            continue
        }
        set larger [larger_buffer [[$driver getMaster] getName]]
        if {$larger eq "" && $split && ![string match clock_* [$driver getName]]} {
            set level [clock_split_level $net $driver]
            if {![llength $level]} {
                puts [format "clock net %s: %.1f ps, its driver %s has no larger size and its level can't be split evenly" $name $worst [$driver getName]]
                continue
            }
            lassign $level key pairs
            if {[dict exists $clock_split_levels $key]} {
                puts [format "clock net %s: %.1f ps, its level was split already" $name $worst]
                continue
            }
            dict set clock_split_levels $key 1
            set buffers {}
            foreach {level_net level_driver} $pairs {
                lappend buffers {*}[split_clock_net $level_net $level_driver]
            }
            puts [format "clock net %s: %.1f ps, split with %d nets of its level behind %s" $name $worst [expr {[llength $pairs] / 2}] [join $buffers {, }]]
            incr count
            continue
        }
        if {$larger eq ""} {
            puts [format "clock net %s: %.1f ps, its driver %s has no larger size" $name $worst [$driver getName]]
            continue
        }
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        replace_cell [$driver getName] $larger
        $driver setDoNotTouch $held

        # A fixed trunk buffer may move until the next legalization
        if {[$driver isFixed]} {
            $driver setPlacementStatus PLACED
        }
        puts [format "clock net %s: %.1f ps, %s now %s" $name $worst [$driver getName] $larger]
        incr count
    }
    return $count
}

# Route again every clock trunk net that the project's layer check finds
# off M5 and M6, at most three times, and warn if one is left
# The router may drop a trunk net below M5 for a few tracks to pass an
# obstacle, often the wire of another net. Each such net and the nets with
# wire beside the piece lose their wire, and the trunk net is routed again
# first among them, without its wide spacing and held to the layers of its
# global route.
proc reroute_trunk_layers {folder violations_file} {
    global flow_root failing reroute_round build_dir
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        write_def $folder/layer_check.def
        set failed [catch {exec python3 $flow_root/../scripts/check_clock_layers.py --failing $folder/layer_failing.txt --neighbours $folder/layer_neighbours.txt $folder/layer_check.def} report]
        file delete $folder/layer_check.def
        if {!$failed} {
            puts "clock trunk layers pass after [expr {$round - 1}] rounds of rerouting"
            return
        }
        if {$round == 4} {
            break
        }
        set channel [open $folder/layer_failing.txt]
        set failing [split [string trim [read $channel]] \n]
        close $channel
        set channel [open $folder/layer_neighbours.txt]
        set neighbours [split [string trim [read $channel]] \n]
        close $channel
        puts "clock trunk layers, round $round: rerouting [llength $failing] nets and their [llength $neighbours] neighbours"
        # The wide spacing of the trunk's rule can leave no room on M5 and
        # M6 where trunk wires crowd, so a failing net drops the rule
        foreach name $failing {
            [$block findNet $name] setNonDefaultRule NULL
        }
        foreach name [concat $failing $neighbours] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set reroute_round $round
        set ::violations_file $violations_file
        run_hook reroute_trunk
    }
    # Keep the routed layout, so the clock layer check reports the miss
    puts "FLOW-WARNING: clock trunk nets still leave M5 and M6 after three rounds: $failing"
}
