# ==============================================================================
# rc.tcl    Wire values and the constraints' derates for each stage
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The flow hands its constraints from stage to stage as written by write_sdc,
# which leaves out set_timing_derate, so the derates of the constraints are
# applied again here after each stage has read its copy
set constraints [open $::env(DUC_SDC_FILE)]
set derates 0
foreach line [split [read $constraints] \n] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
        incr derates
    }
}
close $constraints
if {$derates != 4} {
    error "rc.tcl: found $derates derates in $::env(DUC_SDC_FILE), 4 expected"
}
