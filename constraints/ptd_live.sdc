# PTD constraints, live mode

# Source clocks
create_clock -name clk_live -period 8.474 [get_ports clk_live]
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
create_clock -name hclk -period 8.0 [get_ports hclk]

# Core clock at the clock switch output, from the live leg
# The clock is combinational so that its latency follows the leg cells and
# never the gate enable registers.
create_generated_clock -name cclk -combinational -source [get_ports clk_live] -master_clock clk_live \
  [get_pins u_clock_switch.u_cclk_or.u_cell/X]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk_live cclk}]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.24 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_live cclk clk_mem hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select the live leg of the clock switch
# Live mode: the live gate is open
set_case_analysis 1 [get_pins u_clock_switch.u_live_gate.u_cell/GATE]
# Live mode: the force-off AND passes the live leg
set_case_analysis 1 [get_pins u_clock_switch.u_live_force.u_cell/B]
# Live mode: the clk_mem gate is shut
set_case_analysis 0 [get_pins u_clock_switch.u_memory_gate.u_cell/GATE]

# Hold the test controls off in operation
# Operation: the test muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Operation: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Live trace port
set live_inputs [get_ports {live_data[*] live_valid}]
set_input_delay {*}[at_mean_arrival cclk] -max 3.0 $live_inputs
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 $live_inputs
set_output_delay {*}[at_mean_arrival cclk] -max 3.0 [get_ports live_ready]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports live_ready]

# Refill port
set refill_inputs [get_ports {refill_req_ready refill_rsp_valid refill_rsp_data[*] refill_rsp_last}]
set refill_outputs [get_ports {refill_req_valid refill_req_stream[*] refill_req_line[*] refill_rsp_ready}]
set_input_delay {*}[at_mean_arrival clk_mem] -max 5.0 $refill_inputs
set_input_delay {*}[at_mean_arrival clk_mem] -min 0.0 $refill_inputs
set_output_delay {*}[at_mean_arrival clk_mem] -max 5.0 $refill_outputs
set_output_delay {*}[at_mean_arrival clk_mem] -min 0.0 $refill_outputs

# Record port and register port
set host_inputs [get_ports {rec_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {rec_data[*] rec_valid reg_ack reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival hclk] -max 3.6 $host_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $host_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 3.2 $host_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $host_outputs

# Asynchronous inputs
# The replay port is ignored in live mode and replay_ready is held low. The
# resets are asserted asynchronously and released through reset_sync. Each
# path is bounded so that none is left untimed, and hold is not checked.
set bound 8.0
set async_inputs [get_ports {replay_data[*] replay_valid rst_core_n rst_mem_n rst_host_n rst_live_n}]
# Asynchronous inputs: bounded
set_max_delay $bound -ignore_clock_latency -from $async_inputs
# Asynchronous inputs: no hold check
set_false_path -hold -from $async_inputs
# Unused replay ready: bounded
set_max_delay $bound -ignore_clock_latency -to [get_ports replay_ready]
# Unused replay ready: no hold check
set_false_path -hold -to [get_ports replay_ready]

# Scan ports in operation
# scan_en is held at 0, so scan_in reaches no register through the scan
# muxes, and scan_out only follows the last register of its chain. Both are
# bounded like the asynchronous inputs, and hold is not checked.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# Scan inputs: bounded
set_max_delay $bound -ignore_clock_latency -from $scan_inputs
# Scan inputs: no hold check
set_false_path -hold -from $scan_inputs
# Scan outputs: bounded
set_max_delay $bound -ignore_clock_latency -to $scan_outputs
# Scan outputs: no hold check
set_false_path -hold -to $scan_outputs

# Crossings between asynchronous clocks
# In live mode cclk and clk_live share one source. clk_mem and hclk are
# asynchronous to it and to each other. Every crossing goes through a
# synchronizer, a handshake with held data or a Gray-coded FIFO pointer, so
# each is bounded to keep the bits of a pointer or a held word within one
# destination cycle of each other, and hold is not checked.

# Refill FIFOs and switch enables: cclk to clk_mem
set_max_delay $bound -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks clk_mem]
# Refill FIFOs and switch enables: cclk to clk_mem, no hold check
set_false_path -hold -from [get_clocks cclk] -to [get_clocks clk_mem]
# Refill FIFOs and switch enables: clk_mem to cclk
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks cclk]
# Refill FIFOs and switch enables: clk_mem to cclk, no hold check
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks cclk]

# Record FIFO and status handshake: cclk to hclk
set_max_delay $bound -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
# Record FIFO and status handshake: cclk to hclk, no hold check
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk]
# Configuration handshake: hclk to cclk
set_max_delay $bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
# Configuration handshake: hclk to cclk, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk]

# Activity toggle and live leg select: clk_live to clk_mem
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_live] -to [get_clocks clk_mem]
# Activity toggle and live leg select: clk_live to clk_mem, no hold check
set_false_path -hold -from [get_clocks clk_live] -to [get_clocks clk_mem]
# Live leg select: clk_mem to clk_live
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_live]
# Live leg select: clk_mem to clk_live, no hold check
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_live]

# Mode select: hclk to clk_mem
set_max_delay $bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_mem]
# Mode select: hclk to clk_mem, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_mem]
# Status snapshot: clk_mem to hclk
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks hclk]
# Status snapshot: clk_mem to hclk, no hold check
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks hclk]
