# Functional mode (ps, fF)

# Clocks
set core_period 888.9
set register_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the synchronized resets, as in normal operation.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Frame input. The top-level ECO raises this budget and the pass-through
# output's, and the base is also timed at those values (scripts/port_margin.tcl).
if {![info exists ::frame_input_budget]} {
  set ::frame_input_budget 355
}
set frame_inputs [get_ports {frame_data* frame_valid frame_sof frame_sol}]
set_input_delay {*}$core_clock -max $::frame_input_budget $frame_inputs
set_input_delay {*}$core_clock -min 0 $frame_inputs
set_output_delay {*}$core_clock -max 355 [get_ports frame_ready]
set_output_delay {*}$core_clock -min 0 [get_ports frame_ready]

# Results
set_output_delay {*}$core_clock -max 355 [get_ports {result_data* result_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {result_data* result_valid}]
set_input_delay {*}$core_clock -max 355 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]

# Pass-through
set_input_delay {*}$core_clock -max 355 [get_ports pt_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports pt_in_*]
if {![info exists ::pass_through_output_budget]} {
  set ::pass_through_output_budget 355
}
set_output_delay {*}$core_clock -max $::pass_through_output_budget [get_ports pt_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out_*]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports; chain 15 holds the reg_clk flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$register_clock -max [expr {0.4 * $register_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max [expr {0.4 * $register_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# Asynchronous reset pins
set core_reset_stages [get_pins {u_core_reset/stage_first_reg/D u_core_reset_register_side/stage_first_reg/D}]
set register_reset_stages [get_pins {u_register_reset/stage_first_reg/D u_register_reset_core_side/stage_first_reg/D}]
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
# rst_n is asserted at any time and only reaches the first synchronizer stages, so its wire is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
# reg_rst_n likewise reaches only its two synchronizers and gets the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_stages
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stages

# Register port crossings
set request_stage [get_pins u_register_bank/u_request_synchronizer/stage_first_reg/D]
set acknowledge_stage [get_pins u_register_port/u_acknowledge_synchronizer/stage_first_reg/D]
set held_request [get_cells {u_register_port/request_write_reg u_register_port/request_address*_reg u_register_port/request_data*_reg}]
set held_read_data [get_cells u_register_bank/read_data*_reg]
# The request level enters a two-flop synchronizer; the bound keeps its skew to the held fields under one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage
# The acknowledge level enters a two-flop synchronizer on the reg_clk side, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage
# Write, address and data are held from before the request rises until it falls and are used two core cycles after the synchronized request, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
# Read data is held while acknowledge is high and is captured two reg_clk cycles after it, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk]
set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]
