# Wasp-SSE release 1.1 ECO: interrupt on corrected errors

set timing_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_root/lib/timing.tcl
source $flow_root/lib/route.tcl
source $flow_root/eco/cone.tcl

# New register and the register that it follows in its scan chain
set chain_neighbours {
    u_csr/irq_enable_single u_csr/irq_enable
}

# Start from the release 1.0 final layout and its parasitics
set start_dir $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)
set eco_dir $build_dir/final
file mkdir $eco_dir
read_db $start_dir/$design.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $tree_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets [clock_trunk_nets]
run_hook trunk_nets
read_spef $start_dir/$design.spef
report_timing_summary $eco_dir/before
report_hold_summary $eco_dir/before

# Cone of the change
# The new netlist is taken on in a trial and undone, and only the changed
# registers' cones are copied back from it.
set block [ord::get_db_block]
set before [connection_snapshot]
set start_cells [dict keys $before]
set start_location {}
foreach inst [$block getInsts] {
    dict set start_location [$inst getName] [$inst getLocation]
}
run_hook netlist_update
set delta [functional_delta $before $eco_after]
set drivers_before [snapshot_drivers $before]
set drivers_after [snapshot_drivers $eco_after]
set channel [open $eco_dir/delta.txt w]
foreach key {changed new_registers} {
    puts $channel "$key: [dict get $delta $key]"
}
dict for {inst record} [dict get $delta cells] {
    puts $channel "new cell: $inst [dict get $record master] [dict get $record pins]"
}
dict for {inst pins} [dict get $delta rewired] {
    puts $channel "rewired: $inst $pins"
}
close $channel
puts "changed registers: [dict get $delta changed]"
puts "new registers: [dict get $delta new_registers]"
puts "new cells: [dict size [dict get $delta cells]], start cells rewired: [dict size [dict get $delta rewired]]"

# Edits from here on are followed by the global router
global_route -start_incremental

# Net of the start design for a net of the updated one
# A net that a start cell drives keeps that cell's net, a net of a new cell
# or register gets a new net, and a port's net keeps its name.
set new_nets {}
proc start_net {name} {
    global drivers_after before delta new_nets
    if {[dict exists $drivers_after $name]} {
        lassign [dict get $drivers_after $name] driver pin
        if {[dict exists $before $driver] && ![dict exists $delta cells $driver]} {
            return [net_of [dict get $before $driver pins $pin]]
        }
        if {![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create [ord::get_db_block] "corrected_irq_net_[dict size $new_nets]"]
        }
        return [dict get $new_nets $name]
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        flow_error "net $name of the new netlist has no driver and no match"
    }
    return $net
}

# Add the new cells
set db [ord::get_db]
set added {}
dict for {name record} [dict get $delta cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $record master]] "corrected_irq_cell_[llength $added]"]
    dict for {pin net} [dict get $record pins] {
        [$inst findITerm $pin] connect [start_net $net]
    }
    lappend added [$inst getName]
}

# Add the new registers as scan flops
# Each takes the clock net and scan enable of the register before it in
# the chain, and goes into the chain right after it. The new flop's name
# is that of the new netlist, so that it pairs with it.
source $flow_root/wasp_sse/scan.tcl
foreach name [dict get $delta new_registers] {
    set register [register_bit $name]
    if {![dict exists $chain_neighbours $register]} {
        flow_error "new register $name has no place in a scan chain"
    }
    set previous ""
    foreach inst [$block getInsts] {
        if {[register_bit [$inst getName]] eq [dict get $chain_neighbours $register]} {
            set previous $inst
        }
    }
    if {$previous eq ""} {
        flow_error "register [dict get $chain_neighbours $register] is not in the start design"
    }
    set record [dict get $eco_after $name]
    set root [clock_root [snapshot_net $eco_after $name CLK] $eco_after]
    set previous_root [clock_root [snapshot_net $eco_after [$previous getName] CLK] $eco_after]
    if {$root ne $previous_root} {
        flow_error "new register $name is clocked from $root, and [$previous getName] from $previous_root"
    }
    set master [$db findMaster [dict get $scan_swaps [dict get $record master]]]
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {D QN} {
        [$flop findITerm $pin] connect [start_net [dict get $record pins $pin]]
    }
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$previous findITerm $pin] getNet]
    }

    # Insert the flop between the previous one and the next link of the
    # chain, which is the load on the previous flop's output that leads
    # through buffers and inverters to scan inputs alone
    set previous_output [[$previous findITerm QN] getNet]
    set scan_loads [lmap iterm [$previous_output getITerms] {
        expr {[$iterm isInputSignal] && [scan_link $iterm] ? $iterm : [continue]}
    }]
    if {[llength $scan_loads] != 1} {
        flow_error "the chain link after [$previous getName] has [llength $scan_loads] scan loads"
    }
    set next [lindex $scan_loads 0]
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $previous_output
    puts "scan: [$flop getName] after [$previous getName], before [[$next getInst] getName]/[[$next getMTerm] getName]"
    lappend added $name
}

# Move the changed registers to their new data nets
set old_drivers {}
foreach name [dict get $delta changed] {
    set iterm [[$block findInst $name] findITerm D]
    set old_net [$iterm getNet]
    lappend old_drivers [lindex [dict get $drivers_before [$old_net getName]] 0]
    $iterm disconnect
    $iterm connect [start_net [snapshot_net $eco_after $name D]]
}

# Move the rewired inputs of start gates to their new nets
dict for {name pins} [dict get $delta rewired] {
    set inst [$block findInst $name]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL" && [dict exists $drivers_before [$old_net getName]]} {
            lappend old_drivers [lindex [dict get $drivers_before [$old_net getName]] 0]
        }
        $iterm disconnect
        $iterm connect [start_net $net]
    }
}

# Sweep the gates that now drive nothing
set removed [sweep_dead_cells $old_drivers]
puts "added [llength $added] cells: $added"
puts "removed [llength $removed] cells: $removed"
global_connect

# Place the new cells next to their loads
# Every start cell stays locked until repair is done, so only the new cells
# move, into the sites of the fill cells that they replace.
set start_set {}
foreach name $start_cells {
    dict set start_set $name 1
}
set start_status [lock_start_cells $start_set]
set fill_removed [place_new_cells $start_set]
puts "placed the new cells in the sites of $fill_removed fill cells"

# Legalization leaves estimated parasitics, so the extracted ones of the
# start nets are read again
read_spef $start_dir/$design.spef

# Repair what the change breaks
# Setup, hold, slew and load are repaired where they fail, with the hold
# margin of the flow's routed repair rounds. The start cells keep their
# size, and new nets are timed on estimates, the others on their extracted
# wires.
set hold_margin 3
foreach inst [$block getInsts] {
    if {[dict exists $start_set [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
unset_case_analysis [get_ports $test_ports]
set slew_failures [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports $test_ports]
if {$slew_failures > 0} {
    repair_design_with_test_ports $test_ports 0
}
repair_timing -setup {*}$setup_tool_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
incr fill_removed [place_new_cells $start_set]
read_spef $start_dir/$design.spef
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_set [$inst getName]] ? [continue] : $inst}}]
puts "placed [llength $new_cells] new cells in the sites of $fill_removed fill cells"

unlock_start_cells $start_status

# No start cell may have moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_set $name] && [dict get $start_location $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    flow_error "start cells moved: $moved"
}

# Nets whose pins changed lose their wires and are routed again
proc net_pins {snapshot} {
    set pins {}
    dict for {inst record} $snapshot {
        dict for {pin net} [dict get $record pins] {
            dict lappend pins $net $inst/$pin
        }
    }
    return $pins
}
set pins_before [net_pins $before]
set pins_after [net_pins [connection_snapshot]]
set changed_nets {}
dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] || [lsort [dict get $pins_before $net]] ne [lsort $pins]} {
        lappend changed_nets $net
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [llength $changed_nets]"
global_route -end_incremental
global_connect

# Detailed route of the changed nets
detailed_route -output_drc $eco_dir/violations.rpt -verbose 1
reroute_trunk_layers $eco_dir $eco_dir/violations.rpt
puts "router violations after the ECO: [count_violations $eco_dir/violations.rpt]"
check_antennas -report_file $eco_dir/antenna.txt

# Fill the freed sites again
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies [list $power_net $ground_net]

# Record of the change
set resized {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $before $name master]} {
        lappend resized $name
    }
}
set channel [open $eco_dir/changes.txt w]
puts $channel "cells added: [llength $new_cells]"
puts $channel "cells removed: [llength $removed]"
puts $channel "fill cells replaced: $fill_removed"
puts $channel "cells resized: [llength $resized]"
puts $channel "nets routed again: [llength $changed_nets]"
foreach inst $new_cells {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $channel "removed $name [dict get $before $name master]"
}
foreach name $resized {
    puts $channel "resized $name [dict get $before $name master] [[[$block findInst $name] getMaster] getName]"
}
close $channel

# Database, DEF and netlist, before any extraction
write_verilog $eco_dir/$design.v
save_stage final
