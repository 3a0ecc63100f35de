# ==============================================================================
# five_tap.mk    Five-tap derivative duc_5tap: patched sources, its lock and
#                bench runs, and its whole sign-off
# ==============================================================================

# The Makefile includes this file before its own targets and variables, so
# prerequisites here are built from DUC_ROOT and the environment alone, the
# Makefile's own variables are used in recipes only, and the default goal is
# left as the Makefile sets it. The derivative's layout is the Makefile's own
# flow with GRADE=5tap, in build/five_tap.
five_tap_default_goal := $(.DEFAULT_GOAL)

FIVE_TAP_DIR    := $(DUC_ROOT)/five_tap
FIVE_TAP_BUILD  := $(DUC_ROOT)/build/five_tap
FIVE_TAP_SRC    := $(FIVE_TAP_BUILD)/src
FIVE_TAP_STAMPS := $(FIVE_TAP_BUILD)/stamps

# The calibration revision's patches first, then the derivative's own, each
# applied to a copy of rtl/ and tb/: the frozen RTL and the locked bench in the
# checkout stay as they are
FIVE_TAP_PATCHES := $(addprefix $(DUC_ROOT)/eco/eco2/,rtl.patch tb.patch) $(addprefix $(FIVE_TAP_DIR)/,rtl.patch tb.patch)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

FIVE_TAP_RTL = $(sort $(wildcard $(DUC_ROOT)/rtl/*.sv))
FIVE_TAP_TB  = $(sort $(wildcard $(DUC_ROOT)/tb/*))

.PHONY: five-tap-sources
five-tap-sources: $(FIVE_TAP_SRC)/applied

$(FIVE_TAP_STAMPS)/sources.sha: private STAMPS := $(FIVE_TAP_STAMPS)
$(FIVE_TAP_STAMPS)/sources.sha: FORCE
	$(call stamp,sources,$(FIVE_TAP_RTL) $(FIVE_TAP_TB) $(FIVE_TAP_PATCHES),)

# Each patch must apply without fuzz or offset, so that a patch made against
# other sources stops the build
$(FIVE_TAP_SRC)/applied: $(FIVE_TAP_STAMPS)/sources.sha
	rm -rf $(FIVE_TAP_SRC) && mkdir -p $(FIVE_TAP_SRC)
	cp -r $(DUC_ROOT)/rtl $(DUC_ROOT)/tb $(FIVE_TAP_SRC)/
	cd $(FIVE_TAP_SRC) && step=0; for patch in $(FIVE_TAP_PATCHES); do \
	    step=$$((step + 1)); log=$$step-$$(basename $$(dirname $$patch))-$$(basename $$patch .patch).log; \
	    patch -p1 -F0 --no-backup-if-mismatch < $$patch > $$log || { cat $$log; exit 1; }; \
	    ! grep -E 'offset|fuzz|FAILED' $$log; \
	done
	grep -q "parameter int BLUR_TAPS = 5" $(FIVE_TAP_SRC)/rtl/duc.sv
	touch $@

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

# The lock and design description, and the bench with coverage and mutants,
# each in a folder of its own
.PHONY: signoff-5tap-lock signoff-5tap-bench signoff-5tap
signoff-5tap-lock: five-tap-sources
	signoff run signoff/duc_5tap.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/lock_5tap

signoff-5tap-bench: five-tap-sources
	signoff run signoff/duc_5tap.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/bench_5tap

# The derivative alone: its layout, its whole sign-off and its own checks
signoff-5tap:
	$(MAKE) --no-print-directory GRADE=5tap signoff-grade

.DEFAULT_GOAL := $(five_tap_default_goal)
