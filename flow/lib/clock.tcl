# Clock trunk procedures

# Logic columns between the macro columns, each as {x0 x1} in microns
# A column is a gap of at least a given width between the halos of the
# macros, or between them and the core edge.
proc logic_columns {halo min_width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box xMax]] + $halo}]]
        }
    }
    set columns {}
    set x [to_um [$core xMin]]
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 - $x >= $min_width} {
            lappend columns [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {[to_um [$core xMax]] - $x >= $min_width} {
        lappend columns [list $x [to_um [$core xMax]]]
    }
    return $columns
}

# Row piece that holds a y in microns and lies nearest to an x, or NULL
proc row_at {x y} {
    set dbu_x [to_dbu $x]
    set dbu_y [to_dbu $y]
    set best NULL
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$dbu_y < [$box yMin] || $dbu_y >= [$box yMax]} {
            continue
        }
        set distance [expr {max(0, [$box xMin] - $dbu_x, $dbu_x - [$box xMax])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Whether a box in database units overlaps a fixed instance
proc overlaps_fixed {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# Create a buffer and fix it on the row sites nearest to a point in
# microns, clear of taps and other fixed cells. The cells that it covers
# move at the next detailed placement.
proc place_clock_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    for {set step 0} {$step < 400} {incr step} {
        set try_y [expr {$y + (($step % 2) ? -1 : 1) * ($step / 2) * 0.27}]
        set row [row_at $x $try_y]
        if {$row eq "NULL"} {
            continue
        }
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set centre [expr {min(max([to_dbu $x], [$box xMin] + $width / 2), [$box xMax] - $width / 2)}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 14 -14 20 -20} {
            set left [expr {$centre - $width / 2 + $shift * $site_width}]
            set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            if {[overlaps_fixed $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
                continue
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    flow_error "no free row site for clock buffer $name near $x $y"
}

# Join a driver's output to the inputs of its loads on a new net
proc clock_net {name driver loads} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    return $net
}

# Centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a master passes the clock on: a buffer, an inverter or a clock
# gate
proc clock_passing {master} {
    regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]
}

# Sink pins that a net reaches through buffers, inverters and clock gates,
# as odb instance terminals
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_passing [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Load pins of a net, each with its weight, the number of sinks behind it
proc weighted_loads {net keep} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $keep} {
            continue
        }
        set inst [$iterm getInst]
        set weight 1
        if {[clock_passing [$inst getMaster]]} {
            set weight 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr weight [llength [clock_sinks [$output getNet]]]
                }
            }
        }
        lappend loads [list $iterm $weight {*}[inst_centre $inst]]
    }
    return $loads
}

# Cut weighted loads, each {iterm weight x y}, along y into a number of
# groups of nearly equal weight, and return each group with the weighted
# mean of its y
proc slice_loads {loads count} {
    set total 0
    foreach load $loads {
        incr total [lindex $load 1]
    }
    set groups {}
    set group {}
    set weight 0
    set sum_y 0.0
    set done 0
    foreach load [lsort -real -index 3 $loads] {
        lassign $load iterm load_weight x y
        lappend group $iterm
        incr weight $load_weight
        set sum_y [expr {$sum_y + $load_weight * $y}]
        if {[llength $groups] < $count - 1 && $done + $weight >= $total * ([llength $groups] + 1) / double($count)} {
            lappend groups [list [expr {$weight ? $sum_y / $weight : $y}] $weight $group]
            incr done $weight
            set group {}
            set weight 0
            set sum_y 0.0
        }
    }
    if {[llength $group]} {
        lappend groups [list [expr {$weight ? $sum_y / $weight : [lindex [inst_centre [[lindex $group 0] getInst]] 1]}] $weight $group]
    }
    return $groups
}

# Mean latency of clock pins at one corner, from odb instance terminals
proc mean_latency {iterms clock_name corner} {
    set figures [latency_figures $iterms $clock_name $corner]
    expr {[llength $figures] ? [lindex $figures 0] : ""}
}

# Mean, least and most latency in ps of a list of clock pins at a corner
proc latency_figures {iterms clock_name corner} {
    set values {}
    foreach iterm $iterms {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} {
            continue
        }
        set latency [clock_pin_latency $pin $clock_name $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    if {![llength $values]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Padding buffers in front of a trunk buffer, set to a given count
# The chain stands between the buffer's input and the net that fed it, on
# sites beside the buffer.
proc set_padding {inst count pad_cell} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set input [$inst findITerm A]
    set pads {}
    set net [$input getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${name}_pad_* [$driver getName]]} {
            break
        }
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
    set feed $net

    # Take the old chain out
    $input disconnect
    foreach pad $pads {
        set pad_net [[$pad findITerm Y] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
    }

    # Build the new one from the feeding net towards the buffer
    lassign [inst_centre $inst] x y
    set previous $feed
    for {set index 1} {$index <= $count} {incr index} {
        set pad [place_clock_buffer ${name}_pad_$index $pad_cell [expr {$x + 0.6 * $index}] $y]
        [$pad findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${name}_pad_${index}_out]
        $previous setSigType CLOCK
        [$pad findITerm Y] connect $previous
    }
    $input connect $previous
    return $count
}

# Pad each trunk buffer of a list towards its target latencies
# Targets are a dict from buffer to a dict from corner to the wanted mean
# latency of its sinks in ps, and sinks a dict from buffer to its sink
# pins. Cells and wires scale apart between corners, so a count that
# meets one corner may miss the other. The count taken is the one nearest
# to the mean, over the corners, of the buffers that each corner wants.
proc pad_to_targets {targets sinks clock_name pad_cell update} {
    set padding {}
    set step {slow 15.0 fast 9.0}
    for {set round 0} {$round < 6} {incr round} {
        {*}$update
        set changed 0
        dict for {inst corner_targets} $targets {
            set count [expr {[dict exists $padding $inst] ? [dict get $padding $inst] : [padding_count $inst]}]
            set wanted 0.0
            dict for {corner target} $corner_targets {
                set latency [mean_latency [dict get $sinks $inst] $clock_name $corner]
                set wanted [expr {$wanted + ($target - $latency) / [dict get $step $corner]}]
            }
            set new_count [expr {max(0, $count + int(round($wanted / [dict size $corner_targets])))}]
            if {$new_count != $count} {
                set_padding $inst $new_count $pad_cell
                dict set padding $inst $new_count
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    {*}$update
    return $padding
}

# Count of the padding buffers in front of a trunk buffer
proc padding_count {inst} {
    set count 0
    set block [ord::get_db_block]
    while {[$block findInst [$inst getName]_pad_[expr {$count + 1}]] ne "NULL"} {
        incr count
    }
    return $count
}

# Trunk taps of the design
proc trunk_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_.*_tap_\d+$} [$inst getName]]} {
            lappend taps $inst
        }
    }
    return $taps
}

# SRAM buffers of the trunk, each with the SRAM clock pin that it drives
proc trunk_sram_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_sram_} [$inst getName]] || [regexp {_pad_\d+$} [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict set buffers $inst $iterm
            }
        }
    }
    return $buffers
}

# Pad the taps towards the latest of them at both corners, and report each
# tap before and after into taps.txt in a folder
# A tap's latency is the mean latency of the registers that it clocks.
proc balance_taps {taps pad_cell update folder} {
    {*}$update
    set tap_sinks {}
    set before {}
    foreach tap $taps {
        set sinks [clock_sinks [[$tap findITerm Y] getNet]]
        dict set tap_sinks $tap $sinks
        foreach corner {slow fast} {
            dict set before $tap $corner [mean_latency $sinks clk $corner]
        }
    }
    set targets {}
    foreach corner {slow fast} {
        set latest [tcl::mathfunc::max {*}[lmap {tap latencies} $before {dict get $latencies $corner}]]
        foreach tap $taps {
            dict set targets $tap $corner $latest
        }
    }
    pad_to_targets $targets $tap_sinks clk $pad_cell $update
    file mkdir $folder
    set channel [open $folder/taps.txt w]
    puts $channel [format "%-24s %8s %12s %12s %12s %12s" tap padding "slow before" "slow after" "fast before" "fast after"]
    foreach tap $taps {
        set line [format "%-24s %8d %12.1f %12.1f %12.1f %12.1f" [$tap getName] [padding_count $tap] \
            [dict get $before $tap slow] [mean_latency [dict get $tap_sinks $tap] clk slow] \
            [dict get $before $tap fast] [mean_latency [dict get $tap_sinks $tap] clk fast]]
        puts $channel $line
        puts "tap $line"
    }
    close $channel
    return $tap_sinks
}

# Pad the SRAM buffers until each SRAM is clocked a lead in ps ahead of
# the mean latency of the registers at the fast corner
proc lead_srams {sram_buffers register_pins lead pad_cell update} {
    {*}$update
    set register_latency [mean_latency $register_pins clk fast]
    set targets {}
    set sinks {}
    dict for {buffer iterm} $sram_buffers {
        dict set targets $buffer fast [expr {$register_latency - $lead}]
        dict set sinks $buffer [list $iterm]
    }
    pad_to_targets $targets $sinks clk $pad_cell $update
}

# Clock pins of the macros on a net, taken off it and returned
proc take_macro_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    return $pins
}

# Mark the trunk buffers, whose names begin with a prefix, so that repair
# neither sizes nor removes them
proc hold_trunk {prefix value} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            $inst setDoNotTouch $value
            incr count
        }
    }
    return $count
}

# Fix the trunk buffers, whose names begin with a prefix, where they stand
proc fix_trunk {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Take out the tree builder's root buffer behind a clock net that drives
# that buffer alone, and return 1 if it did
proc bypass_root_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$buffer getName]]} {
        return 0
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 1
}

# Arrival of the clock at a pin of an instance at one corner, in ps
proc pin_arrival {inst pin_name corner} {
    clock_pin_latency [get_pins "[$inst getName]/$pin_name"] clk $corner
}

# Input pin that heads a tap's padding chain, or the tap's own input
proc chain_head {tap} {
    set pad [[ord::get_db_block] findInst [$tap getName]_pad_1]
    expr {$pad eq "NULL" ? [$tap findITerm A] : [$pad findITerm A]}
}

# Driver of the net on a pin, or an empty string
proc net_driver {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

# Hang a tap's padding chain on the net that feeds its relay, and remove
# the relay if it drives nothing else
proc promote_tap {tap} {
    set head [chain_head $tap]
    set relay [net_driver $head]
    set relay_name [$relay getName]
    set feed [[$relay findITerm A] getNet]
    $head disconnect
    $head connect $feed
    set relay_net [[$relay findITerm Y] getNet]
    if {[llength [$relay_net getITerms]] == 1} {
        [$relay findITerm A] disconnect
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
    }
    return $relay_name
}

# Taps to hang a trunk level higher, and the padding of each tap that
# brings the registers of all taps into the narrowest band of latency at
# SS, as a dict of the two lists
# A tap's latencies without padding are its figures less the measured
# delay of its chain. While the latest mean without padding stands more
# than a margin in ps after the next and hangs on a relay, the tap leaves
# the relay, which saves about the relay's own delay. A pad's delay at SS
# is the tap's measured one, or a step in ps where the tap has none. The
# padding then sets the band: for each start of the band that a tap's
# earliest register can take, every tap gets the fewest pads that put its
# earliest register in the band, and the start that gives the least spread
# from the earliest to the latest register wins, the lower on a tie. A tap
# whose gated branches run deep thus keeps its latest register in the band,
# not only its mean.
proc trim_taps {step margin} {
    set taps {}
    foreach tap [trunk_taps] {
        lassign [latency_figures [clock_sinks [[$tap findITerm Y] getNet]] clk slow] mean least most
        set count [padding_count $tap]
        set chain [expr {$count ? [pin_arrival $tap A slow] - [pin_arrival [[ord::get_db_block] findInst [$tap getName]_pad_1] A slow] : 0.0}]
        set pad [expr {$count ? $chain / $count : $step}]
        dict set taps $tap [list $mean $count [expr {$mean - $chain}] $pad [expr {$least - $chain}] [expr {$most - $chain}]]
    }

    set promoted {}
    for {set round 0} {$round < 3} {incr round} {
        set order [lsort -real -decreasing -index 1 [lmap {tap entry} $taps {list $tap [lindex $entry 2]}]]
        lassign [lindex $order 0] latest bare
        set next [lindex $order 1 1]
        set relay [net_driver [chain_head $latest]]
        if {$bare - $next <= $margin || $relay eq "" || ![string match *_relay_* [$relay getName]] || $latest in $promoted} {
            break
        }
        set saving [expr {[pin_arrival $relay Y slow] - [pin_arrival $relay A slow]}]
        lassign [dict get $taps $latest] mean count bare pad least most
        dict set taps $latest [list [expr {$mean - $saving}] $count [expr {$bare - $saving}] $pad [expr {$least - $saving}] [expr {$most - $saving}]]
        lappend promoted $latest
        puts [format "tap %s: %.1f ps without padding against %.1f ps, leaves %s (%.1f ps)" [$latest getName] $bare $next [$relay getName] $saving]
    }

    # Narrowest band
    # The band starts no later than the earliest register of the tap that
    # stands latest without padding, so that one tap at least keeps no pad:
    # a later start pads every tap, and the whole tree's latency rises for a
    # band that is hardly narrower (run 020: 95 ps later for 1 ps less).
    set latest_start [tcl::mathfunc::max {*}[lmap {tap entry} $taps {lindex $entry 4}]]
    set starts {}
    dict for {tap entry} $taps {
        lassign $entry mean count bare pad least most
        for {set pads 0} {$pads <= 12} {incr pads} {
            set start [expr {$least + $pads * $pad}]
            if {$start <= $latest_start + 1e-6} {
                lappend starts $start
            }
        }
    }
    set best {}
    foreach start [lsort -real -unique $starts] {
        set low {}
        set high {}
        set counts {}
        dict for {tap entry} $taps {
            lassign $entry mean count bare pad least most
            set pads [expr {max(0, int(ceil(($start - $least) / $pad - 1e-6)))}]
            lappend low [expr {$least + $pads * $pad}]
            lappend high [expr {$most + $pads * $pad}]
            dict set counts $tap $pads
        }
        set band [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]
        if {![llength $best] || $band < [lindex $best 0] - 1e-6} {
            set best [list $band $start $counts]
        }
    }
    lassign $best band start counts
    set changes {}
    dict for {tap entry} $taps {
        lassign $entry mean count bare pad least most
        set wanted [dict get $counts $tap]
        puts [format "tap %-24s %7.1f ps with %d pads, %7.1f ps without (%.1f to %.1f), %d wanted" [$tap getName] $mean $count $bare $least $most $wanted]
        if {$wanted != $count} {
            lappend changes [$tap getName] $wanted
        }
    }
    puts [format "tap trim: band of %.1f ps from %.1f ps, %d taps leave their relay, %d change padding" $band $start [llength $promoted] [expr {[llength $changes] / 2}]]
    return [dict create promoted [lmap tap $promoted {$tap getName}] padding $changes]
}

# Padding of each SRAM buffer that sets its SRAM a lead in ps ahead of the
# mean register latency at FF, once the taps' padding changes by a list of
# tap names and counts, as a list of buffer names and counts
# A pad's delay at FF is a step in ps. Counts round towards the larger lead.
proc trim_srams {tap_changes step lead} {
    set total 0
    set sum 0.0
    set shift 0.0
    set new_counts [dict create {*}$tap_changes]
    foreach tap [trunk_taps] {
        set sinks [clock_sinks [[$tap findITerm Y] getNet]]
        set mean [mean_latency $sinks clk fast]
        set count [llength $sinks]
        set total [expr {$total + $count}]
        set sum [expr {$sum + $mean * $count}]
        if {[dict exists $new_counts [$tap getName]]} {
            set shift [expr {$shift + ([dict get $new_counts [$tap getName]] - [padding_count $tap]) * $step * $count}]
        }
    }
    set target [expr {($sum + $shift) / $total - $lead}]
    set changes {}
    dict for {buffer iterm} [trunk_sram_buffers] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latency [clock_pin_latency $pin clk fast]
        set count [padding_count $buffer]
        set wanted [expr {max(0, $count + int(floor(($target - $latency) / $step)))}]
        puts [format "SRAM %-40s %7.1f ps with %d pads, %d wanted for %.1f ps" [$buffer getName] $latency $count $wanted $target]
        if {$wanted != $count} {
            lappend changes [$buffer getName] $wanted
        }
    }
    return $changes
}

# Hang the latest tap a trunk level higher while it stands more than a
# margin in ps after the next latest at SS on the placement's estimates,
# and return the taps moved
# A leaf tree that balances a deep gated branch can come out a level deeper
# than the others, and every other tap would then be padded to it.
proc promote_late_taps {taps margin update} {
    set moved {}
    for {set round 0} {$round < 3} {incr round} {
        {*}$update
        set latencies {}
        foreach tap $taps {
            lappend latencies [list $tap [mean_latency [clock_sinks [[$tap findITerm Y] getNet]] clk slow]]
        }
        set latencies [lsort -real -decreasing -index 1 $latencies]
        lassign [lindex $latencies 0] latest latest_latency
        set relay [net_driver [$latest findITerm A]]
        if {$latest_latency - [lindex $latencies 1 1] <= $margin || $relay eq "" || ![string match *_relay_* [$relay getName]]} {
            break
        }
        puts [format "tap %s: %.1f ps against %.1f ps, leaves %s" [$latest getName] $latest_latency [lindex $latencies 1 1] [promote_tap $latest]]
        lappend moved [$latest getName]
    }
    return $moved
}
