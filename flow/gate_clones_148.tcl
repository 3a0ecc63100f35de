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
    if {$span > $span_limit && [llength $sinks] >= 8} {
        lappend wide [list $inst $sinks $span]
    }
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# The span is cut into windows of equal width, one a copy, and each copy
# takes the registers of its window. The gate itself keeps the westmost.
set copies 0
foreach entry $wide {
    lassign $entry gate sinks span
    set parts [expr {int(ceil($span / $span_limit))}]
    set xs {}
    foreach iterm $sinks {
        lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    set west  [tcl::mathfunc::min {*}$xs]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $west) / double($parts) + 1}]
    set windows [lrepeat $parts {}]
    foreach iterm $sinks x $xs {
        set part [expr {int(($x - $west) / $width)}]
        lset windows $part [concat [lindex $windows $part] [list $iterm]]
    }

    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set name [$gate getName]
    set copy_number 0
    for {set part 0} {$part < $parts} {incr part} {
        set group [lindex $windows $part]
        if {![llength $group]} {
            continue
        }
        if {$copy_number == 0} {
            set driver $gate
        } else {
            set driver [odb::dbInst_create $block [$gate getMaster] "${name}_region$copy_number"]
            dict for {pin net} $inputs {
                [$driver findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_region$copy_number"]
            [$driver findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }

        # Each driver goes to the middle of its registers
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $driver setPlacementStatus PLACED
        puts [format "gate_clones: %s drives %d registers" [$driver getName] [llength $group]]
        incr copy_number
    }
}
puts "gate_clones: [llength $wide] gates over $span_limit um, $copies copies"
