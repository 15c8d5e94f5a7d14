# Scan shift mode: 25 MHz on both clock ports

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift selects every scan input, opens the clock gates, bypasses the reset
# synchronisers and holds the SRAMs idle.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Ports
# Every port gets 20% of the shift period, against the clock of the flops
# behind it. Chain 7 holds the pclk flops.
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_in[7]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$core_clock -max 8.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 8.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out
set_input_delay {*}$apb_clock -max 8.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 8.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# APB crossing
# The request, the acknowledge, the held fields and the read data cross
# between asynchronous clocks. Each path is bounded to one core period
# whatever the clock latencies, which keeps the held fields settled before
# the synchronised request or acknowledge is acted on.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# rst_n reaches the APB side's core-reset flag (u_regs/u_core_flag and the
# flag synchroniser) as a clk-timed input whose shift budget is 8 ns, 20% of
# the 40 ns shift period, which a 7.5 ns bound can never hold. Its bound
# here is the shift period less that budget (40 - 8 = 32 ns). In func its
# budget is 3.75 ns and the 7.5 ns bound between the clocks applies.
set_max_delay 32.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
# The synchronisers' first stages sample a foreign clock's signal, so a
# hold check against that clock has no meaning there.
set_false_path -hold -to [get_pins {u_regs/u_request_sync/stage1*/D u_regs/u_ack_sync/stage1*/D}]
# rst_n sets the APB side's core-reset flag at once and is released there
# through that flag's own synchroniser.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]
