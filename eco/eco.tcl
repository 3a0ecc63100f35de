# ==============================================================================
# eco.tcl    Late change on the routed base database
# ==============================================================================

foreach name {DUC_ROOT ECO_BASE_ODB ECO_RESULTS ECO_REPORTS DUC_SDC_FILE SLOW_LIBS FAST_LIBS PLATFORM_DIR RCX_RULES
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS NUM_CORES} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not given"
    }
}
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The flow's mode: the late change's budgets, with scan_en and test_mode free
# so that shift paths keep their hold repair
set ::clock_tree_built 1
set ::env(DUC_SDC_MODE) flow
read_sdc $::env(DUC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DUC_ROOT)/flow/fastroute.tcl

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Master, origin and orientation of every standard cell but the fillers
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        if {![is_filler $inst] && ![[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    return $places
}

# Pins, their cells' places and the port shapes of a net
proc net_signature {net} {
    set parts {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend parts [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend parts [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $parts
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

set base_places [cell_places]
puts "eco: the base has [dict size $base_places] standard cells besides fillers"

# ------------------------------------------------------------------------------
# Round steps
# ------------------------------------------------------------------------------

# Only cells that are new or have a new master are legalized. Every other
# placed cell is locked around the placer and placed again afterwards.
proc legalize_changed {places} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
            continue
        }
        if {[lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The wires of every net whose pins, cells or port shapes changed in the
# round are taken out, and those nets alone are routed again
proc route_touched {signatures round} {
    set touched 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
            continue
        }
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round reroutes $touched nets"
    global_route -end_incremental

    set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                        -output_drc $::reports/route_drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args

    # The base's route stage repairs antennas up to five times
    set repairs 0
    while {[check_antennas] && $repairs < 5} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_args
        incr repairs
    }
}

# ------------------------------------------------------------------------------
# Round 1: coefficient ports
# ------------------------------------------------------------------------------

set places     [cell_places]
set signatures [net_signatures]
remove_fillers
global_route -start_incremental

# Ports in their base order along the west edge, north to south, which is
# the order they take along the north edge, west to east
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^coef_t(data\[\d+\]|valid|last|ready)$} [$bterm getName]]} {
        lappend ports [list $bterm [[$bterm getBBox] yMax]]
    }
}
set ports [lmap entry [lsort -integer -decreasing -index 1 $ports] {lindex $entry 0}]
if {[llength $ports] != 35} {
    error "eco: [llength $ports] coefficient ports found, 35 expected"
}

# Layer and shape of the north pins that stay
set north_pin ""
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax] && $bterm ni $ports} {
        set north_pin $bterm
        break
    }
}
if {$north_pin eq ""} {
    error "eco: no north pin to copy"
}
set pin_box   [lindex [[lindex [$north_pin getBPins] 0] getBoxes] 0]
set pin_layer [[$pin_box getTechLayer] getName]
set pin_size  [list [expr {[$pin_box getDX] / double($dbu)}] [expr {[$pin_box getDY] / double($dbu)}]]

# The pins start one SRAM gap (10.08 um) east of the last SRAM, over the
# column of port registers, and follow at the north edge's pitch on its
# 0.48 um tracks
set sram_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
    }
}
set pitch   2.88
set track   0.48
set first_x [expr {ceil(($sram_east / double($dbu) + 10.08) / $track) * $track}]
set last_x  [expr {$first_x + ($pitch * ([llength $ports] - 1))}]
if {$last_x > [$core xMax] / double($dbu)} {
    error "eco: the pins would end at $last_x um, beyond the core's east edge"
}
set pin_y [expr {[$die yMax] / double($dbu)}]

# New port cells stand in the core's top row below their pins
set row_height [expr {round(3.78 * $dbu)}]
set cell_y     [expr {[$core yMax] - $row_height}]

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc signal_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

# Repeaters and diodes that a net reaches through buffers and inverters, and
# the other pins it reaches, each with its count of inversions
proc fanout_tree {net inverted} {
    set repeaters {}
    set diodes    {}
    set loads     {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lappend diodes $inst
        } elseif {[is_repeater $inst]} {
            lappend repeaters $inst
            set output [[signal_pin $inst 1] getNet]
            lassign [fanout_tree $output [expr {$inverted ^ [is_inverter $inst]}]] more_repeaters more_diodes more_loads
            lappend repeaters {*}$more_repeaters
            lappend diodes {*}$more_diodes
            lappend loads {*}$more_loads
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    list $repeaters $diodes $loads
}

# Repeaters between an output port and the cell that drives it, port side
# first, with that cell's net and the count of inversions
proc driver_chain {net} {
    set chain    {}
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $chain $net $inverted]
        }
        lappend chain $inst
        set inverted [expr {$inverted ^ [is_inverter $inst]}]
        set net [[signal_pin $inst 0] getNet]
    }
}

# Input pins on a net other than antenna diodes
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc add_cell {master name input output x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [signal_pin $inst 0] connect $input
    [signal_pin $inst 1] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The ports must reach the registers that the floorplan keeps in the east
# region below the new pins
set group [$block findGroup coef_port_registers]
if {$group eq "NULL"} {
    error "eco: the base has no group coef_port_registers"
}
set port_registers [lmap inst [$group getInsts] {$inst getName}]
proc check_register {inst port} {
    if {[$inst getName] ni $::port_registers || ![[$inst getMaster] isSequential]} {
        error "eco: $port reaches [$inst getName], which is no register of the group coef_port_registers"
    }
}

set removed_repeaters 0
set removed_diodes    0
set x $first_x
foreach bterm $ports {
    set port [$bterm getName]
    set name [string map {[ _ ] {}} $port]
    set net  [$bterm getNet]
    set cell_x [expr {round($x * $dbu)}]

    # Diodes of the old route along the band
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_diodes
        }
    }

    if {[$bterm getIoType] eq "INPUT"} {
        # The repeaters that carried the port across the band go, and one
        # buffer below the new pin drives the port's loads
        lassign [fanout_tree $net 0] repeaters diodes loads
        foreach load $loads {
            check_register [[lindex $load 0] getInst] $port
        }
        set old_nets [lmap inst $repeaters {[signal_pin $inst 1] getNet}]
        foreach load $loads {
            [lindex $load 0] disconnect
        }
        foreach inst [concat $repeaters $diodes] {
            odb::dbInst_destroy $inst
        }
        foreach old_net $old_nets {
            odb::dbNet_destroy $old_net
        }
        incr removed_repeaters [llength $repeaters]
        incr removed_diodes [llength $diodes]

        set buffered [odb::dbNet_create $block eco_$name]
        add_cell sg13g2_buf_2 eco_input_$name $net $buffered $cell_x $cell_y
        set inverted_loads {}
        foreach load $loads {
            lassign $load iterm inverted
            if {$inverted} {
                lappend inverted_loads $iterm
            } else {
                $iterm connect $buffered
            }
        }
        if {[llength $inverted_loads]} {
            set inverse [odb::dbNet_create $block eco_${name}_inverse]
            add_cell sg13g2_inv_2 eco_inverter_$name $buffered $inverse $cell_x [expr {$cell_y - $row_height}]
            foreach iterm $inverted_loads {
                $iterm connect $inverse
            }
        }
    } else {
        # The buffer below the new pin is fed from the port register's own
        # net. Repeaters of the old route that then drive nothing go.
        lassign [driver_chain $net] chain source inverted
        check_register [[$source getFirstOutput] getInst] $port
        set driver [$net getFirstOutput]
        $driver disconnect
        if {![llength $chain]} {
            set source [odb::dbNet_create $block eco_${name}_register]
            $driver connect $source
        }
        foreach inst $chain {
            set output [[signal_pin $inst 1] getNet]
            if {$output ne "NULL" && [llength [signal_loads $output]]} {
                break
            }
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[is_diode [$iterm getInst]]} {
                        odb::dbInst_destroy [$iterm getInst]
                        incr removed_diodes
                    }
                }
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed_repeaters
        }
        set master [expr {$inverted ? "sg13g2_inv_2" : "sg13g2_buf_2"}]
        add_cell $master eco_output_$name $source $net $cell_x $cell_y
    }

    place_pin -pin_name $port -layer $pin_layer -location [list $x $pin_y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "eco: %d ports moved to the north edge, x %.2f to %.2f um, %d repeaters and %d diodes of the old route removed" \
    [llength $ports] $first_x $last_x $removed_repeaters $removed_diodes]

global_connect
legalize_changed $places
route_touched $signatures 1

# ------------------------------------------------------------------------------
# Round 2: repair
# ------------------------------------------------------------------------------

set places     [cell_places]
set signatures [net_signatures]
estimate_parasitics -placement
read_corner_parasitics $::env(RCX_RULES) $reports/parasitics_1 {slow fast}

foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [slack_summary $side $corner $reports/${check}_${corner}_1] worst count total
        puts [format "eco: after round 1, %s at %s: worst %.3f ns, %d endpoints failing, total %.3f ns" \
            $check $corner $worst $count $total]
    }
}

# The clock tree and its sinks are frozen: no clock cell or register may be
# sized, moved or removed by the repair
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend frozen $net
        foreach iterm [$net getITerms] {
            lappend frozen [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend frozen $inst
    }
}
foreach object $frozen {
    $object setDoNotTouch 1
}

# Hold is repaired to a margin of 0.03 ns, for the difference between this
# extraction and sign-off's, and only at the endpoints that miss it
set hold_margin 0.03
report_checks -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/hold_repaired.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/setup_repaired.rpt

global_route -start_incremental

proc read_file {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

# Slew, load and fanout are repaired only where a Liberty or SDC limit is
# broken, because the repair's own rules for sharper edges into the SRAMs
# would otherwise rework nets of the base
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_repaired.rpt
if {[string first VIOLATED [read_file $reports/electrical_repaired.rpt]] >= 0} {
    repair_design
}
repair_timing -setup -skip_remap -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again \
    -skip_last_gasp -copy_registers off
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_remap -skip_cell_moves -skip_placing_again \
    -copy_registers off

foreach object $frozen {
    $object setDoNotTouch 0
}

set changed 0
dict for {name place} [cell_places] {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        incr changed
    }
}
if {$changed || [dict size [cell_places]] != [dict size $places]} {
    puts "eco: round 2 changed $changed cells"
    global_connect
    legalize_changed $places
    route_touched $signatures 2
} else {
    puts "eco: round 2 had nothing to repair"
    global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Cells against the base, fillers aside, each disturbed one listed
set final_places [cell_places]
set added   0
set removed 0
set resized 0
set moved   0
set listing [open $reports/disturbed_cells.rpt w]
dict for {name place} $final_places {
    if {![dict exists $base_places $name]} {
        incr added
        puts $listing "added   $name $place"
        continue
    }
    set before [dict get $base_places $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
        incr resized
        puts $listing "resized $name $before -> $place"
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
        incr moved
        puts $listing "moved   $name $before -> $place"
    }
}
dict for {name place} $base_places {
    if {![dict exists $final_places $name]} {
        incr removed
        puts $listing "removed $name $place"
    }
}
close $listing
set disturbed [expr {$added + $removed + $resized + $moved}]
set summary [format "eco: cells added %d, removed %d, resized %d, moved %d; %d of the base's %d cells disturbed (%.2f%%)" \
    $added $removed $resized $moved $disturbed [dict size $base_places] [expr {100.0 * $disturbed / [dict size $base_places]}]]
puts $summary

read_corner_parasitics $::env(RCX_RULES) $reports/parasitics {slow fast}
set timing {}
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [slack_summary $side $corner $reports/${check}_$corner] worst count total
        lappend timing [format "eco: %s at %s: worst %.3f ns, %d endpoints failing, total %.3f ns" \
            $check $corner $worst $count $total]
        puts [lindex $timing end]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set electrical [regexp -all {\(VIOLATED\)} [read_file $reports/electrical.rpt]]
lappend timing "eco: slew, capacitance and fanout: $electrical violations"
puts [lindex $timing end]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_checks -through [get_ports coef_*] -path_delay min_max -format summary -digits 3 > $reports/coefficient_ports.rpt

set figures [open $reports/eco.rpt w]
puts $figures $summary
puts $figures [join $timing \n]
close $figures

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical_only $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
puts "eco: done"
