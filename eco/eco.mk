# ==============================================================================
# eco.mk    Late change built on the routed base
# ==============================================================================

# The Makefile includes this file before its own targets and variables, so
# prerequisites here are built from DUC_ROOT and the environment alone, the
# Makefile's own variables are used in recipes only, and the default goal
# is left as the Makefile sets it.
eco_default_goal := $(.DEFAULT_GOAL)

# The base is the signed-off routed database unless ECO_BASE names another
# folder that holds 6_final.odb and 6_final.def
ECO_BASE    ?= $(DUC_ROOT)/build/flow/results
ECO_BUILD   := $(DUC_ROOT)/build/eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_OBJECTS := $(ECO_BUILD)/objects
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_SDC     := $(DUC_ROOT)/eco/duc_eco.sdc

ECO_FILES := $(addprefix $(DUC_ROOT)/eco/,eco.tcl timing.tcl duc_eco.sdc eco.mk) \
             $(addprefix $(DUC_ROOT)/flow/,fastroute.tcl route.mk) $(DUC_ROOT)/constraints/duc.sdc

# On the project's own base the flow's final stage comes first
ifeq ($(abspath $(ECO_BASE)),$(abspath $(DUC_ROOT)/build/flow/results))
ECO_BASE_BUILT := $(DUC_ROOT)/build/flow/results/6_final.gds
endif

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

ECO_ENV = DUC_ROOT=$(DUC_ROOT) ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
          DUC_SDC_FILE=$(ECO_SDC) SLOW_LIBS="$(SLOW_CELL_LIB) $(SLOW_SRAM_LIB)" FAST_LIBS="$(FAST_CELL_LIB) $(FAST_SRAM_LIB)" \
          PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
          MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(ECO_FILL_CELLS)" NUM_CORES=$(NUM_CORES)

# Fill cells as the base's route stage takes them
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' $(DUC_ROOT)/flow/route.mk)

# The stock flow streams the GDS from build/eco as its final stage does for
# the base, with the platform's KLayout script
ECO_FLOW = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(DUC_ROOT)/flow/config.mk WORK_HOME=$(ECO_BUILD) \
    RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_OBJECTS) \
    OPENROAD_EXE=$(LAYOUT_FLOW_EXE) NUM_CORES=$(NUM_CORES) DUC_NETLIST=$(SYNTH_NETLIST) $(LAYOUT_FLOW_VARS)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# The stamp goes to build/eco. The setting is private, so that the base's own
# stages, built first as prerequisites, keep their stamps in build/flow.
$(ECO_STAMPS)/eco.sha: private STAMPS := $(ECO_STAMPS)
$(ECO_STAMPS)/eco.sha: $(ECO_BASE_BUILT) FORCE
	$(call stamp,eco,$(ECO_BASE)/6_final.odb $(ECO_FILES) $(KIT_FILES),$(TOOL_VERSIONS) $(NUM_CORES) $(ECO_BASE))

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	$(ECO_ENV) $(PINNED) $(call layout_script,$(DUC_ROOT)/eco/eco.tcl,$(ECO_LOGS)/eco.log) || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	grep -E '^eco:' $(ECO_LOGS)/eco.log
	grep 'Number of violations' $(ECO_LOGS)/eco.log | tail -1
	$(ECO_FLOW) do-gds

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The late change's constraints on a routed DEF at the slow and fast corners,
# extracted, with each corner's failing endpoints
# $(call eco_timing,DEF,FOLDER)
define eco_timing
	rm -rf $(2) && mkdir -p $(2)
	for corner in slow fast; do \
	    case $$corner in \
	        slow) libs="CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB)" ;; \
	        fast) libs="CELL_LIB=$(FAST_CELL_LIB) SRAM_LIB=$(FAST_SRAM_LIB)" ;; \
	    esac; \
	    env $(CLOCK_ENV) $$libs DUC_ROOT=$(DUC_ROOT) DUC_SDC_FILE=$(ECO_SDC) DUC_DEF=$(1) DUC_CORNER=$$corner DUC_OUT=$(2) \
	        $(PINNED) $(call layout_script,$(DUC_ROOT)/eco/timing_precheck.tcl,$(2)/$$corner.log) || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	grep -h -E '^(check|setup|hold) ' $(2)/slow.log $(2)/fast.log
endef

.PHONY: eco-timing-precheck eco-timing
eco-timing-precheck: $(ECO_BASE_BUILT)
	$(call eco_timing,$(ECO_BASE)/6_final.def,$(ECO_BUILD)/timing_precheck)

eco-timing: eco
	$(call eco_timing,$(ECO_RESULTS)/6_final.def,$(ECO_BUILD)/timing)

# The count must find every coefficient port path failing once their budget
# leaves no time inside the block (7.0 of the 7.27 ns period)
ECO_TIMING_TEST := $(ECO_BUILD)/timing_precheck_test

.PHONY: test-eco-timing-precheck
test-eco-timing-precheck: $(ECO_BASE_BUILT)
	rm -rf $(ECO_TIMING_TEST) && mkdir -p $(ECO_TIMING_TEST)
	sed 's/^\( *set coef_budget *\)4\.0$$/\17.0/' $(ECO_SDC) > $(ECO_TIMING_TEST)/late_coefficients.sdc
	! cmp -s $(ECO_SDC) $(ECO_TIMING_TEST)/late_coefficients.sdc
	env $(CLOCK_ENV) CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB) DUC_ROOT=$(DUC_ROOT) \
	    DUC_SDC_FILE=$(ECO_TIMING_TEST)/late_coefficients.sdc DUC_DEF=$(ECO_BASE)/6_final.def DUC_CORNER=slow DUC_OUT=$(ECO_TIMING_TEST) \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/eco/timing_precheck.tcl,$(ECO_TIMING_TEST)/slow.log)
	grep -E '^setup +slow ' $(ECO_TIMING_TEST)/slow.log
	awk '$$1 == "setup" && $$2 == "slow" && $$3 < 0 && $$4 >= 35 { found = 1 } END { exit !found }' $(ECO_TIMING_TEST)/slow.log
	@echo "test-eco-timing-precheck: 1 passed, 0 failed"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff-eco
signoff-eco: eco
	mkdir -p $(DUC_ROOT)/build/signoff
	$(PINNED) signoff run signoff/duc_eco.toml -j $(NUM_CORES) --out build/signoff/duc_eco > $(DUC_ROOT)/build/signoff/duc_eco.log 2>&1; \
	status=$$?; tail -1 $(DUC_ROOT)/build/signoff/duc_eco.log; exit $$status

.DEFAULT_GOAL := $(eco_default_goal)
