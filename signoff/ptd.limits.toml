# Program-trace decompressor: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Core clock behind the clock switch
[[timing.clock]]
name = "cclk"
modes = ["live"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cclk"
modes = ["replay"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Source clocks
[[timing.clock]]
name = "clk_live"
modes = ["live", "replay", "shift"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_mem"
modes = ["live", "replay", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hclk"
modes = ["live", "replay", "shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Scan shift clock
[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Live trace port on the notch edges
[[timing.port]]
name = "live_*"
modes = ["live"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Replay port on the south edge
[[timing.port]]
name = "replay_*"
modes = ["replay"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Refill port on the south edge
[[timing.port]]
name = "refill_*"
modes = ["live", "replay"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Record port on the east edge
[[timing.port]]
name = "rec_*"
modes = ["live", "replay"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# Register port on the east edge
[[timing.port]]
name = "reg_*"
modes = ["live", "replay"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan chains in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_sequential_ipc"
min = 0.99

[[goal]]
figure = "bench_input_words_per_cycle"
min = 0.99

# Outline at RTL freeze: 2479.68 x 1653.12 um bounding box of the L, from
# 53% starting utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 4100000
