# ==============================================================================
# duc_148.limits.toml    Litchfield-DUC 148.5 MHz grade sign-off limits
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

# 148.5 MHz, a quarter of the 594 MHz pixel clock of the standard
# 3840x2160 60 Hz timing
[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 6.734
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

# Coefficient stream on the revised chip floorplan, 55% of the period outside
[[timing.port]]
name       = "coef_*"
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Video streams on the revised chip floorplan, 50% of the period outside
[[timing.port]]
name       = "rear_in_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "front_in_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "rear_out_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "front_out_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in the scan modes, 40% of the 50 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port in functional mode, 40% of its clock's period, and every
# port's driver and load
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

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

# Power on the workload, 5% below the first release of the grade (41.32 mW)
[[goal]]
figure = "power_mw"
max    = 39.25

# ------------------------------------------------------------------------------
# Outline, the slot of the 137.5 MHz block
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2434100

[[goal]]
figure = "core_aspect_ratio"
value  = "core_width_um / core_height_um"
min    = 4.9
max    = 5.1
