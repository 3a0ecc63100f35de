# ==============================================================================
# cts_repair_148.tcl    Repair after the tree, the grade's own copy
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_sram_attach.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow hands on its constraints as write_sdc left them before the tree.
# Read with the tree built, they count the port budgets from the mean clock
# arrival at the port registers, at each corner.
set ::clock_tree_built 1
source $::env(DUC_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# With power recovery only cells on failing paths change: 29 failing
# endpoints took 3,348 cells up on the first grade layout. The option that
# does it comes with the layout tool's settings (CTS_REPAIR_TOOL_ARGS).
repair_timing_helper {*}$::env(CTS_REPAIR_TOOL_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set summary $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_worst_slack -max -digits 3 > $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -max -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end >> $summary
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(REPORTS_DIR)/4_cts_hold.rpt
