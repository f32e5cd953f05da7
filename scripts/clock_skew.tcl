# Clock skew and insertion delay at one corner

# Corner and stage
# The session loads one corner alone, as sign-off does, and gives the
# constraints that corner's role, so the aging derate applies at the slow
# corner only. A stage with a SPEF is timed on it, any other on the
# placement's estimates.
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
set timing_corners [list $corner]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl
source $flow_root/lib/clock.tcl
source $script_dir/clock_report.tcl

load_stage $stage
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set scene [[lindex [sta::scenes] 0] name]
set block [ord::get_db_block]

# Driver chain of a clock pin
# The cells that pass the clock on, from the one that drives the pin up to
# the one at the clock port. Chains are kept by net, since many pins share
# them.
proc clock_chain {iterm} {
    global chain_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set name [$net getName]
    if {[info exists chain_of_net($name)]} {
        return $chain_of_net($name)
    }
    set chain {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            set chain [list $driver]
            if {$input ne "NULL"} {
                lappend chain {*}[clock_chain $input]
            }
            break
        }
    }
    set chain_of_net($name) $chain
    return $chain
}

# Latency of a pin given by instance and pin name
proc pin_latency {inst_name pin_name} {
    global scene
    set pin [get_pins -quiet "$inst_name/$pin_name"]
    if {![llength $pin]} {
        return ""
    }
    clock_pin_latency $pin clk $scene
}

# Branch of a register: its trunk tap, clock gate, leaf levels and the
# arrival at the tap's input
proc register_branch {chain} {
    set tap ""
    set gate ""
    set leaf_levels 0
    foreach inst $chain {
        set name [$inst getName]
        if {[regexp {^clock_.*_tap_\d+$} $name]} {
            set tap $name
            break
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $name
        }
        incr leaf_levels
    }
    list $tap $gate $leaf_levels
}

puts "clock skew at $corner on $stage, parasitics $parasitics"

# Registers of clk
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        lappend registers [list $pin $inst]
    }
}
puts "timing [llength $registers] register clock pins"

set tap_arrival {}
set records {}
foreach entry $registers {
    lassign $entry pin inst
    set latency [clock_pin_latency $pin clk $scene]
    if {$latency eq ""} {
        continue
    }
    set chain [clock_chain [$inst findITerm CLK]]
    lassign [register_branch $chain] tap gate leaf_levels
    if {$tap ne "" && ![dict exists $tap_arrival $tap]} {
        dict set tap_arrival $tap [pin_latency $tap A]
    }
    lappend records [list [$inst getName] $latency $tap $gate $leaf_levels [llength $chain]]
}

# SRAM clock pins
set sram_records {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set latency [pin_latency [$inst getName] clk]
    if {$latency ne ""} {
        set chain [clock_chain [$inst findITerm clk]]
        lappend sram_records [list [$inst getName] $latency [[lindex $chain 0] getName] [llength $chain]]
    }
}

# Summary
set output_file $build_dir/$stage/skew_$corner.txt
set channel [open $output_file w]
puts $channel "Clock skew and insertion delay of clk at $corner, stage $stage, parasitics $parasitics"
puts $channel "A latency is the mean of a pin's early and late arrival, with the derates of the constraints."
puts $channel ""
puts $channel [format "%-10s %6s %9s %9s %9s %9s" sinks count "least ps" "mean ps" "most ps" "skew ps"]
lassign [spread [lmap record $records {lindex $record 1}]] count least mean most
set register_mean $mean
set line [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" registers $count $least $mean $most [expr {$most - $least}]]
puts $channel $line
puts "clock $line"
lassign [spread [lmap record $sram_records {lindex $record 1}]] count least mean most
set line [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" srams $count $least $mean $most [expr {$most - $least}]]
puts $channel $line
puts "clock $line"
set line [format "SRAM clock ahead of the registers by %.1f ps" [expr {$register_mean - $mean}]]
puts $channel $line
puts "clock $line"

# Branches by tap
# The trunk part is the arrival at the tap's input, the leaf part what
# the tap and its leaf tree add on top.
puts $channel ""
puts $channel "Branches by trunk tap"
puts $channel [format "%-22s %7s %9s %9s %9s %9s %9s %9s" tap padding registers "trunk ps" "least ps" "mean ps" "most ps" "spread ps"]
set tap_rows {}
foreach tap [lsort -dictionary [dict keys $tap_arrival]] {
    set latencies {}
    foreach record $records {
        if {[lindex $record 2] eq $tap} {
            lappend latencies [lindex $record 1]
        }
    }
    lassign [spread $latencies] count least mean most
    set padding [padding_count [$block findInst $tap]]
    lappend tap_rows [list $tap $mean]
    puts $channel [format "%-22s %7d %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $tap $padding $count [dict get $tap_arrival $tap] $least $mean $most [expr {$most - $least}]]
}
set tap_means [lmap row $tap_rows {lindex $row 1}]
puts $channel [format "Spread of the tap means: %.1f ps" [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]]

# Registers by leaf depth, gated apart
puts $channel ""
puts $channel "Registers by leaf levels below the tap, through a clock gate or not"
puts $channel [format "%-8s %7s %9s %9s %9s %9s" kind levels registers "least ps" "mean ps" "most ps"]
set groups {}
foreach record $records {
    lassign $record name latency tap gate leaf_levels
    dict lappend groups [list [expr {$gate eq "" ? "free" : "gated"}] $leaf_levels] $latency
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $groups]]] {
    lassign [spread [dict get $groups $key]] count least mean most
    puts $channel [format "%-8s %7d %9d %9.1f %9.1f %9.1f" {*}$key $count $least $mean $most]
}

# Earliest and latest registers
puts $channel ""
puts $channel "Earliest and latest registers"
puts $channel [format "%-9s %9s %9s  %-22s %-6s %s" latency "trunk ps" "leaf ps" tap levels "register, clock gate"]
set sorted [lsort -real -index 1 $records]
foreach record [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
    lassign $record name latency tap gate leaf_levels
    set trunk [expr {$tap eq "" ? 0.0 : [dict get $tap_arrival $tap]}]
    puts $channel [format "%9.1f %9.1f %9.1f  %-22s %-6d %s %s" $latency $trunk [expr {$latency - $trunk}] $tap $leaf_levels $name $gate]
}

# SRAM clock pins
puts $channel ""
puts $channel "SRAM clock pins"
puts $channel [format "%-9s %6s  %-36s %s" latency levels driver macro]
foreach record [lsort -real -index 1 $sram_records] {
    lassign $record name latency driver levels
    puts $channel [format "%9.1f %6d  %-36s %s" $latency $levels $driver $name]
}
close $channel
puts "wrote $output_file"
