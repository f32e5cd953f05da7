# Wasp-SSE functional mode

# Units are ps and fF, as in the ASAP7 Liberty files.

# Corner of this session
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# Core clock period of the speed grade
# CORE_PERIOD_PS is 1000 for the 1.0 GHz grade and 909 for the 1.1 GHz
# grade. It has no default, so that no session times the wrong grade
# unseen. The stream port budgets keep their absolute values in both.
set core_period $::env(CORE_PERIOD_PS)

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off in normal operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift off in normal operation
set_case_analysis 0 [get_ports scan_en]

# Derates
# OCV is 5% on cells and nets at every corner. At the slow corner the late
# cell derate also carries 4% for 15 years of bias-temperature aging, on
# top of OCV as a factor (1.05 x 1.04 = 1.092), the stricter of the two
# readings of the specification's derate.
set ocv 1.05
set aging 1.04
set late_cell_derate $ocv
if {$corner_role eq "slow"} {
    set late_cell_derate [expr {$ocv * $aging}]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late $late_cell_derate -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical-only, so their delays get 10% either way, and the
# aging factor on top at the slow corner (1.10 x 1.04 = 1.144).
set sram_cells [get_lib_cells */fakeram7_*]
set sram_late_derate 1.10
if {$corner_role eq "slow"} {
    set sram_late_derate [expr {$sram_late_derate * $aging}]
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late $sram_late_derate -cell_delay $sram_cells

# Transition limits
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Stream interface on clk
set stream_inputs [get_ports {in_valid in_data[*] in_stream[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_stream[*]}]
set_input_delay {*}$at_clk -max 450 $stream_inputs
set_input_delay {*}$at_clk -min 0 $stream_inputs
set_output_delay {*}$at_clk -max 400 $stream_outputs
set_output_delay {*}$at_clk -min 0 $stream_outputs

# APB interface and interrupt on pclk
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$at_pclk -max 4500 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set_output_delay {*}$at_pclk -max 4500 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

# Scan ports, idle in this mode
# The chains only shift with scan_en high, but the first flop of each chain
# still checks its scan input and each scan_out still follows the last flop
# of its chain, so the ports keep the budgets of their clock.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max 450 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 400 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
set_input_delay {*}$at_pclk -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$at_pclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_pclk -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and pclk
# Each crossing is bounded to one clk period, without clock latency, and
# has no hold check. The toggles and levels enter two-flop synchronizers.
# The held address and data stay still from the request toggle until the
# synchronized request has been seen, at least two clk cycles, and the held
# read data and error from the acknowledge toggle until the synchronized
# acknowledge completes the access, at least two pclk cycles.

set request_sync [get_pins {u_apb_bridge/u_request_sync/stage1*/D}]
# Request toggle into clk, bounded, no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# The toggle is asynchronous to clk, so it has no hold relation
set_false_path -hold -from [get_clocks pclk] -to $request_sync

set pclk_syncs [get_pins {u_apb_bridge/u_acknowledge_sync/stage1*/D u_apb_bridge/u_ready_sync/stage1*/D u_apb_bridge/u_irq_sync/stage1*/D}]
# Acknowledge toggle, core ready and interrupt levels into pclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_syncs
# These are asynchronous to pclk, so they have no hold relation
set_false_path -hold -from [get_clocks clk] -to $pclk_syncs

set held_request [get_pins {u_apb_bridge/held_address*/CLK u_apb_bridge/held_write*/CLK}]
# Held address, write flag and write data into clk
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Captured only after the synchronized request, so no hold relation
set_false_path -hold -from $held_request -to [get_clocks clk]

set held_response [get_pins {u_apb_bridge/held_read_data*/CLK u_apb_bridge/held_error*/CLK}]
# Held read data and error into pclk
set_max_delay $core_period -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# Taken only after the synchronized acknowledge, so no hold relation
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Reset pins
# Both resets are asynchronous and reach only the first stages of their
# reset synchronizers while test_mode is low. Each is given to its own
# clock at no delay, so that the bound below applies.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound the asynchronous resets to one clk period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
