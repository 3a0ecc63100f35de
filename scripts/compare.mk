# ==============================================================================
# compare.mk    Late change held against the base layout
# ==============================================================================

BASE_DEF    ?= $(DUC_ROOT)/build/flow/results/6_final.def
ECO_DEF     ?= $(DUC_ROOT)/build/eco/results/6_final.def
COMPARE_DIR ?= $(DUC_ROOT)/build/compare

DISTURBED_LIMIT_PCT := 3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# $(call compare_clock_tree,BASE,ECO,LISTING)
compare_clock_tree = $(PINNED) python3 $(DUC_ROOT)/scripts/compare_clock_tree.py $(1) $(2) --list $(3)

.PHONY: compare-clock-tree
compare-clock-tree:
	mkdir -p $(COMPARE_DIR)
	$(call compare_clock_tree,$(BASE_DEF),$(ECO_DEF),$(COMPARE_DIR)/clock_tree.txt) | tee $(COMPARE_DIR)/clock_tree.log

# The comparison must pass on the base against itself, and fail on a copy
# with one clock buffer moved by a site, on one with another buffer resized,
# on a missing layout, on a cut-off one and on one whose clock ports drive
# no tree cell. The buffers are picked from the base's own listing, because
# the tree builder names them.
CLOCK_COMPARE_TEST := $(COMPARE_DIR)/clock_tree_test

# Name of the Nth buffer in a listing (awk -v rank=N)
TREE_BUFFER = /^same/ { name = $$2 } /^ +base / && $$3 ~ /^sg13g2_buf_(1|2|4|8)$$/ && ++count == rank { print name; exit }

.PHONY: test-compare-clock-tree
test-compare-clock-tree:
	rm -rf $(CLOCK_COMPARE_TEST) && mkdir -p $(CLOCK_COMPARE_TEST)
	$(call compare_clock_tree,$(BASE_DEF),$(BASE_DEF),$(CLOCK_COMPARE_TEST)/self.txt) > $(CLOCK_COMPARE_TEST)/self.log
	grep -E '^compare_clock_tree: identical' $(CLOCK_COMPARE_TEST)/self.log
	moved=$$(awk -v rank=1 '$(TREE_BUFFER)' $(CLOCK_COMPARE_TEST)/self.txt); \
	resized=$$(awk -v rank=2 '$(TREE_BUFFER)' $(CLOCK_COMPARE_TEST)/self.txt); \
	test -n "$$moved"; \
	test -n "$$resized"; \
	echo "$$moved" > $(CLOCK_COMPARE_TEST)/moved.name; \
	echo "$$resized" > $(CLOCK_COMPARE_TEST)/resized.name; \
	awk -v name="$$moved" '$$1 == "-" && $$2 == name && $$3 ~ /^sg13g2_/ { $$(NF - 4) += 480 } { print }' \
	    $(BASE_DEF) > $(CLOCK_COMPARE_TEST)/moved.def; \
	awk -v name="$$resized" '$$1 == "-" && $$2 == name && $$3 ~ /^sg13g2_/ { $$3 = "sg13g2_buf_16" } { print }' \
	    $(BASE_DEF) > $(CLOCK_COMPARE_TEST)/resized.def
	! cmp -s $(BASE_DEF) $(CLOCK_COMPARE_TEST)/moved.def
	! cmp -s $(BASE_DEF) $(CLOCK_COMPARE_TEST)/resized.def
	! $(call compare_clock_tree,$(BASE_DEF),$(CLOCK_COMPARE_TEST)/moved.def,$(CLOCK_COMPARE_TEST)/moved.txt) > $(CLOCK_COMPARE_TEST)/moved.log
	grep -E '^FAIL clock cells: 1 differ' $(CLOCK_COMPARE_TEST)/moved.log
	grep -E "^  changed +clock cell $$(cat $(CLOCK_COMPARE_TEST)/moved.name)$$" $(CLOCK_COMPARE_TEST)/moved.log
	! $(call compare_clock_tree,$(BASE_DEF),$(CLOCK_COMPARE_TEST)/resized.def,$(CLOCK_COMPARE_TEST)/resized.txt) > $(CLOCK_COMPARE_TEST)/resized.log
	grep -E '^FAIL clock cells: 1 differ' $(CLOCK_COMPARE_TEST)/resized.log
	grep -E "^  changed +clock cell $$(cat $(CLOCK_COMPARE_TEST)/resized.name)$$" $(CLOCK_COMPARE_TEST)/resized.log
	! $(call compare_clock_tree,$(BASE_DEF),$(CLOCK_COMPARE_TEST)/absent.def,$(CLOCK_COMPARE_TEST)/absent.txt) > $(CLOCK_COMPARE_TEST)/absent.log
	grep -E '^FAIL unreadable: .*absent.def' $(CLOCK_COMPARE_TEST)/absent.log
	head -n 700000 $(BASE_DEF) > $(CLOCK_COMPARE_TEST)/cut.def
	! $(call compare_clock_tree,$(BASE_DEF),$(CLOCK_COMPARE_TEST)/cut.def,$(CLOCK_COMPARE_TEST)/cut.txt) > $(CLOCK_COMPARE_TEST)/cut.log
	grep -E '^FAIL unreadable: .*cut.def: NETS section not closed' $(CLOCK_COMPARE_TEST)/cut.log
	sed -E 's/^( *- [^ ]+) sg13g2_(buf|inv)_[0-9]+ \+/\1 sg13g2_nand2_1 +/' $(BASE_DEF) > $(CLOCK_COMPARE_TEST)/no_tree.def
	! $(call compare_clock_tree,$(BASE_DEF),$(CLOCK_COMPARE_TEST)/no_tree.def,$(CLOCK_COMPARE_TEST)/no_tree.txt) > $(CLOCK_COMPARE_TEST)/no_tree.log
	grep -E '^FAIL unreadable: .*no_tree.def: no clock cell found' $(CLOCK_COMPARE_TEST)/no_tree.log
	rm -f $(CLOCK_COMPARE_TEST)/*.def
	@echo "test-compare-clock-tree: 6 passed, 0 failed"

# ------------------------------------------------------------------------------
# Disturbed instances
# ------------------------------------------------------------------------------

# $(call count_disturbed,BASE,ECO,LIST)
count_disturbed = $(PINNED) python3 $(DUC_ROOT)/scripts/count_disturbed.py $(1) $(2) \
    --limit-pct $(DISTURBED_LIMIT_PCT) --list $(3)

.PHONY: count-disturbed
count-disturbed:
	mkdir -p $(COMPARE_DIR)
	$(call count_disturbed,$(BASE_DEF),$(ECO_DEF),$(COMPARE_DIR)/disturbed.txt) | tee $(COMPARE_DIR)/disturbed.log

# Moves every Nth standard cell by one site (awk -v every=N). With edits=1 it
# also resizes one sg13g2_inv_1 and renames one sg13g2_nand2_1, which counts
# as one removed and one added.
EDIT_CELLS = \
    /^COMPONENTS / { inside = 1 } \
    /^END COMPONENTS/ { inside = 0 } \
    inside && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(fill|decap)_/ { \
        count++; \
        if (count % every == 0) $$(NF - 4) += 480; \
        else if (edits && !resized && $$3 == "sg13g2_inv_1") { $$3 = "sg13g2_inv_2"; resized = 1 } \
        else if (edits && !renamed && $$3 == "sg13g2_nand2_1") { $$2 = $$2 "_copy"; renamed = 1 } \
    } \
    { print }

# The count must pass on the base against itself with nothing disturbed, and
# on a copy with about 1% of the cells moved and one each resized, removed and
# added. It must fail on copies with about 5% moved, with one SRAM moved, and
# on a missing layout.
DISTURBED_TEST := $(COMPARE_DIR)/disturbed_test

.PHONY: test-count-disturbed
test-count-disturbed:
	rm -rf $(DISTURBED_TEST) && mkdir -p $(DISTURBED_TEST)
	$(call count_disturbed,$(BASE_DEF),$(BASE_DEF),$(DISTURBED_TEST)/self.txt) > $(DISTURBED_TEST)/self.log
	grep -E '^  disturbed +0 ' $(DISTURBED_TEST)/self.log
	grep -E '^count_disturbed: passed' $(DISTURBED_TEST)/self.log
	awk -v every=100 -v edits=1 '$(EDIT_CELLS)' $(BASE_DEF) > $(DISTURBED_TEST)/below.def
	$(call count_disturbed,$(BASE_DEF),$(DISTURBED_TEST)/below.def,$(DISTURBED_TEST)/below.txt) > $(DISTURBED_TEST)/below.log
	grep -E '^  added +1$$' $(DISTURBED_TEST)/below.log
	grep -E '^  removed +1$$' $(DISTURBED_TEST)/below.log
	grep -E '^  resized +1$$' $(DISTURBED_TEST)/below.log
	grep -E '^  moved +[1-9][0-9]+$$' $(DISTURBED_TEST)/below.log
	grep -E '^pass disturbed: ' $(DISTURBED_TEST)/below.log
	awk -v every=20 -v edits=0 '$(EDIT_CELLS)' $(BASE_DEF) > $(DISTURBED_TEST)/above.def
	! $(call count_disturbed,$(BASE_DEF),$(DISTURBED_TEST)/above.def,$(DISTURBED_TEST)/above.txt) > $(DISTURBED_TEST)/above.log
	grep -E '^FAIL disturbed: [0-9]+ of [0-9]+ \(([3-9]|[1-9][0-9])\.[0-9]+ %\), above 3.000 %' $(DISTURBED_TEST)/above.log
	awk '$$1 == "-" && $$3 ~ /^RM_IHPSG13_/ && !done { $$(NF - 4) += 480; done = 1 } { print }' \
	    $(BASE_DEF) > $(DISTURBED_TEST)/moved_sram.def
	! $(call count_disturbed,$(BASE_DEF),$(DISTURBED_TEST)/moved_sram.def,$(DISTURBED_TEST)/moved_sram.txt) > $(DISTURBED_TEST)/moved_sram.log
	grep -E '^FAIL macros: 1 of 13 changed' $(DISTURBED_TEST)/moved_sram.log
	grep -E '^pass disturbed: 0 of ' $(DISTURBED_TEST)/moved_sram.log
	! $(call count_disturbed,$(BASE_DEF),$(DISTURBED_TEST)/absent.def,$(DISTURBED_TEST)/absent.txt) > $(DISTURBED_TEST)/absent.log
	grep -E '^FAIL unreadable: .*absent.def' $(DISTURBED_TEST)/absent.log
	rm -f $(DISTURBED_TEST)/*.def
	@echo "test-count-disturbed: 5 passed, 0 failed"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# The report writes its SPEF beside the DEF it reads, so it reads the late
# change through a link in its own folder to keep the change's results as
# they are
CLOCK_ECO_DIR  := $(COMPARE_DIR)/clock_tree_eco
BASE_CLOCK_DIR ?= $(CLOCK_DIR)

.PHONY: clock-tree-report-eco
clock-tree-report-eco:
	test -s $(ECO_DEF) || { echo "clock-tree-report-eco: $(ECO_DEF) is missing"; exit 1; }
	rm -rf $(CLOCK_ECO_DIR) && mkdir -p $(CLOCK_ECO_DIR)
	ln -s $(abspath $(ECO_DEF)) $(CLOCK_ECO_DIR)/eco.def
	status=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then env="$(CLOCK_SLOW)"; else env="$(CLOCK_FAST)"; fi; \
	    $(call clock_tree_report,$$env,$(CLOCK_ECO_DIR)/eco.def,$(CLOCK_ECO_DIR)/$$corner.log) || status=1; \
	    grep -E '^(pass|FAIL|clock|clk_pix|ring_clk|  )' $(CLOCK_ECO_DIR)/$$corner.log; \
	done; \
	exit $$status

# Reads the reports in the order base slow, ECO slow, base fast, ECO fast, and
# prints their insertion delay and skew side by side
CLOCK_SIDE_BY_SIDE = \
    FNR == 1 { file++; report[file] = FILENAME } \
    $$1 == "read" && $$2 ~ /\.def$$/ { layout[file] = $$2 } \
    $$1 ~ /^(clk_pix|ring_clk)$$/ && NF == 8 && $$7 ~ /^[0-9]+\.[0-9]+$$/ && $$8 ~ /^[0-9]+\.[0-9]+$$/ { \
        insertion[file, $$1] = $$7; skew[file, $$1] = $$8; corner[file] = $$2 \
    } \
    /^clock_tree_report: / { ended[file] = 1 } \
    END { \
        split("clk_pix ring_clk", clocks, " "); \
        for (f = 1; f <= 4; f++) { \
            if (!ended[f]) { print "FAIL clock-tree-compare: " report[f] " ends early"; bad = 1 } \
            for (c = 1; c <= 2; c++) if (!((f, clocks[c]) in insertion)) { \
                print "FAIL clock-tree-compare: no " clocks[c] " figures in " report[f]; bad = 1 \
            } \
        } \
        if (file != 4 || corner[1] != "slow" || corner[2] != "slow" || corner[3] != "fast" || corner[4] != "fast") { \
            print "FAIL clock-tree-compare: the reports are not base and ECO at slow and fast"; bad = 1 \
        } \
        if (bad) exit 1; \
        for (f = 1; f <= 2; f++) { \
            resolved = layout[f]; \
            if (("readlink -f " layout[f]) | getline target) resolved = target; \
            printf "%-4s %s\n", (f == 1 ? "base" : "eco"), resolved \
        } \
        printf "\n%-9s %-6s %10s %10s %8s %10s %10s %8s\n", "clock", "corner", "base ins", "eco ins", "delta", "base skew", "eco skew", "delta"; \
        for (f = 1; f <= 3; f += 2) for (c = 1; c <= 2; c++) { \
            name = clocks[c]; \
            printf "%-9s %-6s %10.3f %10.3f %+8.3f %10.3f %10.3f %+8.3f\n", name, corner[f], \
                insertion[f, name], insertion[f + 1, name], insertion[f + 1, name] - insertion[f, name], \
                skew[f, name], skew[f + 1, name], skew[f + 1, name] - skew[f, name] \
        } \
    }

# $(call clock_side_by_side,BASE_DIR,ECO_DIR)
clock_side_by_side = \
    for log in $(1)/slow.log $(2)/slow.log $(1)/fast.log $(2)/fast.log; do \
        test -s $$log || { echo "FAIL clock-tree-compare: $$log is missing"; exit 1; }; \
    done; \
    awk '$(CLOCK_SIDE_BY_SIDE)' $(1)/slow.log $(2)/slow.log $(1)/fast.log $(2)/fast.log

.PHONY: clock-tree-compare
clock-tree-compare:
	mkdir -p $(COMPARE_DIR)
	$(call clock_side_by_side,$(BASE_CLOCK_DIR),$(CLOCK_ECO_DIR)) | tee $(COMPARE_DIR)/clock_tree_figures.log

# The side-by-side must fail where a report is missing or ends before its
# verdict, and must pass on the base's reports read twice
CLOCK_FIGURES_TEST := $(COMPARE_DIR)/clock_figures_test

.PHONY: test-clock-tree-compare
test-clock-tree-compare:
	rm -rf $(CLOCK_FIGURES_TEST) && mkdir -p $(CLOCK_FIGURES_TEST)/same $(CLOCK_FIGURES_TEST)/cut $(CLOCK_FIGURES_TEST)/absent
	cp $(BASE_CLOCK_DIR)/slow.log $(BASE_CLOCK_DIR)/fast.log $(CLOCK_FIGURES_TEST)/same/
	($(call clock_side_by_side,$(BASE_CLOCK_DIR),$(CLOCK_FIGURES_TEST)/same)) > $(CLOCK_FIGURES_TEST)/same.log
	grep -E '^clk_pix +slow +[0-9.]+ +[0-9.]+ +\+0\.000 ' $(CLOCK_FIGURES_TEST)/same.log
	cp $(BASE_CLOCK_DIR)/slow.log $(CLOCK_FIGURES_TEST)/cut/
	grep -v -E '^(ring_clk|clock_tree_report:) ' $(BASE_CLOCK_DIR)/fast.log > $(CLOCK_FIGURES_TEST)/cut/fast.log
	! ($(call clock_side_by_side,$(BASE_CLOCK_DIR),$(CLOCK_FIGURES_TEST)/cut)) > $(CLOCK_FIGURES_TEST)/cut.log
	grep -E '^FAIL clock-tree-compare: .*cut/fast.log ends early' $(CLOCK_FIGURES_TEST)/cut.log
	grep -E '^FAIL clock-tree-compare: no ring_clk figures in .*cut/fast.log' $(CLOCK_FIGURES_TEST)/cut.log
	cp $(BASE_CLOCK_DIR)/slow.log $(CLOCK_FIGURES_TEST)/absent/
	! ($(call clock_side_by_side,$(BASE_CLOCK_DIR),$(CLOCK_FIGURES_TEST)/absent)) > $(CLOCK_FIGURES_TEST)/absent.log
	grep -E '^FAIL clock-tree-compare: .*absent/fast.log is missing' $(CLOCK_FIGURES_TEST)/absent.log
	@echo "test-clock-tree-compare: 3 passed, 0 failed"
