# ==============================================================================
# duc_5tap.toml    Litchfield-DUC five-tap derivative sign-off configuration
# ==============================================================================

# The derivative is its own layout of the calibration revision's RTL at five
# blur taps, ID 0xDC03, in its own outline at 7.27 ns, on the revised chip
# floorplan (the late change's pin plan and port budgets). Its limits are the
# derivative's locked ones; scan and crossings are those of every duc layout,
# and the assumed chip feed is laid over its own width.
include  = ["signoff/duc_5tap.limits.toml", "signoff/duc_common.toml", "signoff/duc_5tap_power.toml"]
design   = "five_tap/design.json"
patience = 3

[files]
synth = "build/five_tap/synth/duc.v"
def   = "build/five_tap/flow/results/6_final.def"
gds   = "build/five_tap/flow/results/6_final.gds"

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
# Decks
# ------------------------------------------------------------------------------

# As for the other layouts: the kit's extra DRC rules run for hours on this
# die and are left out of a release above 10,000 cells. They are run on the
# derivative's GDS apart (runs/extra_drc.rst).
[decks]
extra_rules = false
