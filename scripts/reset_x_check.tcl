#!/usr/bin/env tclsh
# ==============================================================================
# reset_x_check.tcl    Four-state check of the outputs around reset
# ==============================================================================

# Options come in pairs, and the simulator command follows "--". That
# command must read the file list that this script writes to -list.

package require json

set failures 0
set passes   0

proc result {ok name text} {
    global failures passes
    if {$ok} {
        puts "pass $name: $text"
        incr passes
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc finish {} {
    global failures passes
    puts "reset_x_check: $passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set split [lsearch -exact $argv --]
if {$split < 0} {
    result 0 setup "no simulator command after --"
    finish
}
set command [lrange $argv [expr {$split + 1}] end]
set options [lrange $argv 0 [expr {$split - 1}]]
set keys {-models -harness -list -log -timeout}
if {![dict exists $options -netlist]} {
    lappend keys -design -root
}
foreach key $keys {
    if {![dict exists $options $key]} {
        result 0 setup "option $key is missing"
        finish
    }
}
set timeout [dict get $options -timeout]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if {[dict exists $options -netlist]} {
    set name    netlist
    set sources [list [dict get $options -netlist]]
    set summary [lindex $sources 0]
} elseif {[catch {
    set root [dict get $options -root]
    set handle [open [dict get $options -design]]
    set design [json::json2dict [read $handle]]
    close $handle
    set name    rtl
    set sources [lmap file [dict get $design files] {file join $root $file}]
    set summary "[llength $sources] files of [dict get $design top] under $root"
} message]} {
    result 0 rtl "design description not read: $message"
    finish
}
set missing {}
foreach path [concat $sources [dict get $options -models] [list [dict get $options -harness]]] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
result [expr {[llength $missing] == 0 && [llength $sources] > 0}] $name \
    "$summary[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing] > 0} {
    finish
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set list [dict get $options -list]
file mkdir [file dirname $list]
set handle [open $list w]
puts $handle "+define+FUNCTIONAL"
foreach file [dict get $options -models] {
    puts $handle $file
}
foreach file $sources {
    puts $handle [file normalize $file]
}
puts $handle [file normalize [dict get $options -harness]]
close $handle

set log [dict get $options -log]
set started [clock milliseconds]
set status 0
if {[catch {exec timeout $timeout {*}$command >& $log} message details]} {
    set code [dict get $details -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle

set reported [dict create]
set traffic  ""
set ended    ""
foreach line $lines {
    if {[regexp {^XCHECK (\S+) (released|valid|reset) samples (\d+) failed (\d+) first (-?[0-9.]+)$} \
            $line -> signal kind samples failed first]} {
        dict set reported "$signal $kind" [list $samples $failed $first]
    } elseif {[regexp {^XTRAFFIC rear_out_pixels (\d+) front_out_pixels (\d+) ring_out_bytes (\d+) coef_words (\d+)$} \
            $line -> rear front ring coef]} {
        set traffic [list $rear $front $ring $coef]
    } elseif {[regexp {^XDONE ([0-9.]+)$} $line -> ended]} {
    }
}

# A failed assertion in the RTL also ends the run with a non-zero exit
if {$status == 124} {
    result 0 simulation "timed out after $timeout s, see $log"
} else {
    result [expr {$status == 0 && $ended ne ""}] simulation \
        [format "exit %s after %.1f s%s, log %s" $status $seconds \
            [expr {$ended ne "" ? ", ran to $ended ns" : ", no end of run"}] $log]
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Control outputs by domain. scan_out is tied low in the RTL. In a layout
# netlist it is the last flop of a chain, chains 0 to 6 on clk_pix and chain
# 7 on ring_clk.
set controls {
    rear_out_valid clk_pix  rear_out_sof  clk_pix  rear_out_sol  clk_pix
    front_out_valid clk_pix front_out_sof clk_pix  front_out_sol clk_pix
    coef_tready clk_pix     scan_out\[6:0\] clk_pix
    ring_out_valid ring_clk scan_out\[7\] ring_clk
}
set data {
    rear_out_data rear_out_valid front_out_data front_out_valid ring_out_data ring_out_valid
}
set quiet {
    rear_out_valid clk_pix front_out_valid clk_pix coef_tready clk_pix ring_out_valid ring_clk
}

proc outcome {signal kind} {
    global reported
    if {![dict exists $reported "$signal $kind"]} {
        return {}
    }
    return [dict get $reported "$signal $kind"]
}

foreach {signal clock} $controls {
    set facts [outcome $signal released]
    if {$facts eq ""} {
        result 0 $signal "not reported by the simulation"
        continue
    }
    lassign $facts samples failed first
    if {$failed > 0} {
        result 0 $signal "unknown in $failed of $samples $clock cycles after the release, first at $first ns"
    } else {
        result [expr {$samples > 0}] $signal "known in all $samples $clock cycles after the release"
    }
}

foreach {signal valid} $data {
    set facts [outcome $signal valid]
    if {$facts eq ""} {
        result 0 $signal "not reported by the simulation"
        continue
    }
    lassign $facts samples failed first
    if {$failed > 0} {
        result 0 $signal "unknown in $failed of $samples cycles with $valid high, first at $first ns"
    } else {
        result [expr {$samples > 0}] $signal "known in all $samples cycles with $valid high"
    }
}

# The valids and coef_tready are low from the reset until the release
foreach {signal clock} $quiet {
    set facts [outcome $signal reset]
    if {$facts eq ""} {
        result 0 ${signal}_in_reset "not reported by the simulation"
        continue
    }
    lassign $facts samples failed first
    if {$failed > 0} {
        result 0 ${signal}_in_reset "not low in $failed of $samples $clock cycles in reset, first at $first ns"
    } else {
        result [expr {$samples > 0}] ${signal}_in_reset "low in all $samples $clock cycles in reset"
    }
}

# ------------------------------------------------------------------------------
# Traffic
# ------------------------------------------------------------------------------

# Every interface must have carried something, or the checks above saw
# only idle outputs
if {$traffic eq ""} {
    result 0 traffic "not reported by the simulation"
} else {
    lassign $traffic rear front ring coef
    result [expr {$rear > 0 && $front > 0 && $ring > 0 && $coef > 0}] traffic \
        "$rear rear and $front front pixels out, $ring ring bytes out, $coef coefficient words taken"
}

finish
