# ==============================================================================
# duc_148.sdc    Timing constraints of the 148.5 MHz grade of duc by mode
# ==============================================================================

# The same modes, clocks, derates and exceptions as constraints/duc.sdc, at
# the grade's pixel clock of 6.734 ns (148.5 MHz, a quarter of the 594 MHz
# pixel clock of the standard 3840x2160 60 Hz timing). Every functional port
# budget is a share of its clock's period, as the specification gives it:
#   coef_*                                      55%
#   rear_in_*, front_in_*, rear_out_*, front_out_*  50%
#   every other port                            40% of its own clock
# Each budget is rounded up to the next picosecond, so that none is easier
# than its share.
# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout use the mode
# flow, which is func with scan_en and test_mode left free, so that shift paths
# get hold repair. Synthesis with clock gating reads the mode synth, which is
# flow with test_mode and the reset pins timed as inputs (see Resets).
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(DUC_SDC_MODE)]} {
    set mode $::env(DUC_SDC_MODE)
} else {
    error "duc_148.sdc: no mode given (SIGNOFF_MODE or DUC_SDC_MODE)"
}
if {$mode ni {func shift capture flow synth}} {
    error "duc_148.sdc: unknown mode $mode"
}
set gating_synthesis [expr {$mode eq "synth"}]
if {$gating_synthesis} {
    set mode flow
}

if {$mode in {func flow}} {
    set pix_period  6.734
    set ring_period 40.0
} else {
    set pix_period  50.0
    set ring_period 50.0
}

set setup_uncertainty 0.22
set hold_uncertainty  0.05
set port_driver       sg13g2_buf_4
set port_load         0.020

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_pix  -period $pix_period  [get_ports clk_pix]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Functional mode: scan and the reset bypass are off
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: chains shift, resets come straight from the pins
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Capture mode: one functional clock with test_mode still held
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]
set_load $port_load [all_inputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Pixel clock interfaces
# ------------------------------------------------------------------------------

# A share of a period in ns, rounded up to the next picosecond
proc budget_share {period percent} {
    expr {ceil($period * $percent * 10.0 - 1e-6) / 1000.0}
}

if {$mode in {func flow}} {
    set coef_budget  [budget_share $pix_period 55.0]
    set video_budget [budget_share $pix_period 50.0]
    set pix_budget   [budget_share $pix_period 40.0]
} else {
    set coef_budget  20.0
    set video_budget 20.0
    set pix_budget   20.0
}

set coef_inputs   [get_ports {coef_tdata[*] coef_tvalid coef_tlast}]
set coef_outputs  [get_ports {coef_tready}]
set video_inputs  [get_ports {
    rear_in_valid rear_in_sof rear_in_sol rear_in_data[*]
    front_in_valid front_in_sof front_in_sol front_in_data[*]
}]
set video_outputs [get_ports {
    rear_out_valid rear_out_sof rear_out_sol rear_out_data[*]
    front_out_valid front_out_sof front_out_sol front_out_data[*]
}]
set scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set pix_edge [at_mean_arrival clk_pix]
foreach {budget inputs outputs} [list \
        $coef_budget  $coef_inputs  $coef_outputs \
        $video_budget $video_inputs $video_outputs \
        $pix_budget   $scan_inputs  $scan_outputs] {
    set_input_delay  {*}$pix_edge -max $budget $inputs
    set_input_delay  {*}$pix_edge -min 0.0     $inputs
    set_output_delay {*}$pix_edge -max $budget $outputs
    set_output_delay {*}$pix_edge -min 0.0     $outputs
}

# ------------------------------------------------------------------------------
# Register ring interface
# ------------------------------------------------------------------------------

if {$mode in {func flow}} {
    set ring_budget 16.0
} else {
    set ring_budget 20.0
}

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0          $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0.0          $ring_outputs

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

# Chain 7 holds the ring_clk registers, so its ports get 40% of ring_clk
set ring_scan_budget [expr {$mode in {func flow} ? [budget_share $ring_period 40.0] : $ring_budget}]
set_input_delay  {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0               [get_ports {scan_out[7]}]

set_input_delay {*}$pix_edge -max $pix_budget [get_ports scan_en]
set_input_delay {*}$pix_edge -min 0.0         [get_ports scan_en]

# test_mode is held by case analysis in every sign-off mode and changes only
# between modes. Its paths reach every register's reset through the bypass
# muxes, so the flow bounds them from the pin to one ring_clk period (40 ns)
# instead of the 4.0 ns that a clk_pix input budget would leave.
if {$mode eq "flow" && !$gating_synthesis} {
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
} else {
    set_input_delay {*}$pix_edge -max $pix_budget [get_ports test_mode]
    set_input_delay {*}$pix_edge -min 0.0         [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous at the pins and release through a synchronizer
# (or, under test_mode, act on every register directly), so each gets a bound
# of one period of its own clock from the pin instead of a port budget. Hold
# is not checked, because the pin has no clock to hold against.
#
# Synthesis keeps the enable multiplexer of every register whose clear an
# exception reaches. For clock gating the pins are timed as inputs of zero
# delay instead, which gives them the same bound, and test_mode as in func.
if {$gating_synthesis} {
    set_input_delay 0.0 -clock clk_pix  [get_ports pix_rst_n]
    set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
} else {
    set_max_delay $pix_period -ignore_clock_latency -from [get_ports pix_rst_n]
    set_false_path -hold -from [get_ports pix_rst_n]

    # Same bound for the ring reset, one ring_clk period
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk_pix and ring_clk are asynchronous. Every crossing goes through a
# two-flop synchronizer or a request/acknowledge handshake whose data is held
# for at least two destination cycles, so paths between the domains are
# bounded to one clk_pix period, which keeps the bits of a word together,
# and carry no hold check.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks ring_clk]

# Same bound and reason from the ring domain into the pixel domain
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_pix]
