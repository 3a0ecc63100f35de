# ==============================================================================
# duc.limits.toml    Litchfield-DUC sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ring ports, functional mode
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every port in the scan modes, 40% of the 50 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every clk_pix port in functional mode, and every port's driver and load.
# Kept without modes so that a later configuration's tighter entry binds.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_front_latency_cycles"
max    = 18

[[goal]]
figure = "bench_rear_latency_cycles"
max    = 6

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die of 3443.52 x 706.86 um, from 52% starting utilization of the frozen
# netlist and 13 SRAMs
[[goal]]
figure = "die_area_um2"
max    = 2434100

# 5:1 strip with its long edges north and south
[[goal]]
figure = "core_aspect_ratio"
value  = "core_width_um / core_height_um"
min    = 4.9
max    = 5.1
