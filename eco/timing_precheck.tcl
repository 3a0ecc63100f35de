# ==============================================================================
# timing_precheck.tcl    Routed layout timed against the late change's budgets
# ==============================================================================

foreach name {DUC_DEF DUC_CORNER DUC_SDC_FILE DUC_OUT TECH_LEF SC_LEF SRAM_LEF CELL_LIB SRAM_LIB RCX_RULES SETRC} {
    if {![info exists ::env($name)] || ($name ni {DUC_CORNER DUC_OUT} && ![file readable $::env($name)])} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}
set corner $::env(DUC_CORNER)
set out    $::env(DUC_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB)
read_liberty -corner $corner $::env(SRAM_LIB)
read_def $::env(DUC_DEF)

set ::clock_tree_built 1
set ::env(DUC_SDC_MODE) func
read_sdc $::env(DUC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] timing.tcl]
read_corner_parasitics $::env(RCX_RULES) $out/$corner [list $corner]

# ------------------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------------------

puts ""
puts [format "%-6s %-5s %9s %8s %10s" check corner "worst ns" failing "total ns"]
foreach side {max min} check {setup hold} {
    lassign [slack_summary $side $corner $out/${check}_$corner] worst count total
    puts [format "%-6s %-5s %9.3f %8d %10.3f" $check $corner $worst $count $total]
}
puts ""

foreach side {max min} check {setup hold} {
    puts "worst $check paths at $corner"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $out/${check}_$corner.rpt
}

puts "timing_precheck: done at $corner"
exit 0
