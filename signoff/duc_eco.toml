# ==============================================================================
# duc_eco.toml    Litchfield-DUC sign-off after the late change
# ==============================================================================

name     = "duc_eco"
include  = ["signoff/duc.limits.toml", "signoff/duc_common.toml", "signoff/duc_power.toml"]
design   = "design.json"
patience = 3

# The routed base that the late change starts from
[vars]
base = "build/flow/results"

[files]
synth = "build/synth/duc.v"
def   = "build/eco/results/6_final.def"
gds   = "build/eco/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/duc_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/duc_eco.sdc"]

[[mode]]
name = "capture"
sdc  = ["eco/duc_eco.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The coefficient stream, 55% of the period outside
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The video streams, 50% of the period outside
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

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# pin_order is left out: it names each pin by its neighbour on the edge, so
# taking the 35 pins off the west edge gives ring_out_data[7] a new one. pins
# holds every other pin to its exact shape and place, and so to its order.
[frozen]
start  = "$base/6_final.def"
keep   = ["logic", "clock_tree", "outline", "ports", "pins"]
except = ["coef_tdata*", "coef_tvalid", "coef_tlast", "coef_tready"]
reason = "the late change moves the 35 pins of the coefficient stream from the west edge to the east span of the north edge; every other pin keeps its shape, place and order"

# Disturbed standard cells as a share of the base's, which is the final count
# less the added cells and with the removed ones put back
[[goal]]
figure = "disturbed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run for hours on this die and are left out of a
# release above 10,000 cells anyway. signoff/duc_drc.toml runs them on the
# signed-off base alone.
[decks]
extra_rules = false
