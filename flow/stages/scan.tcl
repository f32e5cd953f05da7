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

# Buffer tree on scan_en, built by location level by level (build_level of
# flow/lib/trees.tcl), with at most a given fanout at each level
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
        set sinks [build_level $root $sinks $master $scan_enable_fanout scan_enable_$level scan_enable_buffer_$level 20.0]
        puts "scan enable tree level $level: [llength $sinks] buffers"
    }
}

# Source of a scan input: the flop whose output reaches it through
# buffers and inverter pairs, or the name of the scan input port
proc scan_source {input} {
    set net [$input getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm SI] ne "NULL"} {
            return $driver
        }
        if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Flops of each stitched chain in order, from its scan input port to its
# scan output, as a dict from chain to flops
# Each scan input is traced back to its source, through the buffers that
# repair put on the way, because a flop's output net may also feed logic.
proc chain_flops {} {
    global scan_chains
    set next {}
    foreach inst [[ord::get_db_block] getInsts] {
        set input [$inst findITerm SI]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        set source [scan_source $input]
        if {$source eq ""} {
            flow_error "scan input of [$inst getName] has no source"
        }
        if {[dict exists $next $source]} {
            flow_error "scan source [expr {[string match scan_in* $source] ? $source : [$source getName]}] feeds two scan inputs"
        }
        dict set next $source $inst
    }
    set chains {}
    dict for {domain numbers} $scan_chains {
        foreach chain $numbers {
            set flops {}
            set source "scan_in\[$chain\]"
            while {[dict exists $next $source]} {
                set source [dict get $next $source]
                lappend flops $source
            }
            if {![llength $flops]} {
                flow_error "scan chain $chain has no flops"
            }
            dict set chains $chain $flops
        }
    }
    return $chains
}

# Remove the buffers and inverters whose output drives nothing, until
# none is left
proc remove_dangling_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

# Pin that joins the last flop of a chain to its scan output: the input
# of the first buffer after the flop, or the port itself
# Repair may have sized, added or removed the buffers on the way.
proc chain_tail {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tail $port
    set net [$port getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            flow_error "scan output $chain has no driver"
        }
        if {[$driver findITerm SI] ne "NULL"} {
            return $tail
        }

        # Stop at a net that also feeds logic
        # A repair buffer on the way to the port can drive functional loads
        # too. Rewiring its input would move those loads to the new last
        # flop of the chain.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $tail
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
    flow_error "scan output $chain is not driven from a flop"
}

# Trunk tap that clocks a flop, found up its clock path, or an empty
# string
proc clock_tap_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clock_.*_tap_\d+$} [$driver getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Serpentine key of the centre of a list of odb instances
proc centre_key {insts stripe} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    serpentine_key [to_um [expr {$sum_x / [llength $insts]}]] [to_um [expr {$sum_y / [llength $insts]}]] $stripe
}

# Restitch the chains of each domain in the order of the clock tree, after
# it is built
# The flops are ordered by the trunk tap that clocks them, then by their
# leaf net, then by place, each group following the serpentine by its
# centre, and the order is cut into chains of nearly equal length as
# before. Most scan hops then join two flops on one leaf net, and the
# others two flops under one tap, which share most of their clock path and
# need few hold buffers. A synchronizer's first stage stays right before
# its second stage. The chains keep their scan input and output nets.
proc scan_reorder {stripe} {
    global scan_chains
    set block [ord::get_db_block]
    set all_chains [chain_flops]
    set hops 0
    set tap_hops 0
    dict for {domain chains} $scan_chains {

        # Ends of each chain, kept for the new order
        set flops {}
        set heads {}
        set tails {}
        foreach chain $chains {
            set chain_list [dict get $all_chains $chain]
            lappend flops {*}$chain_list
            dict set heads $chain [[[lindex $chain_list 0] findITerm SI] getNet]
            dict set tails $chain [chain_tail $chain]
        }

        # Groups by tap and by leaf net
        set by_name {}
        set tap_members {}
        set leaf_members {}
        foreach flop $flops {
            dict set by_name [register_bit [$flop getName]] $flop
            set tap [clock_tap_of $flop]
            dict set tap_of $flop [expr {$tap eq "" ? "none" : [$tap getName]}]
            dict lappend tap_members [dict get $tap_of $flop] $flop
            dict lappend leaf_members [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set tap_keys [dict map {tap members} $tap_members {centre_key $members $stripe}]
        set leaf_keys [dict map {leaf members} $leaf_members {centre_key $members $stripe}]

        # Units of one flop, or of a synchronizer's two stages
        set seconds {}
        foreach flop $flops {
            set partner [synchronizer_partner [$flop getName] $by_name]
            if {$partner ne ""} {
                dict set seconds $partner 1
            }
        }
        set units {}
        foreach flop $flops {
            set name [$flop getName]
            if {[dict exists $seconds [register_bit $name]]} {
                continue
            }
            set members [list $flop]
            set partner [synchronizer_partner $name $by_name]
            if {$partner ne ""} {
                lappend members [dict get $by_name $partner]
            }
            lassign [$flop getLocation] x y
            set tap [dict get $tap_of $flop]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            lappend units [list [concat [dict get $tap_keys $tap] [list $tap] [dict get $leaf_keys $leaf] [list $leaf] [serpentine_key [to_um $x] [to_um $y] $stripe]] $members]
        }
        set units [lsort -command compare_keys -index 0 $units]

        # Cut into chains and rewire each from its old head to its old tail
        set total [llength $flops]
        set position 0
        set count 0
        set done 0
        foreach chain $chains {
            incr done
            set target [expr {round(double($total) * $done / [llength $chains])}]
            set previous [dict get $heads $chain]
            set last_leaf ""
            set last_tap ""
            while {$position < [llength $units] && ($done == [llength $chains] || $count < $target)} {
                foreach flop [lindex $units $position 1] {
                    set input [$flop findITerm SI]
                    $input disconnect
                    $input connect $previous
                    set previous [[$flop findITerm QN] getNet]
                    set leaf [[[$flop findITerm CLK] getNet] getName]
                    if {$last_leaf ne "" && $leaf ne $last_leaf} {
                        incr hops
                        if {[dict get $tap_of $flop] ne $last_tap} {
                            incr tap_hops
                        }
                    }
                    set last_leaf $leaf
                    set last_tap [dict get $tap_of $flop]
                    incr count
                }
                incr position
            }
            set tail [dict get $tails $chain]
            $tail disconnect
            $tail connect $previous
        }
    }
    puts "restitched the scan chains by clock tap and leaf net: $hops hops between leaf nets, $tap_hops of them between taps, [remove_dangling_buffers] buffers of the old order removed"
}

# Order of two keys, lists of numbers and names, element by element
proc compare_keys {first second} {
    foreach a $first b $second {
        if {[string is double -strict $a] && [string is double -strict $b]} {
            if {$a < $b} {
                return -1
            }
            if {$a > $b} {
                return 1
            }
        } else {
            set order [string compare $a $b]
            if {$order} {
                return $order
            }
        }
    }
    return 0
}
