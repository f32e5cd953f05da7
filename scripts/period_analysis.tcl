# Worst paths of a layout at a period

# Stage and path count
# The session loads the slow corner alone with the functional constraints
# at the period that CORE_PERIOD_PS gives, as sign-off does, and writes one
# line for the worst path to each of the worst endpoints of clk.
set stage final
if {[info exists ::env(ANALYSIS_STAGE)]} {
    set stage $::env(ANALYSIS_STAGE)
}
set path_count 4000
if {[info exists ::env(ANALYSIS_PATHS)]} {
    set path_count $::env(ANALYSIS_PATHS)
}
set timing_corners [list slow]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/stages/setup.tcl
source $script_dir/../flow/lib/timing.tcl

load_stage $stage
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    puts "note: no parasitics of $stage, wires estimated from placement"
    estimate_parasitics -placement
}
set output $::env(ANALYSIS_OUTPUT)
file mkdir [file dirname $output]
puts [format "period %s ps: setup WNS %.1f ps, TNS %.1f ps" $::env(CORE_PERIOD_PS) [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Pin facts from the database
proc pin_facts {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return [list port 0 0 0]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] ok x y
    set fanout 0
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr fanout
            }
        }
        incr fanout [llength [$net getBTerms]]
    }
    return [list $master [to_um $x] [to_um $y] $fanout]
}

proc pin_kind {master name} {
    if {$master eq "port"} {
        return port
    }
    if {[string match fakeram7_* $master]} {
        return sram
    }
    if {[regexp {^(DFF|SDF|ICG)} $master]} {
        return register
    }
    return other
}

# One line for each path
set channel [open $output w]
puts $channel [join {start end start_unit end_unit start_kind end_kind slack_ps arrival_ps skew_ps crpr_ps setup_ps cells buffers cell_delay_ps wire_delay_ps buffer_delay_ps slvt_cells lvt_delay_ps max_fanout span_um path_um units} \t]
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set written 0
foreach path $paths {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk"} {
        continue
    }
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    lassign [pin_facts $start_pin] start_master start_x start_y
    lassign [pin_facts $end_pin] end_master end_x end_y
    set cells 0
    set buffers 0
    set slvt 0
    set cell_delay 0.0
    set wire_delay 0.0
    set buffer_delay 0.0
    set lvt_delay 0.0
    set max_fanout 0
    set path_um 0.0
    set units {}
    set previous_arrival ""
    set previous_x $start_x
    set previous_y $start_y
    set previous_output 1
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lassign [pin_facts $pin] master x y fanout
        dict set units [unit_of [get_full_name $pin]] 1
        if {$master ne "port"} {
            set path_um [expr {$path_um + abs($x - $previous_x) + abs($y - $previous_y)}]
            set previous_x $x
            set previous_y $y
        }
        set is_output [expr {[get_property $pin direction] eq "output"}]
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {$is_output && !$previous_output} {
                incr cells
                set cell_delay [expr {$cell_delay + $step}]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    incr buffers
                    set buffer_delay [expr {$buffer_delay + $step}]
                }
                if {[string match *_SL $master]} {
                    incr slvt
                } elseif {[string match *_L $master]} {
                    set lvt_delay [expr {$lvt_delay + $step}]
                }
            } elseif {!$is_output} {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        if {$is_output && $fanout > $max_fanout} {
            set max_fanout $fanout
        }
        set previous_arrival $arrival
        set previous_output $is_output
    }
    set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set arrival [get_property $path arrival]
    puts $channel [join [list $start_name $end_name [unit_of $start_name] [unit_of $end_name] \
        [pin_kind $start_master $start_name] [pin_kind $end_master $end_name] \
        [format %.1f [get_property $path slack]] [format %.1f $arrival] \
        [format %.1f [expr {[$path clk_skew] * 1e12}]] [format %.1f [expr {[$path crpr] * 1e12}]] \
        [format %.1f [expr {[$path margin] * 1e12}]] \
        $cells $buffers [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $buffer_delay] \
        $slvt [format %.1f $lvt_delay] $max_fanout [format %.1f $span] [format %.1f $path_um] \
        [join [lsort [dict keys $units]] ,]] \t]
    incr written
}
close $channel
puts "wrote $written paths to $output"
