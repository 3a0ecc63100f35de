# ==============================================================================
# cts_setup_148.tcl    Clock setup of the grade before the tree
# ==============================================================================

source [file join [file dirname [info script]] cts_setup.tcl]

if {$::env(DUC_POWER_RECOVERY) eq "1"} {
    source [file join [file dirname [info script]] gate_clones_148.tcl]

    # A slower aim at the leaves gives a tree of fewer and smaller cells.
    # The base's 150 ps left the clock pins near 73 ps at the typical corner,
    # against the 150 ps that sign-off allows there.
    set_max_transition $::env(CLOCK_SLEW_AIM) -clock_path [all_clocks]
}
