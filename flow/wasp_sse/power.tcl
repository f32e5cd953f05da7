# Wasp-SSE static IR drop

# Typical corner, as sign-off measures power
set timing_corners typical
source [file dirname [info script]]/setup.tcl

load_stage final
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set folder $build_dir/power
file mkdir $folder

# Resistance of the top straps
# The platform gives M8 and M9 no resistance, which stops the drop
# analysis, so they take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power of the cells and the SRAMs
# The cells switch at an activity of 0.1 a clock cycle. Each SRAM draws
# the power that the specification's limits give it.
set_power_activity -global -activity 0.1
set sram_power {fakeram7_2048x39 3.0e-3 fakeram7_256x256 5.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
    }
}
report_power > $folder/power.txt

# Feed points on the M9 supply pins
# The SoC feeds each M9 strap of the block at points 50 um apart along it,
# from 20 um above the south edge of the core. Each point is the width of
# the strap.
set supply_volts {VDD 0.7 VSS 0.0}
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set channel [open $folder/$net_name.sources.csv w]
    set count 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
                    continue
                }
                set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set width [to_um [$box getDX]]
                for {set y [expr {[to_um [$box yMin]] + 20.0}]} {$y < [to_um [$box yMax]]} {set y [expr {$y + 50.0}]} {
                    puts $channel [format "%.3f, %.3f, %.3f, %.2f" $x $y $width [dict get $supply_volts $net_name]]
                    incr count
                }
            }
        }
    }
    close $channel
    puts "$net_name: $count feed points"
}

# Drop on each rail
set channel [open $folder/ir.txt w]
foreach net_name {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net_name -vsrc $folder/$net_name.sources.csv -voltage_file $folder/$net_name.voltage.csv}
    puts $text
    puts $channel "$net_name fed at points 50 um apart on its M9 pins"
    puts $channel $text
}
close $channel
