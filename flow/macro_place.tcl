# ==============================================================================
# macro_place.tcl    Two rows of seven SRAMs along the long edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------

# Groups follow the data flow west to east. The slot window is the video
# window, which is left empty in both rows at the same x, and a slot free
# stays empty. At three blur taps the fourth blurred row takes the south slot
# next to the window, and the two coarse lines that five taps add are gone.
set plans {
    5 {
        north {coarse_line_0 coarse_line_1 blurred_row_0 window blurred_row_1 coef_bank_a_0 coef_bank_a_1 coef_bank_a_2}
        south {coarse_line_2 coarse_line_3 accumulator   window blurred_row_2 coef_bank_b_0 coef_bank_b_1 coef_bank_b_2}
    }
    3 {
        north {coarse_line_0 coarse_line_1 blurred_row_0 window blurred_row_1 coef_bank_a_0 coef_bank_a_1 coef_bank_a_2}
        south {free          accumulator   blurred_row_3 window blurred_row_2 coef_bank_b_0 coef_bank_b_1 coef_bank_b_2}
    }
}

# x of the west group's first SRAM and of the east group's first SRAM, from
# the core's west edge. The window spans 200 um from about 1270 um, and the
# east group ends near 3167 um, which leaves the east span free for the late
# change.
set west_start 0.00
set east_start 1470.24

# SRAMs stand 10.08 um apart (21 sites), because their Metal1 and Metal3
# reach within 0.06 um of the outline and can't abut
set gap 10.08

# ------------------------------------------------------------------------------
# SRAMs by name
# ------------------------------------------------------------------------------

set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set path [split [string map {\\ {}} [$inst getName]] {./}]
    set slot [lindex $path end-1]
    if {[lindex $path end] ne "u_macro" || ![string match u_* $slot]} {
        error "macro_place: can't read the slot of [$inst getName]"
    }
    set slot [string range $slot 2 end]
    if {[dict exists $srams $slot]} {
        error "macro_place: two SRAMs for $slot"
    }
    dict set srams $slot $inst
}

set taps [expr {[dict exists $srams blurred_row_3] ? 3 : 5}]
set north_row [dict get $plans $taps north]
set south_row [dict get $plans $taps south]

set width  [expr {[[[$block getDb] findMaster $sram_master] getWidth]  / double($dbu)}]
set height [expr {[[[$block getDb] findMaster $sram_master] getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The signal pins lie on the SRAM's south edge, so the north row stays R0 and
# the south row is mirrored (MX) to face its pins north, into the band
set missing {}
foreach row {north south} {
    if {$row eq "north"} {
        set names       $north_row
        set y           [expr {$core_top - $height}]
        set orientation R0
    } else {
        set names       $south_row
        set y           $core_bottom
        set orientation MX
    }

    set x [expr {$core_left + $west_start}]
    foreach slot $names {
        if {$slot eq "window"} {
            set x [expr {$core_left + $east_start}]
            continue
        }
        if {$slot eq "free"} {
            set x [expr {$x + $width + $gap}]
            continue
        }
        if {![dict exists $srams $slot]} {
            lappend missing $slot
            continue
        }
        set inst [dict get $srams $slot]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $width + $gap}]
        dict unset srams $slot
    }
}

if {[llength $missing]} {
    error "macro_place: no SRAM named for [join $missing {, }]"
}
if {[dict size $srams]} {
    error "macro_place: SRAMs without a slot: [join [dict keys $srams] {, }]"
}
