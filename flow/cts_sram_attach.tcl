# ==============================================================================
# cts_sram_attach.tcl    SRAM clock pins joined to the register tree
# ==============================================================================

# Each SRAM clock pin goes on the nearest leaf net of its own clock that has
# room under the fanout limit of 8, so that it is clocked with the registers
# around its pins

set block [ord::get_db_block]
set fanout_limit 8
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

# The net at the top of a net's buffer chain
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return $net
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# Leaf nets: driven by a tree buffer, loading register clock pins only
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $sinks != $loads || $loads >= $fanout_limit} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net [[tree_root $net] getName] $x $y]
}

dict for {name root_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin  [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net root x y
        if {$root ne $root_name} {
            continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_sram_attach: no leaf of $root_name with room for $name"
    }
    set net [lindex $best 0]
    $pin connect $net

    # A leaf reaches its SRAM over up to 270 um of wire, which left a buf_2
    # driver at 155 ps on its registers' clock pins (typical corner)
    set driver [[$net getFirstOutput] getInst]
    $driver swapMaster $leaf_master
    set leaves [lsearch -all -inline -not -exact $leaves $best]
    puts [format "cts_sram_attach: %s on %s, %.1f um from its driver %s" $name [$net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$driver getName]]
}
