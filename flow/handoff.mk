# ==============================================================================
# handoff.mk    Hand-off views of every revision and the grade
# ==============================================================================

HANDOFF              ?= $(DUC_ROOT)/build/handoff
HANDOFF_BASE_RESULTS ?= $(DUC_ROOT)/build/flow/results
HANDOFF_ECO_RESULTS  ?= $(DUC_ROOT)/build/eco/results
HANDOFF_ECO_SDC      ?= $(DUC_ROOT)/eco/duc_eco.sdc
HANDOFF_ECO2_RESULTS ?= $(DUC_ROOT)/build/eco2/results
HANDOFF_ECO2_SDC     ?= $(DUC_ROOT)/eco/duc_eco.sdc
HANDOFF_148_RESULTS  ?= $(DUC_ROOT)/build/g148/flow/results
HANDOFF_148_SDC      ?= $(DUC_ROOT)/constraints/duc_148.sdc
HANDOFF_5TAP_RESULTS ?= $(DUC_ROOT)/build/five_tap/flow/results
HANDOFF_5TAP_SDC     ?= $(DUC_ROOT)/eco/duc_eco.sdc

TYP_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIB = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS    = duc.gds duc.v duc.lef $(foreach mode,$(HANDOFF_MODES),duc_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),duc_$(corner).spef duc_$(corner).lib)

# The kit's rules are nominal, and sign-off scales their capacitance by 1.12
# at the slow corner and by 0.88 at the fast one. Each corner's SPEF is the
# typical one with its capacitance unit scaled the same way, and resistance is
# left nominal.
SPEF_SCALE_SLOW := 1.12
SPEF_SCALE_FAST := 0.88

# Rewrites the first *C_UNIT line (awk -v scale=S) and fails where there is none
SCALE_SPEF = !done && /^\*C_UNIT 1 PF$$/ { $$0 = "*C_UNIT " scale " PF"; done = 1 } { print } END { exit !done }

# Drops each set_driving_cell command with its continuation lines, since the
# timing model would count the port driver into every arc
DROP_DRIVING_CELLS = /^set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }

# ------------------------------------------------------------------------------
# Views of one revision
# ------------------------------------------------------------------------------

# The views come from the revision's final results. The SDC of each mode is
# written flat in a session of its own, and the Liberty of each corner is
# timed from the flat functional SDC, again one session a corner.
# $(call handoff_views,RESULTS,SDC,OUT)
define handoff_views
	for file in 6_final.odb 6_final.gds 6_final.v; do \
	    test -s $(1)/$$file || { echo "handoff: $(1)/$$file is missing"; exit 1; }; \
	done
	test -s $(2) || { echo "handoff: $(2) is missing"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/logs

	cp $(1)/6_final.gds $(3)/duc.gds
	cp $(1)/6_final.v $(3)/duc.v

	DUC_ODB=$(1)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB) \
	    DUC_LEF=$(3)/duc.lef DUC_SPEF=$(3)/duc_typ.spef \
	    $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/handoff_views.tcl,$(3)/logs/views.log)
	awk -v scale=$(SPEF_SCALE_SLOW) '$(SCALE_SPEF)' $(3)/duc_typ.spef > $(3)/duc_slow.spef
	awk -v scale=$(SPEF_SCALE_FAST) '$(SCALE_SPEF)' $(3)/duc_typ.spef > $(3)/duc_fast.spef

	for mode in $(HANDOFF_MODES); do \
	    DUC_ODB=$(1)/6_final.odb DUC_SDC_FILE=$(2) CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB) \
	        DUC_MODE=$$mode DUC_OUT=$(3)/duc_$$mode.sdc \
	        $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/handoff_views.tcl,$(3)/logs/sdc_$$mode.log) || exit 1; \
	done

	awk '$(DROP_DRIVING_CELLS)' $(3)/duc_func.sdc > $(3)/logs/view.sdc
	! grep -n 'set_driving_cell' $(3)/logs/view.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in \
	        slow) libs="CELL_LIB=$(SLOW_CELL_LIB) SRAM_LIB=$(SLOW_SRAM_LIB)" ;; \
	        typ)  libs="CELL_LIB=$(TYP_CELL_LIB) SRAM_LIB=$(TYP_SRAM_LIB)" ;; \
	        fast) libs="CELL_LIB=$(FAST_CELL_LIB) SRAM_LIB=$(FAST_SRAM_LIB)" ;; \
	    esac; \
	    env DUC_ODB=$(1)/6_final.odb $$libs DUC_CORNER=$$corner DUC_VIEW_SDC=$(3)/logs/view.sdc \
	        DUC_SPEF=$(3)/duc_$$corner.spef DUC_LIB=$(3)/duc_$$corner.lib \
	        $(PINNED) $(call layout_script,$(DUC_ROOT)/flow/handoff_timing.tcl,$(3)/logs/timing_$$corner.log) || exit 1; \
	done

	cd $(3) && for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff: $(3)/$$view was not written"; exit 1; }; \
	done
	ls -l $(3)
endef

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-base handoff-eco handoff-eco2 handoff-148 handoff-5tap
handoff: handoff-base handoff-eco handoff-eco2 handoff-148 handoff-5tap

# Each revision's final GDS is its prerequisite, so that the flow's final
# stage and the builds of the late change and the calibration revision run
# first when they are out of date
handoff-base: $(HANDOFF_BASE_RESULTS)/6_final.gds
	$(call handoff_views,$(HANDOFF_BASE_RESULTS),$(DUC_ROOT)/constraints/duc.sdc,$(HANDOFF)/base)

handoff-eco: $(HANDOFF_ECO_RESULTS)/6_final.gds
	$(call handoff_views,$(HANDOFF_ECO_RESULTS),$(HANDOFF_ECO_SDC),$(HANDOFF)/eco)

# The calibration revision keeps the late change's constraints
handoff-eco2: $(HANDOFF_ECO2_RESULTS)/6_final.gds
	$(call handoff_views,$(HANDOFF_ECO2_RESULTS),$(HANDOFF_ECO2_SDC),$(HANDOFF)/eco2)

# The grade's layout is built in a make of its own, with GRADE=148
handoff-148:
	$(MAKE) --no-print-directory GRADE=148 final
	$(call handoff_views,$(HANDOFF_148_RESULTS),$(HANDOFF_148_SDC),$(HANDOFF)/g148)

# The derivative's layout is built in a make of its own, with GRADE=5tap, and
# keeps the late change's constraints
handoff-5tap:
	$(MAKE) --no-print-directory GRADE=5tap final
	$(call handoff_views,$(HANDOFF_5TAP_RESULTS),$(HANDOFF_5TAP_SDC),$(HANDOFF)/5tap)
