# ==============================================================================
# pin_place_148.tcl    Pins of the 148.5 MHz grade: the late change's plan
# ==============================================================================

# Every port as in the base (flow/pin_place.tcl), then the coefficient
# stream's 35 ports on the north edge east of the SRAMs, as the revised chip
# floorplan has them: Metal2, 2.88 um apart on the 0.48 um tracks, starting
# one SRAM gap (10.08 um) east of the last SRAM, in the order that they have
# on the west edge from north to south.

source $::env(DUC_ROOT)/flow/pin_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set coef_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^coef_t(data\[\d+\]|valid|last|ready)$} [$bterm getName]]} {
        lappend coef_ports [list [$bterm getName] [[$bterm getBBox] yMax]]
    }
}
set coef_ports [lmap entry [lsort -integer -decreasing -index 1 $coef_ports] {lindex $entry 0}]
if {[llength $coef_ports] != 35} {
    error "pin_place_148: [llength $coef_ports] coefficient ports found, 35 expected"
}

set sram_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
    }
}
if {$sram_east == 0} {
    error "pin_place_148: no SRAM placed"
}

set pitch   2.88
set track   0.48
set first_x [expr {ceil(($sram_east / double($dbu) + 10.08) / $track) * $track}]
set last_x  [expr {$first_x + $pitch * ([llength $coef_ports] - 1)}]
if {$last_x > [$core xMax] / double($dbu)} {
    error "pin_place_148: the pins would end at $last_x um, beyond the core's east edge"
}
set pin_y [expr {[$die yMax] / double($dbu)}]

set x $first_x
foreach port $coef_ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $pin_y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "pin_place_148: %d coefficient ports on the north edge, x %.2f to %.2f um" \
    [llength $coef_ports] $first_x $last_x]
