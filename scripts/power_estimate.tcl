# ==============================================================================
# power_estimate.tcl    Workload power of a layout stage, estimated
# ==============================================================================

# Times DUC_ODB at the typical corner on wires estimated from placement or
# global routes (DUC_PARASITICS placement or global_routing). The pins of
# named instances (registers, SRAMs, the RTL's gates and cells) and the ports
# take their activity from a sign-off run's workload (DUC_ACTIVITY); the nets
# of synthesis and repair cells get activity propagated from these. Inferred
# clock gates pass the clock on their enable's duty. The power report goes to
# DUC_REPORT.power, and one line is printed:
#   power_estimate: TOTAL mW (clock C, registers R, logic L, macros M) ...

foreach name {DUC_ODB DUC_ACTIVITY DUC_SDC_FILE DUC_PARASITICS DUC_REPORT TYP_CELL_LIB TYP_SRAM_LIB SETRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_estimate: FAIL $name is not given"
        exit 1
    }
}
foreach name {DUC_ODB DUC_ACTIVITY DUC_SDC_FILE TYP_CELL_LIB TYP_SRAM_LIB SETRC} {
    if {![file readable $::env($name)]} {
        puts "power_estimate: FAIL $name ($::env($name)) is not readable"
        exit 1
    }
}
if {$::env(DUC_PARASITICS) ni {placement global_routing}} {
    puts "power_estimate: FAIL DUC_PARASITICS is placement or global_routing"
    exit 1
}

read_liberty $::env(TYP_CELL_LIB)
read_liberty $::env(TYP_SRAM_LIB)
read_db $::env(DUC_ODB)

set ::env(DUC_SDC_MODE) func
set ::clock_tree_built 1
source $::env(DUC_SDC_FILE)
source $::env(SETRC)
if {$::env(DUC_PARASITICS) eq "global_routing"} {
    global_route -allow_congestion
}
estimate_parasitics -$::env(DUC_PARASITICS)

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# Only lines that set an activity are read; the sign-off file's own loop,
# which would also name synthesis cells of another netlist, is not run
array set activity {}
set file [open $::env(DUC_ACTIVITY)]
set lines 0
foreach line [split [read $file] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([string map {\\ {}} $name]) [list $rate $duty]
        incr lines
    }
}
close $file
if {$lines < 1000} {
    puts "power_estimate: FAIL $lines activity lines in $::env(DUC_ACTIVITY)"
    exit 1
}

# Names that another synthesis or repair gives anew are left to propagation.
# Where the activity comes from a run of the same synthesis
# (DUC_SAME_SYNTHESIS 1), the synthesis cells keep theirs.
set ::same_synthesis [expr {[info exists ::env(DUC_SAME_SYNTHESIS)] && $::env(DUC_SAME_SYNTHESIS) eq "1"}]
proc anonymous {instance} {
    if {$::same_synthesis && [regexp {^_[0-9]+_$} $instance]} {
        return 0
    }
    regexp {^(_[0-9]+_|rebuffer[0-9]+|split[0-9]+|hold[0-9]+|fanout[0-9]+|load_slew[0-9]+|wire[0-9]+|max_cap[0-9]+|remap[0-9]+|clkbuf_.*|clkload.*|clone[0-9]+|clockgate\$_[0-9]+.*|input[0-9]+|output[0-9]+|ANTENNA.*|FILLER.*|TAP.*|.*_region[0-9]+)$} $instance
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[anonymous [string map {\\ {}} $instance]]} {
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
}

# ------------------------------------------------------------------------------
# Gated clocks
# ------------------------------------------------------------------------------

# A clock gate passes clk_pix in the cycles that its enable opens, so its
# output and the tree behind it toggle at the clock's rate times the enable's
# duty
set clock_density [expr {2.0 / [get_property [get_clocks clk_pix] period]}]
set gated 0
foreach gate [get_cells -hierarchical *] {
    if {![string match sg13g2_slgcp_* [get_property $gate ref_name]]} {
        continue
    }
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set duty [lindex [get_property $enable activity] 1]
    set density [expr {$clock_density * $duty}]
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set_power_activity -pins $load -density $density -duty 0.5
            set cell [get_cells -of_objects $load]
            if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set_power_activity -pins $output -density $density -duty 0.5
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
    incr gated
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set report [file join [file dirname $::env(DUC_REPORT)] [file tail $::env(DUC_REPORT)].power]
report_power -digits 6 > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set groups {}
foreach line $lines {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [expr {$total * 1000.0}]
    }
}
if {![dict exists $groups Total]} {
    puts "power_estimate: FAIL no total in the power report"
    exit 1
}
puts [format "power_estimate: %.3f mW (clock %.3f, registers %.3f, logic %.3f, macros %.3f) with %d pins annotated and %d clock gates" \
    [dict get $groups Total] [dict get $groups Clock] [dict get $groups Sequential] \
    [dict get $groups Combinational] [dict get $groups Macro] $annotated $gated]
