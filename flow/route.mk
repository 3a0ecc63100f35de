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

# Plain fillers only. The kit's decap cells, placed as fill after detailed
# routing, break rule M1.b (run record grade_148, section 5); the 148.5 MHz
# grade places them ahead of detailed routing instead.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
