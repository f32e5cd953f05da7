# Clock-path slew of one mode at one corner against the SDC's limit
#
# The constraints set a transition limit on clock paths apart from the
# design-wide one (set_max_transition -clock_path). This check walks the
# clock network from each clock's source through buffers, inverters and
# clock gates to the registers' and SRAMs' clock pins, and holds the slew
# at every pin of every net on the way, driver and loads, at this corner
# to that limit. A pin over it fails the check; a missing limit, SPEF or
# clock source fails it too.
#
# Environment: TIMING_CORNER (slow, typical or fast), FLOW_SDC (the mode's
# constraints), CLOCK_SLEW_REPORT (the report file), TIMING_STAGE (final
# unless given), CLOCK_SLEW_SPEF (parasitics other than the stage's own,
# such as sign-off's extraction) and CLOCK_SLEW_DOWNSIZE (the check's own
# bad case: most_loaded_leaf).

set corner $::env(TIMING_CORNER)
set stage final
if {[info exists ::env(TIMING_STAGE)]} {
    set stage $::env(TIMING_STAGE)
}
set timing_corners [list $corner]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl

load_stage $stage
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set sdc $::env(FLOW_SDC)
set mode [file rootname [file tail $sdc]]

# The limit as the constraints give it, in ps
set channel [open $sdc]
set limits [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$} [read $channel]]
close $channel
if {[llength $limits] != 2} {
    flow_error "clock slew: $sdc must set one set_max_transition -clock_path on all clocks, found [expr {[llength $limits] / 2}]"
}
set limit [lindex $limits 1]

# The check's own bad case swaps the leaf clock buffer with the most loads
# for the smallest buffer before timing
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SLEW_DOWNSIZE)]} {
    if {$::env(CLOCK_SLEW_DOWNSIZE) ne "most_loaded_leaf"} {
        flow_error "clock slew: unknown bad case $::env(CLOCK_SLEW_DOWNSIZE)"
    }
    set chosen ""
    set most 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
        if {$loads > $most} {
            set most $loads
            set chosen $inst
        }
    }
    if {$chosen eq ""} {
        flow_error "clock slew: no leaf clock buffer to swap"
    }
    $chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    puts "clock slew: bad case, [$chosen getName] is now BUFx2_ASAP7_75t_L, [expr {$most - 1}] loads"
}

read_sdc $sdc
source $platform/setRC.tcl
set spef $build_dir/$stage/$design.spef
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
    set spef $::env(CLOCK_SLEW_SPEF)
}
if {![file exists $spef]} {
    flow_error "no parasitics of $stage: $spef"
}
read_spef $spef

# Clock network: every net from a clock source through the cells that pass
# the clock on (buffers, inverters, clock gates) to the sinks
proc passes_clock {master} {
    return [regexp {^(BUF|INV|HB|ICG)} [$master getName]]
}
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
if {![llength $sources]} {
    flow_error "clock slew: the constraints define no clock"
}
set pending {}
foreach name $sources {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_error "clock slew: clock source $name is no connected port"
    }
    lappend pending [$bterm getNet]
}
set seen {}
set pins {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || ![passes_clock [$inst getMaster]]} {
            continue
        }
        # Only a clock gate's clock input passes the clock on
        set pin_name [[$iterm getMTerm] getName]
        if {[string match ICG* [[$inst getMaster] getName]] && $pin_name ne "CLK"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Slew at each pin, the worse of rise and fall
set over {}
set worst 0.0
set worst_pin ""
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        flow_error "clock slew: the timer has no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        flow_error "clock slew: no slew at $name"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}
set over [lsort -real -decreasing -index 1 $over]

set report $::env(CLOCK_SLEW_REPORT)
set channel [open $report w]
puts $channel "# Clock-path slew, mode $mode, corner $corner, stage $stage, parasitics $spef: [llength $pins] pins on [dict size $seen] nets, limit $limit ps"
puts $channel [format "# worst %.2f ps at %s" $worst $worst_pin]
foreach item $over {
    puts $channel [format "FAIL %s %.2f ps (at most %s)" {*}$item $limit]
}
close $channel
set summary [format "clock slew %s %s: %d pins on %d nets, worst %.2f ps at %s, %d over %s ps" $mode $corner [llength $pins] [dict size $seen] $worst $worst_pin [llength $over] $limit]
puts $summary
foreach item [lrange $over 0 4] {
    puts [format "clock slew over: %s %.2f ps" {*}$item]
}
if {[llength $over]} {
    flow_error "clock slew: [llength $over] pins over the limit of $limit ps in mode $mode at $corner"
}
