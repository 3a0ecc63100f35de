# ==============================================================================
# pin_place.tcl    Ports by edge, video ports in the window
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_low   [expr {[$die yMin] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

# Patterns in the order in which the pins follow each other along the edge,
# west to east on the long edges and north to south on the west edge
set north_ports {pix_rst_n rear_in_valid rear_in_sof rear_in_sol rear_in_data[*] clk_pix front_in_valid front_in_sof front_in_sol front_in_data[*]}
set south_ports {rear_out_valid rear_out_sof rear_out_sol rear_out_data[*] front_out_valid front_out_sof front_out_sol front_out_data[*]}
set west_ports  {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] coef_tvalid coef_tlast coef_tready coef_tdata[*] test_mode scan_en scan_in[*] scan_out[*]}

# Bits of a bus in index order
proc bus_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    expr {$bit_a - $bit_b}
}

set remaining {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend remaining [$bterm getName]
}

foreach edge {north south west} {
    set ordered {}
    foreach pattern [set ${edge}_ports] {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        set found   [lsort -command bus_order [lsearch -all -inline -glob $remaining $pattern]]
        if {![llength $found]} {
            error "pin_place: no port matches $pattern"
        }
        lappend ordered {*}$found
        set remaining [lsearch -all -inline -not -glob $remaining $pattern]
    }
    set edge_pins($edge) $ordered
}
if {[llength $remaining]} {
    error "pin_place: ports without an edge: [join $remaining {, }]"
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# The video window is the widest gap between the SRAMs of the north row
set spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
set widest 0
for {set i 1} {$i < [llength $spans]} {incr i} {
    set west [lindex $spans [expr {$i - 1}] 1]
    set east [lindex $spans $i 0]
    if {$east - $west > $widest} {
        set widest        [expr {$east - $west}]
        set window_centre [expr {($west + $east) / 2.0 / $dbu}]
    }
}
if {$widest < 150 * $dbu} {
    error "pin_place: no video window between the north SRAMs"
}

# Long edges: Metal2 on the 0.48 um tracks, six tracks apart, centred on the
# video window
set long_pitch 2.88
set track_x    0.48

foreach edge {north south} {
    set pins   $edge_pins($edge)
    set span   [expr {([llength $pins] - 1) * $long_pitch}]
    set x      [expr {round(($window_centre - $span / 2.0) / $track_x) * $track_x}]
    set y      [expr {$edge eq "north" ? $die_top : $die_low}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer Metal2 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $long_pitch}]
    }
}

# West edge: Metal3 on the 0.42 um tracks, ten tracks apart, centred on the
# band between the SRAM rows so that no wire has to cross a row
set band_centre [expr {($die_low + $die_top) / 2.0}]
set west_pitch  4.20
set track_y     0.42

set pins $edge_pins(west)
set span [expr {([llength $pins] - 1) * $west_pitch}]
set y    [expr {round(($band_centre + $span / 2.0) / $track_y) * $track_y}]
foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_left $y] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

puts "pin_place: [llength $edge_pins(north)] north, [llength $edge_pins(south)] south, [llength $edge_pins(west)] west"
