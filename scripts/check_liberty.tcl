# Port paths through the timing model or the netlist view

# One session a side: the block's netlist view with its parasitics, or a
# wrapper that instantiates the block as a cell of its timing model. Both
# time every port path at the model's corner, with the functional
# constraints of the views in that corner's role.
set corner $::env(LIBERTY_CHECK_CORNER)
set timing_corners [list $corner]
source [file dirname [info script]]/../flow/stages/setup.tcl
set ::env(SIGNOFF_ROLE) $corner

set side $::env(LIBERTY_CHECK_SIDE)
set folder $::env(LIBERTY_CHECK_DIR)
set views_dir $build_dir/views
file mkdir $folder

if {$side eq "block"} {
    # Netlist view, parasitics and the constraints of the views
    # Without a built tree the port budgets count from the clock at its
    # port, which is where the model's arcs count from too.
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/$design.spef
    read_sdc $views_dir/constraints.sdc
    set_propagated_clock [all_clocks]

    # Port constraints for the model's side
    # The derates stay out, because the model carries them, and so do the
    # exceptions, which name pins inside the block.
    write_sdc -digits 6 $folder/block.sdc
    set channel [open $folder/block.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept 0
    set channel [open $folder/ports.sdc w]
    foreach line [split $text \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_case_analysis) } $line]} {
            if {[string match *-reference_pin* $line]} {
                flow_error "port budget against a register pin, which the model lacks: $line"
            }
            puts $channel $line
            incr kept
        }
    }
    close $channel
    puts "wrote $kept port constraints to $folder/ports.sdc"
} elseif {$side eq "model"} {
    # Wrapper around the timing model and the abstract, with the block's
    # port constraints
    read_lef $views_dir/$design.lef
    read_liberty $::env(LIBERTY_FILE)
    read_verilog $folder/wrapper.v
    link_design ${design}_wrapper
    read_sdc $folder/ports.sdc
} else {
    flow_error "LIBERTY_CHECK_SIDE is $side, not block or model"
}

# Paths: every input but the clocks and resets into its registers, every
# register into its outputs
# The resets are asynchronous. Their bound is an exception from the port,
# which the model's side does not carry, so they are left out.
set port_paths {}
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    if {$port ni {rst_n presetn}} {
        lappend port_paths from $port
    }
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    lappend port_paths to $port
}

# Worst path through each port, late and early, at two points
# The first point is the constraints as read, with an ideal edge at the
# clock pins. The second gives the clock pins a 40 ps transition and every
# output 40 fF, so that the model's tables are read away from their first
# row and column. Each line gives the point, the slack, the arrival at the
# path's first and last point, and the path's ends.
set channel [open $folder/${side}_paths.txt w]
foreach point {ideal loaded} {
    if {$point eq "loaded"} {
        set_input_transition 40 [get_ports {clk pclk}]
        set_load 40 [all_outputs]
    }
    foreach {direction port} $port_paths {
        foreach delay {max min} {
            set found [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
            if {![llength $found]} {
                puts $channel "$point $direction $port $delay none"
                continue
            }
            set path [lindex $found 0]
            set points [get_property $path points]
            puts $channel [format "%s %s %s %s %.4f %.4f %.4f %s %s" $point $direction $port $delay [get_property $path slack] \
                [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel
puts "timed [expr {[llength $port_paths] / 2}] ports at two points at the $corner corner through the $side into $folder/${side}_paths.txt"
