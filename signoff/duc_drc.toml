# ==============================================================================
# duc_drc.toml    Base layout with the extra DRC rules
# ==============================================================================

name     = "duc_drc"
include  = ["signoff/duc.limits.toml", "signoff/duc_common.toml", "signoff/duc_power.toml"]
design   = "design.json"

# Every time-out is ten times the default, so that the slow parts can end
patience = 10

# The run takes hours, so it reads a copy of the layout given by -D results=
[vars]
results = "build/flow/results"

[files]
synth = "build/synth/duc.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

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

# The full rule set, run on the signed-off base alone with --only drc. Two of
# its six parts had not finished after two hours on the first layout.
[decks]
extra_rules = true
