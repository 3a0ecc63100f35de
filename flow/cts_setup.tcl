# ==============================================================================
# cts_setup.tcl    Clock slew aim and SRAM clock pins before the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Slew aim
# ------------------------------------------------------------------------------

# The libraries' own pace aims the leaves at 84 ps, which gave a tree of 25
# levels and 2.3 ns of latency. 150 ps at the slow corner keeps the clock pins
# near 100 ps at the typical one.
set_max_transition 0.15 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# about 1.5 ns before the registers. Their clock pins are taken off the net
# here and joined to leaves of the register tree once it is built
# (cts_sram_attach.tcl).
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts_setup: [$inst getName]/A_CLK is on no net"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "cts_setup: [dict size $::sram_clock_nets] SRAM clock pins taken off their nets"
