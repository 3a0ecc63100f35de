# ==============================================================================
# placed_timing.tcl    Setup slack of a placed layout at the slow corner
# ==============================================================================

# Reads DUC_ODB with the slow libraries, the constraints of DUC_SDC_FILE in
# func mode (scan and test held off, uncertainty and derates in) and wires
# estimated from placement. Clocks are ideal before the tree.

foreach name {DUC_ODB DUC_SDC_FILE CELL_LIB SRAM_LIB DUC_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DUC_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(DUC_SDC_FILE)
source $::env(SETRC)
estimate_parasitics -placement

# Worst path of each group, then the five worst setup paths in full
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $::env(DUC_REPORT).groups
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(DUC_REPORT).paths
report_tns -digits 3 > $::env(DUC_REPORT).tns

set worst [sta::worst_slack_cmd max]
puts [format "placed_timing: worst setup slack %.3f ns" [expr {$worst * 1e9}]]
