# Clock gate of each register of a stage, for the power analysis
# Each register's clock pin is traced up through the tree's buffers and
# inverters to the first clock gate, or to the clock port. The table goes
# to clock_gating.tsv in the stage's folder.

set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl
source $flow_root/lib/timing.tcl
load_stage $stage

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {open -}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$driver getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list other [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {open -}
}

set channel [open $build_dir/$stage/clock_gating.tsv w]
puts $channel [join {register unit kind root} \t]
set counts {gate 0 port 0 other 0 open 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [string match *spare* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        flow_error "register [$inst getName] has no CLK pin"
    }
    lassign [clock_root $clock] kind root
    dict incr counts $kind
    puts $channel [join [list [$inst getName] [unit_of [$inst getName]] $kind $root] \t]
}
close $channel
puts "clock gating: [dict get $counts gate] registers behind a gate, [dict get $counts port] on the free clocks, [dict get $counts other] behind other cells, [dict get $counts open] open"
