# ==============================================================================
# check_floorplan.tcl    Placed design held to the floorplan and scan plan
# ==============================================================================

# Reads DUC_DEF with the kit's LEFs and the flow's settings in DUC_CONFIG,
# prints one line a check and exits 1 on any miss.

foreach name {DUC_DEF DUC_CONFIG TECH_LEF SC_LEF SRAM_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL setup: $name is not given or not readable"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DUC_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc result {ok name text} {
    global failures
    if {$ok} {
        puts "pass $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set ratio [expr {$core_width / $core_height}]
result [expr {$ratio > 4.9 && $ratio < 5.1}] outline \
    [format "core %.2f x %.2f um, %.3f:1, long edges north and south" $core_width $core_height $ratio]

# ------------------------------------------------------------------------------
# SRAM slots
# ------------------------------------------------------------------------------

# Rows west to east, from the floorplan in the specification's section on the
# floorplan. A dash is a slot left empty. At three blur taps the fourth
# blurred row takes a south slot and the coarse lines 2 and 3 are gone.
set plans {
    5 {
        north {coarse_line_0 coarse_line_1 blurred_row_0 blurred_row_1 coef_bank_a_0 coef_bank_a_1 coef_bank_a_2}
        south {coarse_line_2 coarse_line_3 accumulator   blurred_row_2 coef_bank_b_0 coef_bank_b_1 coef_bank_b_2}
    }
    3 {
        north {coarse_line_0 coarse_line_1 blurred_row_0 blurred_row_1 coef_bank_a_0 coef_bank_a_1 coef_bank_a_2}
        south {-             accumulator   blurred_row_3 blurred_row_2 coef_bank_b_0 coef_bank_b_1 coef_bank_b_2}
    }
}

set srams {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set path [split [$inst getName] {./}]
        dict set srams [string range [lindex $path end-1] 2 end] $inst
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend cells $inst
    }
}

set taps    [expr {[dict exists $srams blurred_row_3] ? 3 : 5}]
set planned [expr {$taps == 3 ? 13 : 14}]
result [expr {[dict size $srams] == $planned}] sram_count "[dict size $srams] SRAMs, $planned planned at $taps blur taps"

set sram_area 0.0
foreach row {north south} {
    set expected [expr {$row eq "north" ? "R0" : "MX"}]
    set xs {}
    foreach slot [dict get $plans $taps $row] {
        if {$slot eq "-"} {
            continue
        }
        if {![dict exists $srams $slot]} {
            result 0 sram_$slot "missing"
            continue
        }
        set inst [dict get $srams $slot]
        set box  [$inst getBBox]
        set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]

        set orient [$inst getOrient]
        set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        if {$row eq "north"} {
            set at_edge [expr {abs([um [$box yMax]] - $core_top) < 0.01}]
        } else {
            set at_edge [expr {abs([um [$box yMin]] - $core_bottom) < 0.01}]
        }
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
        result [expr {$orient eq $expected && $fixed && $at_edge && $inside}] sram_$slot \
            [format "%s row, %s (%s planned), x %.2f to %.2f, %s" $row $orient $expected \
                [expr {[um [$box xMin]] - $core_left}] [expr {[um [$box xMax]] - $core_left}] \
                [expr {$fixed ? "fixed" : "not fixed"}]]
        lappend xs [list $slot [expr {[um [$box xMin]] - $core_left}] [expr {[um [$box xMax]] - $core_left}]]
    }
    if {[llength $xs] < 6} {
        continue
    }

    # West to east in the planned order, 10 um apart or more
    set order_ok  1
    set least_gap 1e9
    set opening   {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        lassign [lindex $xs [expr {$i - 1}]] previous west_start west
        lassign [lindex $xs $i] slot east
        set gap [expr {$east - $west}]
        if {$gap < 0} {
            set order_ok 0
        }
        if {$slot in {blurred_row_1 blurred_row_2}} {
            set opening [list $west $east]
        } elseif {$gap < $least_gap} {
            set least_gap $gap
        }
    }
    result $order_ok ${row}_order "SRAMs west to east as planned"
    result [expr {$least_gap >= 9.99}] ${row}_gaps [format "least gap %.2f um, 10 planned" $least_gap]

    # Video window of about 200 um near x 1300 to 1500 um, at the same x in
    # both rows
    lassign $opening window_west window_east
    set window($row) $opening
    result [expr {$window_east - $window_west >= 190.0 && $window_west >= 1250.0 && $window_east <= 1550.0}] ${row}_window \
        [format "window %.2f to %.2f um" $window_west $window_east]

    # East span free for the late change: its 35 pins at 2.88 um (101 um)
    # and the coefficient port registers, with 100 um to spare
    set east_free [expr {$core_width - [lindex $xs end 2]}]
    result [expr {$east_free >= 200.0}] ${row}_east_span [format "%.2f um free east of the SRAMs, 200 wanted" $east_free]
}
if {[info exists window(north)] && [info exists window(south)]} {
    result [expr {$window(north) eq $window(south)}] window_alignment "video windows at the same x in both rows"
}

# ------------------------------------------------------------------------------
# Utilization and keep-outs
# ------------------------------------------------------------------------------

# The outline starts at 52%, and repair and buffering may add ten points
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
result [expr {$utilization >= 48.0 && $utilization <= 62.0}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $sram_area]

# No cell in the gaps between SRAMs, nor within one row of an SRAM's pin edge
set keepout_x 2.0
set keepout_y 3.78
set intruders {}
set unplaced  0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    dict for {slot sram} $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $keepout_x * $dbu && [$box xMin] < [$keep xMax] + $keepout_x * $dbu &&
            [$box yMax] > [$keep yMin] - $keepout_y * $dbu && [$box yMin] < [$keep yMax] + $keepout_y * $dbu} {
            lappend intruders "[$inst getName] at $slot"
        }
    }
}
result [expr {$unplaced == 0}] placed "$unplaced of [llength $cells] cells unplaced"
result [expr {[llength $intruders] == 0}] keepouts \
    "[llength $intruders] cells inside an SRAM keep-out [join [lrange $intruders 0 4] {, }]"

# Gaps between SRAMs in a row hold no rows
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box getDX]] < 20.0} {
        incr gap_rows
    }
}
result [expr {$gap_rows == 0}] rows "$gap_rows row pieces under 20 um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edges and spans from the port table of the specification: video inputs,
# clk_pix and pix_rst_n north in the window, video outputs south in the
# window, ring, coefficient and test ports west between the SRAM rows
set edges {
    north_window {^(clk_pix|pix_rst_n|rear_in_.*|front_in_.*)$}
    south_window {^(rear_out_.*|front_out_.*)$}
    west_band    {^(ring_.*|coef_t.*|test_mode|scan_en|scan_in.*|scan_out.*)$}
}

# The late change (DUC_REVISION eco) takes the coefficient ports to the east
# span of the north edge
set revision [expr {[info exists ::env(DUC_REVISION)] ? $::env(DUC_REVISION) : "base"}]
if {$revision eq "eco"} {
    dict set edges west_band  {^(ring_.*|test_mode|scan_en|scan_in.*|scan_out.*)$}
    dict set edges north_east {^coef_t.*$}
} elseif {$revision ne "base"} {
    puts "FAIL setup: DUC_REVISION is $revision, not base or eco"
    exit 1
}
set sram_height 118.78
set pin_faults {}
set pin_count 0
set north_window [expr {[info exists window(north)] ? $window(north) : {1300.0 1500.0}}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set side ""
    dict for {key pattern} $edges {
        if {[regexp $pattern $name]} {
            set side $key
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        lappend pin_faults "$name has no planned edge or not one pin"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {$layer ni {Metal2 Metal3 Metal4}} {
        lappend pin_faults "$name on $layer"
    }
    switch $side {
        north_window {
            set ok [expr {[$box yMax] == [$die yMax] &&
                          $x - $core_left >= [lindex $north_window 0] && $x - $core_left <= [lindex $north_window 1]}]
        }
        south_window {
            set ok [expr {[$box yMin] == [$die yMin] &&
                          $x - $core_left >= [lindex $north_window 0] && $x - $core_left <= [lindex $north_window 1]}]
        }
        west_band {
            set ok [expr {[$box xMin] == [$die xMin] &&
                          $y >= $core_bottom + $sram_height && $y <= $core_top - $sram_height}]
        }
        north_east {
            set ok [expr {[$box yMax] == [$die yMax] && $x - $core_left >= 3167.04 && $x - $core_left <= 3423.36}]
        }
    }
    if {!$ok} {
        lappend pin_faults [format "%s at (%.2f, %.2f) off %s" $name $x $y $side]
    }
    lappend places($side) [expr {$side eq "west_band" ? $y : $x}]
}
result [expr {[llength $pin_faults] == 0}] pins \
    "$pin_count pins, [llength $pin_faults] off their edge or layer [join [lrange $pin_faults 0 4] {; }]"

# Two tracks between neighbouring pins at least
set crowded 0
foreach side [array names places] {
    set sorted [lsort -real $places($side)]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        if {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]] < 0.84} {
            incr crowded
        }
    }
}
result [expr {$crowded == 0}] pin_pitch "$crowded pins closer than two tracks to the next"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set config [read [open $::env(DUC_CONFIG)]]
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    set found ""
    regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> found
    result [expr {$found eq $wanted}] [string tolower $name] "flow sets '$found', $wanted planned"
}

# Supply pins on TopMetal1, nothing on TopMetal2
# The layer of a shape, or for a via its top layer
proc shape_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getBlockVia]
        }
        return [[$via getTopLayer] getName]
    }
    return [[$shape getTechLayer] getName]
}

set top_shapes 0
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[shape_layer $wire] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [shape_layer $box]
            if {$layer eq "TopMetal2"} {
                incr top_shapes
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$top_shapes == 0}] topmetal2 "$top_shapes shapes on TopMetal2"
result [expr {$supply_layers eq "TopMetal1"}] supply_pins "supply pins on [join $supply_layers {, }]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flop is a scan flop, and its SCE is on scan_en. Flops are told by
# name, because the check reads no Liberty.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    }
}

# Loads of a net through buffers, delay cells and inverters, as {instance
# pin inverted} lists, and output ports as {port name inverted}
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
            set parity [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet] $parity]
                }
            }
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName] $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    return $found
}

array set enabled {}
foreach load [loads_through_buffers $scan_enable] {
    lassign $load inst pin inverted
    if {$pin eq "SCE" && !$inverted} {
        set enabled([$inst getName]) 1
    }
}
foreach inst $scan_flops {
    if {![info exists enabled([$inst getName])]} {
        incr loose
    }
}
result [expr {$plain == 0 && [llength $scan_flops] > 0}] scan_flops "[llength $scan_flops] scan flops, $plain plain flops"
result [expr {$loose == 0}] scan_enable "$loose scan flops whose SCE is not on scan_en"

# Every clock gate, inferred ones too, takes scan_en on its test enable, or
# its registers hold during shift and the chain drops bits
set gates 0
set tied  {}
foreach inst $cells {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        incr gates
        if {![info exists enabled([$inst getName])]} {
            lappend tied [$inst getName]
        }
    }
}
result [expr {[llength $tied] == 0}] gate_test_enable \
    "$gates clock gates, [llength $tied] whose SCE is not on scan_en[expr {[llength $tied] ? " ([join [lrange $tied 0 4] {, }])" : ""}]"

# Chains from scan_in[i] to scan_out[i] through SCD and Q
proc next_in_chain {net current} {
    set next {}
    set ports {}
    foreach load [loads_through_buffers $net] {
        lassign $load inst pin
        if {$inst eq "port"} {
            lappend ports $pin
        } elseif {$pin eq "SCD" && $inst ne $current} {
            lappend next $inst
        }
    }
    list $next $ports
}

# Follows a clock net back through gates, buffers and inverters to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [llength [lindex [next_in_chain [$port getNet] ""] 0]]} {
        set stitched 1
    }
}
if {!$stitched} {
    result 0 chains "not stitched, no scan_in port reaches an SCD pin"
} else {
    # Chains 0 to 6 hold clk_pix flops and chain 7 the ring_clk flops, and
    # none ends on a synchronizer's first stage
    set chained 0
    set pixel_lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set wanted  [expr {$chain == 7 ? "ring_clk" : "clk_pix"}]
        set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set current ""
        set steps   0
        set end     ""
        set foreign 0
        while {$steps <= [llength $scan_flops]} {
            lassign [next_in_chain $net $current] next ports
            if {[llength $next] != 1} {
                set end [expr {[llength $next] ? "[llength $next] next flops" : [join $ports {, }]}]
                break
            }
            set current [lindex $next 0]
            set net     [[$current findITerm Q] getNet]
            if {[clock_port [[$current findITerm CLK] getNet]] ne $wanted} {
                incr foreign
            }
            incr steps
        }
        set last [expr {$current eq "" ? "" : [$current getName]}]
        set on_meta [regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} $last]
        result [expr {$end eq "scan_out\[$chain\]" && $foreign == 0 && !$on_meta}] chain_$chain \
            "$steps flops, ends at '$end', $foreign not on $wanted, last flop [expr {$on_meta ? "a synchronizer's first stage" : "no synchronizer's first stage"}]"
        incr chained $steps
        if {$chain < 7} {
            lappend pixel_lengths $steps
        }
    }
    result [expr {$chained == [llength $scan_flops]}] chains "$chained of [llength $scan_flops] scan flops in the eight chains"
    set spread [expr {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths]}]
    result [expr {$spread <= 2}] chain_balance "clk_pix chains of [join $pixel_lengths {, }] flops, spread $spread, 2 allowed"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
