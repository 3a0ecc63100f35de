# ==============================================================================
# route_148.mk    Decoupling and filler settings of the 148.5 MHz grade
# ==============================================================================

# The kit's decap cells go in ahead of detailed routing, so that the router
# sees their Metal1 and keeps its spacing to it (rule M1.b).
export PRE_DETAIL_ROUTE_TCL = $(DUC_FLOW_DIR)/decap_148.tcl

# Plain fillers close what the decap cells leave
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
