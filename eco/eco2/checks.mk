# ==============================================================================
# checks.mk    Own checks of the calibration revision duc_eco2
# ==============================================================================

# eco2.mk includes this file at its end, before the Makefile's own variables,
# so prerequisites here use DUC_ROOT and eco2.mk's variables alone, the
# Makefile's variables and macros appear in recipes only, and the default
# goal is left as the Makefile sets it.
checks_default_goal := $(.DEFAULT_GOAL)

ECO2_DEF     := $(ECO2_RESULTS)/6_final.def
ECO2_COMPARE := $(ECO2_BUILD)/compare
ECO2_OWN     := $(ECO2_BUILD)/own

# The checks build the revision first, unless ECO2_RESULTS names another
# folder, which is then read as it stands
ifeq ($(abspath $(ECO2_RESULTS)),$(abspath $(ECO2_BUILD)/results))
ECO2_BUILT := eco2
endif

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The revision's four new registers, each with the nearest clock gate above
# it, or its clock port where its leaf is ungated. Names are as the DEF
# writes them.
ECO2_NEW_SINKS := u_ring_node.calibration$$_DFFE_PN0P_@ring_clk \
                  u_cfg_sync.holding_config\[72\]$$_DFF_P_@u_cfg_sync.u_holding_gate.* \
                  u_cfg_sync.staging_config\[72\]$$_DFFE_PN0P_@u_cfg_sync.u_staging_gate.* \
                  u_cfg_sync.working_config\[72\]$$_DFF_PN0_@u_cfg_sync.u_working_gate.*

ECO2_NEW_SINK_NAMES := $(foreach sink,$(ECO2_NEW_SINKS),$(firstword $(subst @, ,$(sink))))
ECO2_NEW_SINK_ARGS  := --new-sinks $(foreach sink,$(ECO2_NEW_SINKS),'$(sink)')

.PHONY: compare-clock-tree-eco2 test-compare-clock-tree-eco2
compare-clock-tree-eco2: $(ECO2_BUILT)
	mkdir -p $(ECO2_COMPARE)
	$(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_DEF),$(ECO2_COMPARE)/clock_tree.txt) $(ECO2_NEW_SINK_ARGS) \
	    | tee $(ECO2_COMPARE)/clock_tree.log

# Copies of the late change with registers added by hand: each added name
# (ADDED) is a copy of a neighbour (NEIGHBOURS) at its place and on its clock
# net, or on no net where the name is also in DETACHED
ADD_SINKS = \
    BEGIN { \
        count = split(ENVIRON["ADDED"], added, " "); \
        if (count != split(ENVIRON["NEIGHBOURS"], neighbours, " ")) exit 2; \
        for (i = 1; i <= count; i++) copy[neighbours[i]] = added[i]; \
        split(ENVIRON["DETACHED"], names, " "); \
        for (i in names) detached[names[i]] = 1 \
    } \
    /^COMPONENTS [0-9]+ ;/ { $$2 += count } \
    $$1 == "-" && ($$2 in copy) && $$3 ~ /^sg13g2_/ { print; $$2 = copy[$$2] } \
    { \
        for (name in copy) if (!(copy[name] in detached) && (at = index($$0, "( " name " CLK )"))) \
            $$0 = substr($$0, 1, at - 1) "( " name " CLK ) ( " copy[name] " CLK )" substr($$0, at + length(name) + 8); \
        print \
    }

# Neighbours of the four new registers in the late change, in the same order:
# an ungated ring_clk register and one register behind each gate
ECO2_TEST_NEIGHBOURS := u_ring_node.address_q\[0\]$$_DFFE_PN0P_ u_cfg_sync.holding_config\[0\]$$_DFF_P_ \
                        u_cfg_sync.staging_config\[0\]$$_DFFE_PN0P_ u_cfg_sync.working_config\[0\]$$_DFF_PN0_
ECO2_TEST_EXTRA      := u_cfg_sync.holding_config\[73\]$$_DFF_P_ u_cfg_sync.holding_config\[1\]$$_DFF_P_
ECO2_TEST_OTHER_GATE := u_cfg_sync.staging_config\[1\]$$_DFFE_PN0P_

# The comparison must pass on the late change against itself and against a
# copy with the four registers added on their leaves. It must fail on that
# copy with a fifth register added, with one of the four left out, with one
# behind another gate, with one off every clock net, and with a tree buffer
# moved by a site or resized.
ECO2_TREE_TEST := $(ECO2_COMPARE)/clock_tree_test

test-compare-clock-tree-eco2:
	rm -rf $(ECO2_TREE_TEST) && mkdir -p $(ECO2_TREE_TEST)
	$(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/self.txt) > $(ECO2_TREE_TEST)/self.log
	grep -E '^compare_clock_tree: identical$$' $(ECO2_TREE_TEST)/self.log

	ADDED='$(ECO2_NEW_SINK_NAMES)' NEIGHBOURS='$(ECO2_TEST_NEIGHBOURS)' \
	    awk '$(ADD_SINKS)' $(ECO2_START)/6_final.def > $(ECO2_TREE_TEST)/added.def
	ADDED='$(ECO2_NEW_SINK_NAMES) $(firstword $(ECO2_TEST_EXTRA))' NEIGHBOURS='$(ECO2_TEST_NEIGHBOURS) $(lastword $(ECO2_TEST_EXTRA))' \
	    awk '$(ADD_SINKS)' $(ECO2_START)/6_final.def > $(ECO2_TREE_TEST)/extra.def
	ADDED='$(wordlist 1,3,$(ECO2_NEW_SINK_NAMES))' NEIGHBOURS='$(wordlist 1,3,$(ECO2_TEST_NEIGHBOURS))' \
	    awk '$(ADD_SINKS)' $(ECO2_START)/6_final.def > $(ECO2_TREE_TEST)/missing.def
	ADDED='$(ECO2_NEW_SINK_NAMES)' NEIGHBOURS='$(subst $(word 2,$(ECO2_TEST_NEIGHBOURS)),$(ECO2_TEST_OTHER_GATE),$(ECO2_TEST_NEIGHBOURS))' \
	    awk '$(ADD_SINKS)' $(ECO2_START)/6_final.def > $(ECO2_TREE_TEST)/other_gate.def
	ADDED='$(ECO2_NEW_SINK_NAMES)' NEIGHBOURS='$(ECO2_TEST_NEIGHBOURS)' DETACHED='$(lastword $(ECO2_NEW_SINK_NAMES))' \
	    awk '$(ADD_SINKS)' $(ECO2_START)/6_final.def > $(ECO2_TREE_TEST)/detached.def
	grep -c -F -e '$(word 4,$(ECO2_NEW_SINK_NAMES)) CLK' $(ECO2_TREE_TEST)/added.def
	! grep -q -F -e '$(word 4,$(ECO2_NEW_SINK_NAMES)) CLK' $(ECO2_TREE_TEST)/detached.def

	$(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/added.def,$(ECO2_TREE_TEST)/added.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/added.log
	grep -E '^pass new sinks: 4 added, ' $(ECO2_TREE_TEST)/added.log
	grep -E '^compare_clock_tree: identical but for 4 named new sinks$$' $(ECO2_TREE_TEST)/added.log

	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/extra.def,$(ECO2_TREE_TEST)/extra.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/extra.log
	grep -E '^FAIL sinks: 1 differ' $(ECO2_TREE_TEST)/extra.log
	grep -F -x -e '  added    sink $(firstword $(ECO2_TEST_EXTRA))/CLK' $(ECO2_TREE_TEST)/extra.log

	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/missing.def,$(ECO2_TREE_TEST)/missing.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/missing.log
	grep -E '^FAIL new sinks: 1 of 4 named not as given' $(ECO2_TREE_TEST)/missing.log
	grep -F -e '$(word 4,$(ECO2_NEW_SINKS)): no such instance' $(ECO2_TREE_TEST)/missing.log

	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/other_gate.def,$(ECO2_TREE_TEST)/other_gate.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/other_gate.log
	grep -E '^FAIL new sinks: 1 of 4 named not as given' $(ECO2_TREE_TEST)/other_gate.log
	grep -F -e '$(word 2,$(ECO2_NEW_SINK_NAMES))/CLK is behind u_cfg_sync.u_staging_gate.' $(ECO2_TREE_TEST)/other_gate.log

	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/detached.def,$(ECO2_TREE_TEST)/detached.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/detached.log
	grep -E '^FAIL new sinks: 1 of 4 named not as given' $(ECO2_TREE_TEST)/detached.log
	grep -F -e '$(word 4,$(ECO2_NEW_SINK_NAMES)) is placed but not a new sink' $(ECO2_TREE_TEST)/detached.log

	moved=$$(awk -v rank=1 '$(TREE_BUFFER)' $(ECO2_TREE_TEST)/self.txt); \
	resized=$$(awk -v rank=2 '$(TREE_BUFFER)' $(ECO2_TREE_TEST)/self.txt); \
	test -n "$$moved"; \
	test -n "$$resized"; \
	echo "$$moved" > $(ECO2_TREE_TEST)/moved.name; \
	echo "$$resized" > $(ECO2_TREE_TEST)/resized.name; \
	awk -v name="$$moved" '$$1 == "-" && $$2 == name && $$3 ~ /^sg13g2_/ { $$(NF - 4) += 480 } { print }' \
	    $(ECO2_TREE_TEST)/added.def > $(ECO2_TREE_TEST)/moved.def; \
	awk -v name="$$resized" '$$1 == "-" && $$2 == name && $$3 ~ /^sg13g2_/ { $$3 = "sg13g2_buf_16" } { print }' \
	    $(ECO2_TREE_TEST)/added.def > $(ECO2_TREE_TEST)/resized.def
	! cmp -s $(ECO2_TREE_TEST)/added.def $(ECO2_TREE_TEST)/moved.def
	! cmp -s $(ECO2_TREE_TEST)/added.def $(ECO2_TREE_TEST)/resized.def
	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/moved.def,$(ECO2_TREE_TEST)/moved.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/moved.log
	grep -E '^FAIL clock cells: 1 differ' $(ECO2_TREE_TEST)/moved.log
	grep -E "^  changed +clock cell $$(cat $(ECO2_TREE_TEST)/moved.name)$$" $(ECO2_TREE_TEST)/moved.log
	! $(call compare_clock_tree,$(ECO2_START)/6_final.def,$(ECO2_TREE_TEST)/resized.def,$(ECO2_TREE_TEST)/resized.txt) \
	    $(ECO2_NEW_SINK_ARGS) > $(ECO2_TREE_TEST)/resized.log
	grep -E '^FAIL clock cells: 1 differ' $(ECO2_TREE_TEST)/resized.log
	grep -E "^  changed +clock cell $$(cat $(ECO2_TREE_TEST)/resized.name)$$" $(ECO2_TREE_TEST)/resized.log
	rm -f $(ECO2_TREE_TEST)/*.def
	@echo "test-compare-clock-tree-eco2: 8 passed, 0 failed"

# ------------------------------------------------------------------------------
# Disturbed instances
# ------------------------------------------------------------------------------

# Against the late change as sign-off counts the revision, and against the
# base for the late change and the revision together
ECO2_DISTURBED_LIMIT_PCT  := 1
ECO2_CUMULATIVE_LIMIT_PCT := 3

# $(call count_disturbed_eco2,START,LAYOUT,LIMIT_PCT,LIST)
count_disturbed_eco2 = $(PINNED) python3 $(DUC_ROOT)/scripts/count_disturbed.py $(1) $(2) --limit-pct $(3) --list $(4)

.PHONY: count-disturbed-eco2 test-count-disturbed-eco2
count-disturbed-eco2: $(ECO2_BUILT)
	mkdir -p $(ECO2_COMPARE)
	status=0; \
	echo "== late change $(ECO2_START)/6_final.def to revision $(ECO2_DEF)"; \
	$(call count_disturbed_eco2,$(ECO2_START)/6_final.def,$(ECO2_DEF),$(ECO2_DISTURBED_LIMIT_PCT),$(ECO2_COMPARE)/disturbed.txt) \
	    | tee $(ECO2_COMPARE)/disturbed.log || status=1; \
	echo "== base $(BASE_DEF) to revision $(ECO2_DEF)"; \
	$(call count_disturbed_eco2,$(BASE_DEF),$(ECO2_DEF),$(ECO2_CUMULATIVE_LIMIT_PCT),$(ECO2_COMPARE)/disturbed_from_base.txt) \
	    | tee $(ECO2_COMPARE)/disturbed_from_base.log || status=1; \
	exit $$status

# The count against the late change must pass with about 0.5% of its cells
# moved and fail with about 2% moved
ECO2_DISTURBED_TEST := $(ECO2_COMPARE)/disturbed_test

test-count-disturbed-eco2:
	rm -rf $(ECO2_DISTURBED_TEST) && mkdir -p $(ECO2_DISTURBED_TEST)
	awk -v every=200 -v edits=0 '$(EDIT_CELLS)' $(ECO2_START)/6_final.def > $(ECO2_DISTURBED_TEST)/below.def
	$(call count_disturbed_eco2,$(ECO2_START)/6_final.def,$(ECO2_DISTURBED_TEST)/below.def,$(ECO2_DISTURBED_LIMIT_PCT),$(ECO2_DISTURBED_TEST)/below.txt) \
	    > $(ECO2_DISTURBED_TEST)/below.log
	grep -E '^pass disturbed: [0-9]+ of [0-9]+ \(0\.[0-9]+ %\), 1.000 % allowed' $(ECO2_DISTURBED_TEST)/below.log
	awk -v every=50 -v edits=0 '$(EDIT_CELLS)' $(ECO2_START)/6_final.def > $(ECO2_DISTURBED_TEST)/above.def
	! $(call count_disturbed_eco2,$(ECO2_START)/6_final.def,$(ECO2_DISTURBED_TEST)/above.def,$(ECO2_DISTURBED_LIMIT_PCT),$(ECO2_DISTURBED_TEST)/above.txt) \
	    > $(ECO2_DISTURBED_TEST)/above.log
	grep -E '^FAIL disturbed: [0-9]+ of [0-9]+ \([1-9]\.[0-9]+ %\), above 1.000 %' $(ECO2_DISTURBED_TEST)/above.log
	rm -f $(ECO2_DISTURBED_TEST)/*.def
	@echo "test-count-disturbed-eco2: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# The report writes its SPEF beside the DEF it reads, so each layout is read
# through a link in the report's own folder
# $(call clock_tree_reports,DEF,FOLDER)
define clock_tree_reports
	test -s $(1) || { echo "$(1) is missing"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	ln -s $(abspath $(1)) $(2)/layout.def
	status=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then env="$(CLOCK_SLOW)"; else env="$(CLOCK_FAST)"; fi; \
	    $(call clock_tree_report,$$env,$(2)/layout.def,$(2)/$$corner.log) || status=1; \
	    grep -E '^(pass|FAIL|clock|clk_pix|ring_clk|  )' $(2)/$$corner.log; \
	done; \
	exit $$status
endef

ECO2_CLOCK_DIR      := $(ECO2_BUILD)/clock_tree
ECO2_LATE_CLOCK_DIR := $(ECO2_BUILD)/clock_tree_late

.PHONY: clock-tree-report-eco2 test-clock-tree-report-eco2 clock-tree-compare-eco2
clock-tree-report-eco2: $(ECO2_BUILT)
	$(call clock_tree_reports,$(ECO2_DEF),$(ECO2_CLOCK_DIR))

# The report must fail on the revision with a tightened skew limit and with
# an SRAM clock pin cut off its leaf
ECO2_CLOCK_REPORT_TEST := $(ECO2_BUILD)/clock_tree_test

test-clock-tree-report-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_CLOCK_REPORT_TEST) && mkdir -p $(ECO2_CLOCK_REPORT_TEST)
	sed 's/ ( u_blur_engine.u_coarse_line_0.u_macro A_CLK )//' $(ECO2_DEF) > $(ECO2_CLOCK_REPORT_TEST)/cut_sink.def
	! cmp -s $(ECO2_DEF) $(ECO2_CLOCK_REPORT_TEST)/cut_sink.def
	ln -s $(abspath $(ECO2_DEF)) $(ECO2_CLOCK_REPORT_TEST)/layout.def
	! DUC_MAX_SKEW=0.010 $(call clock_tree_report,$(CLOCK_SLOW),$(ECO2_CLOCK_REPORT_TEST)/layout.def,$(ECO2_CLOCK_REPORT_TEST)/tight_skew.log)
	grep -E '^FAIL clk_pix_skew: ' $(ECO2_CLOCK_REPORT_TEST)/tight_skew.log
	grep -E '^clock_tree_report: 2 checks failed' $(ECO2_CLOCK_REPORT_TEST)/tight_skew.log
	! $(call clock_tree_report,$(CLOCK_SLOW),$(ECO2_CLOCK_REPORT_TEST)/cut_sink.def,$(ECO2_CLOCK_REPORT_TEST)/cut_sink.log)
	grep -E '^FAIL arrivals: 1 sinks without a clock arrival u_blur_engine.u_coarse_line_0.u_macro/A_CLK' $(ECO2_CLOCK_REPORT_TEST)/cut_sink.log
	rm -f $(ECO2_CLOCK_REPORT_TEST)/*.def $(ECO2_CLOCK_REPORT_TEST)/*.spef
	@echo "test-clock-tree-report-eco2: 2 passed, 0 failed"

# The late change is measured again here, so that both sides come from the
# same script and libraries whatever ran before
clock-tree-compare-eco2:
	@echo "== late change $(ECO2_START)/6_final.def"
	$(call clock_tree_reports,$(ECO2_START)/6_final.def,$(ECO2_LATE_CLOCK_DIR))
	@echo "== base: the late change, eco: the calibration revision"
	$(call clock_side_by_side,$(ECO2_LATE_CLOCK_DIR),$(ECO2_CLOCK_DIR)) | tee $(ECO2_CLOCK_DIR)_figures.log

# ------------------------------------------------------------------------------
# Floorplan and scan plan
# ------------------------------------------------------------------------------

# The late change's pin plan, with the revision's flops in the chains of
# their clock domains
ECO2_FLOORPLAN_LOG  := $(ECO2_OWN)/check_floorplan.log
ECO2_FLOORPLAN_TEST := $(ECO2_OWN)/check_floorplan_test

.PHONY: check-floorplan-eco2 test-check-floorplan-eco2
check-floorplan-eco2: $(ECO2_BUILT)
	mkdir -p $(ECO2_OWN)
	$(CHECK_ENV) DUC_REVISION=eco DUC_DEF=$(ECO2_DEF) $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(ECO2_FLOORPLAN_LOG)) || { grep -E '^(pass|FAIL|note)' $(ECO2_FLOORPLAN_LOG); exit 1; }
	grep -E '^(pass|FAIL|note|check_floorplan)' $(ECO2_FLOORPLAN_LOG)

# Exchanges the clock pins of two registers (ENVIRON: FIRST, SECOND) in a DEF,
# so that each is clocked from the other's leaf
SWAP_CLOCK_PINS = \
    BEGIN { first = "( " ENVIRON["FIRST"] " CLK )"; second = "( " ENVIRON["SECOND"] " CLK )" } \
    (at = index($$0, first)) { $$0 = substr($$0, 1, at - 1) second substr($$0, at + length(first)); swapped++ } \
    !at && (at = index($$0, second)) { $$0 = substr($$0, 1, at - 1) first substr($$0, at + length(second)); swapped++ } \
    { print } \
    END { exit swapped != 2 }

# The check must fail on a copy of the revision in which an ungated ring_clk
# register and a clk_pix register have exchanged their clock leaves, and on
# the revision held to the base's pin plan
test-check-floorplan-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_FLOORPLAN_TEST) && mkdir -p $(ECO2_FLOORPLAN_TEST)
	FIRST='$(word 1,$(ECO2_TEST_NEIGHBOURS))' SECOND='$(word 4,$(ECO2_TEST_NEIGHBOURS))' \
	    awk '$(SWAP_CLOCK_PINS)' $(ECO2_DEF) > $(ECO2_FLOORPLAN_TEST)/swapped_clocks.def
	! $(CHECK_ENV) DUC_REVISION=eco DUC_DEF=$(ECO2_FLOORPLAN_TEST)/swapped_clocks.def $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(ECO2_FLOORPLAN_TEST)/swapped_clocks.log)
	grep -E '^FAIL chain_7: .* 1 not on ring_clk' $(ECO2_FLOORPLAN_TEST)/swapped_clocks.log
	grep -E '^FAIL chain_[0-6]: .* 1 not on clk_pix' $(ECO2_FLOORPLAN_TEST)/swapped_clocks.log
	grep -E '^check_floorplan: 2 checks failed' $(ECO2_FLOORPLAN_TEST)/swapped_clocks.log
	! $(CHECK_ENV) DUC_REVISION=base DUC_DEF=$(ECO2_DEF) $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/scripts/check_floorplan.tcl,$(ECO2_FLOORPLAN_TEST)/base_plan.log)
	grep -E '^FAIL pins: [0-9]+ pins, 35 off their edge' $(ECO2_FLOORPLAN_TEST)/base_plan.log
	rm -f $(ECO2_FLOORPLAN_TEST)/*.def
	@echo "test-check-floorplan-eco2: 2 passed, 0 failed"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

ECO2_SCAN_DIR  := $(ECO2_OWN)/scan
ECO2_SCAN_TEST := $(ECO2_OWN)/scan_test

# Chain lengths from the shift check's result lines
CHAIN_LENGTHS = \
    BEGIN { printf "%-9s %-9s %6s\n", "chain", "clock", "flops" } \
    /^pass chain_[0-7]: [0-9]+ flops on / { \
        sub(":", "", $$2); sub(",", "", $$6); printf "%-9s %-9s %6d\n", $$2, $$6, $$3; total += $$3; chains++ \
    } \
    END { printf "%-9s %-9s %6d\n", "total", "", total; exit chains != 8 }

.PHONY: check-scan-eco2 test-check-scan-eco2
check-scan-eco2: private SCAN_DATABASES = $(ECO2_RESULTS)/6_final.odb
check-scan-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_SCAN_DIR) && mkdir -p $(ECO2_SCAN_DIR)
	$(call scan_shift_check,$(ECO2_RESULTS)/6_final.v,$(ECO2_SCAN_DIR)) | tee $(ECO2_SCAN_DIR)/result.log
	awk '$(CHAIN_LENGTHS)' $(ECO2_SCAN_DIR)/result.log | tee $(ECO2_SCAN_DIR)/chain_lengths.log

# The shift must fail on a copy of the revision's netlist in which the 100th
# scan input is tied to 0
test-check-scan-eco2: private SCAN_DATABASES = $(ECO2_RESULTS)/6_final.odb
test-check-scan-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_SCAN_TEST) && mkdir -p $(ECO2_SCAN_TEST)
	awk '/\.SCD\(/ && ++count == 100 { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } { print }' \
	    $(ECO2_RESULTS)/6_final.v > $(ECO2_SCAN_TEST)/cut.v
	! cmp -s $(ECO2_RESULTS)/6_final.v $(ECO2_SCAN_TEST)/cut.v
	! $(call scan_shift_check,$(ECO2_SCAN_TEST)/cut.v,$(ECO2_SCAN_TEST)) > $(ECO2_SCAN_TEST)/cut.log
	grep -E '^FAIL chain_[0-7]: trace: .* reaches no scan flop and not scan_out\[[0-7]\], [0-9]+ flops before it; flush: pattern never seen' $(ECO2_SCAN_TEST)/cut.log
	grep -E '^scan_shift_check: [0-9]+ passed, [1-9][0-9]* failed' $(ECO2_SCAN_TEST)/cut.log
	@echo "test-check-scan-eco2: 1 passed, 0 failed"

# ------------------------------------------------------------------------------
# Unknowns after reset
# ------------------------------------------------------------------------------

ECO2_RESET_X_DIR    := $(ECO2_OWN)/reset_x
ECO2_RESET_X_LAYOUT := $(ECO2_OWN)/reset_x_layout
ECO2_RESET_X_TEST   := $(ECO2_OWN)/reset_x_test

# The Makefile's RTL check with the revision's design description, whose
# files lie in the patched copy under build/eco2/src
# $(call reset_x_check_eco2,ROOT,DIR)
reset_x_check_eco2 = $(subst -design $(DUC_ROOT)/design.json,-design $(ECO2_DIR)/design.json,$(call reset_x_check,$(1),$(2)))

.PHONY: check-reset-x-eco2 test-check-reset-x-eco2
check-reset-x-eco2: eco2-sources $(ECO2_BUILT)
	rm -rf $(ECO2_RESET_X_DIR) $(ECO2_RESET_X_LAYOUT) && mkdir -p $(ECO2_RESET_X_DIR) $(ECO2_RESET_X_LAYOUT)
	status=0; \
	echo "== patched RTL"; \
	$(call reset_x_check_eco2,$(DUC_ROOT),$(ECO2_RESET_X_DIR)) | tee $(ECO2_RESET_X_DIR)/result.log || status=1; \
	grep -q '/eco2/src/rtl/' $(ECO2_RESET_X_DIR)/files.f || { echo "FAIL rtl: not the patched copy"; status=1; }; \
	echo "== routed netlist $(ECO2_RESULTS)/6_final.v"; \
	$(OWN_PINNED) tclsh $(DUC_ROOT)/scripts/reset_x_check.tcl -netlist "$(ECO2_RESULTS)/6_final.v" \
	    -models "$(KIT_MODELS)" -harness $(DUC_ROOT)/tests/cases/reset_x_tb.sv \
	    -list $(ECO2_RESET_X_LAYOUT)/files.f -log $(ECO2_RESET_X_LAYOUT)/simulation.log -timeout 600 -- \
	    $(call simulate_netlist,$(ECO2_RESET_X_LAYOUT)/files.f,reset_x_tb,1,$(OWN_THREADS)) | tee $(ECO2_RESET_X_LAYOUT)/result.log || status=1; \
	exit $$status

# The RTL check must fail on a copy of the patched RTL whose rear_out_valid
# register has lost its reset
test-check-reset-x-eco2: eco2-sources
	rm -rf $(ECO2_RESET_X_TEST) && mkdir -p $(ECO2_RESET_X_TEST)/build/eco2/src/rtl
	cp $(ECO2_SRC)/rtl/*.sv $(ECO2_RESET_X_TEST)/build/eco2/src/rtl/
	sed -i '/^ *rear_out_valid *<= *1.b0;/d' $(ECO2_RESET_X_TEST)/build/eco2/src/rtl/rear_corrector.sv
	! cmp -s $(ECO2_SRC)/rtl/rear_corrector.sv $(ECO2_RESET_X_TEST)/build/eco2/src/rtl/rear_corrector.sv
	! $(call reset_x_check_eco2,$(ECO2_RESET_X_TEST),$(ECO2_RESET_X_TEST)) > $(ECO2_RESET_X_TEST)/result.log
	grep -q '/reset_x_test/build/eco2/src/rtl/rear_corrector.sv' $(ECO2_RESET_X_TEST)/files.f
	grep -E '^FAIL rear_out_valid: unknown in [1-9][0-9]* of ' $(ECO2_RESET_X_TEST)/result.log
	grep -E '^reset_x_check: [0-9]+ passed, [1-9][0-9]* failed' $(ECO2_RESET_X_TEST)/result.log
	@echo "test-check-reset-x-eco2: 1 passed, 0 failed"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The revision keeps the base's floorplan
ECO2_FLOORPLAN_DEF    := $(DUC_ROOT)/build/flow/def/2_floorplan.def
ECO2_UTILIZATION      := $(ECO2_OWN)/utilization
ECO2_UTILIZATION_TEST := $(ECO2_OWN)/utilization_test

.PHONY: check-utilization-eco2 test-check-utilization-eco2
check-utilization-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_UTILIZATION) && mkdir -p $(ECO2_UTILIZATION)
	$(call utilization,$(ECO2_FLOORPLAN_DEF),$(ECO2_DEF)) | tee $(ECO2_UTILIZATION)/result.log

# The check must fail on a copy of the revision cut off inside its components
test-check-utilization-eco2: $(ECO2_BUILT)
	rm -rf $(ECO2_UTILIZATION_TEST) && mkdir -p $(ECO2_UTILIZATION_TEST)
	awk '/^COMPONENTS / { inside = 1 } inside && ++count > 1000 { exit } { print }' $(ECO2_DEF) > $(ECO2_UTILIZATION_TEST)/cut.def
	! $(call utilization,$(ECO2_FLOORPLAN_DEF),$(ECO2_UTILIZATION_TEST)/cut.def) > $(ECO2_UTILIZATION_TEST)/cut.log
	grep -E '^FAIL layout: .*cut.def not read: ' $(ECO2_UTILIZATION_TEST)/cut.log
	grep -E '^utilization: [0-9]+ passed, 1 failed' $(ECO2_UTILIZATION_TEST)/cut.log
	rm -f $(ECO2_UTILIZATION_TEST)/cut.def
	@echo "test-check-utilization-eco2: 1 passed, 0 failed"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The revision's routed netlist against the patched RTL, with the hints of
# its synthesis. The checker runs in the real folder behind the build link.
ECO2_EQUIVALENCE_RTL    = $(ECO2_SYNTH_RTL)
ECO2_EQUIVALENCE_STAGES = $(ECO2_SYNTH_DIR)/stages
ECO2_EQUIVALENCE        = $(realpath $(ECO2_BUILD))/equivalence

.PHONY: equivalence-eco2
equivalence-eco2: $(ECO2_SYNTH_NETLIST) $(ECO2_BUILT)
	test -n "$(realpath $(ECO2_BUILD))" && rm -rf $(ECO2_EQUIVALENCE) && mkdir -p $(ECO2_EQUIVALENCE)/in
	test -s $(ECO2_RESULTS)/6_final.odb || { echo "equivalence-eco2: $(ECO2_RESULTS)/6_final.odb is missing"; exit 1; }
	DUC_ODB=$(ECO2_RESULTS)/6_final.odb DUC_NETLIST_OUT=$(ECO2_EQUIVALENCE)/in/eco2.v $(PINNED) \
	    $(call layout_script,$(DUC_ROOT)/flow/write_netlist.tcl,$(ECO2_EQUIVALENCE)/write_netlist.log)
	cd $(ECO2_EQUIVALENCE) && $(PINNED) $(call equivalence_reference,in/ref.v,$(ECO2_EQUIVALENCE_RTL)) > reference.log 2>&1
	cp -r $(ECO2_EQUIVALENCE_STAGES) $(ECO2_EQUIVALENCE)/in/stages
	cd $(ECO2_EQUIVALENCE) && $(call equivalence_job,job.yaml,in/ref.v,in/eco2.v,in/stages,report.json)
	cd $(ECO2_EQUIVALENCE) && $(PINNED) $(call equivalence_check,job.yaml,equivalence.log) || { tail -20 equivalence.log; exit 1; }
	tail -5 $(ECO2_EQUIVALENCE)/equivalence.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

ECO2_CHECKS := equivalence-eco2 compare-clock-tree-eco2 test-compare-clock-tree-eco2 \
               count-disturbed-eco2 test-count-disturbed-eco2 \
               clock-tree-report-eco2 test-clock-tree-report-eco2 clock-tree-compare-eco2 \
               check-floorplan-eco2 test-check-floorplan-eco2 check-scan-eco2 test-check-scan-eco2 \
               check-reset-x-eco2 test-check-reset-x-eco2 check-utilization-eco2 test-check-utilization-eco2

.PHONY: signoff-eco2 signoff-eco2-full
signoff-eco2: eco2 eco2-synth
	mkdir -p $(dir $(SIGNOFF_ECO2_LOG))
	status=0; \
	$(PINNED) signoff run signoff/duc_eco2.toml $(SIGNOFF_RUN) --out build/signoff/duc_eco2 > $(SIGNOFF_ECO2_LOG) 2>&1 || status=$$?; \
	tail -n 1 $(SIGNOFF_ECO2_LOG); \
	exit $$status

# The revision alone: its layout, its whole sign-off and its own checks.
# Every part runs, and the target fails if any part failed.
signoff-eco2-full: eco2 eco2-synth
	status=0; failed=""; \
	for target in signoff-eco2 $(ECO2_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	echo "signoff-eco2-full: failed:$${failed:- none}"; \
	exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
