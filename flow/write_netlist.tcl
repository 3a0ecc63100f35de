# ==============================================================================
# write_netlist.tcl    Netlist of a saved stage for the equivalence proof
# ==============================================================================

# The scan outputs are taken off this copy, as they are off the reference,
# because the chains drive them only after stitching

read_db $::env(DUC_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(DUC_NETLIST_OUT)
