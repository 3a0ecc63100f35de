#!/usr/bin/env tclsh
# ==============================================================================
# utilization.tcl    Utilization of the floorplan and the layout
# ==============================================================================

# The specification's floorplan section sets a starting utilization of 52%
# and gives no tolerance, so the check allows one point either way
set target    52.0
set tolerance 1.0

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
    puts "utilization: $passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

foreach key {-lefs -floorplan -layouts} {
    if {![dict exists $argv $key]} {
        result 0 setup "option $key is missing"
        finish
    }
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# Size and class of every macro and site
set masters [dict create]
set sites   [dict create]
foreach lef [dict get $argv -lefs] {
    if {[catch {open $lef} handle]} {
        result 0 lef "$lef not read: $handle"
        finish
    }
    set name ""
    set kind ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO - SITE {
                if {$name eq "" && [llength $words] == 2} {
                    set name  [lindex $words 1]
                    set kind  [lindex $words 0]
                    set class ""
                    set size  ""
                }
            }
            CLASS {
                if {$name ne "" && $class eq ""} {
                    set class [string trim [join [lrange $words 1 end]] " ;"]
                }
            }
            SIZE {
                if {$name ne "" && $size eq ""} {
                    set size [list [lindex $words 1] [lindex $words 3]]
                }
            }
            END {
                if {$name ne "" && [lindex $words 1] eq $name} {
                    if {$kind eq "MACRO"} {
                        dict set masters $name [list $class {*}$size]
                    } else {
                        dict set sites $name $size
                    }
                    set name ""
                }
            }
        }
    }
    close $handle
}
result [expr {[dict size $masters] > 0 && [dict size $sites] > 0}] lef \
    "[dict size $masters] macros and [dict size $sites] sites from [llength [dict get $argv -lefs]] files"

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Core and instance areas of one DEF, read up to the end of its components.
# The core is the bounding box of the rows, as the placer takes it. Fill and
# decap cells (class CORE SPACER), well taps and end caps are left out.
proc measure {def} {
    global masters sites
    set handle [open $def]
    set units    0
    set rows     0
    set left     Inf
    set bottom   Inf
    set right   -Inf
    set top     -Inf
    set declared -1
    set counted  0
    set cells    0
    set cell_area 0.0
    set srams    0
    set sram_area 0.0
    set skipped  0
    set unknown  {}
    set statement ""
    set section  ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {$section eq ""} {
            switch -- [lindex $words 0] {
                UNITS {
                    set units [lindex $words 3]
                }
                ROW {
                    lassign $words - - site x y - - columns - lines - step_x step_y
                    if {![dict exists $sites $site]} {
                        lappend unknown "site $site"
                        continue
                    }
                    lassign [dict get $sites $site] width height
                    set x_end [expr {$x + ($columns - 1) * $step_x + round($width * $units)}]
                    set y_end [expr {$y + ($lines - 1) * $step_y + round($height * $units)}]
                    set left   [expr {min($left, $x)}]
                    set bottom [expr {min($bottom, $y)}]
                    set right  [expr {max($right, $x_end)}]
                    set top    [expr {max($top, $y_end)}]
                    incr rows
                }
                COMPONENTS {
                    set declared [string trim [lindex $words 1] ";"]
                    set section components
                }
            }
            continue
        }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq "COMPONENTS"} {
            break
        }
        append statement " $line"
        if {[string first ";" $line] < 0} {
            continue
        }
        set words [regexp -all -inline {\S+} $statement]
        set statement ""
        incr counted
        set master [lindex $words 2]
        if {![dict exists $masters $master]} {
            lappend unknown "macro $master"
            continue
        }
        lassign [dict get $masters $master] class width height
        set area [expr {$width * $height}]
        if {[regexp {^(CORE SPACER|CORE WELLTAP|ENDCAP)} $class]} {
            incr skipped
        } elseif {[string match "BLOCK*" $class]} {
            incr srams
            set sram_area [expr {$sram_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    close $handle
    if {$units <= 0 || $rows == 0 || $declared != $counted || [llength $unknown] > 0} {
        error "units $units, $rows rows, $counted of $declared components read[expr {
            [llength $unknown] ? ", unknown [lindex $unknown 0]" : ""}]"
    }
    set width  [expr {($right - $left) / double($units)}]
    set height [expr {($top - $bottom) / double($units)}]
    return [dict create width $width height $height core [expr {$width * $height}] cells $cells \
        cell_area $cell_area srams $srams sram_area $sram_area skipped $skipped \
        utilization [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]]
}

proc describe {figures} {
    dict with figures {}
    format "core %.2f x %.2f um, %d cells %.0f um2, %d SRAMs %.0f um2, %d fill and tap cells left out" \
        $width $height $cells $cell_area $srams $sram_area $skipped
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan [dict get $argv -floorplan]
if {![file exists $floorplan]} {
    result 0 floorplan "$floorplan does not exist"
    finish
}
if {[catch {measure $floorplan} start]} {
    result 0 floorplan "$floorplan not read: $start"
    finish
}
result 1 floorplan "$floorplan, [describe $start]"

set percent [dict get $start utilization]
result [expr {abs($percent - $target) <= $tolerance}] start_utilization \
    [format "%.2f%% of the core against %.0f%% +- %.0f point" $percent $target $tolerance]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The latest stage is taken whose DEF is not older than every earlier one,
# so that a layout left from an earlier floorplan is never measured
set layout ""
set since  [file mtime $floorplan]
foreach candidate [dict get $argv -layouts] {
    if {![file exists $candidate]} {
        continue
    }
    if {[file mtime $candidate] < $since} {
        break
    }
    set layout $candidate
    set since  [file mtime $candidate]
}
if {$layout eq ""} {
    result 0 layout "no placed DEF among [dict get $argv -layouts] is newer than $floorplan"
    finish
}
if {[catch {measure $layout} final]} {
    result 0 layout "$layout not read: $final"
    finish
}
result 1 layout "$layout, [describe $final]"
puts [format "FIGURE utilization_percent %.2f" [dict get $final utilization]]

finish
