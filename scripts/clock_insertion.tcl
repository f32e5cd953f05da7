# Clock insertion delay at the clock pins

# One corner a session, with the constraints of the views, whose derates
# follow the corner. The clock pins see an ideal edge, since the views
# leave the drivers to the SoC.
set corner $::env(CLOCK_CORNER)
set timing_corners $corner
source [file dirname [info script]]/../flow/stages/setup.tcl

load_stage final
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Earliest and latest arrival of a rising clock edge at each sink
# Registers and the SRAM clock pins are counted apart, because the SRAMs
# are clocked early on purpose.
proc insertion {clock} {
    set found {registers {} srams {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            continue
        }
        set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "srams" : "registers"}]
        dict lappend found $kind [list $early $late]
    }
    return $found
}

set folder $::env(CLOCK_INSERTION_DIR)
file mkdir $folder
set channel [open $folder/$corner.txt w]
puts $channel [format "%-6s %-6s %-10s %6s %9s %9s %9s" clock corner sinks count "min ps" "mean ps" "max ps"]
foreach clock {clk pclk} {
    dict for {kind pairs} [insertion $clock] {
        if {![llength $pairs]} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] / [llength $pairs]}]
        set line [format "%-6s %-6s %-10s %6d %9.1f %9.1f %9.1f" $clock $corner $kind [llength $pairs] $earliest $mean $latest]
        puts $channel $line
        puts "insertion $line"
    }
}
close $channel
