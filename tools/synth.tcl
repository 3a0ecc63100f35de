# ==============================================================================
# synth.tcl    gatesyn script for duc
# ==============================================================================

lassign $argv netlist_file stages_dir report_dir
if {$report_dir eq ""} {
    error "usage: gatesyn synth.tcl NETLIST STAGES_DIR REPORT_DIR"
}

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Cells first, because the first file sets the time unit
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SLOW_SRAM_LIB)

# The 148.5 MHz grade's power recovery (DUC_POWER_RECOVERY, set by its build
# alone) frees the scan clock gate for gating by synthesis
set power_recovery [expr {[info exists ::env(DUC_POWER_RECOVERY)] && $::env(DUC_POWER_RECOVERY) eq "1"}]

# Scan flops come in by the swap after the floorplan, and latches only
# inside the clock gates
set barred {
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
}
if {$power_recovery} {
    set barred [lsearch -all -inline -not -exact $barred sg13g2_slgcp_1]
}
set_dont_use $barred

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL stays, with its own polarity, so that sign-off's
# register checks and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top duc {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff -read_dir $::env(DUC_ROOT)/constraints $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable the design ties on
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells -hierarchical *.u_bypass]

# Clock gates on the load enables of free-running registers, but for the
# registers listed in DUC_UNGATED, whose gates would cost power at the
# product's duty
if {$power_recovery} {
    set ungated {}
    if {[info exists ::env(DUC_UNGATED)] && $::env(DUC_UNGATED) ne ""} {
        set list [open $::env(DUC_UNGATED)]
        foreach line [split [read $list] \n] {
            set line [string trim [regsub {#.*} $line {}]]
            if {$line ne ""} {
                lappend ungated $line
            }
        }
        close $list
    }
    if {[llength $ungated]} {
        set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2 -not_behind_gates -except $ungated
    } else {
        set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2 -not_behind_gates
    }
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $stages_dir $report_dir
synthesize -stages $stages_dir
if {$power_recovery} {
    write_hints $stages_dir
}

report_results                  > $report_dir/results.rpt
report_cell_usage               > $report_dir/cell_usage.rpt
report_design_area              > $report_dir/area.rpt
report_checks -path_count 20    > $report_dir/checks.rpt
report_memories                 > $report_dir/memories.rpt
report_self_check               > $report_dir/self_check.rpt

write_netlist $netlist_file
