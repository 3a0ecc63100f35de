# ==============================================================================
# layout_flow.mk    Options of laypnr's own for the layout flow
# ==============================================================================

# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it:
# unbounded, the first clk_pix tree spread its registers over 1.18 ns. The
# bound holds the tree's own skew and a reserve for routing, against the
# specification's 0.6 ns.
# The grade's power recovery (POWER_RECOVERY) widens it to let the tree
# balance with fewer buffers.
CTS_TOOL_ARGS = -max_skew $(if $(filter 1,$(POWER_RECOVERY)),$(CTS_RECOVERY_SKEW),0.3)
CTS_RECOVERY_SKEW := 0.45

# laypnr's repair after the tree sizes every cell for slack and area once any
# endpoint fails. Under power recovery -few_cells keeps it to failing paths.
CTS_REPAIR_TOOL_ARGS = $(if $(filter 1,$(POWER_RECOVERY)),-few_cells,)

# Handed to the flow on its command line
LAYOUT_FLOW_VARS = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" CTS_REPAIR_TOOL_ARGS="$(CTS_REPAIR_TOOL_ARGS)"
