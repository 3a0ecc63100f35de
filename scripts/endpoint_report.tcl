# ==============================================================================
# endpoint_report.tcl    Worst endpoints of one mode and corner
# ==============================================================================

# Reads DUC_DEF with one corner's Liberty and the sign-off's extracted SPEF of
# that corner, and prints the DUC_COUNT worst hold (DUC_DELAY min) or setup
# (max) endpoints of DUC_MODE, one path each, over every path group, with the
# DUC_FULL worst in full. Exits 1 on a missing input or no path.

foreach name {DUC_DEF DUC_MODE DUC_CORNER DUC_SPEF DUC_SDC_FILE TECH_LEF SC_LEF SRAM_LEF CELL_LIB SRAM_LIB} {
    if {![info exists ::env($name)] || ($name ni {DUC_MODE DUC_CORNER} && ![file readable $::env($name)])} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}
set count [expr {[info exists ::env(DUC_COUNT)] ? $::env(DUC_COUNT) : 10}]
set delay [expr {[info exists ::env(DUC_DELAY)] ? $::env(DUC_DELAY) : "min"}]
set full  [expr {[info exists ::env(DUC_FULL)] ? $::env(DUC_FULL) : 0}]
if {$delay ni {min max}} {
    puts "FAIL setup: DUC_DELAY is $delay, not min or max"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(DUC_DEF)

read_spef $::env(DUC_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(DUC_MODE)
read_sdc $::env(DUC_SDC_FILE)
set_propagated_clock [all_clocks]

# On-chip variation with its pessimism removal, as the sign-off times it
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [get_full_name $start] [get_full_name $end] $start $end]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} {
    puts "FAIL paths: no $delay path in mode $::env(DUC_MODE)"
    exit 1
}

puts [format "%-8s %-8s %9s  %s" mode corner "slack ns" "startpoint -> endpoint"]
foreach row $rows {
    lassign $row slack start end
    puts [format "%-8s %-8s %9.3f  %s -> %s" $::env(DUC_MODE) $::env(DUC_CORNER) $slack $start $end]
}

foreach row [lrange $rows 0 [expr {$full - 1}]] {
    puts ""
    report_checks -path_delay $delay -from [lindex $row 3] -to [lindex $row 4] -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3
}
