# ==============================================================================
# duc_eco.sdc    Constraints of duc after the late change
# ==============================================================================

# The base constraints are read first and keep every clock, mode, exception
# and the budgets of the ports that the change leaves alone. Sign-off reads
# this file from the project root, the layout scripts with DUC_ROOT set.
if {[info exists ::env(DUC_ROOT)]} {
    set duc_root $::env(DUC_ROOT)
} else {
    set duc_root [pwd]
}
source [file join $duc_root constraints duc.sdc]

# ------------------------------------------------------------------------------
# Pixel clock interfaces
# ------------------------------------------------------------------------------

# Shift and capture keep the base's 20 ns budgets, because the change moves
# only the functional budgets of the outside blocks
if {$mode in {func flow}} {
    set coef_budget  4.0
    set video_budget 3.6

    set coef_inputs  [get_ports {coef_tdata[*] coef_tvalid coef_tlast}]
    set coef_outputs [get_ports coef_tready]
    set video_inputs [get_ports {
        rear_in_valid rear_in_sof rear_in_sol rear_in_data[*]
        front_in_valid front_in_sof front_in_sol front_in_data[*]
    }]
    set video_outputs [get_ports {
        rear_out_valid rear_out_sof rear_out_sol rear_out_data[*]
        front_out_valid front_out_sof front_out_sol front_out_data[*]
    }]

    # The revised chip floorplan moves the frame-buffer controller and gives
    # it 4.0 ns (55%) of the period outside the block. The reference edge and
    # the -min of 0 stay those of the base.
    set_input_delay  {*}$pix_edge -max $coef_budget  $coef_inputs
    set_input_delay  {*}$pix_edge -min 0.0           $coef_inputs
    set_output_delay {*}$pix_edge -max $coef_budget  $coef_outputs
    set_output_delay {*}$pix_edge -min 0.0           $coef_outputs

    # The layer-split stage and the output formatter get 3.6 ns (50%) of the
    # period in the revised chip floorplan, so the video ports keep 3.45 ns
    # inside after the setup uncertainty
    set_input_delay  {*}$pix_edge -max $video_budget $video_inputs
    set_input_delay  {*}$pix_edge -min 0.0           $video_inputs
    set_output_delay {*}$pix_edge -max $video_budget $video_outputs
    set_output_delay {*}$pix_edge -min 0.0           $video_outputs
}
