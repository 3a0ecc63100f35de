# ==============================================================================
# hold_report.tcl    Worst hold endpoints of one mode and corner
# ==============================================================================

# Reads DUC_DEF with one corner's Liberty and the sign-off's extracted SPEF of
# that corner, and prints the DUC_COUNT worst hold endpoints of DUC_MODE, one
# path each, over every path group. Exits 1 on a missing input or no path.

foreach name {DUC_DEF DUC_MODE DUC_CORNER DUC_SPEF DUC_SDC_FILE TECH_LEF SC_LEF SRAM_LEF CELL_LIB SRAM_LIB} {
    if {![info exists ::env($name)] || ($name ni {DUC_MODE DUC_CORNER} && ![file readable $::env($name)])} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}
set count [expr {[info exists ::env(DUC_COUNT)] ? $::env(DUC_COUNT) : 10}]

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

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {![llength $rows]} {
    puts "FAIL paths: no hold path in mode $::env(DUC_MODE)"
    exit 1
}

puts [format "%-8s %-8s %9s  %s" mode corner "slack ns" "startpoint -> endpoint"]
foreach row $rows {
    lassign $row slack start end
    puts [format "%-8s %-8s %9.3f  %s -> %s" $::env(DUC_MODE) $::env(DUC_CORNER) $slack $start $end]
}
