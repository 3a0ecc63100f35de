# ==============================================================================
# duc_eco2.toml    Litchfield-DUC sign-off of the calibration revision, a
#                  functional change on the late change's routed database
# ==============================================================================

name     = "duc_eco2"
include  = ["signoff/duc.limits.toml", "signoff/duc_common.toml", "signoff/duc_power.toml"]
design   = "eco/eco2/design.json"
patience = 3

# The late change's routed database, which the revision starts from
[vars]
start = "build/eco/results"

# The patched RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/eco2/synth/duc.v"
def   = "build/eco2/results/6_final.def"
gds   = "build/eco2/results/6_final.gds"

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
# Frozen late change
# ------------------------------------------------------------------------------

# The four new registers are new sinks of existing clock nets: the ring-side
# CALIBRATION bit on an ungated ring_clk leaf, the holding, staging and
# working bits on leaves of their groups' clock gates. No tree cell is added,
# moved or resized, and no other sink is added or lost.
[frozen]
start  = "$start/6_final.def"
keep   = ["clock_tree", "placement", "outline", "ports", "pins", "pin_order"]
except = ["u_ring_node.calibration*", "u_cfg_sync.holding_config[72]*", "u_cfg_sync.staging_config[72]*",
          "u_cfg_sync.working_config[72]*"]
reason = "the calibration revision adds CALIBRATION's ring-side register and its holding, staging and working bits, four new sinks of existing clock nets"

# Disturbed standard cells as a share of the late change's, which is the final
# count less the added cells and with the removed ones put back
[[goal]]
figure = "disturbed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 1.0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run for hours on this die and are left out of a
# release above 10,000 cells anyway. signoff/duc_drc.toml runs them on the
# signed-off base alone.
[decks]
extra_rules = false
