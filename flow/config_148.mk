# ==============================================================================
# config_148.mk    Flow settings of the 148.5 MHz grade of duc
# ==============================================================================

# The base's settings (die, core, rows, SRAM slots, power grid, tree and
# repair), with the grade's constraints, pin plan and fill on top
include $(DUC_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export SDC_FILE     = $(DUC_ROOT)/constraints/duc_148.sdc
export DUC_SDC_FILE = $(DUC_ROOT)/constraints/duc_148.sdc

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The coefficient stream on the north edge east of the SRAMs, as in the late
# change of the base
export POST_MACRO_PLACE_TCL = $(DUC_FLOW_DIR)/pin_place_148.tcl

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

include $(DUC_FLOW_DIR)/cts_148.mk
include $(DUC_FLOW_DIR)/route_148.mk
