# ==============================================================================
# config_5tap.mk    Flow settings of the five-tap derivative duc_5tap
# ==============================================================================

# Core outline, fixed in the plan of the derivative from the tap-count
# synthesis at five taps (14 SRAMs) and a starting utilization of 52%:
#   cells                 38,093 cells, 575,790 um2 (5,404 flops)
#   scan swap             5,404 x 14.515 = 78,439 um2
#   cells after scan      654,229 um2
#   SRAMs                 14 x 416.64 x 118.78 = 692,838 um2
#   core area             (654,229 + 692,838) / 0.52 = 2,590,515 um2
#   width, height         sqrt(5 x area) = 3599.0 um, width / 5 = 719.8 um
# The width is 7498 sites of 0.48 um (3599.04) and the height 191 rows of
# 3.78 um (721.98), aspect 4.985. The margins stay the base's 21 sites and 3
# rows, so the die is 3619.20 x 744.66 um. The derivative's own first
# synthesis and its starting utilization in this core are in the
# specification's section on the derivative.
export CORE_WIDTH  ?= 3599.04
export CORE_HEIGHT ?= 721.98

# The base's settings (margins, rows, SRAM slots, power grid, placement, tree
# and repair). The SRAM script keeps the five-tap arrangement, with the video
# window and both SRAM groups at the base's x positions; the extra 176 um of
# width go to the east span beyond coef_bank_a_2 and coef_bank_b_2.
include $(DUC_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The late change's port budgets: coefficient stream 4.0 ns, video 3.6 ns,
# other clk_pix ports 2.9 ns, ring ports 16 ns
export SDC_FILE     = $(DUC_ROOT)/eco/duc_eco.sdc
export DUC_SDC_FILE = $(DUC_ROOT)/eco/duc_eco.sdc

export LAYER_PARASITICS_FILE = $(DUC_FLOW_DIR)/rc_5tap.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The late change's pin plan, as the 148.5 MHz grade has it: every port as in
# the base, and the coefficient stream's 35 ports on the north edge one SRAM
# gap east of the last SRAM, at the same x as in the late change
export POST_MACRO_PLACE_TCL = $(DUC_FLOW_DIR)/pin_place_148.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap cells ahead of detailed routing and plain fillers after it, as in the
# 148.5 MHz grade. On the base's plain fill the latch-up rules of the kit's
# extra DRC deck do not end within hours; with the grade's decap fill the
# whole deck ended in under two hours.
include $(DUC_FLOW_DIR)/route_148.mk
