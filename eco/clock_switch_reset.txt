# Release 1.2: CCLK hand-over at a core reset (design review C17)
# Read by flow/eco_metal.tcl in the metal stage, on the final database of
# the base layers (release 1.1). It makes the change of
# eco/clock_switch_reset.patch. The two flip-flops of spare group 7 and the
# live leg reset synchronizer's two flip-flops, which the change frees,
# delay the controller's core reset by four clk_mem edges; group 7's
# multiplexer bypasses the delay in scan, its NAND, AND-OR-invert and NOR
# drop the live selection at the live leg synchronizer for the whole reset,
# and its OR-AND-invert and inverter hold the live gate enable's register
# to step 1. The names are those of the base's final database, in which
# u_clock_switch.rst_switch_n is the reset synchronizer's output, the reset
# request.

# Tie the delay registers' resets high
# net1970 is the tie cell that fed the live leg reset synchronizer's D pin.
connect spare_g07_dff_0 RESET_B net1970
connect spare_g07_dff_1 RESET_B net1970
connect u_clock_switch.u_rst_leg.first$_DFF_PN0_ RESET_B net1970
connect u_clock_switch.u_rst_leg.second$_DFF_PN0_ RESET_B net1970

# Delay the reset request by four clk_mem edges
# Each register joins one of the four clk_mem leaves of the clock switch,
# which had seven sinks each, one below the fanout limit.
net eco_rst_hold_first
net eco_rst_held_n
connect spare_g07_dff_0 CLK clknet_2_0__leaf_clock_clk_mem_tap_switch_net
connect spare_g07_dff_0 D u_clock_switch.rst_switch_n
connect spare_g07_dff_0 Q eco_rst_hold_first
connect spare_g07_dff_1 CLK clknet_2_2__leaf_clock_clk_mem_tap_switch_net
connect spare_g07_dff_1 D eco_rst_hold_first
connect spare_g07_dff_1 Q eco_rst_held_n
connect u_clock_switch.u_rst_leg.first$_DFF_PN0_ CLK clknet_2_3__leaf_clock_clk_mem_tap_switch_net
connect u_clock_switch.u_rst_leg.first$_DFF_PN0_ D eco_rst_held_n
connect u_clock_switch.u_rst_leg.second$_DFF_PN0_ CLK clknet_2_1__leaf_clock_clk_mem_tap_switch_net

# Feed the controller's reset tree from the delayed reset
# In scan the multiplexer passes the reset request, which the reset
# synchronizer already bypasses to rst_core_n.
net eco_rst_control_n
connect spare_g07_mux2_0 A0 u_clock_switch.u_rst_leg.second
connect spare_g07_mux2_0 A1 u_clock_switch.rst_switch_n
connect spare_g07_mux2_0 S net26841
connect spare_g07_mux2_0 X eco_rst_control_n
connect fanout26833 A eco_rst_control_n

# Drop the live selection at the live leg synchronizer
# The synchronizer takes select_live AND the request AND the held request
# AND the delayed reset.
net eco_rst_drain_n
net eco_live_select_n
net eco_live_request
connect spare_g07_nand2_0 A u_clock_switch.rst_switch_n
connect spare_g07_nand2_0 B eco_rst_held_n
connect spare_g07_nand2_0 Y eco_rst_drain_n
connect spare_g07_aoi21_0 A1 u_clock_switch.select_live
connect spare_g07_aoi21_0 A2 eco_rst_control_n
connect spare_g07_aoi21_0 Y eco_live_select_n
connect spare_g07_nor2_0 A eco_rst_drain_n
connect spare_g07_nor2_0 B eco_live_select_n
connect spare_g07_nor2_0 Y eco_live_request
connect u_clock_switch.u_live_sync.first$_DFF_NN0_ D eco_live_request

# Clear the live gate enable at step 1
# Its register takes live_allow_request AND the third delay stage; the
# OR-AND-invert's A2 input stays tied low.
net eco_live_allow_n
net eco_live_allow_next
connect spare_g07_oai21_0 A1 u_clock_switch.live_allow_request
connect spare_g07_oai21_0 B1 u_clock_switch.u_rst_leg.first
connect spare_g07_oai21_0 Y eco_live_allow_n
connect spare_g07_inv_0 A eco_live_allow_n
connect spare_g07_inv_0 Y eco_live_allow_next
connect u_clock_switch.live_allow$_DFF_NN0_ D eco_live_allow_next

# Take the live leg reset synchronizer out of the leg clear
# Its multiplexer then gives rst_core_n in scan and 1 otherwise.
connect u_clock_switch.u_rst_leg._2380_ B net1970
