# ==============================================================================
# cts_148.mk    Repair settings of the 148.5 MHz grade
# ==============================================================================

# The base's margin of 0.1 ns left 38 ps of hold at sign-off on the first
# grade layout (front_in_data[31] at the fast corner), against the base's
# 41 ps. The repair's own timing reads these port paths about 60 ps better
# than the extracted sign-off does.
export HOLD_SLACK_MARGIN = 0.15
