# ==============================================================================
# clock_path_trace.tcl    Structure of the clk_pix tree and its latest branch
# ==============================================================================

# Reads DUC_DEF with one corner's Liberty and the functional constraints, as
# clock_tree_report.tcl does, and prints for clk_pix:
#   - the tree's cells by master, and the levels from the port to each sink
#   - the clock nets' routed length
#   - the path from the port to the latest sink, stage by stage: pin, master,
#     location, arrival and fanout of the net that the pin drives
#   - the spread of the sinks' late arrivals
# An analysis aid: it judges nothing, and exits 1 only where it cannot run.

foreach name {DUC_DEF DUC_CORNER DUC_SDC_FILE TECH_LEF SC_LEF SRAM_LEF CELL_LIB SRAM_LIB RCX_RULES SETRC} {
    if {![info exists ::env($name)] || ($name ne "DUC_CORNER" && ![file readable $::env($name)])} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}
set corner $::env(DUC_CORNER)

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

set block [ord::get_db_block]
set spef [file rootname $::env(DUC_DEF)].$corner.trace.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set dbu [$block getDbUnitsPerMicron]

# The net's driving instance terminal, or "" for a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock input of a tree cell: the one input whose net is a clock net
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name} {
    set pin [get_pins $name]
    return [get_property $pin arrival_max_rise]
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$wire getLength] / double($dbu)}]
}

# Sinks: every register clock pin and SRAM clock pin that clk_pix reaches
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "clk_pix"} {
        lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins "[$inst getName]/A_CLK"]
        lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
if {![llength $sinks]} {
    puts "FAIL sinks: no clk_pix sink"
    exit 1
}
set sinks [lsort -real -index 0 $sinks]

# Walks from a sink pin to the port; returns the list of stages, sink first
proc trace {sink_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $sink_name]
    if {$iterm eq "NULL"} {
        return ""
    }
    set stages [list $iterm]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $stages
        }
        lappend stages $driver
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq ""} {
            return $stages
        }
        lappend stages $iterm
    }
    return $stages
}

# Levels of tree cells above each sink, and the tree's cells by master
set levels [dict create]
set tree_cells [dict create]
foreach sink $sinks {
    set stages [trace [lindex $sink 1]]
    set count 0
    foreach iterm $stages {
        if {[$iterm isOutputSignal]} {
            incr count
            dict set tree_cells [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
        }
    }
    dict incr levels $count
}
set masters [dict create]
dict for {name master} $tree_cells {
    dict incr masters $master
}

set clock_length 0.0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set clock_length [expr {$clock_length + [net_length $net]}]
        incr clock_nets
    }
}

puts "design $::env(DUC_DEF)"
puts "corner $corner"
puts [format "sinks %d, tree cells %d, clock nets %d, clock wire %.0f um" \
    [llength $sinks] [dict size $tree_cells] $clock_nets $clock_length]
puts "tree cells by master:"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %5d" $master [dict get $masters $master]]
}
puts "sinks by number of tree cells above them:"
foreach count [lsort -integer [dict keys $levels]] {
    puts [format "  %2d levels %6d sinks" $count [dict get $levels $count]]
}

# Spread of the late arrivals
set n [llength $sinks]
set total 0.0
foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
}
puts [format "late arrival: least %.3f, median %.3f, mean %.3f, 99th %.3f, most %.3f ns" \
    [lindex $sinks 0 0] [lindex $sinks [expr {$n / 2}] 0] [expr {$total / $n}] \
    [lindex $sinks [expr {int($n * 0.99)}] 0] [lindex $sinks end 0]]

proc print_path {title sink_name} {
    puts ""
    puts "$title: $sink_name"
    puts [format "  %-60s %-22s %9s %9s %8s %6s %9s" pin master x_um y_um "arr ns" fanout "wire um"]
    set stages [trace $sink_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [lreverse $stages] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set fanout [expr {[llength [$net getITerms]] - 1}]
            set length [format "%.0f" [net_length $net]]
        } else {
            set fanout ""
            set length ""
        }
        puts [format "  %-60s %-22s %9.1f %9.1f %8.3f %6s %9s" [pin_name $iterm] [[$inst getMaster] getName] \
            $x $y [arrival [pin_name $iterm]] $fanout $length]
    }
}

# Each clock gate's sinks: how many, how far apart, and when the gate and its
# latest sink are reached
set gated [dict create]
foreach sink $sinks {
    set name [lindex $sink 1]
    foreach iterm [trace $name] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *lgcp* [[$inst getMaster] getName]]} {
            set sink_inst [[$block findITerm $name] getInst]
            set box [$sink_inst getBBox]
            dict lappend gated [$inst getName] [list [lindex $sink 0] [expr {[$box xMin] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}]]
            break
        }
    }
}
set rows {}
dict for {gate entries} $gated {
    set xs [lmap e $entries {lindex $e 1}]
    set ys [lmap e $entries {lindex $e 2}]
    set latest [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 0}]]
    set clk [get_property [get_pins $gate/CLK] arrival_max_rise]
    lappend rows [list $latest $gate [llength $entries] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $clk]
}
puts ""
puts "clock gates, latest sink first (ten of [llength $rows]):"
puts [format "  %-48s %6s %9s %9s %8s %8s %8s" gate sinks "x span" "y span" "gate ns" "sink ns" "below ns"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row latest gate count xspan yspan clk
    puts [format "  %-48s %6d %9.0f %9.0f %8.3f %8.3f %8.3f" $gate $count $xspan $yspan $clk $latest [expr {$latest - $clk}]]
}
set ungated_latest 0.0
foreach sink $sinks {
    set below 0
    foreach iterm [trace [lindex $sink 1]] {
        if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set below 1
            break
        }
    }
    if {!$below} {
        set ungated_latest [expr {max($ungated_latest, [lindex $sink 0])}]
    }
}
puts [format "latest sink behind no clock gate: %.3f ns" $ungated_latest]

print_path "latest sink" [lindex $sinks end 1]
print_path "median sink" [lindex $sinks [expr {$n / 2}] 1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_sinks [list [arrival "[$inst getName]/A_CLK"] "[$inst getName]/A_CLK"]
    }
}
set sram_sinks [lsort -real -index 0 $sram_sinks]
print_path "latest SRAM" [lindex $sram_sinks end 1]
exit 0
