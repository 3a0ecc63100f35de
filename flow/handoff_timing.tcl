# ==============================================================================
# handoff_timing.tcl    Liberty view of the routed block at one corner
# ==============================================================================

# One corner a session: with several loaded, a view can take another
# corner's clock-to-output. The constraints come without their driving cells,
# which the model would otherwise count into every arc.

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DUC_ODB)

set ::clock_tree_built 1
set ::env(DUC_SDC_MODE) func
read_sdc $::env(DUC_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DUC_SPEF)

write_timing_model -library_name duc_$::env(DUC_CORNER) -cell_name duc $::env(DUC_LIB)
