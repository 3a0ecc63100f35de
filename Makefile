# ==============================================================================
# Makefile    Build of duc from RTL to GDS, its late change, its 148.5 MHz
#             grade, the hand-off views and the sign-off of each
# ==============================================================================

DUC_ROOT := $(CURDIR)
export DUC_ROOT

include tools/tools.mk
include eco/eco.mk
include eco/eco2/eco2.mk
include five_tap/five_tap.mk
include five_tap/seam.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Runs use eight pinned cores, one at a time
NUM_CORES := 8
CPU_SET   ?= 0-7
PINNED    := taskset -c $(CPU_SET)
export NUM_CORES

# GRADE picks the implementation: base is release 1.0's 137.5 MHz layout (the
# late change starts from it), 148 the 148.5 MHz grade, a layout of its own
# from the same RTL in a build folder of its own, and 5tap the five-tap
# derivative duc_5tap, a layout of its own from the patched copy of the RTL
# (five_tap/five_tap.mk)
GRADE ?= base
ifeq ($(GRADE),base)
BUILD_ROOT  := $(DUC_ROOT)/build
FLOW_CONFIG := $(DUC_ROOT)/flow/config.mk
GRADE_SDC   := $(DUC_ROOT)/constraints/duc.sdc
GRADE_FLOORPLAN_FILES :=
GRADE_PLACE_FILES     :=
GRADE_CTS_FILES       :=
GRADE_ROUTE_FILES     :=
SIGNOFF_CONFIG        := signoff/duc.toml
SIGNOFF_NAME          := duc
FLOORPLAN_REVISION    := base
POWER_RECOVERY        := 0
GRADE_SYNTH_FILES     :=
GRADE_SOURCES         :=
GRADE_SDC_DEPS        :=
GRADE_DESIGN          := design.json
else ifeq ($(GRADE),148)
BUILD_ROOT  := $(DUC_ROOT)/build/g148
FLOW_CONFIG := $(DUC_ROOT)/flow/config_148.mk
GRADE_SDC   := $(DUC_ROOT)/constraints/duc_148.sdc
GRADE_FLOORPLAN_FILES := $(addprefix $(DUC_ROOT)/flow/,config_148.mk pin_place_148.tcl scan_swap_148.tcl)
GRADE_PLACE_FILES     :=
GRADE_CTS_FILES       := $(addprefix $(DUC_ROOT)/flow/,cts_148.mk cts_setup_148.tcl gate_clones_148.tcl cts_repair_148.tcl)
GRADE_ROUTE_FILES     := $(addprefix $(DUC_ROOT)/flow/,route_148.mk decap_148.tcl)
SIGNOFF_CONFIG        := signoff/duc_148.toml
SIGNOFF_NAME          := duc_148
FLOORPLAN_REVISION    := eco
POWER_RECOVERY        := 1
GRADE_SYNTH_FILES     := $(DUC_ROOT)/flow/ungated_148.txt
GRADE_SOURCES         :=
GRADE_SDC_DEPS        :=
GRADE_DESIGN          := design.json
else ifeq ($(GRADE),5tap)
BUILD_ROOT  := $(FIVE_TAP_BUILD)
FLOW_CONFIG := $(DUC_ROOT)/flow/config_5tap.mk
GRADE_SDC   := $(DUC_ROOT)/eco/duc_eco.sdc
GRADE_FLOORPLAN_FILES := $(addprefix $(DUC_ROOT)/flow/,config_5tap.mk rc_5tap.tcl pin_place_148.tcl)
GRADE_PLACE_FILES     :=
GRADE_CTS_FILES       :=
GRADE_ROUTE_FILES     := $(addprefix $(DUC_ROOT)/flow/,route_148.mk decap_148.tcl)
SIGNOFF_CONFIG        := signoff/duc_5tap.toml
SIGNOFF_NAME          := duc_5tap
FLOORPLAN_REVISION    := eco
POWER_RECOVERY        := 0
GRADE_SYNTH_FILES     :=
GRADE_SOURCES         := $(FIVE_TAP_SRC)/applied
GRADE_SDC_DEPS        := $(DUC_ROOT)/constraints/duc.sdc
GRADE_DESIGN          := five_tap/design.json
else
$(error GRADE is base, 148 or 5tap, not $(GRADE))
endif

# The grade's power recovery is switched by this one variable: clock gating
# and its constraints mode in synthesis, the gate cell, and the settings of
# the grade's own flow files that read it
SYNTH_SDC_MODE := $(if $(filter 1,$(POWER_RECOVERY)),synth,flow)
export DUC_POWER_RECOVERY := $(POWER_RECOVERY)

BUILD     := $(BUILD_ROOT)/flow
STAMPS    := $(BUILD)/stamps

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME     := RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF      := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

KIT_FILES := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(SLOW_CELL_LIB) $(SLOW_SRAM_LIB) $(PLATFORM_DIR)/config.mk \
             $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Packages are read first. The derivative reads the same files from its
# patched copy.
BASE_RTL_FILES := $(sort $(wildcard $(DUC_ROOT)/rtl/*_pkg.sv)) \
                  $(sort $(filter-out %_pkg.sv,$(wildcard $(DUC_ROOT)/rtl/*.sv)))
RTL_FILES := $(if $(GRADE_SOURCES),$(addprefix $(FIVE_TAP_SRC)/rtl/,$(notdir $(BASE_RTL_FILES))),$(BASE_RTL_FILES))
SDC_FILE  := $(GRADE_SDC)
export RTL_FILES SDC_FILE

# Flow settings and hook scripts by the stage that reads them
FLOORPLAN_FILES := $(addprefix $(DUC_ROOT)/flow/,config.mk tracks.tcl fastroute.tcl rc.tcl scan_swap.tcl macro_place.tcl \
                       pin_place.tcl rows.tcl pdn.tcl pdn_check.tcl write_def.tcl) $(GRADE_FLOORPLAN_FILES) $(GRADE_SDC_DEPS)
PLACE_FILES     := $(addprefix $(DUC_ROOT)/flow/,region.tcl scan_chains.tcl) $(GRADE_PLACE_FILES)
CTS_FILES       := $(addprefix $(DUC_ROOT)/flow/,cts.mk cts_setup.tcl cts_sram_attach.tcl cts_repair.tcl) $(DUC_ROOT)/tools/layout_flow.mk \
                   $(GRADE_CTS_FILES) $(GRADE_SDC_DEPS)
GRT_FILES       := $(addprefix $(DUC_ROOT)/flow/,route.mk)
ROUTE_FILES     := $(addprefix $(DUC_ROOT)/flow/,route.mk) $(GRADE_ROUTE_FILES)
FINAL_FILES     := $(addprefix $(DUC_ROOT)/flow/,final.mk)

# ------------------------------------------------------------------------------
# Hash stamps
# ------------------------------------------------------------------------------

# A stamp holds the digest of a stage's inputs and is rewritten only when
# that digest changes, so a stage reruns on a change of content, never of date.
# $(call stamp,NAME,FILES,WORDS)
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails leaves no result behind for the next run to trust
.DELETE_ON_ERROR:

.PHONY: tools-check
tools-check:
	$(tools_check)
	command -v openroad
	test -d $(FLOW_HOME) && test -d $(PDK_ROOT)/ihp-sg13g2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD_ROOT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/duc.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: $(GRADE_SOURCES) FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC_FILE) $(GRADE_SDC_DEPS) $(SYNTHESIS_SCRIPT) $(KIT_FILES) $(GRADE_SYNTH_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

# Synthesis reads a copy of the RTL, which the equivalence proof reads too,
# so that both see the same text while the sources are being edited
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	cd $(SYNTH_DIR) && DUC_SDC_MODE=$(SYNTH_SDC_MODE) DUC_UNGATED="$(GRADE_SYNTH_FILES)" RTL_FILES="$(SYNTH_RTL)" $(PINNED) \
	    $(call synthesize,$(SYNTH_DIR)/duc.tmp.v,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/synth.log)
	! grep -n -e '$(SYNTHESIS_SDC_FAULTS)' $(SYNTH_DIR)/synth.log
	mv $(SYNTH_DIR)/duc.tmp.v $@

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

WORK_HOME   := $(BUILD)
RESULTS_DIR := $(BUILD)/results
LOG_DIR     := $(BUILD)/logs
REPORTS_DIR := $(BUILD)/reports
OBJECTS_DIR := $(BUILD)/objects
DEF_DIR     := $(BUILD)/def

FLOW = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) \
    RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(OBJECTS_DIR) \
    OPENROAD_EXE=$(LAYOUT_FLOW_EXE) NUM_CORES=$(NUM_CORES) DUC_NETLIST=$(SYNTH_NETLIST) $(LAYOUT_FLOW_VARS)

# $(call write_def,ODB,DEF)
write_def = DUC_ODB=$(1) DUC_DEF=$(2) $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/write_def.tcl,$(2).log)

.PHONY: floorplan place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_FILES) $(KIT_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR) $(DEF_DIR) && mkdir -p $(DEF_DIR)
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(RESULTS_DIR)/2_1_floorplan.odb,$(DEF_DIR)/2_1_floorplan.def)
	$(call write_def,$(RESULTS_DIR)/2_2_floorplan_macro.odb,$(DEF_DIR)/2_2_floorplan_macro.def)
	$(call write_def,$(RESULTS_DIR)/2_floorplan.odb,$(DEF_DIR)/2_floorplan.def)

$(STAMPS)/place.sha: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,place,$(STAMPS)/floorplan.sha $(PLACE_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS_DIR)/3_* $(DEF_DIR)/3_*
	$(FLOW) do-place
	$(call write_def,$(RESULTS_DIR)/3_3_place_gp.odb,$(DEF_DIR)/3_3_place_gp.def)
	$(call write_def,$(RESULTS_DIR)/3_4_place_resized.odb,$(DEF_DIR)/3_4_place_resized.def)
	$(call write_def,$(RESULTS_DIR)/3_place.odb,$(DEF_DIR)/3_place.def)

.PHONY: cts grt route final gds

cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final gds: $(RESULTS_DIR)/6_final.gds

$(STAMPS)/cts.sha: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,cts,$(STAMPS)/place.sha $(SDC_FILE) $(CTS_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS_DIR)/4_* $(DEF_DIR)/4_* $(LOG_DIR)/4_* $(REPORTS_DIR)/4_*
	$(FLOW) do-cts
	$(call write_def,$(RESULTS_DIR)/4_cts.odb,$(DEF_DIR)/4_cts.def)

# Global route is its own stage, because it is where congestion and timing
# are judged before the long detailed route
$(STAMPS)/grt.sha: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,grt,$(STAMPS)/cts.sha $(GRT_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS_DIR)/5_* $(DEF_DIR)/5_* $(LOG_DIR)/5_* $(REPORTS_DIR)/5_*
	$(FLOW) do-5_1_grt
	$(call write_def,$(RESULTS_DIR)/5_1_grt.odb,$(DEF_DIR)/5_1_grt.def)

$(STAMPS)/route.sha: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,route,$(STAMPS)/grt.sha $(ROUTE_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/5_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(DEF_DIR)/5_2_* $(DEF_DIR)/5_route.*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(RESULTS_DIR)/5_2_route.odb,$(DEF_DIR)/5_2_route.def)
	$(call write_def,$(RESULTS_DIR)/5_route.odb,$(DEF_DIR)/5_route.def)

# The final stage writes 6_final.def itself, from which the GDS is streamed
$(STAMPS)/final.sha: $(RESULTS_DIR)/5_route.odb FORCE
	$(call stamp,final,$(STAMPS)/route.sha $(FINAL_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/6_final.gds: $(STAMPS)/final.sha
	rm -f $(RESULTS_DIR)/6_* $(LOG_DIR)/6_* $(REPORTS_DIR)/6_*
	$(FLOW) do-finish
	$(FLOW) do-gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include $(DUC_ROOT)/flow/handoff.mk

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Continuous integration: the bench and its lock first, the grade's lock and
# design description, the calibration revision's and the derivative's patched
# sources with their locks and design descriptions, then the flow through
# placement with its gates, the equivalence proof and the early sign-off, and
# the same for the grade and the derivative
.PHONY: ci ci-layout
ci: signoff-bench signoff-grade-lock eco2-sources signoff-eco2-lock five-tap-sources signoff-5tap-lock \
    ci-layout signoff-early ci-grade ci-5tap
ci-layout: ci-flow test-ci-flow-gate check-floorplan test-check-floorplan equivalence

# The grade's clock gating, test enables and scan through placement, with its
# equivalence proof
.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory GRADE=148 ci-flow check-floorplan test-check-floorplan equivalence

# The derivative's outline, SRAM slots, pin plan and scan through placement,
# with its equivalence proof at five taps, and the seam bound of its model
.PHONY: ci-5tap
ci-5tap:
	$(MAKE) --no-print-directory GRADE=5tap ci-flow check-floorplan test-check-floorplan equivalence check-seam test-check-seam

SLOW_LIBS := $(SLOW_CELL_LIB) $(SLOW_SRAM_LIB)
GATE_LOG  := $(BUILD)/gate_checks.log

# The flow through placement, failing on an unconstrained endpoint, an SDC
# name that matches nothing, an illegal macro or an unconnected supply
.PHONY: ci-flow
ci-flow: synth place
	DUC_ODB=$(RESULTS_DIR)/3_place.odb DUC_SDC_FILE=$(SDC_FILE) DUC_SDC_MODE=flow SLOW_LIBS="$(SLOW_LIBS)" \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/gate_checks.tcl,$(GATE_LOG)) || { grep -E '^(pass|FAIL|  )' $(GATE_LOG); exit 1; }
	grep -E '^(pass|FAIL)' $(GATE_LOG)
	@if sed -n '/^== sdc begin/,/^== sdc end/p' $(GATE_LOG) | grep -E 'WARNING|Warning|Error'; then \
	    echo "ci-flow: the constraints name something that is not there"; exit 1; fi
	@echo "ci-flow: passed"

# The gate must fail on constraints that name a port the design lacks
GATE_TEST := $(BUILD)/gate_checks_test

.PHONY: test-ci-flow-gate
test-ci-flow-gate: place
	rm -rf $(GATE_TEST) && mkdir -p $(GATE_TEST)
	sed 's/get_ports pix_rst_n\]/get_ports pix_reset_n]/' $(SDC_FILE) > $(GATE_TEST)/misnamed.sdc
	! cmp -s $(SDC_FILE) $(GATE_TEST)/misnamed.sdc
	DUC_ODB=$(RESULTS_DIR)/3_place.odb DUC_SDC_FILE=$(GATE_TEST)/misnamed.sdc DUC_SDC_MODE=flow SLOW_LIBS="$(SLOW_LIBS)" \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/gate_checks.tcl,$(GATE_TEST)/misnamed.log) || true
	sed -n '/^== sdc begin/,/^== sdc end/p' $(GATE_TEST)/misnamed.log | grep -E 'WARNING|Warning|Error'
	@echo "test-ci-flow-gate: 1 passed, 0 failed"

# Floorplan and scan targets on the placed design
# The grade's pin plan is the late change's (coefficient pins on the north
# edge); its layers come from the flow settings that both grades share
CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) DUC_CONFIG=$(DUC_ROOT)/flow/config.mk \
            DUC_REVISION=$(FLOORPLAN_REVISION)

.PHONY: check-floorplan
check-floorplan: place
	$(CHECK_ENV) DUC_DEF=$(DEF_DIR)/3_place.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log) || { grep -E '^(pass|FAIL|note)' $(BUILD)/check_floorplan.log; exit 1; }
	grep -E '^(pass|FAIL|note|check_floorplan)' $(BUILD)/check_floorplan.log

# The check must fail on a copy of the placed DEF with one SRAM turned and on
# one with clk_pix moved out of the video window
CHECK_TEST := $(BUILD)/check_floorplan_test

.PHONY: test-check-floorplan
test-check-floorplan: check-floorplan
	rm -rf $(CHECK_TEST) && mkdir -p $(CHECK_TEST)
	sed -E '/coarse_line_0\.u_macro / s/\) N ;/) S ;/' $(DEF_DIR)/3_place.def > $(CHECK_TEST)/turned_sram.def
	sed -E '/^ *- clk_pix \+ NET/,/FIXED/ s/FIXED \( [0-9]+ ([0-9]+) \)/FIXED ( 1800000 \1 )/' $(DEF_DIR)/3_place.def > $(CHECK_TEST)/moved_pin.def
	! cmp -s $(DEF_DIR)/3_place.def $(CHECK_TEST)/turned_sram.def
	! cmp -s $(DEF_DIR)/3_place.def $(CHECK_TEST)/moved_pin.def
	! $(CHECK_ENV) DUC_DEF=$(CHECK_TEST)/turned_sram.def $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(CHECK_TEST)/turned_sram.log)
	grep -E '^FAIL sram_coarse_line_0: ' $(CHECK_TEST)/turned_sram.log
	grep -E '^check_floorplan: 1 checks failed' $(CHECK_TEST)/turned_sram.log
	! $(CHECK_ENV) DUC_DEF=$(CHECK_TEST)/moved_pin.def $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(CHECK_TEST)/moved_pin.log)
	grep -E '^FAIL pins: .*clk_pix' $(CHECK_TEST)/moved_pin.log
	grep -E '^check_floorplan: 1 checks failed' $(CHECK_TEST)/moved_pin.log
	awk '$(SWAP_CHAIN_HEADS)' $(DEF_DIR)/3_place.def $(DEF_DIR)/3_place.def > $(CHECK_TEST)/swapped_chains.def
	! cmp -s $(DEF_DIR)/3_place.def $(CHECK_TEST)/swapped_chains.def
	! $(CHECK_ENV) DUC_DEF=$(CHECK_TEST)/swapped_chains.def $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(CHECK_TEST)/swapped_chains.log)
	grep -E '^FAIL chain_0: .* [1-9][0-9]* not on clk_pix' $(CHECK_TEST)/swapped_chains.log
	grep -E '^FAIL chain_7: .* [1-9][0-9]* not on ring_clk' $(CHECK_TEST)/swapped_chains.log
	awk '$(TIE_GATE_ENABLE)' $(DEF_DIR)/3_place.def > $(CHECK_TEST)/tied_gate.def
	! cmp -s $(DEF_DIR)/3_place.def $(CHECK_TEST)/tied_gate.def
	! $(CHECK_ENV) DUC_DEF=$(CHECK_TEST)/tied_gate.def $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(CHECK_TEST)/tied_gate.log)
	grep -E '^FAIL gate_test_enable: [0-9]+ clock gates, 1 whose SCE is not on scan_en \(u_cfg_sync.u_holding_gate.u_cell\)' $(CHECK_TEST)/tied_gate.log
	grep -E '^check_floorplan: 1 checks failed' $(CHECK_TEST)/tied_gate.log
	@echo "test-check-floorplan: 4 passed, 0 failed"

# Swaps the first flops of chains 0 and 7 in a DEF, so that each chain
# starts in the other clock domain
SWAP_CHAIN_HEADS = \
    NR == FNR { if ($$2 == "scan_chain_0_in") first = $$8; if ($$2 == "scan_chain_7_in") ring = $$8; next } \
    $$2 == "scan_chain_0_in" || $$2 == "scan_chain_7_in" { \
        own = $$8; other = ($$2 == "scan_chain_0_in") ? ring : first; \
        at = index($$0, "( " own " SCD )"); \
        $$0 = substr($$0, 1, at - 1) "( " other " SCD )" substr($$0, at + length("( " own " SCD )")) \
    } \
    { print }

# Moves the holding gate's test enable from its net to the first tie-low
# net, as synthesis leaves an inferred gate
TIE_GATE_ENABLE = \
    { gsub(/ \( u_cfg_sync\.u_holding_gate\.u_cell SCE \)/, "") } \
    !tied && / L_LO \) / { sub(/ L_LO \)/, " L_LO ) ( u_cfg_sync.u_holding_gate.u_cell SCE )"); tied = 1 } \
    { print }

# The floorplan and scan check on the final layout
.PHONY: check-floorplan-final
check-floorplan-final: final
	$(CHECK_ENV) DUC_DEF=$(RESULTS_DIR)/6_final.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_final.log) || { grep -E '^(pass|FAIL|note)' $(BUILD)/check_floorplan_final.log; exit 1; }
	grep -E '^(pass|FAIL|note|check_floorplan)' $(BUILD)/check_floorplan_final.log

# The late change's layout, with the coefficient pins on the north edge. Each
# revision's pin plan must fail on the other's layout.
FLOORPLAN_ECO_LOG := $(ECO_BUILD)/check_floorplan.log

.PHONY: check-floorplan-eco test-check-floorplan-eco
check-floorplan-eco: eco
	$(CHECK_ENV) DUC_REVISION=eco DUC_DEF=$(ECO_RESULTS)/6_final.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(FLOORPLAN_ECO_LOG)) || { grep -E '^(pass|FAIL|note)' $(FLOORPLAN_ECO_LOG); exit 1; }
	grep -E '^(pass|FAIL|note|check_floorplan)' $(FLOORPLAN_ECO_LOG)

test-check-floorplan-eco: final eco
	! $(CHECK_ENV) DUC_REVISION=eco DUC_DEF=$(RESULTS_DIR)/6_final.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(ECO_BUILD)/check_floorplan_on_base.log)
	grep -E '^FAIL pins: [0-9]+ pins, 35 off their edge' $(ECO_BUILD)/check_floorplan_on_base.log
	! $(CHECK_ENV) DUC_DEF=$(ECO_RESULTS)/6_final.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(ECO_BUILD)/check_floorplan_base_plan.log)
	grep -E '^FAIL pins: [0-9]+ pins, 35 off their edge' $(ECO_BUILD)/check_floorplan_base_plan.log
	@echo "test-check-floorplan-eco: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

# Setup slack of the placed layout at the slow corner, in func mode with ideal
# clocks, where layout ideas are judged before the tree and routing
PLACED_TIMING_DIR := $(BUILD)/placed_timing

.PHONY: placed-timing
placed-timing: place
	rm -rf $(PLACED_TIMING_DIR) && mkdir -p $(PLACED_TIMING_DIR)
	DUC_ODB=$(RESULTS_DIR)/3_place.odb DUC_SDC_FILE=$(SDC_FILE) CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB) \
	    SETRC=$(PLATFORM_DIR)/setRC.tcl DUC_REPORT=$(PLACED_TIMING_DIR)/place \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/placed_timing.tcl,$(PLACED_TIMING_DIR)/placed_timing.log)
	grep -E '^placed_timing: ' $(PLACED_TIMING_DIR)/placed_timing.log

# ------------------------------------------------------------------------------
# Power estimate
# ------------------------------------------------------------------------------

# Workload power of the global-routed layout at the typical corner, with the
# activity of a sign-off run (POWER_ACTIVITY), where attempts are judged
# before routing. Its bias against sign-off's figure is in the grade's power
# record.
TYP_CELL_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIB   := $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
POWER_ACTIVITY ?= $(DUC_ROOT)/build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl
POWER_STAGE    ?= 5_1_grt
POWER_DIR      := $(BUILD)/power_estimate

.PHONY: power-estimate
power-estimate:
	mkdir -p $(POWER_DIR)
	DUC_ODB=$(RESULTS_DIR)/$(POWER_STAGE).odb DUC_ACTIVITY=$(POWER_ACTIVITY) DUC_SDC_FILE=$(SDC_FILE) \
	    DUC_PARASITICS=$(if $(filter 5_%,$(POWER_STAGE)),global_routing,placement) DUC_REPORT=$(POWER_DIR)/$(POWER_STAGE) \
	    TYP_CELL_LIB=$(TYP_CELL_LIB) TYP_SRAM_LIB=$(TYP_SRAM_LIB) SETRC=$(PLATFORM_DIR)/setRC.tcl \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/power_estimate.tcl,$(POWER_DIR)/$(POWER_STAGE).log) \
	    || { tail -3 $(POWER_DIR)/$(POWER_STAGE).log; exit 1; }
	grep -E '^power_estimate: ' $(POWER_DIR)/$(POWER_STAGE).log

# Sign-off's power figure split by class, with the clock gate table, and the
# repair's hold against sign-off's on the port and SRAM data endpoints
POWER_SPLIT_RUN  := build/signoff/$(SIGNOFF_NAME)
POWER_SPLIT_DIR  := $(BUILD)/power_split
POWER_SPLIT_TEST := $(BUILD)/power_split_test
power_split = taskset -c $(CPU_SET) python3 $(DUC_ROOT)/scripts/power_split.py $(1) $(2)

.PHONY: power-split test-power-split
power-split:
	rm -rf $(POWER_SPLIT_DIR) && mkdir -p $(POWER_SPLIT_DIR)
	$(call power_split,$(POWER_SPLIT_RUN),$(RESULTS_DIR)/6_final.def) --csv $(POWER_SPLIT_DIR)/classes.csv \
	    --losing-gates $(POWER_SPLIT_DIR)/losing_gates.txt | tee $(POWER_SPLIT_DIR)/power_split.log

# The split must fail on a power report that has lost an SRAM's row, and on
# a DEF cut off inside its nets
test-power-split:
	rm -rf $(POWER_SPLIT_TEST) && mkdir -p $(POWER_SPLIT_TEST)/run/power $(POWER_SPLIT_TEST)/run/activity
	ln -s $(abspath $(POWER_SPLIT_RUN))/report.json $(POWER_SPLIT_TEST)/run/report.json
	ln -s $(abspath $(POWER_SPLIT_RUN))/activity/activity.tcl $(POWER_SPLIT_TEST)/run/activity/activity.tcl
	awk -F'\t' '!dropped && $$2 ~ /^RM_IHPSG13_/ { dropped = 1; next } { print }' \
	    $(POWER_SPLIT_RUN)/power/instances.tsv > $(POWER_SPLIT_TEST)/run/power/instances.tsv
	! cmp -s $(POWER_SPLIT_RUN)/power/instances.tsv $(POWER_SPLIT_TEST)/run/power/instances.tsv
	! $(call power_split,$(POWER_SPLIT_TEST)/run,$(RESULTS_DIR)/6_final.def) > $(POWER_SPLIT_TEST)/dropped_row.log
	grep -E '^FAIL reconcile: classes sum to [0-9.]+ mW, sign-off.s power_mw is [0-9.]+ mW' $(POWER_SPLIT_TEST)/dropped_row.log
	awk '/^NETS / { nets = NR } !nets || NR < nets + 1000' $(RESULTS_DIR)/6_final.def > $(POWER_SPLIT_TEST)/truncated.def
	! cmp -s $(RESULTS_DIR)/6_final.def $(POWER_SPLIT_TEST)/truncated.def
	! $(call power_split,$(POWER_SPLIT_RUN),$(POWER_SPLIT_TEST)/truncated.def) > $(POWER_SPLIT_TEST)/truncated.log
	grep -E '^FAIL unreadable: .*truncated.def: file ends inside the NETS section' $(POWER_SPLIT_TEST)/truncated.log
	@echo "test-power-split: 2 passed, 0 failed"

HOLD_STAGE   ?= 5_1_grt
HOLD_SIGNOFF ?= $(DUC_ROOT)/build/signoff/$(SIGNOFF_NAME)
HOLD_DIR     ?= $(BUILD)/hold_compare
HOLD_TEST    ?= $(BUILD)/hold_compare_test

HOLD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DUC_SDC_FILE=$(GRADE_SDC) DUC_RC_FILE=$(DUC_ROOT)/flow/rc.tcl \
           SLOW_CELL_LIB=$(SLOW_CELL_LIB) SLOW_SRAM_LIB=$(SLOW_SRAM_LIB) \
           FAST_CELL_LIB=$(FAST_CELL_LIB) FAST_SRAM_LIB=$(FAST_SRAM_LIB) DUC_ESTIMATE=global_routing

# $(call hold_compare,STAGE,SIGNOFF,FOLDER)
hold_compare = env $(HOLD_ENV) DUC_ODB=$(RESULTS_DIR)/$(1).odb DUC_REPAIR_SDC=$(RESULTS_DIR)/$(1).sdc \
    DUC_SIGNOFF=$(2) DUC_HOLD_DIR=$(3) $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/hold_compare.tcl,$(3)/hold_compare.log)

.PHONY: hold-compare test-hold-compare
hold-compare:
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	$(call hold_compare,$(HOLD_STAGE),$(HOLD_SIGNOFF),$(HOLD_DIR)) || { grep -E '^FAIL ' $(HOLD_DIR)/hold_compare.log; exit 1; }
	grep -E '^(largest|agreement) ' $(HOLD_DIR)/hold_compare.log

# The comparison must fail without the sign-off's parasitics, and on a port
# that has no hold path (the pixel reset, whose hold is a false path)
test-hold-compare:
	rm -rf $(HOLD_TEST) && mkdir -p $(HOLD_TEST)/no_signoff $(HOLD_TEST)/untimed
	! $(call hold_compare,$(HOLD_STAGE),$(HOLD_TEST)/no_signoff,$(HOLD_TEST)/no_signoff)
	grep -E '^FAIL setup: sign-off parasitics .* are not readable' $(HOLD_TEST)/no_signoff/hold_compare.log
	! DUC_HOLD_PORTS='front_in_data[0] pix_rst_n' $(call hold_compare,$(HOLD_STAGE),$(HOLD_SIGNOFF),$(HOLD_TEST)/untimed)
	grep -E '^FAIL untimed: pix_rst_n has no hold path' $(HOLD_TEST)/untimed/hold_compare.log
	@echo "test-hold-compare: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

FAST_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

CLOCK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) DUC_SDC_FILE=$(SDC_FILE) \
            RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SETRC=$(PLATFORM_DIR)/setRC.tcl
CLOCK_SLOW = $(CLOCK_ENV) DUC_CORNER=slow CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB)
CLOCK_FAST = $(CLOCK_ENV) DUC_CORNER=fast CELL_LIB=$(FAST_CELL_LIB) SRAM_LIB=$(FAST_SRAM_LIB)

# $(call clock_tree_report,CORNER_ENV,DEF,LOG)
clock_tree_report = env $(1) DUC_DEF=$(2) $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/clock_tree_report.tcl,$(3))

# Insertion delay and skew of the routed trees at the slow and fast corners
CLOCK_DIR := $(BUILD)/clock_tree

.PHONY: clock-tree-report
clock-tree-report: final
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then env="$(CLOCK_SLOW)"; else env="$(CLOCK_FAST)"; fi; \
	    $(call clock_tree_report,$$env,$(RESULTS_DIR)/6_final.def,$(CLOCK_DIR)/$$corner.log) || status=1; \
	    grep -E '^(pass|FAIL|clock|clk_pix|ring_clk|  )' $(CLOCK_DIR)/$$corner.log; \
	done; \
	exit $$status

# The clk_pix tree's cells, levels and latest branches at the slow corner: an
# analysis aid that judges nothing (runs/grade_148.rst, section 8)
.PHONY: clock-path-trace
clock-path-trace: final
	mkdir -p $(CLOCK_DIR)
	$(call clock_tree_trace,$(CLOCK_SLOW),$(RESULTS_DIR)/6_final.def,$(CLOCK_DIR)/trace_slow.log)
	sed -n '/^design/,$$p' $(CLOCK_DIR)/trace_slow.log

clock_tree_trace = env $(1) DUC_DEF=$(2) $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/clock_path_trace.tcl,$(3))

# Worst ten hold endpoints of each mode at the slow and fast corners, and the
# worst setup endpoints of func at the slow corner, timed on the sign-off's own
# extracted parasitics of the run in ENDPOINT_SIGNOFF. The five worst of each
# are printed in full.
ENDPOINT_SIGNOFF ?= $(DUC_ROOT)/build/signoff/$(SIGNOFF_NAME)
ENDPOINT_DEF     ?= $(RESULTS_DIR)/6_final.def
ENDPOINT_SDC     ?= $(SDC_FILE)
ENDPOINT_DIR     ?= $(BUILD)/endpoint_report

# $(call endpoint_report,CORNER_ENV,SPEF_CORNER,MODE,DELAY,LOG)
endpoint_report = env $(1) DUC_MODE=$(3) DUC_DELAY=$(4) DUC_FULL=5 DUC_DEF=$(ENDPOINT_DEF) DUC_SDC_FILE=$(ENDPOINT_SDC) \
    DUC_SPEF=$(ENDPOINT_SIGNOFF)/parasitics/$(2).spef $(PINNED) $(call layout_script,$(DUC_ROOT)/scripts/endpoint_report.tcl,$(5))

.PHONY: endpoint-report
endpoint-report:
	rm -rf $(ENDPOINT_DIR) && mkdir -p $(ENDPOINT_DIR)
	for mode in func shift capture; do \
	    $(call endpoint_report,$(CLOCK_SLOW),slow_1p08V_125C,$$mode,min,$(ENDPOINT_DIR)/hold_$${mode}_slow.log) & \
	    $(call endpoint_report,$(CLOCK_FAST),fast_1p32V_m40C,$$mode,min,$(ENDPOINT_DIR)/hold_$${mode}_fast.log) & \
	done; \
	$(call endpoint_report,$(CLOCK_SLOW),slow_1p08V_125C,func,max,$(ENDPOINT_DIR)/setup_func_slow.log) & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for log in $(ENDPOINT_DIR)/*.log; do grep -E '^(mode|func|shift|capture|FAIL) ' $$log || status=1; done; \
	exit $$status

# The report must fail on a tightened skew limit and on a tree whose SRAM
# clock pin has been cut off its leaf. It reads the tree stage's placement
# estimates, on which the grade's clk_pix insertion (3.05 ns) also fails, so
# both skew failures are required and any further failure is allowed.
CLOCK_TEST := $(BUILD)/clock_tree_test

.PHONY: test-clock-tree-report
test-clock-tree-report: cts
	rm -rf $(CLOCK_TEST) && mkdir -p $(CLOCK_TEST)
	sed 's/ ( u_blur_engine.u_coarse_line_0.u_macro A_CLK )//' $(DEF_DIR)/4_cts.def > $(CLOCK_TEST)/cut_sink.def
	! cmp -s $(DEF_DIR)/4_cts.def $(CLOCK_TEST)/cut_sink.def
	! DUC_MAX_SKEW=0.010 $(call clock_tree_report,$(CLOCK_SLOW),$(DEF_DIR)/4_cts.def,$(CLOCK_TEST)/tight_skew.log)
	grep -E '^FAIL clk_pix_skew: ' $(CLOCK_TEST)/tight_skew.log
	grep -E '^FAIL ring_clk_skew: ' $(CLOCK_TEST)/tight_skew.log
	grep -E '^clock_tree_report: [2-9] checks failed' $(CLOCK_TEST)/tight_skew.log
	! $(call clock_tree_report,$(CLOCK_SLOW),$(CLOCK_TEST)/cut_sink.def,$(CLOCK_TEST)/cut_sink.log)
	grep -E '^FAIL arrivals: 1 sinks without a clock arrival u_blur_engine.u_coarse_line_0.u_macro/A_CLK' $(CLOCK_TEST)/cut_sink.log
	@echo "test-clock-tree-report: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist against the RTL, macros at their pins, scan_en held at 0.
# EQ_STAGE=6_final proves the final netlist in the same way, in a folder of
# its own (equivalence-final).
EQ_STAGE ?= 3_place
EQ_NAME  := $(if $(filter 3_place,$(EQ_STAGE)),placed,$(EQ_STAGE))
EQ_DIR   := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence$(if $(filter 3_place,$(EQ_STAGE)),,_$(EQ_STAGE))

.PHONY: equivalence equivalence-final
equivalence: synth $(if $(filter 3_place,$(EQ_STAGE)),place,final)
	test -d $(dir $(EQ_DIR)) && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	DUC_ODB=$(RESULTS_DIR)/$(EQ_STAGE).odb DUC_NETLIST_OUT=$(EQ_DIR)/in/$(EQ_NAME).v $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/flow/write_netlist.tcl,$(EQ_DIR)/write_netlist.log)
	cd $(EQ_DIR) && $(PINNED) $(call equivalence_reference,in/ref.v,$(SYNTH_RTL)) > reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cd $(EQ_DIR) && $(call equivalence_job,job.yaml,in/ref.v,in/$(EQ_NAME).v,in/stages,report.json)
	cd $(EQ_DIR) && $(PINNED) $(call equivalence_check,job.yaml,equivalence.log) || { tail -20 equivalence.log; exit 1; }
	tail -5 $(EQ_DIR)/equivalence.log

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final

# The late change's routed netlist against the same RTL, in the same way
EQ_ECO_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence_eco

.PHONY: equivalence-eco
equivalence-eco: synth eco
	test -d $(dir $(EQ_ECO_DIR)) && rm -rf $(EQ_ECO_DIR) && mkdir -p $(EQ_ECO_DIR)/in
	DUC_ODB=$(ECO_RESULTS)/6_final.odb DUC_NETLIST_OUT=$(EQ_ECO_DIR)/in/eco.v $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/flow/write_netlist.tcl,$(EQ_ECO_DIR)/write_netlist.log)
	cd $(EQ_ECO_DIR) && $(PINNED) $(call equivalence_reference,in/ref.v,$(SYNTH_RTL)) > reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_ECO_DIR)/in/stages
	cd $(EQ_ECO_DIR) && $(call equivalence_job,job.yaml,in/ref.v,in/eco.v,in/stages,report.json)
	cd $(EQ_ECO_DIR) && $(PINNED) $(call equivalence_check,job.yaml,equivalence.log) || { tail -20 equivalence.log; exit 1; }
	tail -5 $(EQ_ECO_DIR)/equivalence.log

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) QT_QPA_PLATFORM=offscreen

.PHONY: picture picture-routed picture-eco
picture: place
	$(PICTURE_ENV) DUC_DEF=$(DEF_DIR)/3_place.def DUC_PNG=$(BUILD)/placed.png \
	    $(PINNED) openroad -exit -no_splash $(DUC_ROOT)/scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

picture-routed: final
	$(PICTURE_ENV) DUC_DEF=$(RESULTS_DIR)/6_final.def DUC_PNG=$(BUILD)/routed.png DUC_LAYERS=Metal4 \
	    $(PINNED) openroad -exit -no_splash $(DUC_ROOT)/scripts/layout_picture.tcl > $(BUILD)/picture_routed.log 2>&1

# The late change, with Metal2 to show the new pins' short routes on the north
# edge
picture-eco: eco
	$(PICTURE_ENV) DUC_DEF=$(ECO_RESULTS)/6_final.def DUC_PNG=$(ECO_BUILD)/routed.png DUC_LAYERS="Metal2 Metal4" \
	    $(PINNED) openroad -exit -no_splash $(DUC_ROOT)/scripts/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CORES := 4

# Each partial run gets its own folder, because a run empties the one it uses
.PHONY: signoff-bench signoff-grade-lock signoff-early
signoff-bench:
	signoff run signoff/duc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# The grade's lock and design description; its bench and layout are left to
# make signoff
signoff-grade-lock:
	signoff run signoff/duc_148.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/lock_148

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(DEF_DIR)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

# The whole sign-off of the base, the late change, the calibration revision,
# the grade and the five-tap derivative, each built from this checkout, then
# the project's own checks on each. The five runs go side by side, SIGNOFF_JOBS
# checks each, so give CPU_SET enough cores (CPU_SET=0-14 served). The base's
# and the late change's own checks follow their two runs, because they share
# a build folder. Every part runs, and the target fails if any part failed.
# SIGNOFF_FLAGS goes to every run (--release with the lock folder beside the
# checkout, --record to write runs/signoff.csv).
SIGNOFF_JOBS  ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_RUN   := -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

SIGNOFF_LOG       := $(DUC_ROOT)/build/signoff/duc.log
SIGNOFF_ECO_LOG   := $(DUC_ROOT)/build/signoff/duc_eco.log
SIGNOFF_ECO2_LOG  := $(DUC_ROOT)/build/signoff/duc_eco2.log
SIGNOFF_GRADE_LOG := $(DUC_ROOT)/build/signoff/duc_148.log
SIGNOFF_5TAP_LOG  := $(DUC_ROOT)/build/signoff/duc_5tap.log
SIGNOFF_PARTS     := $(DUC_ROOT)/build/signoff/parts

BASE_CHECKS  := clock-tree-report check-floorplan-final own-checks endpoint-report
ECO_CHECKS   := equivalence-eco compare-clock-tree test-compare-clock-tree count-disturbed test-count-disturbed \
                clock-tree-report-eco clock-tree-compare check-floorplan-eco test-check-floorplan-eco \
                check-scan-eco check-reset-x-eco
GRADE_CHECKS := clock-tree-report test-clock-tree-report check-floorplan-final test-check-floorplan \
                own-checks endpoint-report power-split test-power-split hold-compare test-hold-compare
FIVE_TAP_CHECKS := clock-tree-report test-clock-tree-report check-floorplan-final test-check-floorplan \
                   own-checks endpoint-report power-split test-power-split equivalence-final check-seam test-check-seam

.PHONY: signoff signoff-148 signoff-grade
signoff: final eco
	mkdir -p $(SIGNOFF_PARTS)
	status=0; failed=""; \
	$(PINNED) signoff run signoff/duc.toml $(SIGNOFF_RUN) > $(SIGNOFF_LOG) 2>&1 & base=$$!; \
	$(PINNED) signoff run signoff/duc_eco.toml $(SIGNOFF_RUN) --out build/signoff/duc_eco > $(SIGNOFF_ECO_LOG) 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-eco2-full > $(SIGNOFF_PARTS)/duc_eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) --no-print-directory GRADE=148 signoff-grade > $(SIGNOFF_PARTS)/duc_148.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory GRADE=5tap signoff-grade > $(SIGNOFF_PARTS)/duc_5tap.log 2>&1 & five=$$!; \
	wait $$base || { status=1; failed="$$failed duc"; }; \
	wait $$eco || { status=1; failed="$$failed duc_eco"; }; \
	for target in $(BASE_CHECKS) $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$target > $(SIGNOFF_PARTS)/$$target.log 2>&1 || { status=1; failed="$$failed $$target"; }; \
	done; \
	wait $$eco2 || { status=1; failed="$$failed duc_eco2"; }; \
	wait $$grade || { status=1; failed="$$failed duc_148"; }; \
	wait $$five || { status=1; failed="$$failed duc_5tap"; }; \
	for log in $(SIGNOFF_PARTS)/duc_eco2.log $(SIGNOFF_PARTS)/duc_148.log $(SIGNOFF_PARTS)/duc_5tap.log; do \
	    printf '%s: ' $$(basename $$log .log); grep -h -E '^signoff[-a-z0-9]*: failed:' $$log || echo "no verdict"; \
	done; \
	for log in $(SIGNOFF_LOG) $(SIGNOFF_ECO_LOG) $(SIGNOFF_ECO2_LOG) $(SIGNOFF_GRADE_LOG) $(SIGNOFF_5TAP_LOG); do \
	    tail -n 1 $$log 2>/dev/null || echo "$$log: missing"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	exit $$status

# The grade alone: its layout, its whole sign-off and its own checks
signoff-148:
	$(MAKE) --no-print-directory GRADE=148 signoff-grade

# The grade or the derivative alone, as GRADE says
signoff-grade: private SIGNOFF_GRADE_LOG = $(DUC_ROOT)/build/signoff/$(SIGNOFF_NAME).log
signoff-grade: final
	test "$(GRADE)" = 148 || test "$(GRADE)" = 5tap
	mkdir -p $(dir $(SIGNOFF_GRADE_LOG))
	status=0; failed=""; \
	$(PINNED) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN) --out build/signoff/$(SIGNOFF_NAME) > $(SIGNOFF_GRADE_LOG) 2>&1 || { status=1; failed="$$failed $(SIGNOFF_NAME)"; }; \
	tail -n 1 $(SIGNOFF_GRADE_LOG); \
	for target in $(if $(GRADE_SOURCES),$(FIVE_TAP_CHECKS),$(GRADE_CHECKS)); do \
	    $(MAKE) --no-print-directory GRADE=$(GRADE) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	echo "signoff-grade: failed:$${failed:- none}"; \
	exit $$status

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# What sign-off does not measure: unknown outputs after reset, a shift through
# every scan chain, and the utilization as the specification counts it. These
# read whatever the flow has left in the build folder and start no stage.
OWN_DIR     := $(BUILD_ROOT)/own
OWN_THREADS := 4
OWN_CPU_SET ?= 8-11
OWN_PINNED  := taskset -c $(OWN_CPU_SET)

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SRAM_DIR)/verilog/$(SRAM_NAME).v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Static drop with a sparser chip TopMetal2 grid than the one that sign-off
# assumes (one VDD and one VSS strap each 200 um): for each pitch in
# IR_PITCHES, a copy of the configuration whose feed points come from
# scripts/power_sources.py --pitch, judged by sign-off's ir check alone
# (runs/ir_sensitivity.rst). It changes no committed configuration.
IR_PITCHES ?= 400 800
IR_DIR     := build/ir_sensitivity/$(SIGNOFF_NAME)
POWER_TOML := signoff/$(if $(GRADE_SOURCES),duc_5tap_power,duc_power).toml

.PHONY: ir-sensitivity
ir-sensitivity: final
	status=0; \
	for pitch in $(IR_PITCHES); do \
	    dir=$(IR_DIR)/p$$pitch; rm -rf $$dir && mkdir -p $$dir; \
	    cp $(POWER_TOML) $$dir/$(notdir $(POWER_TOML)); \
	    python3 scripts/power_sources.py $(RESULTS_DIR)/6_final.def --pitch $$pitch --update $$dir/$(notdir $(POWER_TOML)); \
	    sed 's|"$(POWER_TOML)"|"'$$dir'/$(notdir $(POWER_TOML))"|' $(SIGNOFF_CONFIG) > $$dir/$(notdir $(SIGNOFF_CONFIG)); \
	    grep -q "\"$$dir/$(notdir $(POWER_TOML))\"" $$dir/$(notdir $(SIGNOFF_CONFIG)); \
	    $(PINNED) signoff run $$dir/$(notdir $(SIGNOFF_CONFIG)) --only ir -v -j $(SIGNOFF_CORES) \
	        --out build/signoff/ir_$(SIGNOFF_NAME)_p$$pitch > $$dir/signoff.log 2>&1 || status=1; \
	    echo "pitch $$pitch um:"; grep -E '^(PASS|FAIL|N/A) +ir|drop/|note: static|^SIGNOFF' $$dir/signoff.log || status=1; \
	done; \
	exit $$status

.PHONY: own-checks
own-checks:
	passed=0; failed=0; \
	for target in check-reset-x test-check-reset-x check-reset-x-layout check-scan test-check-scan check-utilization test-check-utilization; do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Unknown outputs after reset, on the RTL in four states
RESET_X_DIR  := $(OWN_DIR)/reset_x
RESET_X_TEST := $(OWN_DIR)/reset_x_test

# $(call reset_x_check,RTL_ROOT,DIR)
reset_x_check = $(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/reset_x_check.tcl -design $(DUC_ROOT)/$(GRADE_DESIGN) -root $(1) \
    -models "$(KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/reset_x_tb.sv \
    -list $(2)/files.f -log $(2)/simulation.log -timeout 600 -- \
    $(call simulate_rtl,$(2)/files.f,reset_x_tb,1,$(OWN_THREADS))

.PHONY: check-reset-x test-check-reset-x
check-reset-x: $(GRADE_SOURCES)
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	$(call reset_x_check,$(DUC_ROOT),$(RESET_X_DIR)) | tee $(RESET_X_DIR)/result.log

# The check must fail on a copy of the RTL whose rear_out_valid register has
# lost its reset
# The design description names the RTL from the root, so the copy stands
# where the description looks for it: rtl/, or the derivative's patched copy
RESET_X_RTL := $(if $(GRADE_SOURCES),build/five_tap/src/rtl,rtl)

test-check-reset-x: $(GRADE_SOURCES)
	rm -rf $(RESET_X_TEST) && mkdir -p $(RESET_X_TEST)/$(RESET_X_RTL)
	cp $(DUC_ROOT)/$(RESET_X_RTL)/*.sv $(RESET_X_TEST)/$(RESET_X_RTL)/
	sed -i '/^ *rear_out_valid *<= *1.b0;/d' $(RESET_X_TEST)/$(RESET_X_RTL)/rear_corrector.sv
	! cmp -s $(DUC_ROOT)/$(RESET_X_RTL)/rear_corrector.sv $(RESET_X_TEST)/$(RESET_X_RTL)/rear_corrector.sv
	! $(call reset_x_check,$(RESET_X_TEST),$(RESET_X_TEST)) > $(RESET_X_TEST)/result.log
	grep -E '^FAIL rear_out_valid: unknown in [1-9][0-9]* of ' $(RESET_X_TEST)/result.log
	grep -E '^reset_x_check: [0-9]+ passed, [1-9][0-9]* failed' $(RESET_X_TEST)/result.log
	@echo "test-check-reset-x: 1 passed, 0 failed"

# The same simulation on the latest layout netlist, where scan_out is the end
# of a chain and unknowns spread as the gates let them. Every SRAM word starts
# at a known value here, as an SRAM powers up, because the five-tap blur
# engine's registers at the chain ends capture words never written and would
# show X at scan_out that no reset can clear. The RTL check keeps the kit's
# unknown words, so an output that reads an unwritten word still fails there.
RESET_X_LAYOUT := $(OWN_DIR)/reset_x_layout
SRAM_CORE_MODEL    := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_POWER_UP      := $(OWN_DIR)/models/sram_core_power_up.v
LAYOUT_KIT_MODELS   = $(filter-out $(SRAM_CORE_MODEL),$(KIT_MODELS)) $(SRAM_POWER_UP)

# A run-time copy of the kit's SRAM core model with its words set at time 0
$(SRAM_POWER_UP): $(SRAM_CORE_MODEL)
	mkdir -p $(dir $@)
	sed '/^reg \[P_DATA_WIDTH-1:0\] *memory /a initial for (int word = 0; word < 2**P_ADDR_WIDTH; word++) memory[word] = word * 32'"'"'h9E3779B1;' \
	    $< > $@.tmp
	grep -q '^initial for (int word' $@.tmp
	mv $@.tmp $@

.PHONY: check-reset-x-layout
check-reset-x-layout: $(SRAM_POWER_UP)
	rm -rf $(RESET_X_LAYOUT) && mkdir -p $(RESET_X_LAYOUT)
	$(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/reset_x_check.tcl -netlist "$(lastword $(wildcard $(SCAN_NETLISTS)))" \
	    -models "$(LAYOUT_KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/reset_x_tb.sv \
	    -list $(RESET_X_LAYOUT)/files.f -log $(RESET_X_LAYOUT)/simulation.log -timeout 600 -- \
	    $(call simulate_netlist,$(RESET_X_LAYOUT)/files.f,reset_x_tb,1,$(OWN_THREADS)) | tee $(RESET_X_LAYOUT)/result.log

# Scan shift through every chain of the latest netlist with stitched chains
SCAN_DIR      := $(OWN_DIR)/scan
SCAN_TEST     := $(OWN_DIR)/scan_test
SCAN_NETLISTS  = $(BUILD)/equivalence/in/placed.v $(RESULTS_DIR)/5_route.v $(RESULTS_DIR)/6_final.v
SCAN_DATABASES = $(addprefix $(RESULTS_DIR)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

# $(call scan_shift_check,NETLISTS,DIR)
scan_shift_check = $(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/scan_shift_check.tcl -netlists "$(1)" \
    -databases "$(SCAN_DATABASES)" -models "$(KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/scan_shift_tb.sv \
    -list $(2)/files.f -log $(2)/simulation.log -timeout 900 -- \
    $(call simulate_netlist,$(2)/files.f,scan_shift_tb,1,$(OWN_THREADS))

.PHONY: check-scan test-check-scan
check-scan:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call scan_shift_check,$(SCAN_NETLISTS),$(SCAN_DIR)) | tee $(SCAN_DIR)/result.log

# The same shift and the four-state reset check on the late change's netlist
SCAN_ECO_DIR    := $(OWN_DIR)/scan_eco
RESET_X_ECO_DIR := $(OWN_DIR)/reset_x_eco

.PHONY: check-scan-eco check-reset-x-eco
check-scan-eco: eco
	rm -rf $(SCAN_ECO_DIR) && mkdir -p $(SCAN_ECO_DIR)
	$(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/scan_shift_check.tcl -netlists "$(ECO_RESULTS)/6_final.v" \
	    -databases "$(ECO_RESULTS)/6_final.odb" -models "$(KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/scan_shift_tb.sv \
	    -list $(SCAN_ECO_DIR)/files.f -log $(SCAN_ECO_DIR)/simulation.log -timeout 900 -- \
	    $(call simulate_netlist,$(SCAN_ECO_DIR)/files.f,scan_shift_tb,1,$(OWN_THREADS)) | tee $(SCAN_ECO_DIR)/result.log

check-reset-x-eco: eco
	rm -rf $(RESET_X_ECO_DIR) && mkdir -p $(RESET_X_ECO_DIR)
	$(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/reset_x_check.tcl -netlist "$(ECO_RESULTS)/6_final.v" \
	    -models "$(KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/reset_x_tb.sv \
	    -list $(RESET_X_ECO_DIR)/files.f -log $(RESET_X_ECO_DIR)/simulation.log -timeout 600 -- \
	    $(call simulate_netlist,$(RESET_X_ECO_DIR)/files.f,reset_x_tb,1,$(OWN_THREADS)) | tee $(RESET_X_ECO_DIR)/result.log

# The check must fail on a copy of the netlist in which the 100th scan input
# is tied to 0, and when no netlist exists
test-check-scan:
	rm -rf $(SCAN_TEST) && mkdir -p $(SCAN_TEST)
	test -n "$(lastword $(wildcard $(SCAN_NETLISTS)))" || { echo "test-check-scan: no netlist to cut"; exit 1; }
	awk '/\.SCD\(/ && ++count == 100 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } { print }' \
	    $(lastword $(wildcard $(SCAN_NETLISTS))) > $(SCAN_TEST)/cut.v
	! cmp -s $(lastword $(wildcard $(SCAN_NETLISTS))) $(SCAN_TEST)/cut.v
	! $(call scan_shift_check,$(SCAN_TEST)/cut.v,$(SCAN_TEST)) > $(SCAN_TEST)/cut.log
	grep -E '^FAIL chain_[0-7]: trace: .* reaches no scan flop and not scan_out\[[0-7]\], [0-9]+ flops before it; flush: pattern never seen' $(SCAN_TEST)/cut.log
	grep -E '^scan_shift_check: [0-9]+ passed, [1-9][0-9]* failed' $(SCAN_TEST)/cut.log
	! $(call scan_shift_check,$(SCAN_TEST)/absent.v,$(SCAN_TEST)) > $(SCAN_TEST)/absent.log
	grep -E '^FAIL netlist: .* so no netlist with stitched chains exists yet' $(SCAN_TEST)/absent.log
	grep -E '^scan_shift_check: 0 passed, 1 failed' $(SCAN_TEST)/absent.log
	@echo "test-check-scan: 2 passed, 0 failed"

# Utilization of the floorplan and of the latest layout
UTILIZATION_DIR     := $(OWN_DIR)/utilization
UTILIZATION_TEST    := $(OWN_DIR)/utilization_test
UTILIZATION_LAYOUTS  = $(DEF_DIR)/3_place.def $(DEF_DIR)/4_cts.def $(DEF_DIR)/5_route.def $(RESULTS_DIR)/6_final.def

# $(call utilization,FLOORPLAN_DEF,LAYOUT_DEFS)
utilization = $(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/utilization.tcl -lefs "$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
    -floorplan $(1) -layouts "$(2)"

.PHONY: check-utilization test-check-utilization
check-utilization:
	rm -rf $(UTILIZATION_DIR) && mkdir -p $(UTILIZATION_DIR)
	$(call utilization,$(DEF_DIR)/2_floorplan.def,$(UTILIZATION_LAYOUTS)) | tee $(UTILIZATION_DIR)/result.log

# The check must fail on a copy of the floorplan whose rows stop twenty rows
# (75.6 um) short of the core's north edge
test-check-utilization:
	rm -rf $(UTILIZATION_TEST) && mkdir -p $(UTILIZATION_TEST)
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } $$1 == "ROW" && $$5 > top - 20 * 3780 { next } { print }' \
	    $(DEF_DIR)/2_floorplan.def $(DEF_DIR)/2_floorplan.def > $(UTILIZATION_TEST)/shrunk.def
	! cmp -s $(DEF_DIR)/2_floorplan.def $(UTILIZATION_TEST)/shrunk.def
	! $(call utilization,$(UTILIZATION_TEST)/shrunk.def,$(UTILIZATION_TEST)/shrunk.def) > $(UTILIZATION_TEST)/shrunk.log
	grep -E '^FAIL start_utilization: ' $(UTILIZATION_TEST)/shrunk.log
	grep -E '^utilization: [0-9]+ passed, 1 failed' $(UTILIZATION_TEST)/shrunk.log
	@echo "test-check-utilization: 1 passed, 0 failed"

# ------------------------------------------------------------------------------
# Late change comparisons
# ------------------------------------------------------------------------------

include $(DUC_ROOT)/scripts/compare.mk
