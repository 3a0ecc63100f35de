# ==============================================================================
# scan_chains.tcl    Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pixel_chains 7
set ring_chain   7
set port_buffer  [$db findMaster sg13g2_buf_2]

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------

# Follows a clock net back through clock gates, buffers and inverters to the
# port that drives it
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops(clk_pix)  {}
set flops(ring_clk) {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_sdf* [$master getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_pix ring_clk}} {
        lappend unclocked [$inst getName]
        continue
    }
    lappend flops($port) $inst
}
if {[llength $unclocked]} {
    error "scan_chains: flops on neither clock: [join [lrange $unclocked 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------

# A synchronizer's first stage (meta) is followed in its chain by the second
# stage that it feeds, so that no chain ends on a first stage and its output
# reaches no other scan input
set second_stage {}
set followers {}
foreach domain {clk_pix ring_clk} {
    foreach inst $flops($domain) {
        if {![regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$inst getName]]} {
            continue
        }
        set next {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "scan_chains: [$inst getName] feeds [llength $next] flops, one expected"
        }
        dict set second_stage $inst [lindex $next 0]
        lappend followers [lindex $next 0]
    }
}

# A unit is one flop, or a first stage with its second, placed at the first
proc units_of {insts second_stage followers} {
    set units {}
    foreach inst $insts {
        if {$inst in $followers} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The scan ports sit on the west edge, so each chain runs east along the upper
# half of its horizontal band and back west along the lower half
proc serpentine {units} {
    set units  [lsort -integer -index 1 $units]
    set half   [expr {[llength $units] / 2}]
    set lower  [lsort -integer -decreasing -index 0 [lrange $units 0 [expr {$half - 1}]]]
    set upper  [lsort -integer -index 0 [lrange $units $half end]]
    set order  {}
    foreach unit [concat $upper $lower] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# clk_pix flops in seven bands of equal count, south to north
set units     [lsort -integer -index 1 [units_of $flops(clk_pix) $second_stage $followers]]
set remaining [llength $flops(clk_pix)]
set index     0
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    set target [expr {int(ceil($remaining / double($pixel_chains - $chain)))}]
    set band   {}
    set count  0
    while {$count < $target && $index < [llength $units]} {
        set unit [lindex $units $index]
        lappend band $unit
        incr count [llength [lindex $unit 2]]
        incr index
    }
    set chains($chain) [serpentine $band]
    incr remaining -$count
}
set chains($ring_chain) [serpentine [units_of $flops(ring_clk) $second_stage $followers]]

# Each chain ends on a flop with a reset, so that its scan output is known in
# functional mode from reset on. The configuration's holding copy has no reset
# by design, and a synchronizer's two stages stay together.
proc reset_tied_off {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]
}

proc end_on_reset_flop {order second_stage followers} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {![reset_tied_off $inst] && ![dict exists $second_stage $inst] && $inst ni $followers} {
            return [concat [lreplace $order $i $i] [list $inst]]
        }
    }
    error "scan_chains: a chain holds no flop with a reset to end on"
}

for {set chain 0} {$chain < 8} {incr chain} {
    set chains($chain) [end_on_reset_flop $chains($chain) $second_stage $followers]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A buffer at each scan port, at the pin and inside the core. The flow buffers
# the ports before this step, when the scan ports are still unconnected.
proc port_buffer_at {block master core bterm name} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x   [expr {max([$box xMin], [$core xMin])}]
    set y   [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

for {set chain 0} {$chain < 8} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    set buffer [port_buffer_at $block $port_buffer $core $in_port scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm X] connect $previous

    set length 0
    set last   [centre $buffer]
    foreach inst $chains($chain) {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        set here   [centre $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last   $here
    }

    # The RTL ties scan_out low. The tie cell gives way to the chain, and a
    # port buffer that the flow put after it is kept.
    set out_net [$out_port getNet]
    set driver  [$out_net getFirstOutput]
    set master  [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_buf_* $master]} {
        set buffer   [$driver getInst]
        set tie_net  [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        set tie      [$tie_net getFirstOutput]
        if {$tie eq "NULL" || ![string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
            error "scan_chains: scan_out\[$chain\] is not tied low behind [$buffer getName]"
        }
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    } elseif {[string match sg13g2_tielo* $master]} {
        odb::dbInst_destroy [$driver getInst]
        set buffer [port_buffer_at $block $port_buffer $core $out_port scan_out_buffer_$chain]
        [$buffer findITerm X] connect $out_net
    } else {
        error "scan_chains: scan_out\[$chain\] is driven by '$master', a tie cell expected"
    }
    [$buffer findITerm A] connect $previous

    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk_pix"}]
    puts [format "scan_chains: chain %d, %s, %d flops, %.0f um between flops" \
        $chain $domain [llength $chains($chain)] [expr {$length / double($dbu)}]]
}

# The port buffers join the supply nets here, since the flow connects supplies
# again only in its final stage
global_connect
