# Layout setup

set flow_root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)

source $flow_root/lib/checks.tcl
source $flow_root/lib/stage.tcl
source $flow_root/lib/hooks.tcl

# Product settings
# FLOW_PRODUCT names the product whose design, outline, columns, pins,
# clock trunk and spares the stages build.
source $flow_root/products/$::env(FLOW_PRODUCT).tcl

# Threads
set_thread_count $::env(FLOW_THREADS)

# Technology, cells and SRAM abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Timing views
# Placement times the slow corner alone. A stage that repairs hold sets
# timing_corners to slow and fast before it sources this file, and a check
# may time the typical corner. The SRAM
# views are typical-only and serve both corners.
if {![info exists timing_corners]} {
    set timing_corners slow
}
set corner_suffix {slow SS fast FF typical TT}
set cell_groups {INVBUF_LVT_%s_nldm_220122 SIMPLE_LVT_%s_nldm_211120 AO_LVT_%s_nldm_211120 OA_LVT_%s_nldm_211120 INVBUF_SLVT_%s_nldm_220122 SIMPLE_SLVT_%s_nldm_211120 AO_SLVT_%s_nldm_211120 OA_SLVT_%s_nldm_211120}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set suffix [dict get $corner_suffix $corner]
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach group $cell_groups {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_[format $group $suffix].lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib
    read_liberty {*}$corner_option $lib_dir/fakeram7_2048x39.lib
    read_liberty {*}$corner_option $lib_dir/fakeram7_256x256.lib
}

# Cells the layout steps may not add
# The HB delay cells and the small xp sizes stay barred as in the kit. Scan
# flops come only from the swap, clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# From the clock tree on, the clock gates of the RTL may take a larger
# size, so that each drives its own tree within the slew limit. No step
# adds a clock gate.
set tree_dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells ICG*]

# Layers
# Signals route on M2 to M7, with M1 for pin access alone. Clock nets
# above the last buffer level route on M5 and M6.
set signal_layers M2-M7
set clock_layers M5-M6

# Clock tree
# Padding buffers balance the taps of the trunk. The SRAM clock pins are
# clocked 60 ps ahead of the mean register latency at the fast corner: the
# SRAM's input hold is 50 ps, and the OCV derates take about 15 ps more off
# the register that drives the pin, which its clock-to-output of about
# 25 ps covers in part.
set clock_pad_cell BUFx2_ASAP7_75t_L
set sram_lead 60.0

# Filler cells of both flavours, largest first
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Test ports, held at 0 by case analysis in the functional constraints
set test_ports {scan_en test_mode}

# Power nets
set power_net VDD
set ground_net VSS

# Options of the tools' own, set by the settings hook
set cts_tool_args {}
set hold_tool_args {}
run_hook settings
