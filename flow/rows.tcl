# ==============================================================================
# rows.tcl    Placement rows cut around the SRAMs
# ==============================================================================

# The kit has no tap or end-cap cells, so only the rows are cut. Rows stay one
# row clear of each SRAM's pin edge, to leave the router room for the pins,
# and the pieces left in the 10 um gaps between SRAMs are dropped.
cut_rows -halo_width_x 2.0 -halo_width_y 3.78 -row_min_width 20.0
