# ==============================================================================
# region.tcl    Coefficient port registers kept in the east span
# ==============================================================================

# The coefficient stream moves to the east third of the north edge in the late
# change, so its port registers sit in the east span from the start. In the
# base their input and output paths cross the band through repeaters.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Registers behind the ports
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters to the flops that it reaches
proc flops_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_behind [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Follows a net back through buffers and inverters to the flop that drives it
proc flop_before {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return [list $inst]
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        return [flop_before [[$inst findITerm A] getNet]]
    }
    return {}
}

set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^coef_t(data\[\d+\]|valid|last|ready)$} $name]} {
        continue
    }
    if {$name eq "coef_tready"} {
        set found [flop_before [$bterm getNet]]
    } else {
        set found [flops_behind [$bterm getNet]]
    }
    if {![llength $found]} {
        error "region: no register at port $name"
    }
    lappend registers {*}$found
}
set registers [lsort -unique $registers]

# ------------------------------------------------------------------------------
# Region
# ------------------------------------------------------------------------------

# East of the east SRAM group and inside the band between the rows, one gap
# and one row clear of the SRAMs
set east_edge  0
set sram_depth 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box        [$inst getBBox]
        set east_edge  [expr {max($east_edge, [$box xMax])}]
        set sram_depth [expr {max($sram_depth, [$box getDY])}]
    }
}
set gap       [expr {round(10.08 * $dbu)}]
set clearance [expr {round(3.78 * $dbu)}]

set left   [expr {$east_edge + $gap}]
set right  [$core xMax]
set bottom [expr {[$core yMin] + $sram_depth + $clearance}]
set top    [expr {[$core yMax] - $sram_depth - $clearance}]
if {$right - $left < 100 * $dbu} {
    error "region: the east span is only [expr {($right - $left) / double($dbu)}] um wide"
}

set region [odb::dbRegion_create $block coef_port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region coef_port_registers]
foreach inst $registers {
    $group addInst $inst
}

puts "region: [llength $registers] coefficient port registers in the east span"
