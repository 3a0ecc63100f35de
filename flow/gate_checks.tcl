# ==============================================================================
# gate_checks.tcl    Stops the flow on unconstrained or illegal results
# ==============================================================================

# Reads the database in DUC_ODB and the constraints afresh, and exits 1 on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro
# or an unconnected supply pin. The build also fails on any STA warning that
# this script's log shows between the two SDC markers.

foreach name {DUC_ODB DUC_SDC_FILE SLOW_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DUC_ODB)

puts "== sdc begin"
read_sdc $::env(DUC_SDC_FILE)
puts "== sdc end"

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# check_setup writes a line for each kind of gap it finds
set report [file rootname $::env(DUC_ODB)].check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set gaps [string trim [read [open $report]]]
if {$gaps ne ""} {
    puts "FAIL constraints: check_setup reports gaps (see $report)"
    puts [join [lrange [split $gaps \n] 0 19] \n]
    incr failures
} else {
    puts "pass constraints: no unconstrained endpoint, unclocked register or loop"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    puts "FAIL macros: [join $illegal {; }]"
    incr failures
} else {
    puts "pass macros: [llength $macros] placed, fixed, inside the core, on grid, apart"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "  unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    puts "FAIL supplies: $open_pins supply pins on no net"
    incr failures
} else {
    puts "pass supplies: every supply pin on its net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid: $net: $message"
        incr failures
    } else {
        puts "pass grid: $net connected"
    }
}

if {$failures} {
    puts "gate_checks: $failures checks failed"
    exit 1
}
puts "gate_checks: all checks passed"
exit 0
