# ==============================================================================
# duc_5tap.limits.toml    Litchfield-DUC five-tap derivative sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 76000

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

# Coefficient stream on the revised chip floorplan
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Video streams on the revised chip floorplan
[[timing.port]]
name      = "rear_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "front_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "rear_out_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "front_out_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Every port in the scan modes, 40% of the 50 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other clk_pix port in functional mode, and every port's driver and
# load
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
# Outline
# ------------------------------------------------------------------------------

# Die of about 3619 x 745 um, from 52% starting utilization of the five-tap
# synthesis (575,790 um2 of cells, 5,404 flops before the scan swap) and 14
# SRAMs
[[goal]]
figure = "die_area_um2"
max    = 2695100

# 5:1 strip with its long edges north and south
[[goal]]
figure = "core_aspect_ratio"
value  = "core_width_um / core_height_um"
min    = 4.9
max    = 5.1
