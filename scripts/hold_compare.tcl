# ==============================================================================
# hold_compare.tcl    Repair's and sign-off's hold at ports and SRAMs
# ==============================================================================

# Times hold at the fast corner on one database twice, each in a session of
# its own: as the repair does (both corners, wires estimated, flow mode, the
# stage's own SDC) and as the sign-off does (the fast corner alone, its
# extracted SPEF, func mode). The endpoints are the registers behind the
# pixel clock's data ports and every SRAM input that is not a clock or tied.
# Exits 1 on a missing input, an endpoint timed in one session only or in
# none, and a line of a session's output that does not parse.

set part [expr {[info exists ::env(DUC_HOLD_PART)] ? $::env(DUC_HOLD_PART) : "compare"}]
set port_patterns [expr {[info exists ::env(DUC_HOLD_PORTS)] ? $::env(DUC_HOLD_PORTS) \
    : "front_in_* rear_in_* coef_tdata* coef_tvalid coef_tlast"}]
set agree_ps [expr {[info exists ::env(DUC_HOLD_AGREE)] ? $::env(DUC_HOLD_AGREE) : 5.0}]

proc fail {kind text} {
    puts "FAIL $kind: $text"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set files {DUC_ODB DUC_SDC_FILE DUC_RC_FILE SLOW_CELL_LIB SLOW_SRAM_LIB FAST_CELL_LIB FAST_SRAM_LIB}
foreach name [concat $files DUC_SIGNOFF DUC_HOLD_DIR DUC_ESTIMATE PLATFORM_DIR] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail setup "$name is not given"
    }
}
foreach name $files {
    if {![file readable $::env($name)]} {
        fail setup "$name $::env($name) is not readable"
    }
}
if {[info exists ::env(DUC_REPAIR_SDC)] && $::env(DUC_REPAIR_SDC) ne "" && ![file readable $::env(DUC_REPAIR_SDC)]} {
    fail setup "DUC_REPAIR_SDC $::env(DUC_REPAIR_SDC) is not readable"
}
set spef [file join $::env(DUC_SIGNOFF) parasitics fast_1p32V_m40C.spef]
if {![file readable $spef]} {
    fail setup "sign-off parasitics $spef are not readable"
}
if {$::env(DUC_ESTIMATE) ni {placement global_routing}} {
    fail setup "DUC_ESTIMATE is $::env(DUC_ESTIMATE), not placement or global_routing"
}
if {![file isdirectory $::env(DUC_HOLD_DIR)]} {
    fail setup "DUC_HOLD_DIR $::env(DUC_HOLD_DIR) is no folder"
}
if {[info exists ::env(DUC_THREADS)]} {
    set_thread_count $::env(DUC_THREADS)
}

# ==============================================================================
# One session: time the endpoints and write them out
# ==============================================================================

proc endpoints {ports scenes out} {
    set found 0
    set timed {}
    foreach path [find_timing_paths -path_delay min -from $ports {*}$scenes -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        dict set timed $start 1
        puts $out [join [list port [get_full_name [get_property $path endpoint]] $start \
            [format %.4f [get_property $path slack]]] \t]
        incr found
    }
    foreach port $ports {
        if {![dict exists $timed [get_full_name $port]]} {
            puts $out [join [list untimed [get_full_name $port]] \t]
        }
    }

    # SRAM inputs, leaving out clocks and pins that a tie cell holds
    set pins {}
    foreach pin [get_pins *.u_macro/*] {
        if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match -nocase *tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend pins $pin
        }
    }
    set timed {}
    foreach path [find_timing_paths -path_delay min -to $pins {*}$scenes -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        dict set timed $end 1
        puts $out [join [list sram $end [get_full_name [get_property $path startpoint]] \
            [format %.4f [get_property $path slack]]] \t]
        incr found
    }
    foreach pin $pins {
        if {![dict exists $timed [get_full_name $pin]]} {
            puts $out [join [list untimed [get_full_name $pin]] \t]
        }
    }
    puts $out [join [list end $found] \t]
}

if {$part eq "repair"} {

    # Both corners, as the flow loads them
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_CELL_LIB)
    read_liberty -corner slow $::env(SLOW_SRAM_LIB)
    read_liberty -corner fast $::env(FAST_CELL_LIB)
    read_liberty -corner fast $::env(FAST_SRAM_LIB)
    read_db $::env(DUC_ODB)

    # The stage's written constraints keep the reference pins that the tree
    # repair chose; without them the constraints are read anew, as the repair
    # after the tree does.
    set ::clock_tree_built 1
    set ::env(DUC_SDC_MODE) flow
    if {[info exists ::env(DUC_REPAIR_SDC)] && $::env(DUC_REPAIR_SDC) ne ""} {
        read_sdc $::env(DUC_REPAIR_SDC)
        source $::env(DUC_RC_FILE)
        set_propagated_clock [all_clocks]
        estimate_parasitics -$::env(DUC_ESTIMATE)
    } else {
        source $::env(DUC_RC_FILE)
        estimate_parasitics -$::env(DUC_ESTIMATE)
        source $::env(DUC_SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    set scenes {-scenes fast}

} elseif {$part eq "signoff"} {

    # The fast corner alone with the sign-off's extraction. The SPEF is read
    # again after the constraints, because the port budgets have timed the
    # tree by then.
    read_liberty $::env(FAST_CELL_LIB)
    read_liberty $::env(FAST_SRAM_LIB)
    read_db $::env(DUC_ODB)
    read_spef $spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    source $::env(DUC_SDC_FILE)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
    set scenes {}

}

if {$part in {repair signoff}} {
    set ports {}
    foreach port [get_ports $port_patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        fail setup "no input port matches $port_patterns"
    }
    set out [open [file join $::env(DUC_HOLD_DIR) $part.tsv] w]
    endpoints $ports $scenes $out
    close $out
    exit 0
}

# ==============================================================================
# Both sessions and their comparison
# ==============================================================================

set slacks {}
foreach side {repair signoff} {
    set log [file join $::env(DUC_HOLD_DIR) $side.log]
    set table [file join $::env(DUC_HOLD_DIR) $side.tsv]
    file delete $table
    set ::env(DUC_HOLD_PART) $side
    if {[catch {exec [info nameofexecutable] -exit -no_splash [info script] >& $log}]} {
        fail $side "the session stopped, see $log"
    }
    if {![file readable $table]} {
        fail $side "no table $table, see $log"
    }
    set input [open $table]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set ended 0
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] == 4 && [lindex $fields 0] in {port sram} && [string is double -strict [lindex $fields 3]]} {
            lassign $fields kind end start slack
            dict set slacks $end kind $kind
            dict set slacks $end start $start
            dict set slacks $end $side $slack
        } elseif {[llength $fields] == 2 && [lindex $fields 0] eq "untimed"} {
            fail untimed "[lindex $fields 1] has no hold path in the $side session"
        } elseif {[llength $fields] == 2 && [lindex $fields 0] eq "end" && [lindex $fields 1] > 0} {
            set ended 1
        } else {
            fail parse "$table: $line"
        }
    }
    if {!$ended} {
        fail parse "$table has no end line"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-5s %9s %9s %8s  %s" kind "repair" "signoff" "diff ps" "startpoint -> endpoint"]
set largest {port {0 ""} sram {0 ""}}
set within 0
set count 0
set order {}
dict for {end values} $slacks {
    foreach side {repair signoff} {
        if {![dict exists $values $side]} {
            fail untimed "$end is timed in the other session only"
        }
    }
    lappend order [list [dict get $values signoff] $end]
}
foreach row [lsort -real -index 0 [lsort -index 1 $order]] {
    set end [lindex $row 1]
    set kind [dict get $slacks $end kind]
    set repair [dict get $slacks $end repair]
    set signoff [dict get $slacks $end signoff]
    set diff [expr {($repair - $signoff) * 1000.0}]
    incr count
    if {abs($diff) <= $agree_ps} {
        incr within
    }
    if {abs($diff) > abs([lindex [dict get $largest $kind] 0])} {
        dict set largest $kind [list $diff $end]
    }
    puts [format "%-5s %9.4f %9.4f %+8.1f  %s -> %s" $kind $repair $signoff $diff [dict get $slacks $end start] $end]
}

puts ""
foreach kind {port sram} {
    lassign [dict get $largest $kind] diff end
    puts [format "largest %-4s %+7.1f ps  %s" $kind $diff $end]
}
puts [format "agreement %d of %d endpoints within %.1f ps" $within $count $agree_ps]
