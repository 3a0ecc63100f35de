#!/usr/bin/env tclsh
# ==============================================================================
# scan_shift_check.tcl    Scan chain trace and shift simulation
# ==============================================================================

# Options come in pairs, and the simulator command follows "--". That
# command must read the file list that this script writes to -list.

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
    puts "scan_shift_check: $passes passed, $failures failed"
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
foreach key {-netlists -databases -models -harness -list -log -timeout} {
    if {![dict exists $options $key]} {
        result 0 setup "option $key is missing"
        finish
    }
}
set timeout [dict get $options -timeout]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The netlists are given in stage order, and so are the databases from
# placement on. The latest stage's netlist is taken that is not older than
# the newest database, because the chains are stitched in placement and later
# stages buffer them, so an older netlist belongs to an earlier layout.
set newest ""
foreach database [dict get $options -databases] {
    if {[file exists $database] && ($newest eq "" || [file mtime $database] > [file mtime $newest])} {
        set newest $database
    }
}
if {$newest eq ""} {
    result 0 netlist "no placed database exists, so no netlist with stitched chains exists yet"
    finish
}
set netlist ""
foreach candidate [dict get $options -netlists] {
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $newest]} {
        set netlist $candidate
    }
}
if {$netlist eq ""} {
    result 0 netlist "none of [dict get $options -netlists] exists and is newer than $newest,\
        so no netlist with stitched chains exists yet"
    finish
}
result 1 netlist "$netlist, written [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}]"

# ------------------------------------------------------------------------------
# Parse
# ------------------------------------------------------------------------------

# Statements of a flat structural netlist: declarations, assigns and cell
# instances with named connections. Anything else stops the check.
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text

set cell_of   [dict create]
set pins_of   [dict create]
set loads     [dict create]
set driver    [dict create]
set inputs    {}
set outputs   {}
set unparsed  {}

proc add_load {net instance pin} {
    global loads
    dict lappend loads $net [list $instance $pin]
}

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
        continue
    }
    if {[regexp {^module\s} $statement] || [regexp {^wire\s} $statement]} {
        continue
    }
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction range high low name]} {
        set names {}
        if {$range eq ""} {
            lappend names $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend names "$name\[$bit\]"
            }
        }
        if {$direction eq "input"} {
            lappend inputs {*}$names
        } else {
            lappend outputs {*}$names
        }
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set instance "assign:$target"
        dict set cell_of $instance assign
        dict set pins_of $instance [dict create A $source X $target]
        add_load $source $instance A
        dict set driver $target [list $instance X]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
        lappend unparsed [string range $statement 0 80]
        continue
    }
    set pins [dict create]
    set rest $body
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin $net
        set at [string first $match $rest]
        set rest [string replace $rest $at [expr {$at + [string length $match] - 1}]]
    }
    if {[string trim $rest " \t\n,"] ne ""} {
        lappend unparsed [string range $statement 0 80]
        continue
    }
    dict set cell_of $instance $cell
    dict set pins_of $instance $pins
    dict for {pin net} $pins {
        if {[regexp {^[XYQ]$|^Q_N$|^GCLK$|^L_HI$|^L_LO$} $pin]} {
            dict set driver $net [list $instance $pin]
        } else {
            foreach bit [split [string trim $net "{}"] ","] {
                add_load [string trim $bit] $instance $pin
            }
        }
    }
}
result [expr {[llength $unparsed] == 0}] parse \
    "[dict size $cell_of] instances, [llength $unparsed] statements not understood[expr {[llength $unparsed] ? ": [lindex $unparsed 0]" : ""}]"
if {[llength $unparsed] > 0} {
    finish
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

# Buffers, delay cells and inverters pass a chain on, with the inverters
# counted. Clock gates pass the clock on in a backward trace.
proc kind {instance} {
    global cell_of pins_of
    set cell [dict get $cell_of $instance]
    set pins [dict get $pins_of $instance]
    if {$cell eq "assign" || [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_\d+$} $cell]} {
        return inverter
    }
    if {[dict exists $pins SCD]} {
        return scan_flop
    }
    if {[regexp {^sg13g2_df} $cell]} {
        return flop
    }
    if {[regexp {^sg13g2_slgcp} $cell]} {
        return clock_gate
    }
    return other
}

proc output_net {instance} {
    global pins_of
    set pins [dict get $pins_of $instance]
    foreach pin {X Y} {
        if {[dict exists $pins $pin]} {
            return [dict get $pins $pin]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Forward trace
# ------------------------------------------------------------------------------

# Every scan input and output reached from a net through buffers and
# inverters, as {flop SCD parity} or {port NAME parity}
proc scan_targets {start parity} {
    global loads outputs
    set targets {}
    set queue [list [list $start $parity]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {$net in $outputs && [string match {scan_out\[*\]} $net]} {
            lappend targets [list port $net $parity]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load instance pin
            switch [kind $instance] {
                buffer {
                    lappend queue [list [output_net $instance] $parity]
                }
                inverter {
                    lappend queue [list [output_net $instance] [expr {!$parity}]]
                }
                scan_flop {
                    if {$pin eq "SCD"} {
                        lappend targets [list flop $instance $parity]
                    }
                }
            }
        }
    }
    return $targets
}

# ------------------------------------------------------------------------------
# Backward clock trace
# ------------------------------------------------------------------------------

proc clock_port {instance} {
    global pins_of driver inputs
    set net [dict get [dict get $pins_of $instance] CLK]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net in $inputs} {
            return $net
        }
        if {![dict exists $driver $net]} {
            return "undriven"
        }
        set source [lindex [dict get $driver $net] 0]
        set pins [dict get $pins_of $source]
        switch [kind $source] {
            buffer - inverter {
                set net [dict get $pins A]
            }
            clock_gate {
                set net [dict get $pins CLK]
            }
            default {
                return "logic"
            }
        }
    }
    return "unresolved"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set on_chain [dict create]
set chains   {}
foreach chain {0 1 2 3 4 5 6 7} {
    set input  "scan_in\[$chain\]"
    set output "scan_out\[$chain\]"
    set flops  {}
    set parity 0
    set clocks {}
    set fault  ""
    set here   $input
    set next   [scan_targets $input 0]
    while {$fault eq ""} {
        if {[llength $next] == 0} {
            set fault "$here reaches no scan flop and not $output"
            break
        }
        if {[llength $next] > 1} {
            set fault "$here forks to [llength $next] scan inputs:\
                [join [lmap target [lrange $next 0 2] {lindex $target 1}] {, }]"
            break
        }
        lassign [lindex $next 0] type name step
        set parity [expr {$parity ^ $step}]
        if {$type eq "port"} {
            if {$name ne $output} {
                set fault "$here ends on $name instead of $output"
            }
            break
        }
        if {[dict exists $on_chain $name]} {
            set fault "$name is reached twice, on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        lappend flops $name
        set clock [clock_port $name]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set pins [dict get $pins_of $name]
        set next {}
        if {[dict exists $pins Q]} {
            lappend next {*}[scan_targets [dict get $pins Q] 0]
        }
        if {[dict exists $pins Q_N]} {
            lappend next {*}[scan_targets [dict get $pins Q_N] 1]
        }
        set here $name
    }
    if {$fault eq "" && [llength $clocks] != 1} {
        set fault "its flops are clocked from [join $clocks {, }]"
    }
    if {$fault eq "" && [lindex $clocks 0] ni {clk_pix ring_clk}} {
        set fault "its flops are clocked from [lindex $clocks 0]"
    }
    dict set chains $chain [dict create length [llength $flops] parity $parity clock [lindex $clocks 0] fault $fault]
}

# Every flop must lie on a chain, so that the shift reaches all of them
set scan_flops 0
set plain_flops {}
set off_chain {}
dict for {instance cell} $cell_of {
    switch [kind $instance] {
        scan_flop {
            incr scan_flops
            if {![dict exists $on_chain $instance]} {
                lappend off_chain $instance
            }
        }
        flop {
            lappend plain_flops $instance
        }
    }
}
result [expr {[llength $off_chain] == 0 && [llength $plain_flops] == 0 && $scan_flops > 0}] flops \
    "[dict size $on_chain] of $scan_flops scan flops on the eight chains, [llength $plain_flops] flops without scan[expr {
        [llength $off_chain] ? ", first off the chains [lindex $off_chain 0]" : ""}]"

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
puts $handle $netlist
puts $handle [dict get $options -harness]
dict for {chain facts} $chains {
    set length [expr {[dict get $facts fault] eq "" ? [dict get $facts length] : -1}]
    puts $handle "+chain_length_$chain=$length"
    puts $handle "+chain_inverted_$chain=[dict get $facts parity]"
    puts $handle "+chain_ring_$chain=[expr {[dict get $facts clock] eq "ring_clk"}]"
}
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
set simulated [dict create]
set done 0
foreach line $lines {
    if {[regexp {^SCANCHAIN (\d) clock (\S+) length (-?\d+) compared (\d+) mismatched (\d+) unknown (\d+) flushed (-?\d+) first_known (-?\d+)$} \
            $line -> chain clock length compared mismatched unknown flushed first_known]} {
        dict set simulated $chain [dict create compared $compared mismatched $mismatched unknown $unknown \
            flushed $flushed first_known $first_known]
    } elseif {[regexp {^SCANDONE (\d+) cycles$} $line -> cycles]} {
        set done 1
    }
}
if {$status == 124} {
    result 0 simulation "timed out after $timeout s, see $log"
} else {
    result [expr {$status == 0 && $done && [dict size $simulated] == 8}] simulation \
        [format "exit %s after %.1f s, %d chains reported%s, log %s" $status $seconds [dict size $simulated] \
            [expr {$done ? "" : ", no end of run"}] $log]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# A chain passes when its trace is clean and the pattern comes out after
# exactly the traced number of cycles, bit for bit, over at least 64 bits
dict for {chain facts} $chains {
    set length [dict get $facts length]
    set fault  [dict get $facts fault]
    set clock  [dict get $facts clock]
    if {![dict exists $simulated $chain]} {
        result 0 chain_$chain "no simulation result[expr {$fault ne "" ? ", trace: $fault" : ""}]"
        continue
    }
    set shift [dict get $simulated $chain]
    dict with shift {}
    set flush [expr {$flushed < 0 ? "pattern never seen at scan_out\[$chain\]" : "pattern seen after $flushed cycles"}]
    if {$fault ne ""} {
        result 0 chain_$chain "trace: $fault, $length flops before it; flush: $flush"
        continue
    }
    set ok [expr {$compared >= 64 && $mismatched == 0 && $unknown == 0 && $flushed == $length}]
    set inversion [expr {[dict get $facts parity] ? ", inverted" : ""}]
    result $ok chain_$chain [format "%d flops on %s%s, %s, %d bits compared, %d wrong, %d unknown, first known bit at %d" \
        $length $clock $inversion $flush $compared $mismatched $unknown $first_known]
}

finish
