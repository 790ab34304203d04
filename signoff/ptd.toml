include = "signoff/ptd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ptd/synth/ptd.v"
odb = "build/ptd/final/ptd.odb"
gds = "build/ptd/final/ptd.gds"

[[mode]]
name = "live"
sdc = ["constraints/ptd_live.sdc"]

[[mode]]
name = "replay"
sdc = ["constraints/ptd_replay.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# "6.4e-14" pF, which no load meets; the kit's SRAM library gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# "6.4e-14" pF, which no load meets; the kit's SRAM library gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Spare cells (PTD specification, Floorplan, Spare cells) need no entry
# here. The 935 spare cells that flow/spare.tcl inserts after synthesis
# have every input on a tie cell of their group, the flip-flops' clock pins
# included, and every output but the ties' open, so they drive and read no
# signal of the design. In run spare-2 (commit de0161c) structure passed
# with no unlisted finding, and equiv proved all 5,942 registers of the
# synthesized netlist, which has no spare flip-flop, and reported none of
# the 110 spare flip-flops of the layout.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain crosses from one clock tree or edge to another"

# Bits 29:26 of a formatter word are ignored (PTD interface, Formatter words)
[[allow]]
what = "unread_input"
names = ["live_data[26]", "live_data[27]", "live_data[28]", "live_data[29]", "replay_data[26]", "replay_data[27]", "replay_data[28]", "replay_data[29]"]
reason = "bits 29:26 of a formatter word are ignored by the specification (PTD interface, Formatter words)"

# Clock-domain crossings (PTD specification, Crossings and Clock switch)
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.activity_toggle", "u_clock_switch.live_clock", "u_clock_switch.mode_active", "u_clock_switch.select_live", "u_clock_switch.switch_busy", "u_clock_switch.u_live_sync.q", "u_record_fifo.read_alive", "u_record_fifo.read_gray", "u_record_fifo.write_gray", "u_record_fifo.write_running", "u_refill_engine.core_acknowledge", "u_refill_engine.core_clean", "u_refill_engine.memory_go", "u_refill_engine.u_beat_fifo.read_gray", "u_refill_engine.u_beat_fifo.write_gray", "u_refill_engine.u_request_fifo.read_gray", "u_refill_engine.u_request_fifo.write_gray", "u_register_port.config_acknowledge", "u_register_port.config_request", "u_register_port.mode_replay", "u_register_port.snapshot_acknowledge", "u_register_port.snapshot_request"]
reason = "two-register synchronizers (sync_bit): the clock switch's mode, leg and activity handshakes, the Gray pointers and run flags of the record FIFO and both refill FIFOs, the refill engine's reset handshake, and the register port's request and acknowledge toggles and MODE"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_mem_n", "rst_live_n", "u_clock_switch.live_pass"]
reason = "each reset port is released through a reset_sync in its own domain; live_pass, the forced release of the clock switch, clears the live leg synchronizer and is released through it (PTD specification, Resets and Clock switch)"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.u_rst_switch.second", "u_clock_switch.u_rst_hold.first", "u_clock_switch.u_rst_hold.q", "u_clock_switch.rst_delay[0]", "u_clock_switch.rst_delay[1]"]
reason = "a core reset drops the live selection at the live leg synchronizer's input: the reset request and the four stages of its delay are ANDed with select_live there, and each stage rises only on the clk_mem edge after the next one has fallen, so every hand-over overlaps by a whole cycle and the selection stays dropped, free of hazards, for the whole reset (PTD specification, Clock switch)"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.config_hold", "u_register_port.capture_synced", "u_register_port.capture_error", "u_register_port.capture_counter"]
reason = "request and acknowledge: STREAM_EN is held in config_hold and the status in the capture registers until the synchronized request toggle has loaded them on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_refill_engine.u_request_fifo.storage", "u_refill_engine.u_beat_fifo.storage"]
reason = "dual-clock FIFO words, read only where the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "other"
modes = ["live"]
from = ["replay_data", "replay_valid", "u_clock_switch.replay_port_enable"]
reason = "in live mode the replay port is shut: replay_ready is 0, so replay words are masked at the input mux; replay_port_enable changes only while CCLK runs from clk_mem (PTD specification, Clock switch)"

[[crossing]]
scheme = "other"
modes = ["replay"]
from = ["live_data", "live_valid", "u_clock_switch.live_selected_delay", "u_clock_switch.u_live_sync.q"]
to = ["u_trace_in.word_data", "u_trace_in.spare_data", "u_trace_in.word_valid", "u_trace_in.spare_valid", "u_trace_in.live_ready", "u_trace_in.replay_ready", "u_trace_in.input_word_pulse"]
reason = "in replay mode the live port is shut: live_ready is 0 and held cleared by live_port_open, so live words are masked at the input mux; the live leg's enables change only while the live leg is off or CCLK runs from clk_live (PTD specification, Clock switch)"

# Clock switch test on the final netlist with SDF delays. Each build line damages the copy's
# final netlist in place; the SDF still comes from the undamaged database, and the test drops
# the wires whose ends the fault moved. Each command runs the one case that shows its fault.


# The live leg is forced low at the clk_mem edge of step 1 of the forced release instead of
# the rising edge after it, so a clk_live that rises just after step 1 gives a short CCLK
# high phase (PTD specification, Clock switch).
[[fault]]
name = "switch_force_on_step_one"
build = "python3 tests/switch_netlist/plant_fault.py --fault force_on_step_one --netlist build/ptd/final/ptd.v --out build/ptd/final/ptd.v"
command = "make test-switch-netlist-slow SWITCH_CASES=restart"
says = "high phase of"
needs = ["build/ptd/final/ptd.v", "build/ptd/final/ptd.odb", "build/ptd/final/ptd.def", "build/ptd/views/ptd.spef", "build/ptd/views/ptd_rcmax.spef"]

# The clk_mem gate enable follows the mode synchronizer instead of the forced-release register,
# so the clk_mem leg opens while the live leg still runs (PTD specification, Clock switch).
[[fault]]
name = "switch_memory_gate_early"
build = "python3 tests/switch_netlist/plant_fault.py --fault memory_gate_early --netlist build/ptd/final/ptd.v --out build/ptd/final/ptd.v"
command = "make test-switch-netlist-slow SWITCH_CASES=live_to_replay"
says = "legs are high together"
needs = ["build/ptd/final/ptd.v", "build/ptd/final/ptd.odb", "build/ptd/final/ptd.def", "build/ptd/views/ptd.spef", "build/ptd/views/ptd_rcmax.spef"]

# Hand-off views committed in views/ by make handoff-commit, each as built by
# flow/views.tcl (make views) into build/ptd/handoff. The manifest is
# committed too but not listed: it names the commit that built it, which a
# rebuild at any later commit changes.
[[rebuilt]]
committed = "views/ptd.lef"
built = "build/ptd/handoff/ptd.lef"

[[rebuilt]]
committed = "views/ptd_*.lib"
built = "build/ptd/handoff/ptd_*.lib"

[[rebuilt]]
committed = "views/ptd_live.sdc"
built = "build/ptd/handoff/ptd_live.sdc"

[[rebuilt]]
committed = "views/ptd_replay.sdc"
built = "build/ptd/handoff/ptd_replay.sdc"

[[rebuilt]]
committed = "views/ptd_shift.sdc"
built = "build/ptd/handoff/ptd_shift.sdc"

[[rebuilt]]
committed = "views/ptd_live_pins.txt"
built = "build/ptd/handoff/ptd_live_pins.txt"
