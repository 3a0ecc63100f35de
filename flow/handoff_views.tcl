# ==============================================================================
# handoff_views.tcl    Abstract, parasitics and constraints for integration
# ==============================================================================

# Reads the final database with the slow Liberty and writes the LEF abstract
# and the SPEF, or with DUC_MODE set the constraints of that mode only, since
# the modes' case analysis would pile up in one session

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DUC_ODB)

if {[info exists ::env(DUC_MODE)]} {
    set ::clock_tree_built 1
    set ::env(DUC_SDC_MODE) $::env(DUC_MODE)
    read_sdc $::env(DUC_SDC_FILE)
    write_sdc -no_timestamp $::env(DUC_OUT)
    exit 0
}

write_abstract_lef -bloat_occupied_layers $::env(DUC_LEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DUC_SPEF)
