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
# Power recovery
# ------------------------------------------------------------------------------

# Switched by DUC_POWER_RECOVERY, which the grade's build alone sets
ifeq ($(DUC_POWER_RECOVERY),1)

# Clock gate test enables joined to scan_en after the scan swap
export POST_FLOORPLAN_TCL = $(DUC_FLOW_DIR)/scan_swap_148.tcl

# Wide clock gates cloned by region ahead of the tree
export PRE_CTS_TCL     = $(DUC_FLOW_DIR)/cts_setup_148.tcl
export GATE_CLONE_SPAN ?= 700
export CLOCK_SLEW_AIM  ?= 0.3

# The repair after the tree changes only cells on failing paths
export POST_CTS_TCL = $(DUC_FLOW_DIR)/cts_repair_148.tcl

endif

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

include $(DUC_FLOW_DIR)/cts_148.mk
include $(DUC_FLOW_DIR)/route_148.mk
