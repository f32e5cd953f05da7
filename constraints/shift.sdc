# Wasp-SSE scan shift and capture mode

# Units are ps and fF, as in the ASAP7 Liberty files.

# Corner of this session
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# Clocks
# The tester runs both clocks at 100 MHz with their rising edges together
# while the chains shift, and pulses one clock alone in each capture cycle.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode on, which passes the resets straight through
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so this mode times both shift (every flop takes its
# scan input, every clock gate is open) and capture (every register takes
# its functional input behind its own clock gate), and scan_en's change
# between them at every scan flop and clock gate.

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

# Ports on clk
# Chains 0 to 14, the stream and the core reset, which the reset
# synchronizers pass straight through in test mode.
set clk_inputs [get_ports {in_valid in_data[*] in_stream[*] out_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {in_ready out_valid out_data[*] out_stream[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max 4500 $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max 4500 $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# Ports on pclk
# Chain 15, APB, the interrupt and the APB reset.
set pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[15]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr irq scan_out[15]}]
set_input_delay {*}$at_pclk -max 4500 $pclk_inputs
set_input_delay {*}$at_pclk -min 0 $pclk_inputs
set_output_delay {*}$at_pclk -max 4500 $pclk_outputs
set_output_delay {*}$at_pclk -min 0 $pclk_outputs

# Test controls
# scan_en changes only after a rising edge of clk, within the port budget.
# test_mode, held by case analysis above, still gets the same budget.
set_input_delay {*}$at_clk -max 4500 [get_ports {test_mode scan_en}]
set_input_delay {*}$at_clk -min 0 [get_ports {test_mode scan_en}]

# Crossings between clk and pclk
# The crossings stay asynchronous in this mode too. No chain crosses
# clocks, and each capture cycle pulses one clock alone, so a crossing's
# source is still while its destination captures. Each is bounded to
# 1000 ps, the functional clk period of the 1.0 GHz grade, without clock
# latency, and has no hold check. The toggles and levels enter two-flop
# synchronizers. The held address and data stay still from the request
# toggle until the synchronized request has been seen, and the held read
# data and error from the acknowledge toggle until the synchronized
# acknowledge completes the access.

set request_sync [get_pins {u_apb_bridge/u_request_sync/stage1*/D}]
# Request toggle into clk, bounded, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# The toggle is asynchronous to clk, so it has no hold relation
set_false_path -hold -from [get_clocks pclk] -to $request_sync

set pclk_syncs [get_pins {u_apb_bridge/u_acknowledge_sync/stage1*/D u_apb_bridge/u_ready_sync/stage1*/D u_apb_bridge/u_irq_sync/stage1*/D}]
# Acknowledge toggle, core ready and interrupt levels into pclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $pclk_syncs
# These are asynchronous to pclk, so they have no hold relation
set_false_path -hold -from [get_clocks clk] -to $pclk_syncs

set held_request [get_pins {u_apb_bridge/held_address*/CLK u_apb_bridge/held_write*/CLK}]
# Held address, write flag and write data into clk
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Captured only after the synchronized request, so no hold relation
set_false_path -hold -from $held_request -to [get_clocks clk]

set held_response [get_pins {u_apb_bridge/held_read_data*/CLK u_apb_bridge/held_error*/CLK}]
# Held read data and error into pclk
set_max_delay 1000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# Taken only after the synchronized acknowledge, so no hold relation
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Resets in shift and capture
# While test_mode is high the reset synchronizers pass the pins straight
# through to the registers, and the tester holds both resets high through
# shift and capture. Each reset is bounded to one shift period and has no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets do not change during shift or capture, so they have no hold
# relation
set_false_path -hold -from [get_ports {rst_n presetn}]
