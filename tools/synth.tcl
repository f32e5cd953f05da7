# Wasp-SSE synthesis

# Arguments: output folder, constraints, thread count, then the RTL files
# The product gives its top module and defines in SYNTH_TOP and
# SYNTH_DEFINES.
lassign $argv out_dir sdc_file thread_count
set top $::env(SYNTH_TOP)
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $thread_count

# Slow-corner libraries
# LVT is the main flavour and SLVT serves the late paths. The flops come
# from LVT alone. The SRAM views go last because the first file sets the
# time unit.
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Wire estimate from the layers and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Barred cells
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed
# by the flow and the RTL. Negative-edge flops, latches and flops with an
# asynchronous set or clear have no use here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Price of the SLVT twins and the share of the period to aim at
# The leakier twin counts as this much larger, which holds SLVT under 28%
# of the cells. At 909 ps the placed layout came out later than this
# estimate on the lane adders, by up to 128 ps before repair and 53 ps
# after it, most of it in the slew buffers that placement adds. Synthesis
# therefore aims at 94% of the period.
set_layout_estimate -figures {leak_price 0.12 aim 0.94}

# Floorplan of the first pass, where the flow gives one
# Its die, pins, macros and unit regions give the wires that layout will
# see: the rough placement is made in it, drivers are sized for the wires
# and trees part their loads by place.
if {[info exists ::env(SYNTH_FLOORPLAN)] && $::env(SYNTH_FLOORPLAN) ne ""} {
    read_def $::env(SYNTH_FLOORPLAN)
}

# Design
set define_options {}
foreach name $::env(SYNTH_DEFINES) {
    lappend define_options -define $name
}
read_rtl -top $top {*}$define_options {*}$rtl_files

# Units stay modules, so the floorplan finds each cell's unit by its name
set_keep_hierarchy -all -across

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
