# =============================================================================
# lhotse_sbuf.sdc : functional constraints of lhotse_sbuf, in ps and fF
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port delays, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write ports, west edge
set write_inputs  [get_ports {wr*_valid wr*_first wr*_addr* wr*_data*}]
set write_outputs [get_ports {wr*_ready}]
set_input_delay  {*}$outside -max 470 $write_inputs
set_input_delay  {*}$outside -min 0   $write_inputs
set_output_delay {*}$outside -max 470 $write_outputs
set_output_delay {*}$outside -min 0   $write_outputs

# Read requests, east edge
set request_inputs  [get_ports {rd*_req_valid rd*_req_addr* rd*_req_word* rd*_req_tag*}]
set request_outputs [get_ports {rd*_req_ready}]
set_input_delay  {*}$outside -max 590 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 590 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

# Read responses, east edge
set response_outputs [get_ports {rd*_rsp_valid rd*_rsp_data* rd*_rsp_tag*}]
set_output_delay {*}$outside -max 530 $response_outputs
set_output_delay {*}$outside -min 0   $response_outputs

# Configuration chain, north and south edges
set config_inputs  [get_ports {cfg_in_valid cfg_in_data* cfg_id_in* cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_id_out*}]
set_input_delay  {*}$outside -max 420 $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs
set_output_delay {*}$outside -max 420 $config_outputs
set_output_delay {*}$outside -min 0   $config_outputs

# Scan and reset, west, north and south edges
set test_inputs  [get_ports {scan_en scan_in* rst_n}]
set test_outputs [get_ports {scan_out*}]
set_input_delay  {*}$outside -max 420 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 420 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------
# rst_n is asynchronous and only reaches the first stage of its synchronizer.
# The pin-to-flop wire is bounded to one period, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
