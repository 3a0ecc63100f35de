# ==============================================================================
# duc.toml    Litchfield-DUC sign-off configuration
# ==============================================================================

include  = ["signoff/duc.limits.toml", "signoff/duc_common.toml", "signoff/duc_power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/duc.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/duc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duc.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/duc.sdc"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules run for hours on this die and are left out of a
# release above 10,000 cells anyway. signoff/duc_drc.toml runs them on the
# signed-off base alone.
[decks]
extra_rules = false
