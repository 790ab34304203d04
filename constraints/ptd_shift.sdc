# PTD constraints, scan shift mode

# Scan shift clock
create_clock -name sclk -period 40.0 [get_ports sclk]

# Functional clocks, stopped at the test muxes in shift mode
create_clock -name clk_live -period 8.474 [get_ports clk_live]
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
create_clock -name hclk -period 8.0 [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 0.30 [get_clocks sclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_live]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.24 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {sclk clk_live clk_mem hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Put sclk on every tree
# Shift mode: the test muxes select sclk, the live gate is held open and the clk_mem gate shut
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Scan chains
set_input_delay {*}[at_mean_arrival sclk] -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival sclk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival sclk] -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival sclk] -min 0.0 [get_ports {scan_out[*]}]

# Functional ports during shift
# The functional ports carry nothing that the shift depends on, and their
# registers change with every shift edge. They have no budget in shift
# mode, so they are bounded like asynchronous ports, and hold is not
# checked. The resets are asserted asynchronously and held inactive; every
# reset_sync passes its reset port through in shift mode.
set bound 8.0
set functional_inputs [get_ports {live_data[*] live_valid replay_data[*] replay_valid
  refill_req_ready refill_rsp_valid refill_rsp_data[*] refill_rsp_last
  rec_ready reg_req reg_write reg_addr[*] reg_wdata[*]
  rst_core_n rst_mem_n rst_host_n rst_live_n}]
set functional_outputs [get_ports {live_ready replay_ready
  refill_req_valid refill_req_stream[*] refill_req_line[*] refill_rsp_ready
  rec_data[*] rec_valid reg_ack reg_rdata[*]}]
# Functional inputs in shift: bounded
set_max_delay $bound -ignore_clock_latency -from $functional_inputs
# Functional inputs in shift: no hold check
set_false_path -hold -from $functional_inputs
# Functional outputs in shift: bounded
set_max_delay $bound -ignore_clock_latency -to $functional_outputs
# Functional outputs in shift: no hold check
set_false_path -hold -to $functional_outputs
