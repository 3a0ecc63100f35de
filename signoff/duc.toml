# ==============================================================================
# duc.toml    Litchfield-DUC sign-off configuration
# ==============================================================================

include = "signoff/duc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/duc.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL holds only the ports"
