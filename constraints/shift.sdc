# Scan shift mode (ps, fF)

# Clocks
set core_period 10000.0
set register_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers so that the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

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

# Every port has 40% of its clock's period; chain 15 holds the reg_clk flops
set core_inputs [get_ports {rst_n frame_data* frame_valid frame_sof frame_sol result_ready pt_in_*
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {frame_ready result_data* result_valid pt_out_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]

set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max [expr {0.4 * $register_period}] $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max [expr {0.4 * $register_period}] $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Reset pins into the synchronizers
set core_reset_crossing [get_pins u_core_reset_register_side/stage_first_reg/D]
set register_reset_stages [get_pins {u_register_reset/stage_first_reg/D u_register_reset_core_side/stage_first_reg/D}]
# rst_n also feeds the reg_clk side's synchronizer, which samples it asynchronously; the bound keeps that wire short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_crossing
set_false_path -hold -from [get_ports rst_n] -to $core_reset_crossing
# reg_rst_n feeds the first stage of both its synchronizers, which are no scan flops and keep sampling in shift.
# Their outputs are bypassed while test_mode is high, so a hold miss there reaches no logic; the bound stays.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_stages
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stages

# Register port crossings
set request_stage [get_pins u_register_bank/u_request_synchronizer/stage_first_reg/D]
set acknowledge_stage [get_pins u_register_port/u_acknowledge_synchronizer/stage_first_reg/D]
# The request level enters a two-flop synchronizer, which is no scan flop and keeps sampling during shift.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage
# The acknowledge level enters the reg_clk side's synchronizer, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

# Register bank data pins
set held_request [get_cells {u_register_port/request_write_reg u_register_port/request_address*_reg u_register_port/request_data*_reg}]
set bank_data_pins {}
foreach pin [get_pins u_register_bank/*_reg/D] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend bank_data_pins $pin }
}
# The bank's clock gates load on a write, so the held fields also reach their enables, which a gate ignores while
# scan_en is high.
foreach pin [get_pins u_register_bank/*_gate/gate/ENA] {
  lappend bank_data_pins $pin
}
# Every scan flop takes SI while scan_en is high, so the bank's D pins are not sampled during shift. Hold is cut only
# from the reg_clk side (held request fields, and reg_rst_n through the test_mode bypass) into those pins; setup stays.
set_false_path -hold -from [concat $held_request [get_ports reg_rst_n]] -to $bank_data_pins
