# Wasp-SSE layout setup

set design wasp_sse
set flow_root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)

source $flow_root/lib/checks.tcl
source $flow_root/lib/stage.tcl

# Threads
set_thread_count $::env(FLOW_THREADS)

# Technology, cells and SRAM abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Slow-corner timing views
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Cells the layout steps may not add
# The HB delay cells and the small xp sizes stay barred as in the kit. Scan
# flops come only from the swap, clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Layers
set signal_layers M1-M7
set clock_layers M5-M6

# Power nets
set power_net VDD
set ground_net VSS
