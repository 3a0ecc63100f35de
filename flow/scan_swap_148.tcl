# ==============================================================================
# scan_swap_148.tcl    Scan swap and clock gate test enables of the grade
# ==============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

if {$::env(DUC_POWER_RECOVERY) ne "1"} {
    return
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. Each such gate
# takes scan_en instead, or its registers hold during shift whenever their
# enable reads 0, and the chain through them drops bits. A tie cell that is
# left without loads goes.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set joined 0
set removed 0
foreach inst $gates {
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$net ne "NULL" && $driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan_swap_148: $joined clock gate test enables joined to scan_en, $removed tie cells removed"
