# ==============================================================================
# rc_5tap.tcl    Wire values and derates of the five-tap derivative
# ==============================================================================

# The derivative's constraints are the late change's, which take their
# derates from the base's constraints by source. rc.tcl reads the derates
# from the text of DUC_SDC_FILE, so it is pointed at the base's file here.
set late_change_sdc $::env(DUC_SDC_FILE)
set ::env(DUC_SDC_FILE) $::env(DUC_ROOT)/constraints/duc.sdc
source $::env(DUC_ROOT)/flow/rc.tcl
set ::env(DUC_SDC_FILE) $late_change_sdc
