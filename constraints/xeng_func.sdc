# Functional mode: core and APB clocks, scan off

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Both are tied low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 3.75 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_clock -max 3.0 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 3.0 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 9.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Resets
set_input_delay {*}$core_clock -max 3.75 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 3.75 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]

# Scan and test ports
# Quiet in this mode, they keep the budget of any other core port. Chain 7
# holds the pclk flops.
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.75 $core_test_in
set_input_delay {*}$core_clock -min 0.0 $core_test_in
set_output_delay {*}$core_clock -max 3.75 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 3.75 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 3.75 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# APB crossing
# The request, the acknowledge, the held fields and the read data cross
# between asynchronous clocks. Each path is bounded to one core period
# whatever the clock latencies, which keeps the held fields settled before
# the synchronised request or acknowledge is acted on.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronisers' first stages sample a foreign clock's signal, so a
# hold check against that clock has no meaning there.
set_false_path -hold -to [get_pins {u_regs/u_request_sync/stage1*/D u_regs/u_ack_sync/stage1*/D}]
# rst_n sets the APB side's core-reset flag at once and is released there
# through that flag's own synchroniser.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]
