# ==============================================================================
# config.mk    Flow settings of duc for the ihp-sg13g2 platform
# ==============================================================================

export DESIGN_NAME     = duc
export DESIGN_NICKNAME = duc
export PLATFORM        = ihp-sg13g2

DUC_FLOW_DIR := $(DUC_ROOT)/flow
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME    := RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(DUC_NETLIST)
export SDC_FILE            = $(DUC_ROOT)/constraints/duc.sdc
export DUC_SDC_FILE        = $(DUC_ROOT)/constraints/duc.sdc
export DUC_SDC_MODE        = flow

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

export CORNERS               = slow fast
export LAYER_PARASITICS_FILE = $(DUC_FLOW_DIR)/rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core outline, 5:1 with long edges north and south, from the first synthesis
# at the chosen three blur taps (13 SRAMs) and a starting utilization of 52%:
#   cells                 31,975 cells, 502,618 um2 (823 buffers)
#   scan swap             4,969 x 14.515 + 35 x 21.773 = 72,888 um2
#   cells after scan      575,507 um2
#   SRAMs                 13 x 416.64 x 118.78 = 643,350 um2
#   core area             (575,507 + 643,350) / 0.52 = 2,343,956 um2
#   width, height         sqrt(5 x area) = 3423.4 um, width / 5 = 684.7 um
# The width is rounded to the 0.48 um site (3423.36) and the height to the
# 3.78 um row (181 rows, 684.18), which gives 52.0%.
export CORE_WIDTH  ?= 3423.36
export CORE_HEIGHT ?= 684.18

# The margins are 21 sites and 3 rows, so that the core's rows and tracks
# line up with the die's origin
CORE_MARGIN_X := 10.08
CORE_MARGIN_Y := 11.34
export DIE_AREA  = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)

export MAKE_TRACKS       = $(DUC_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(DUC_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL   = $(DUC_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(DUC_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DUC_FLOW_DIR)/pin_place.tcl
export TAPCELL_TCL          = $(DUC_FLOW_DIR)/rows.tcl
export PDN_TCL              = $(DUC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DUC_FLOW_DIR)/pdn_check.tcl

# The SRAMs are placed by script and the rows are cut around them, so the
# flow's macro placer adds no halo of its own
export MACRO_PLACE_HALO = 0 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          ?= 0.62
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export PRE_GLOBAL_PLACE_TCL   = $(DUC_FLOW_DIR)/region.tcl

# The eight scan chains are stitched once global placement has put the flops
# in their neighbourhoods, and before repair buffers the chains' long wires
export POST_GLOBAL_PLACE_TCL = $(DUC_FLOW_DIR)/scan_chains.tcl

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Each later stage keeps its settings in a file of its own, so that a change
# there reruns that stage and the ones after it only
include $(DUC_FLOW_DIR)/cts.mk
include $(DUC_FLOW_DIR)/route.mk
include $(DUC_FLOW_DIR)/final.mk
