# ==============================================================================
# eco2.mk    Calibration revision duc_eco2, a functional change built on the
#            late change's routed database
# ==============================================================================

# The Makefile includes this file before its own targets and variables, so
# prerequisites here are built from DUC_ROOT and the environment alone, the
# Makefile's own variables are used in recipes only, and the default goal
# is left as the Makefile sets it.
eco2_default_goal := $(.DEFAULT_GOAL)

ECO2_DIR     := $(DUC_ROOT)/eco/eco2
ECO2_BUILD   := $(DUC_ROOT)/build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_STAMPS  := $(ECO2_BUILD)/stamps

# The patches, applied in this order to a copy of rtl/ and tb/: the frozen
# RTL and the locked bench in the checkout stay as they are
ECO2_PATCHES := $(addprefix $(ECO2_DIR)/,rtl.patch tb.patch)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

ECO2_RTL = $(sort $(wildcard $(DUC_ROOT)/rtl/*.sv))
ECO2_TB  = $(sort $(wildcard $(DUC_ROOT)/tb/*))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_STAMPS)/sources.sha: private STAMPS := $(ECO2_STAMPS)
$(ECO2_STAMPS)/sources.sha: FORCE
	$(call stamp,sources,$(ECO2_RTL) $(ECO2_TB) $(ECO2_PATCHES),)

# Each patch must apply without fuzz or offset, so that a patch made against
# other sources stops the build
$(ECO2_SRC)/applied: $(ECO2_STAMPS)/sources.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(DUC_ROOT)/rtl $(DUC_ROOT)/tb $(ECO2_SRC)/
	cd $(ECO2_SRC) && for patch in $(ECO2_PATCHES); do \
	    patch -p1 -F0 --no-backup-if-mismatch < $$patch > $$(basename $$patch .patch).log || { cat $$(basename $$patch .patch).log; exit 1; }; \
	    ! grep -E 'offset|fuzz|FAILED' $$(basename $$patch .patch).log; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same script and constraints as the base's synthesis, on the patched
# copy. Its netlist is the revision's reference: the layout's patch is proved
# equal to it, and sign-off's equiv check reads it as files.synth.
ECO2_SYNTH_DIR     := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/duc.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_STAMPS)/synth.sha: private STAMPS := $(ECO2_STAMPS)
$(ECO2_STAMPS)/synth.sha: $(ECO2_SRC)/applied FORCE
	$(call stamp,synth,$(ECO2_STAMPS)/sources.sha $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(KIT_FILES),$(TOOL_VERSIONS) $(NUM_CORES))

ECO2_SYNTH_RTL = $(addprefix $(ECO2_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMPS)/synth.sha
	rm -rf $(ECO2_SYNTH_DIR) && mkdir -p $(ECO2_SYNTH_DIR)/rtl
	cp $(addprefix $(ECO2_SRC)/rtl/,$(notdir $(RTL_FILES))) $(ECO2_SYNTH_DIR)/rtl/
	cd $(ECO2_SYNTH_DIR) && DUC_SDC_MODE=flow RTL_FILES="$(ECO2_SYNTH_RTL)" $(PINNED) \
	    $(call synthesize,$(ECO2_SYNTH_DIR)/duc.tmp.v,$(ECO2_SYNTH_DIR)/stages,$(ECO2_SYNTH_DIR)/reports,$(ECO2_SYNTH_DIR)/synth.log)
	! grep -n -e '$(SYNTHESIS_SDC_FAULTS)' $(ECO2_SYNTH_DIR)/synth.log
	mv $(ECO2_SYNTH_DIR)/duc.tmp.v $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The late change's routed database is the start, unless ECO2_START names
# another folder that holds 6_final.odb. The stamp holds the script's
# settings as given, so that edits elsewhere in this file rebuild nothing.
ECO2_START   ?= $(DUC_ROOT)/build/eco/results
ECO2_RESULTS := $(ECO2_BUILD)/results
ECO2_LOGS    := $(ECO2_BUILD)/logs
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_OBJECTS := $(ECO2_BUILD)/objects

ECO2_FILES := $(ECO2_DIR)/eco2.tcl $(addprefix $(DUC_ROOT)/eco/,timing.tcl duc_eco.sdc) \
              $(addprefix $(DUC_ROOT)/flow/,fastroute.tcl route.mk) $(DUC_ROOT)/constraints/duc.sdc

ifeq ($(abspath $(ECO2_START)),$(abspath $(DUC_ROOT)/build/eco/results))
ECO2_START_BUILT := $(DUC_ROOT)/build/eco/results/6_final.gds
endif

ECO2_ENV = DUC_ROOT=$(DUC_ROOT) ECO2_START_ODB=$(ECO2_START)/6_final.odb ECO2_RESULTS=$(ECO2_RESULTS) \
           ECO2_REPORTS=$(ECO2_REPORTS) DUC_SDC_FILE=$(ECO_SDC) SLOW_LIBS="$(SLOW_CELL_LIB) $(SLOW_SRAM_LIB)" \
           FAST_LIBS="$(FAST_CELL_LIB) $(FAST_SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
           RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
           FILL_CELLS="$(ECO_FILL_CELLS)" NUM_CORES=$(NUM_CORES)

# The GDS is streamed by the stock flow's final step, as for the late change
ECO2_FLOW = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(DUC_ROOT)/flow/config.mk WORK_HOME=$(ECO2_BUILD) \
    RESULTS_DIR=$(ECO2_RESULTS) LOG_DIR=$(ECO2_LOGS) REPORTS_DIR=$(ECO2_REPORTS) OBJECTS_DIR=$(ECO2_OBJECTS) \
    OPENROAD_EXE=$(LAYOUT_FLOW_EXE) NUM_CORES=$(NUM_CORES) DUC_NETLIST=$(ECO2_SYNTH_NETLIST) $(LAYOUT_FLOW_VARS)

.PHONY: eco2
eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_STAMPS)/layout.sha: private STAMPS := $(ECO2_STAMPS)
$(ECO2_STAMPS)/layout.sha: $(ECO2_START_BUILT) FORCE
	$(call stamp,layout,$(ECO2_START)/6_final.odb $(ECO2_FILES) $(KIT_FILES),$(TOOL_VERSIONS) $(ECO2_ENV))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_STAMPS)/layout.sha
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_OBJECTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_OBJECTS)
	$(ECO2_ENV) $(PINNED) $(call layout_script,$(ECO2_DIR)/eco2.tcl,$(ECO2_LOGS)/eco2.log) || { tail -30 $(ECO2_LOGS)/eco2.log; exit 1; }
	grep -E '^eco2:' $(ECO2_LOGS)/eco2.log
	grep 'Number of violations' $(ECO2_LOGS)/eco2.log | tail -1
	$(ECO2_FLOW) do-gds

# The revision's picture, drawn as the other layouts are
.PHONY: picture-eco2
picture-eco2: eco2
	$(PICTURE_ENV) DUC_DEF=$(ECO2_RESULTS)/6_final.def DUC_PNG=$(ECO2_BUILD)/routed.png DUC_LAYERS=Metal4 \
	    $(PINNED) openroad -exit -no_splash $(DUC_ROOT)/scripts/layout_picture.tcl > $(ECO2_BUILD)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Bench and design description
# ------------------------------------------------------------------------------

# The revision's lock and design description, and its bench, coverage and
# mutants on the patched copy
.PHONY: signoff-eco2-bench signoff-eco2-lock
signoff-eco2-bench: eco2-sources
	signoff run signoff/duc_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench_eco2

signoff-eco2-lock: eco2-sources
	signoff run signoff/duc_eco2.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/lock_eco2

# Worst endpoints of the revision, on the parasitics of its last full
# sign-off, or of the run whose folder ECO2_ENDPOINT_SIGNOFF names
ECO2_ENDPOINT_SIGNOFF ?= $(DUC_ROOT)/build/signoff/duc_eco2

.PHONY: endpoint-report-eco2
endpoint-report-eco2:
	$(MAKE) --no-print-directory endpoint-report ENDPOINT_SIGNOFF=$(ECO2_ENDPOINT_SIGNOFF) \
	    ENDPOINT_DEF=$(ECO2_RESULTS)/6_final.def ENDPOINT_SDC=$(ECO_SDC) ENDPOINT_DIR=$(ECO2_BUILD)/endpoint_report

# The revision's own checks and comparisons
include $(ECO2_DIR)/checks.mk

.DEFAULT_GOAL := $(eco2_default_goal)
