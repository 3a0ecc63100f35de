# ==============================================================================
# Makefile    Build of duc from RTL through placement
# ==============================================================================

DUC_ROOT := $(CURDIR)
export DUC_ROOT

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Runs use eight pinned cores, one at a time
NUM_CORES := 8
CPU_SET   ?= 0-7
PINNED    := taskset -c $(CPU_SET)
export NUM_CORES

BUILD     := $(DUC_ROOT)/build/flow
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

# Packages are read first
RTL_FILES := $(sort $(wildcard $(DUC_ROOT)/rtl/*_pkg.sv)) \
             $(sort $(filter-out %_pkg.sv,$(wildcard $(DUC_ROOT)/rtl/*.sv)))
SDC_FILE  := $(DUC_ROOT)/constraints/duc.sdc
export RTL_FILES SDC_FILE

FLOW_FILES := $(DUC_ROOT)/flow/config.mk $(wildcard $(DUC_ROOT)/flow/*.tcl)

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

SYNTH_DIR     := $(DUC_ROOT)/build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/duc.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(KIT_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

# Synthesis reads a copy of the RTL, which the equivalence proof reads too,
# so that both see the same text while the sources are being edited
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	cd $(SYNTH_DIR) && DUC_SDC_MODE=flow RTL_FILES="$(SYNTH_RTL)" $(PINNED) \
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
    DESIGN_CONFIG=$(DUC_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) \
    RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(OBJECTS_DIR) \
    OPENROAD_EXE=$(LAYOUT_FLOW_EXE) NUM_CORES=$(NUM_CORES) DUC_NETLIST=$(SYNTH_NETLIST)

# $(call write_def,ODB,DEF)
write_def = DUC_ODB=$(1) DUC_DEF=$(2) $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/write_def.tcl,$(2).log)

.PHONY: floorplan place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_FILES) $(KIT_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR) $(DEF_DIR) && mkdir -p $(DEF_DIR)
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(RESULTS_DIR)/2_1_floorplan.odb,$(DEF_DIR)/2_1_floorplan.def)
	$(call write_def,$(RESULTS_DIR)/2_2_floorplan_macro.odb,$(DEF_DIR)/2_2_floorplan_macro.def)
	$(call write_def,$(RESULTS_DIR)/2_floorplan.odb,$(DEF_DIR)/2_floorplan.def)

$(STAMPS)/place.sha: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,place,$(STAMPS)/floorplan.sha $(FLOW_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS_DIR)/3_* $(DEF_DIR)/3_*
	$(FLOW) do-place
	$(call write_def,$(RESULTS_DIR)/3_3_place_gp.odb,$(DEF_DIR)/3_3_place_gp.def)
	$(call write_def,$(RESULTS_DIR)/3_4_place_resized.odb,$(DEF_DIR)/3_4_place_resized.def)
	$(call write_def,$(RESULTS_DIR)/3_place.odb,$(DEF_DIR)/3_place.def)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Flow part of the continuous integration
.PHONY: ci
ci: ci-flow test-ci-flow-gate check-floorplan test-check-floorplan equivalence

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
CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) DUC_CONFIG=$(DUC_ROOT)/flow/config.mk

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
	@echo "test-check-floorplan: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist against the RTL, macros at their pins, scan_en held at 0
EQ_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence

.PHONY: equivalence
equivalence: synth place
	test -d $(dir $(EQ_DIR)) && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	DUC_ODB=$(RESULTS_DIR)/3_place.odb DUC_NETLIST_OUT=$(EQ_DIR)/in/placed.v $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/flow/write_netlist.tcl,$(EQ_DIR)/write_netlist.log)
	cd $(EQ_DIR) && $(PINNED) $(call equivalence_reference,in/ref.v,$(SYNTH_RTL)) > reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cd $(EQ_DIR) && $(call equivalence_job,job.yaml,in/ref.v,in/placed.v,in/stages,report.json)
	cd $(EQ_DIR) && $(PINNED) $(call equivalence_check,job.yaml,equivalence.log) || { tail -20 equivalence.log; exit 1; }
	tail -5 $(EQ_DIR)/equivalence.log

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: picture
picture: place
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) DUC_DEF=$(DEF_DIR)/3_place.def DUC_PNG=$(BUILD)/placed.png \
	    QT_QPA_PLATFORM=offscreen $(PINNED) openroad -exit -no_splash $(DUC_ROOT)/scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
