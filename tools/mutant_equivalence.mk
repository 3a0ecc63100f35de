# ==============================================================================
# mutant_equivalence.mk    Equivalence proofs of surviving mutants
# ==============================================================================

# Read after the Makefile, whose kit, source and tool variables it uses:
#   make -f Makefile -f tools/mutant_equivalence.mk prove-mutant-0

MUTANT_BUILD := $(shell mkdir -p $(DUC_ROOT)/build && realpath $(DUC_ROOT)/build)/mutants

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Each edit plants one mutant of sign-off's list in a copy of the RTL, as file,
# line and sed substitution. The line numbers are those of the frozen RTL.

# bit 4 of product_low + (product_high << 5) stuck at 0
MUTANT_0_FILE := rear_corrector.sv
MUTANT_0_EDIT := 104s/{7'd0, product_low}/{7'd0, product_low[16:5], 1'b0, product_low[3:0]}/

# bit 0 of the level pixel stuck at 1 in the lower bound of the own span
MUTANT_16_FILE := rear_corrector.sv
MUTANT_16_EDIT := 215s/(level_pixel >= FIRST_OWN_PIXEL)/({level_pixel[9:1], 1'b1} >= FIRST_OWN_PIXEL)/

# accumulator read enabled on the first line of a coarse row too
MUTANT_93_FILE := coarse_accum.sv
MUTANT_93_EDIT := 140s/(level_line\[1:0\] != 2'd0)/1'b1/

# bit 7 of the achieved level inverted into the column sum, which the bench
# catches, as the failing case of the proof
MUTANT_9_FILE := coarse_accum.sv
MUTANT_9_EDIT := 40s/14'(level_achieved)/14'(level_achieved ^ 12'h080)/

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# $(call prove_mutant,NUMBER): synthesizes the mutated copy, proves it against
# the frozen RTL and leaves the checker's exit code in exit_code. The scan
# outputs are taken off the netlist as off the reference, because the RTL ties
# them low and the chains drive them only after stitching.
define prove_mutant
rm -rf $(MUTANT_BUILD)/$(1)
mkdir -p $(MUTANT_BUILD)/$(1)/in $(MUTANT_BUILD)/$(1)/rtl $(MUTANT_BUILD)/$(1)/synth
cp $(RTL_FILES) $(MUTANT_BUILD)/$(1)/rtl/
sed -i -e "$(MUTANT_$(1)_EDIT)" $(MUTANT_BUILD)/$(1)/rtl/$(MUTANT_$(1)_FILE)
! cmp -s $(DUC_ROOT)/rtl/$(MUTANT_$(1)_FILE) $(MUTANT_BUILD)/$(1)/rtl/$(MUTANT_$(1)_FILE)
diff $(DUC_ROOT)/rtl/$(MUTANT_$(1)_FILE) $(MUTANT_BUILD)/$(1)/rtl/$(MUTANT_$(1)_FILE) > $(MUTANT_BUILD)/$(1)/mutant.diff || true
cd $(MUTANT_BUILD)/$(1) && DUC_SDC_MODE=flow RTL_FILES="$(addprefix $(MUTANT_BUILD)/$(1)/rtl/,$(notdir $(RTL_FILES)))" $(PINNED) \
    $(call synthesize,synth/mutant.v,in/stages,reports,synth.log)
! grep -n -e '$(SYNTHESIS_SDC_FAULTS)' $(MUTANT_BUILD)/$(1)/synth.log
sed -e 's/, scan_out);/);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
    $(MUTANT_BUILD)/$(1)/synth/mutant.v > $(MUTANT_BUILD)/$(1)/in/mutant.v
grep -q '^  wire \[7:0\] scan_out;' $(MUTANT_BUILD)/$(1)/in/mutant.v
cd $(MUTANT_BUILD)/$(1) && $(PINNED) $(call equivalence_reference,in/ref.v,$(RTL_FILES)) > reference.log 2>&1
cd $(MUTANT_BUILD)/$(1) && $(call equivalence_job,job.yaml,in/ref.v,in/mutant.v,in/stages,report.json)
cd $(MUTANT_BUILD)/$(1) && status=0 && { $(PINNED) $(call equivalence_check,job.yaml,equivalence.log) || status=$$?; } && echo $$status > exit_code
tail -5 $(MUTANT_BUILD)/$(1)/equivalence.log
endef

.PHONY: prove-mutant-0 prove-mutant-16 prove-mutant-93 test-prove-mutant

# Only exit 0 is a proof. Mutant 93 differs at the accumulator's A_MEN pin and
# ends with exit 1, which is its recorded result in doc/mutants.rst.
prove-mutant-0 prove-mutant-16 prove-mutant-93: prove-mutant-%:
	$(call prove_mutant,$*)
	test "$$(cat $(MUTANT_BUILD)/$*/exit_code)" = 0

# The same steps must find a mutant that changes the outputs (exit 1)
test-prove-mutant:
	$(call prove_mutant,9)
	test "$$(cat $(MUTANT_BUILD)/9/exit_code)" = 1
