# ==============================================================================
# final.mk    Final report and GDS settings of duc
# ==============================================================================

# No metal fill: the block's density is judged at chip level
export USE_FILL = 0
