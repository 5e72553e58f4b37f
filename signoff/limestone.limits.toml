# ============================================================================
# limestone.limits.toml  Limestone-DSE sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size is about 32,000 placed cells. The ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 64000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The specification holds each rail to 2% at 1.25 times the workload's power.
# Static drop is linear in current, so the limit at the workload's own power
# is 2% / 1.25 = 1.6%. It applies to the functional workload and to the
# random-data shift workload alike.
[limits]
ir_drop_pct = 1.6

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 15.036
uncertainty_ns = [0.05, 0.451]

[[timing.clock]]
name           = ["clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "pat_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "xbus_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Clock inputs
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["clk", "clk_cfg", "clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3"]
modes  = ["func", "shift", "capture"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Port budgets, scan shift and capture
# ----------------------------------------------------------------------------
# The tester drives and strobes every port at 16 ns against the scan clocks.
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Remaining ports in functional mode
# ----------------------------------------------------------------------------
# Resets and test ports carry no budget in functional mode, but every input
# has a driver and every output a load.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------
# The workload prints FIGURE row_overhead_cycles, the worst steady-state row
# time less 2,048 / LANES cycles and less eight cycles per die segment.
[[goal]]
figure = "bench_row_overhead_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------
# The die that 53% utilization gives on the routed design at RTL freeze:
# 2,714.40 x 1,946.70 um, long side east-west, 1.4:1 core.
[[goal]]
figure = "die_area_um2"
max    = 5284123
