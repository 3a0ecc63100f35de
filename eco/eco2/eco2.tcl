# ==============================================================================
# eco2.tcl    Calibration revision on the late change's routed database
# ==============================================================================

foreach name {DUC_ROOT ECO2_START_ODB ECO2_RESULTS ECO2_REPORTS DUC_SDC_FILE SLOW_LIBS FAST_LIBS PLATFORM_DIR
              RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS NUM_CORES} {
    if {![info exists ::env($name)]} {
        error "eco2: $name is not given"
    }
}
set results $::env(ECO2_RESULTS)
set reports $::env(ECO2_REPORTS)
file mkdir $results $reports
source $::env(DUC_ROOT)/eco/timing.tcl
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
read_db $::env(ECO2_START_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]

# The flow's mode, with scan_en and test_mode free so that the new shift
# paths get hold repair
set ::clock_tree_built 1
set ::env(DUC_SDC_MODE) flow
read_sdc $::env(DUC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DUC_ROOT)/flow/fastroute.tcl

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------

# Master, origin and orientation of each standard cell, fillers aside
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && ![$master isBlock]} {
            dict set places [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    return $places
}

# Each signal net's pins with their cells' masters and places, and its ports
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set parts {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend parts [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getOrigin] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend parts [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $parts]
    }
    return $signatures
}

set start_places [cell_places]
puts "eco2: the late change has [dict size $start_places] standard cells besides fillers"

# ------------------------------------------------------------------------------
# Round steps
# ------------------------------------------------------------------------------

# New and resized cells are legalized. The rest stay locked where they are.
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

# Only nets whose pins, cells or ports changed lose their wires and are
# routed again, antenna repair included
proc route_touched {signatures round} {
    set now     [net_signatures]
    set touched {}
    dict for {name signature} $now {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $signature} {
            continue
        }
        set net [$::block findNet $name]
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set stream [open $::reports/rerouted_$round.txt w]
    puts $stream [join [lsort $touched] \n]
    close $stream
    puts "eco2: round $round reroutes [llength $touched] nets"
    global_route -end_incremental

    set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                        -output_drc $::reports/route_drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args
    set repairs 0
    while {[check_antennas] && $repairs < 5} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_args
        incr repairs
    }
}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc is_flop {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![is_flop $inst]} {
        error "eco2: no register $name in the late change"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_[0-9]+$} [[$inst getMaster] getName]
}

proc distance {inst point} {
    lassign [$inst getOrigin] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getOrigin] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Clock port that a register's clock pin traces back to, through repeaters
# and clock gates
proc clock_domain {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [pin_net $cell $input]
    }
    error "eco2: the clock of [$inst getName] has no port"
}

# Leaf nets below a clock net, through repeaters only, as net and sink count
proc clock_leaves {net} {
    set leaves {}
    set sinks  0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend leaves {*}[clock_leaves [pin_net $inst [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]]
        } elseif {[[$inst getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves [list $net $sinks]
    }
    return $leaves
}

# The leaf nearest to a point that takes one more sink within the fanout
# limit of eight
proc nearest_leaf {root point} {
    set best ""
    foreach leaf [clock_leaves $root] {
        set net [lindex $leaf 0]
        if {[loads $net] >= 8} {
            continue
        }
        set span [distance [[$net getFirstOutput] getInst] $point]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    if {$best eq ""} {
        error "eco2: no leaf below [$root getName] has room for another sink"
    }
    lindex $best 0
}

# Netlist readers refuse a cell and a net of one name
# New registers stand at their leaf's driver, where the tree's own sinks are
# closest to it
proc leaf_point {leaf} {
    [[$leaf getFirstOutput] getInst] getOrigin
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco2: the name $name is taken"
    }
    odb::dbNet_create $::block $name
}

# A new cell with its pins on the given nets, put at a point for the
# legalizer to move
proc add_cell {master name connections point} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco2: the name $name is taken by a net"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco2: $name could not be created"
    }
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: $master has no pin $pin"
        }
        $iterm connect $net
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend ::added_cells $name
    return $inst
}

# A net with spare fanout among those that a pin of the given registers
# uses, nearest to the point
proc spare_net {insts pin point} {
    set best ""
    foreach inst $insts {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [loads $net] >= 8 || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set span [distance $inst $point]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    if {$best eq ""} {
        error "eco2: no $pin net with spare fanout among [llength $insts] registers"
    }
    lindex $best 0
}

proc registers_like {pattern} {
    set insts {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [is_flop $inst]} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        error "eco2: no register matches $pattern"
    }
    return $insts
}

# Scan chains from their scan_in ports, each as its list of flops
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_flop $inst]} {
            return $inst
        }
        if {[is_repeater $inst]} {
            set next [scan_successor [pin_net $inst [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc scan_chains {} {
    set chains [dict create]
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> index]} {
            continue
        }
        set flops {}
        set flop [scan_successor [$bterm getNet]]
        while {$flop ne ""} {
            lappend flops $flop
            if {[llength $flops] > 10000} {
                error "eco2: scan chain $index does not end"
            }
            set flop [scan_successor [pin_net $flop Q]]
        }
        dict set chains $index $flops
    }
    if {[dict size $chains] != 8} {
        error "eco2: [dict size $chains] scan chains found, 8 expected"
    }
    return $chains
}

# A new scan flop joins the chain of its clock domain whose flop lies
# nearest, ahead of that flop. Only chains at most one flop longer than the
# shortest take it, so that the clk_pix chains stay within two of each other.
proc stitch {inst} {
    set domain [clock_domain $inst]
    set point  [$inst getOrigin]
    set chains [dict create]
    dict for {index flops} [scan_chains] {
        if {[clock_domain [lindex $flops 0]] eq $domain} {
            dict set chains $index $flops
        }
    }
    set shortest [tcl::mathfunc::min {*}[lmap flops [dict values $chains] {llength $flops}]]
    set best ""
    dict for {index flops} $chains {
        if {[llength $flops] > $shortest + 1} {
            continue
        }
        foreach other [lrange $flops 1 end] {
            set span [distance $other $point]
            if {$best eq "" || $span < [lindex $best 1]} {
                set best [list $other $span $index]
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no chain of $domain to take [$inst getName]"
    }
    lassign $best next span index
    set scan_in [pin_net $next SCD]
    [$inst findITerm SCD] connect $scan_in
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [pin_net $inst Q]
    set module [string range [$next getName] 0 [string first . [$next getName]]]
    [$inst findITerm SCE] connect [spare_net [list $next {*}[registers_like $module*]] SCE $point]
    puts [format "eco2: %s joins chain %d (%s, %d flops) ahead of %s, %.1f um away" [$inst getName] $index $domain \
        [expr {[llength [dict get $chains $index]] + 1}] [$next getName] [expr {$span / double([$::block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Round 1: functional patch
# ------------------------------------------------------------------------------

set places     [cell_places]
set signatures [net_signatures]
set added_cells   {}
set new_registers {}
remove_fillers
global_route -start_incremental

# Register outputs that the patch reads
proc q {name} {
    pin_net [register $name] Q
}
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend address [q "u_ring_node.address_q\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set header {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend header [q "u_ring_node.header_q\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set byte_count_0 [q {u_ring_node.byte_count_q\[0\]$_DFFE_PN0P_}]
set byte_count_1 [q {u_ring_node.byte_count_q\[1\]$_DFFE_PN0P_}]
set in_valid     [q {u_ring_node.in_valid_q$_DFF_PN0_}]
set expect_idle  [q {u_ring_node.expect_idle_q$_DFF_PN0_}]
set discard      [q {u_ring_node.discard_q$_DFFE_PN0P_}]
set data_low_0   [q {u_ring_node.data_low_q\[0\]$_DFFE_PN0P_}]
set commit_held  [q {u_cfg_sync.holding_commit$_DFF_P_}]
set rest_8       [register {u_ring_node.out_rest_q\[8\]$_DFF_PN0_}]
set rest_9       [register {u_ring_node.out_rest_q\[9\]$_DFF_PN0_}]

set ring_registers [registers_like {u_ring_node.*}]
set ring_point     [centre [list $rest_8 $rest_9 {*}[registers_like {u_ring_node.address_q*}]]]

# Ring-side CALIBRATION on an ungated ring_clk leaf, written through a
# multiplexer by a write to 0x09
set ring_clock  [[$block findBTerm ring_clk] getNet]
set calibration_q [new_net {u_ring_node.calibration}]
set calibration_d [new_net eco2_calibration_next]
set calibration_leaf  [nearest_leaf $ring_clock $ring_point]
set calibration_point [leaf_point $calibration_leaf]
set calibration [add_cell sg13g2_sdfrbpq_1 {u_ring_node.calibration$_DFFE_PN0P_} \
    [dict create CLK $calibration_leaf D $calibration_d Q $calibration_q \
         RESET_B [spare_net $ring_registers RESET_B $calibration_point]] $calibration_point]
lappend new_registers $calibration

# Decode of an executed access to 0x09 and to 0x00
foreach name {high_zero low_clear address_9 address_0_low address_0 hop_low hop_high framing execute_part execute
              access_9 access_0 write_9} {
    set signal($name) [new_net eco2_net_$name]
}
lassign $address a0 a1 a2 a3 a4 a5 a6 a7
lassign $header h0 h1 h2 h3 h4 h5 h6 h7
add_cell sg13g2_nor4_1 eco2_high_zero    [dict create A $a7 B $a6 C $a5 D $a4 Y $signal(high_zero)] $ring_point
add_cell sg13g2_nor2_1 eco2_low_clear    [dict create A $a2 B $a1 Y $signal(low_clear)] $ring_point
add_cell sg13g2_and4_1 eco2_address_9    [dict create A $signal(high_zero) B $signal(low_clear) C $a3 D $a0 X $signal(address_9)] $ring_point
add_cell sg13g2_nor4_1 eco2_address_0_low [dict create A $a3 B $a2 C $a1 D $a0 Y $signal(address_0_low)] $ring_point
add_cell sg13g2_and2_1 eco2_address_0    [dict create A $signal(high_zero) B $signal(address_0_low) X $signal(address_0)] $ring_point
add_cell sg13g2_nor4_1 eco2_hop_low      [dict create A $h0 B $h1 C $h2 D $h3 Y $signal(hop_low)] $ring_point
add_cell sg13g2_nor3_1 eco2_hop_high     [dict create A $h4 B $h5 C $h6 Y $signal(hop_high)] $ring_point
add_cell sg13g2_nor2_1 eco2_framing      [dict create A $expect_idle B $discard Y $signal(framing)] $ring_point
add_cell sg13g2_and4_1 eco2_execute_part [dict create A $signal(hop_low) B $signal(hop_high) C $signal(framing) D $in_valid \
    X $signal(execute_part)] $ring_point
add_cell sg13g2_and3_1 eco2_execute      [dict create A $signal(execute_part) B $byte_count_0 C $byte_count_1 X $signal(execute)] $ring_point
add_cell sg13g2_and2_1 eco2_access_9     [dict create A $signal(execute) B $signal(address_9) X $signal(access_9)] $ring_point
add_cell sg13g2_and2_1 eco2_access_0     [dict create A $signal(execute) B $signal(address_0) X $signal(access_0)] $ring_point
add_cell sg13g2_nor2b_1 eco2_write_9     [dict create A $h7 B_N $signal(access_9) Y $signal(write_9)] $ring_point
add_cell sg13g2_mux2_1 eco2_calibration_mux [dict create A0 $calibration_q A1 $data_low_0 S $signal(write_9) X $calibration_d] \
    $ring_point

# Response data: bit 0 of an access to 0x09 is the register's value after
# it, which is the multiplexer's output, and the ID reads 0xDC02
foreach {flop name} [list $rest_8 rest_8 $rest_9 rest_9] {
    set old($name) [pin_net $flop D]
    [$flop findITerm D] disconnect
    set signal($name) [new_net eco2_${name}_next]
    [$flop findITerm D] connect $signal($name)
}
set signal(rest_8_id) [new_net eco2_net_rest_8_id]
add_cell sg13g2_nor2b_1 eco2_rest_8_id  [dict create A $signal(access_0) B_N $old(rest_8) Y $signal(rest_8_id)] [$rest_8 getOrigin]
add_cell sg13g2_mux2_1  eco2_rest_8_mux [dict create A0 $signal(rest_8_id) A1 $calibration_d S $signal(access_9) X $signal(rest_8)] \
    [$rest_8 getOrigin]
add_cell sg13g2_or2_1   eco2_rest_9_id  [dict create A $old(rest_9) B $signal(access_0) X $signal(rest_9)] [$rest_9 getOrigin]

# Holding bit on a leaf of the holding gate, with its reset tied off like
# the rest of the holding copy
set holding_gate  [[$block findInst u_cfg_sync.u_holding_gate.u_cell] findITerm GCLK]
set holding_leaf  [nearest_leaf [$holding_gate getNet] [$calibration getOrigin]]
set holding_point [leaf_point $holding_leaf]
set holding_q     [new_net {u_cfg_sync.holding_config\[72\]}]
set holding_tie   [new_net eco2_net_holding_tie]
add_cell sg13g2_tiehi eco2_holding_tie [dict create L_HI $holding_tie] $holding_point
set holding [add_cell sg13g2_sdfrbpq_1 {u_cfg_sync.holding_config\[72\]$_DFF_P_} \
    [dict create CLK $holding_leaf D $calibration_q Q $holding_q RESET_B $holding_tie] \
    $holding_point]
lappend new_registers $holding

# Staging bit on a leaf of the staging gate, loaded when the transfer holds
# a commit
set staging_gate      [[$block findInst u_cfg_sync.u_staging_gate.u_cell] findITerm GCLK]
set staging_registers [registers_like {u_cfg_sync.staging_config*}]
set staging_leaf      [nearest_leaf [$staging_gate getNet] [centre [list [[$commit_held getFirstOutput] getInst] $holding]]]
set staging_point     [leaf_point $staging_leaf]
set staging_q         [new_net {u_cfg_sync.staging_config\[72\]}]
set staging_d         [new_net eco2_staging_next]
set staging [add_cell sg13g2_sdfrbpq_1 {u_cfg_sync.staging_config\[72\]$_DFFE_PN0P_} \
    [dict create CLK $staging_leaf D $staging_d Q $staging_q \
         RESET_B [spare_net $staging_registers RESET_B $staging_point]] $staging_point]
add_cell sg13g2_mux2_1 eco2_staging_mux [dict create A0 $staging_q A1 $holding_q S $commit_held X $staging_d] $staging_point
lappend new_registers $staging

# Working bit on the working gate's leaf nearest the ratio register, so that
# the long wire is the one from staging
set ratio_registers [registers_like {u_residual_divider.ratio\\\[*}]
set ratio_point     [centre $ratio_registers]
set working_gate    [[$block findInst u_cfg_sync.u_working_gate.u_cell] findITerm GCLK]
set working_leaf    [nearest_leaf [$working_gate getNet] $ratio_point]
set working_point   [leaf_point $working_leaf]
set working_q       [new_net {u_cfg_sync.working_config\[72\]}]
set working [add_cell sg13g2_sdfrbpq_1 {u_cfg_sync.working_config\[72\]$_DFF_PN0_} \
    [dict create CLK $working_leaf D $staging_q Q $working_q \
         RESET_B [spare_net [registers_like {u_cfg_sync.working_config*}] RESET_B $working_point]] $working_point]
lappend new_registers $working

# UNITY_RATIO forces the saturated ratio register to 16384 (bit 14 alone)
set forced 0
foreach flop $ratio_registers {
    if {![regexp {ratio\\\[([0-9]+)\\\]} [$flop getName] -> bit]} {
        error "eco2: [$flop getName] has no bit number"
    }
    set old_d [pin_net $flop D]
    set new_d [new_net eco2_ratio_${bit}_next]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new_d
    if {$bit == 14} {
        add_cell sg13g2_or2_1 eco2_ratio_${bit}_unity [dict create A $old_d B $working_q X $new_d] [$flop getOrigin]
    } else {
        add_cell sg13g2_nor2b_1 eco2_ratio_${bit}_unity [dict create A $working_q B_N $old_d Y $new_d] [$flop getOrigin]
    }
    incr forced
}
if {$forced != 16} {
    error "eco2: $forced ratio register bits found, 16 expected"
}

# Scan chains of each register's own domain
foreach inst $new_registers {
    stitch $inst
}

dict for {index flops} [scan_chains] {
    puts "eco2: scan chain $index has [llength $flops] flops"
}
foreach inst $new_registers {
    puts "eco2: new register [$inst getName] on [[pin_net $inst CLK] getName] ([loads [pin_net $inst CLK]] sinks)"
}
puts "eco2: round 1 adds [llength $added_cells] cells, [llength $new_registers] of them registers"

global_connect
legalize_changed $places

# Timing of the placed patch, on wires estimated from placement
estimate_parasitics -placement
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [slack_summary $side $corner $reports/${check}_${corner}_placed] worst count total
        puts [format "eco2: placed, %s at %s: worst %.3f ns, %d endpoints failing, total %.3f ns" \
            $check $corner $worst $count $total]
    }
}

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
        puts [format "eco2: after round 1, %s at %s: worst %.3f ns, %d endpoints failing, total %.3f ns" \
            $check $corner $worst $count $total]
    }
}

# The repair works on the patch alone: every cell of the late change, every
# net without a new cell, the clock tree and every register are held
set frozen {}
set patch  [dict create]
foreach name $added_cells {
    dict set patch $name 1
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set patched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $patch [[$iterm getInst] getName]]} {
            set patched 1
        }
    }
    if {!$patched || [$net getSigType] eq "CLOCK"} {
        lappend frozen $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $patch [$inst getName]] || [[$inst getMaster] isSequential]} {
        lappend frozen $inst
    }
}
foreach object $frozen {
    $object setDoNotTouch 1
}

# Hold is repaired to 0.03 ns, for the difference between this extraction
# and sign-off's, at the endpoints that miss it
set hold_margin 0.03
report_checks -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/hold_repaired.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/setup_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_repaired.rpt

global_route -start_incremental

proc read_file {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

# Slew, load and fanout are repaired only where a limit is broken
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
    puts "eco2: round 2 changed $changed cells"
    global_connect
    legalize_changed $places
    route_touched $signatures 2
} else {
    puts "eco2: round 2 had nothing to repair"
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

set final_places [cell_places]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set listing [open $reports/disturbed_cells.rpt w]
dict for {name place} $final_places {
    if {![dict exists $start_places $name]} {
        dict incr counts added
        puts $listing "added   $name $place"
        continue
    }
    set before [dict get $start_places $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
        dict incr counts resized
        puts $listing "resized $name $before -> $place"
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
        dict incr counts moved
        puts $listing "moved   $name $before -> $place"
    }
}
dict for {name place} $start_places {
    if {![dict exists $final_places $name]} {
        dict incr counts removed
        puts $listing "removed $name $place"
    }
}
close $listing
set disturbed [tcl::mathop::+ {*}[dict values $counts]]
set summary [format "eco2: cells added %d, removed %d, resized %d, moved %d; %d of the late change's %d cells disturbed (%.2f%%)" \
    {*}[dict values $counts] $disturbed [dict size $start_places] [expr {100.0 * $disturbed / [dict size $start_places]}]]
puts $summary

read_corner_parasitics $::env(RCX_RULES) $reports/parasitics {slow fast}
set timing {}
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [slack_summary $side $corner $reports/${check}_$corner] worst count total
        lappend timing [format "eco2: %s at %s: worst %.3f ns, %d endpoints failing, total %.3f ns" \
            $check $corner $worst $count $total]
        puts [lindex $timing end]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set electrical [regexp -all {\(VIOLATED\)} [read_file $reports/electrical.rpt]]
lappend timing "eco2: slew, capacitance and fanout: $electrical violations"
puts [lindex $timing end]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold_fast.rpt
report_checks -through [get_pins -of_objects [get_cells eco2_*]] -path_delay min_max -format summary -digits 3 \
    > $reports/patch_paths.rpt

set figures [open $reports/eco2.rpt w]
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
puts "eco2: done"
