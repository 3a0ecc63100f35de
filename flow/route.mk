# ==============================================================================
# route.mk    Routing and filler settings of duc
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Plain fillers only, as released. Decap cells were left out for rule M1.b,
# but a trial fill of the routed base with them passed the sign-off's DRC,
# M1.b included (run record grade_148, section 5). The 148.5 MHz grade places
# them ahead of detailed routing.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
