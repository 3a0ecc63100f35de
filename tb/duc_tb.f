// =============================================================================
// duc_tb.f    Simulator file list of the testbench
// =============================================================================

+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/ring_node.sv
rtl/cfg_sync.sv
rtl/line_control.sv
rtl/coef_writer.sv
rtl/coef_decoder.sv
rtl/rear_corrector.sv
rtl/coarse_accum.sv
rtl/blur_engine.sv
rtl/residual_divider.sv
rtl/front_corrector.sv
rtl/duc.sv
tb/duc_model.sv
tb/duc_tb.sv
