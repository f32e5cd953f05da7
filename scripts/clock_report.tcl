# Clock tree figures

# Latency of a clock pin at one corner, midway between its early and late
# arrival, or an empty string if the clock does not reach it
proc clock_pin_latency {pin clock_name corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Count, least, mean and largest of a list of numbers
proc spread {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# Insertion delay and skew of each clock at each corner, for the registers
# and for the SRAM clock pins apart, and the largest clock pin slew, into
# clock.txt in a folder
# A register is an edge-triggered cell that is not a macro. Clock gates are
# left out, because their latch is level-sensitive.
proc report_clock_figures {folder} {
    file mkdir $folder
    set channel [open $folder/clock.txt w]
    set corners [lmap scene [sta::scenes] {$scene name}]
    puts $channel [format "%-6s %-6s %-10s %6s %9s %9s %9s %9s %10s" clock corner sinks count "least ps" "mean ps" "most ps" "skew ps" "slew ps"]
    foreach clock {clk pclk} {
        set registers {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                lappend registers $pin
            }
        }
        set srams {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set pin [get_pins -quiet [$inst getName]/clk]
                if {[llength $pin] && [clock_pin_latency $pin $clock [lindex $corners 0]] ne ""} {
                    lappend srams $pin
                }
            }
        }
        foreach corner $corners {
            set means {}
            foreach kind {registers srams} {
                set latencies {}
                set worst_slew 0.0
                foreach pin [set $kind] {
                    set latency [clock_pin_latency $pin $clock $corner]
                    if {$latency ne ""} {
                        lappend latencies $latency
                    }
                    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
                }
                lassign [spread $latencies] count least mean most
                if {!$count} {
                    continue
                }
                dict set means $kind $mean
                set line [format "%-6s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f %10.1f" $clock $corner $kind $count $least $mean $most [expr {$most - $least}] $worst_slew]
                puts $channel $line
                puts "clock $line"
            }
            if {[dict exists $means srams]} {
                set lead [expr {[dict get $means registers] - [dict get $means srams]}]
                set line [format "%-6s %-6s SRAM clock ahead of the registers by %.1f ps" $clock $corner $lead]
                puts $channel $line
                puts "clock $line"
            }
        }
    }
    close $channel
}
