# ==============================================================================
# clock_tree_report.tcl    Insertion delay and skew over every clock sink
# ==============================================================================

# Reads DUC_DEF with one corner's Liberty (DUC_CORNER slow or fast) and the
# functional constraints, and measures each clock at every register and SRAM
# clock pin. Exits 1 above DUC_MAX_INSERTION or DUC_MAX_SKEW (ns), or where a
# sink has no clock arrival.

foreach name {DUC_DEF DUC_CORNER DUC_SDC_FILE TECH_LEF SC_LEF SRAM_LEF CELL_LIB SRAM_LIB RCX_RULES SETRC} {
    if {![info exists ::env($name)] || ($name ne "DUC_CORNER" && ![file readable $::env($name)])} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}
set corner        $::env(DUC_CORNER)
set max_insertion [expr {[info exists ::env(DUC_MAX_INSERTION)] ? $::env(DUC_MAX_INSERTION) : 3.0}]
set max_skew      [expr {[info exists ::env(DUC_MAX_SKEW)] ? $::env(DUC_MAX_SKEW) : 0.6}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(DUC_DEF)

set ::clock_tree_built 1
set ::env(DUC_SDC_MODE) func
read_sdc $::env(DUC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)

# A routed layout is extracted, a placed one estimated
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}
if {$routed} {
    set spef [file rootname $::env(DUC_DEF)].$corner.clock.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins and the SRAMs' clock pins. Clock gates are part of the
# tree, and the registers behind them are its sinks.
set sram_pins {}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
        lappend sram_pins [get_pins "[$inst getName]/A_CLK"]
    }
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $sram_names} {
        lappend register_pins $pin
    }
}

set failures 0
proc result {ok name text} {
    global failures
    if {$ok} {
        puts "pass $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

result [expr {$sram_count > 0 && [llength $sram_pins] == $sram_count}] sram_sinks \
    "[llength $sram_pins] SRAM clock pins of $sram_count SRAMs"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each sink's latency is taken midway between its early and late arrival of
# the rising edge, as the port budgets take it. Insertion delay is the latest
# late arrival, and skew is the spread of the midway latencies.
foreach clock {clk_pix ring_clk} {
    set latencies($clock) {}
    set srams($clock) 0
}
set missing {}
foreach pin [concat $register_pins $sram_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend missing [get_full_name $pin]
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend latencies($clock) [list [expr {($late + $early) / 2.0}] $late [get_full_name $pin]]
    if {[get_full_name $pin] in $sram_names} {
        incr srams($clock)
    }
}
result [expr {[llength $missing] == 0}] arrivals \
    "[llength $missing] sinks without a clock arrival [join [lrange $missing 0 4] {, }]"

puts ""
puts [format "%-9s %-5s %6s %6s %9s %9s %10s %7s" clock corner sinks srams "least ns" "most ns" "insertion" "skew"]
foreach clock {clk_pix ring_clk} {
    if {![llength $latencies($clock)]} {
        result 0 $clock "no sinks"
        continue
    }
    set sorted    [lsort -real -index 0 $latencies($clock)]
    set least     [lindex $sorted 0]
    set most      [lindex $sorted end]
    set insertion [tcl::mathfunc::max {*}[lmap entry $sorted {lindex $entry 1}]]
    set skew      [expr {[lindex $most 0] - [lindex $least 0]}]
    puts [format "%-9s %-5s %6d %6d %9.3f %9.3f %10.3f %7.3f" $clock $corner [llength $sorted] $srams($clock) \
        [lindex $least 0] [lindex $most 0] $insertion $skew]
    puts "  earliest [lindex $least 2]"
    puts "  latest   [lindex $most 2]"
    set figures($clock) [list $insertion $skew]
}
puts ""

foreach clock [array names figures] {
    lassign $figures($clock) insertion skew
    result [expr {$insertion <= $max_insertion}] ${clock}_insertion \
        [format "%.3f ns at %s (%s), %.3f allowed" $insertion $corner $parasitics $max_insertion]
    result [expr {$skew <= $max_skew}] ${clock}_skew \
        [format "%.3f ns at %s (%s), %.3f allowed" $skew $corner $parasitics $max_skew]
}

if {$failures} {
    puts "clock_tree_report: $failures checks failed"
    exit 1
}
puts "clock_tree_report: all checks passed"
exit 0
