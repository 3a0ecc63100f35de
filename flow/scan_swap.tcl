# ==============================================================================
# scan_swap.tcl    Every flop swapped for its scan twin
# ==============================================================================

# This runs before the power grid, because the flow's own scan_replace
# crashes once the grid is built. Each scan flop takes scan_en on SCE and its
# own Q on SCD, so that it holds while scan_en is high. The chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![dict exists $scan_twins $name]} {
        if {![string match sg13g2_sdf* $name]} {
            lappend plain "[$inst getName] ($name)"
        }
        continue
    }

    # The scan twin has two more pins, so the instance is built anew under
    # its own name with the same nets
    set twin  [$db findMaster [dict get $scan_twins $name]]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        error "scan_swap: [$inst getName] has no net on Q"
    }
    set inst_name [$inst getName]
    $inst rename "${inst_name}__plain"
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

# Latches inside the clock gates are sequential too and stay as they are
set unswapped {}
foreach entry $plain {
    if {![string match "*(sg13g2_slgcp_1)" $entry]} {
        lappend unswapped $entry
    }
}
if {[llength $unswapped]} {
    error "scan_swap: flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}

puts "scan_swap: $swapped flops swapped for scan flops"
