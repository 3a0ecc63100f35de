# ==============================================================================
# seam.mk    Quarter seam bound of the five-tap model
# ==============================================================================

SEAM_DIR  ?= $(FIVE_TAP_BUILD)/seam
SEAM_TEST ?= $(FIVE_TAP_BUILD)/seam_test

# Two neighbouring quarters' streams through the derivative's patched model
# $(call seam_files,DIR)
seam_files = printf '%s\n' $(FIVE_TAP_SRC)/tb/duc_model.sv $(DUC_ROOT)/tests/cases/seam_tb.sv > $(1)/files.f

# $(call seam_check,DIR,BOUND)
seam_check = $(OWN_PINNED) $(call simulate_rtl,$(1)/files.f,seam_tb,1,1) +bound=$(2)

.PHONY: check-seam test-check-seam
check-seam: five-tap-sources
	rm -rf $(SEAM_DIR) && mkdir -p $(SEAM_DIR)
	$(call seam_files,$(SEAM_DIR))
	$(call seam_check,$(SEAM_DIR),full) | tee $(SEAM_DIR)/result.log
	grep -qE '^seam_check: [1-9][0-9]* passed, 0 failed$$' $(SEAM_DIR)/result.log

# The check must fail on a bound without the k2 term, and on one without the
# LSB of rounding
test-check-seam: five-tap-sources
	rm -rf $(SEAM_TEST) && mkdir -p $(SEAM_TEST)
	$(call seam_files,$(SEAM_TEST))
	! $(call seam_check,$(SEAM_TEST),no_k2) > $(SEAM_TEST)/no_k2.log 2>&1
	grep -E '^FAIL 2048_512_512/rise_968: [1-9][0-9]* of 16 blurred values over the no_k2 bound' $(SEAM_TEST)/no_k2.log
	grep -E '^seam_check: [0-9]+ passed, [1-9][0-9]* failed' $(SEAM_TEST)/no_k2.log
	! $(call seam_check,$(SEAM_TEST),no_lsb) > $(SEAM_TEST)/no_lsb.log 2>&1
	grep -E '^FAIL 1026_512_1023/random: [1-9][0-9]* of 16 blurred values over the no_lsb bound' $(SEAM_TEST)/no_lsb.log
	grep -E '^seam_check: [0-9]+ passed, [1-9][0-9]* failed' $(SEAM_TEST)/no_lsb.log
	@echo "test-check-seam: 2 passed, 0 failed"
