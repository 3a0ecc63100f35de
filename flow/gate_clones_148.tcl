# ==============================================================================
# gate_clones_148.tcl    Wide clock gates cloned by region
# ==============================================================================

# A gate whose registers spread along the strip sets the whole tree's
# insertion, because the builder balances every branch to its slowest. Each
# such gate is copied once for every span of GATE_CLONE_SPAN um that its
# registers cover, and each copy drives the registers of its own span. The
# copies share the gate's clock, enable and test enable, so the function and
# the scan behaviour stay as they are.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span_limit [expr {[info exists ::env(GATE_CLONE_SPAN)] ? $::env(GATE_CLONE_SPAN) : 600}]

# ------------------------------------------------------------------------------
# Gates and their registers
# ------------------------------------------------------------------------------

set wide {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set xs {}
    foreach iterm $sinks {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    set xs   [lsort -integer $xs]
    set span [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
    puts [format "gate_clones: %-50s %4d sinks over %7.1f um" [$inst getName] [llength $sinks] $span]
    if {$span > $span_limit} {
        lappend wide [list $inst $sinks $span]
    }
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# Sinks are ordered west to east and cut into runs of equal count, one a copy
set copies 0
foreach entry $wide {
    lassign $entry gate sinks span
    set parts [expr {int(ceil($span / $span_limit))}]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $sinks]
    set size [expr {int(ceil([llength $ordered] / double($parts)))}]

    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set name [$gate getName]

    # The gate itself keeps the westmost run
    set x 0
    set y 0
    set first [lrange $ordered 0 [expr {$size - 1}]]
    foreach iterm $first {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    $gate setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]

    for {set part 1} {$part < $parts} {incr part} {
        set group [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $group]} {
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "${name}_region$part"]
        dict for {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_region$part"]
        [$copy findITerm GCLK] connect $net

        # The copy goes to the middle of its registers
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copies
        puts [format "gate_clones: %s_region%d drives %d registers" $name $part [llength $group]]
    }
}
puts "gate_clones: [llength $wide] gates over $span_limit um, $copies copies"
