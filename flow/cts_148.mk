# ==============================================================================
# cts_148.mk    Repair settings of the 148.5 MHz grade
# ==============================================================================

# The base's margin of 0.1 ns left 38 ps of hold at sign-off on the first
# grade layout (front_in_data[31] at the fast corner), against the base's
# 41 ps. The repair's own timing reads these port paths about 60 ps better
# than the extracted sign-off does.
export HOLD_SLACK_MARGIN = 0.15

# Tree cells without sg13g2_buf_16. From the layout of 3273ac0 the builder
# made the clk_pix trunk of 17 buf_16 and 118 buf_8, and the tree drew 1.21 mW
# more than before, over the grade's power goal. Without buf_16 it builds the
# trunk of inverters up to inv_16: 0.77 mW less at the tree by the trial's
# estimate, for 0.25 ns more insertion. Without inv_16 as well, insertion
# passed 3.0 ns.
export CTS_ARGS += -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
                              sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
