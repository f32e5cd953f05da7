# Wasp-SSE scan insertion

# Scan flop for each plain flop
# ASAP7's SDFH has only an inverted output, like the DFFHQN that it
# replaces, so the chains invert from flop to flop.
set scan_swaps {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Chains by clock domain
# Chains 0 to 14 hold the clk domain and chain 15 the pclk domain, so no
# chain crosses clocks and none needs a lockup latch.
set scan_chains {
    clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    pclk {15}
}

# Synchronizer stages, by the register names of sync_2ff and reset_sync
# Each first stage is stitched right before its second stage, so that it
# feeds no other flop and never ends a chain.
set synchronizer_first stage1
set synchronizer_seconds {stage2 q}

# Buffers of the scan enable tree and of the scan outputs
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 16
set scan_out_buffer BUFx4_ASAP7_75t_L

# Swap every plain flop for its scan flop, with the enable on scan_en and
# the scan input open until stitching
proc scan_swap {} {
    global scan_swaps
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $scan_swaps $old_master]} {
            continue
        }
        set master [$db findMaster [dict get $scan_swaps $old_master]]
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    foreach {plain scan} $scan_swaps {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $plain} {
                flow_error "flop [$inst getName] of $plain was not swapped"
            }
        }
    }
    puts "swapped $swapped flops for scan flops"
}

# Clock port that reaches a clock pin, through buffers, inverters and clock
# gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && $input ne ""} {
                break
            }
        }
        if {$input eq "NULL" || $input eq ""} {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Register bit of a flop: its name without the cell tag that synthesis
# appends after a dollar sign
proc register_bit {name} {
    regsub {\$.*$} $name {} bit
    return $bit
}

# Register bits that may be the second stage when the flop is the first
# stage of a synchronizer, else an empty list
proc synchronizer_partners {name} {
    global synchronizer_first synchronizer_seconds
    set partners {}
    if {[regexp "^(.*/)${synchronizer_first}(\\\\?\\\[\\d+\\\\?\\\])?$" [register_bit $name] -> prefix index]} {
        foreach second $synchronizer_seconds {
            lappend partners "${prefix}${second}${index}"
        }
    }
    return $partners
}

# Second stage of a synchronizer's first stage, or an empty string
proc synchronizer_partner {name by_name} {
    set partners [synchronizer_partners $name]
    foreach partner $partners {
        if {[dict exists $by_name $partner]} {
            return $partner
        }
    }
    if {[llength $partners]} {
        flow_error "synchronizer stage $name has none of its second stages $partners"
    }
    return ""
}

# Serpentine order of places: stripes of a given width from west to east,
# north-going and south-going in turn
proc serpentine_key {x y stripe} {
    set column [expr {int($x / $stripe)}]
    set along [expr {($column % 2) ? -$y : $y}]
    return [list $column $along]
}

# Stitch the chains by location, after global placement
proc scan_stitch {stripe} {
    global scan_chains
    set block [ord::get_db_block]
    set swap_masters [lmap {plain scan} $::scan_swaps {set scan}]

    # Sort the scan flops by domain
    set domains {}
    set by_name {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $swap_masters} {
            continue
        }
        set domain [clock_source [$inst findITerm CLK]]
        if {![dict exists $scan_chains $domain]} {
            flow_error "scan flop [$inst getName] has no known clock ($domain)"
        }
        dict lappend domains $domain $inst
        dict set by_name [register_bit [$inst getName]] $inst
    }

    dict for {domain chains} $scan_chains {
        # Order the flops along the serpentine, each synchronizer as one
        # unit of two flops
        set units {}
        set seconds {}
        foreach inst [dict get $domains $domain] {
            set partner [synchronizer_partner [$inst getName] $by_name]
            if {$partner ne ""} {
                dict set seconds $partner 1
            }
        }
        foreach inst [dict get $domains $domain] {
            set name [$inst getName]
            if {[dict exists $seconds [register_bit $name]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set members [list $inst]
            set partner [synchronizer_partner $name $by_name]
            if {$partner ne ""} {
                lappend members [dict get $by_name $partner]
            }
            lappend units [list {*}[serpentine_key [to_um $x] [to_um $y] $stripe] $members]
        }
        set units [lsort -index 0 -integer [lsort -index 1 -real $units]]

        # Cut the order into chains of nearly equal length
        set total 0
        foreach unit $units {
            incr total [llength [lindex $unit 2]]
        }
        set chain_count [llength $chains]
        set position 0
        set count 0
        set done 0
        foreach chain $chains {
            incr done
            set target [expr {round(double($total) * $done / $chain_count)}]
            set flops {}
            while {$position < [llength $units] && ($done == $chain_count || $count < $target)} {
                set members [lindex $units $position 2]
                lappend flops {*}$members
                incr count [llength $members]
                incr position
            }
            stitch_chain $chain $flops
        }
    }
}

# Wire one chain from its scan input port through the flops to its output
# port, which the RTL tied low
proc stitch_chain {chain flops} {
    global scan_out_buffer
    set block [ord::get_db_block]
    if {![llength $flops]} {
        flow_error "scan chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
    }

    # Free the output port from its tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set still_used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set still_used 1
                }
            }
            if {!$still_used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    foreach iterm [$out_net getITerms] {
        $iterm disconnect
    }

    # Drive the output port from the last flop through a buffer
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "stitched scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [$last getName]"
}

# Buffer tree on scan_en, built by location, with at most a given fanout
# at each level
proc scan_enable_tree {} {
    global scan_enable_buffer scan_enable_fanout
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_enable_buffer]
    set root [[$block findBTerm scan_en] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set level 0
    while {[llength $sinks] > $scan_enable_fanout} {
        incr level
        set placed {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend placed [list {*}[serpentine_key [to_um $x] [to_um $y] 20.0] $iterm $x $y]
        }
        set placed [lsort -index 0 -integer [lsort -index 1 -real $placed]]
        set next {}
        for {set first 0} {$first < [llength $placed]} {incr first $scan_enable_fanout} {
            set group [lrange $placed $first [expr {$first + $scan_enable_fanout - 1}]]
            set index [llength $next]
            set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
            set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + [lindex $entry 3]}]
                set sum_y [expr {$sum_y + [lindex $entry 4]}]
            }
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
        }
        set sinks $next
        puts "scan enable tree level $level: [llength $next] buffers"
    }
}
