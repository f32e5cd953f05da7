# Worst paths through the cells that an ECO added or took from the spares

# Corner and stage
# One corner a session, as in the mode timing script. The cells come from
# the changes.txt that the ECO stage wrote beside its database, as added
# cells or used spares.
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
    set corner $::env(TIMING_CORNER)
}
set timing_corners [list $corner]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../stages/setup.tcl

load_stage final
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef

# Output pins of the added cells
set channel [open $build_dir/final/changes.txt]
set pins {}
foreach line [split [read $channel] \n] {
    if {[regexp {^(?:added|used) (\S+) (\S+)$} $line -> name master]} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            flow_error "cell $name is not in the final database"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} {
                    flow_error "no timing pin for $name"
                }
                lappend pins $pin
            }
        }
    }
}
close $channel
if {![llength $pins]} {
    flow_error "no added or used cell in changes.txt"
}

# Worst setup and hold through any of them
set report $build_dir/final/new_logic_$corner.txt
set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
puts [format "new logic %s: %d output pins, setup WNS %.1f ps, hold WNS %.1f ps" $corner [llength $pins] $setup $hold]
report_checks -through $pins -path_delay max -format full_clock_expanded > $report
report_checks -through $pins -path_delay min -format full_clock_expanded >> $report
