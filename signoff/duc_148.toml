# ==============================================================================
# duc_148.toml    Litchfield-DUC 148.5 MHz grade sign-off configuration
# ==============================================================================

# The grade is its own layout of the frozen RTL at 6.734 ns, on the revised
# chip floorplan (the late change's pin plan). Its limits are the grade's
# locked ones; scan, crossings and the chip's power feed are those of every
# duc layout.
include  = ["signoff/duc_148.limits.toml", "signoff/duc_common.toml", "signoff/duc_power.toml"]
design   = "design_148.json"
patience = 3

[files]
synth = "build/g148/synth/duc.v"
def   = "build/g148/flow/results/6_final.def"
gds   = "build/g148/flow/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/duc_148.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duc_148.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/duc_148.sdc"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for the base: the kit's extra DRC rules run for hours on this die and
# are left out of a release above 10,000 cells
[decks]
extra_rules = false
