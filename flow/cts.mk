# ==============================================================================
# cts.mk    Clock tree and timing repair settings of duc
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. Leaves drive seven
# sinks at most, so that each SRAM clock pin can join a leaf near it within
# the limit. The root's long run from the north window to the band's ends is
# buffered every 160 um (40 rows is the builder's least distance).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 160 $(CTS_TOOL_ARGS)

export PRE_CTS_TCL = $(DUC_FLOW_DIR)/cts_setup.tcl

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands and the repair follows them
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DUC_FLOW_DIR)/cts_repair.tcl

# Hold into the SRAMs needs a margin at the fast corner
export TNS_END_PERCENT    = 100
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
