// =============================================================================
// duc.sv    Dual-layer uniformity corrector, top level
// =============================================================================

module duc #(
    parameter int BLUR_TAPS = 3
) (
    // Pixel clock and reset
    input  logic        clk_pix,
    input  logic        pix_rst_n,

    // Rear video in
    input  logic        rear_in_valid,
    input  logic        rear_in_sof,
    input  logic        rear_in_sol,
    input  logic [11:0] rear_in_data,

    // Front video in
    input  logic        front_in_valid,
    input  logic        front_in_sof,
    input  logic        front_in_sol,
    input  logic [35:0] front_in_data,

    // Rear video out
    output logic        rear_out_valid,
    output logic        rear_out_sof,
    output logic        rear_out_sol,
    output logic [11:0] rear_out_data,

    // Front video out
    output logic        front_out_valid,
    output logic        front_out_sof,
    output logic        front_out_sol,
    output logic [35:0] front_out_data,

    // Coefficient stream
    input  logic [31:0] coef_tdata,
    input  logic        coef_tvalid,
    input  logic        coef_tlast,
    output logic        coef_tready,

    // Register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int BLUR_REACH    = (BLUR_TAPS - 1) / 2;
    localparam int BLURRED_ROWS  = (BLUR_TAPS == 3) ? 4 : 3;

    // =========================================================================
    // Resets
    // =========================================================================

    logic pix_rst_sync_n;
    logic ring_rst_sync_n;

    reset_sync u_pix_reset_sync (
        .clk         (clk_pix),
        .test_mode   (test_mode),
        .async_rst_n (pix_rst_n),
        .rst_n       (pix_rst_sync_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .test_mode   (test_mode),
        .async_rst_n (ring_rst_n),
        .rst_n       (ring_rst_sync_n)
    );

    // =========================================================================
    // Video input registers
    // =========================================================================

    logic        rear_valid_q;
    logic        rear_sof_q;
    logic        rear_sol_q;
    logic [11:0] rear_data_q;
    logic        front_valid_q;
    logic        front_sof_q;
    logic        front_sol_q;
    logic [35:0] front_data_q;

    always_ff @(posedge clk_pix or negedge pix_rst_sync_n) begin
        if (!pix_rst_sync_n) begin
            rear_valid_q  <= 1'b0;
            rear_sof_q    <= 1'b0;
            rear_sol_q    <= 1'b0;
            rear_data_q   <= '0;
            front_valid_q <= 1'b0;
            front_sof_q   <= 1'b0;
            front_sol_q   <= 1'b0;
            front_data_q  <= '0;
        end else begin
            rear_valid_q  <= rear_in_valid;
            rear_sof_q    <= rear_in_sof;
            rear_sol_q    <= rear_in_sol;
            rear_data_q   <= rear_in_data;
            front_valid_q <= front_in_valid;
            front_sof_q   <= front_in_sof;
            front_sol_q   <= front_in_sol;
            front_data_q  <= front_in_data;
        end
    end

    // =========================================================================
    // Stream state
    // =========================================================================

    logic        rear_accept;
    logic        rear_frame_start;
    logic        rear_line_start;
    logic        rear_line_end;
    logic [11:0] rear_line;
    logic [9:0]  rear_pixel;
    logic        rear_in_frame;
    logic [11:0] rear_line_current;
    logic        rear_frame_ended;
    logic        front_accept;
    logic        front_frame_start;
    logic        front_line_start;
    logic        front_line_end;
    logic [11:0] front_line;
    logic [9:0]  front_pixel;
    logic        front_in_frame;
    logic [11:0] front_line_current;
    logic        front_frame_ended;

    // =========================================================================
    // Configuration and register ring
    // =========================================================================

    logic [11:0] ring_frame_lines;
    logic [11:0] ring_rear_min;
    logic [11:0] ring_rear_max;
    logic [11:0] ring_blur_k0;
    logic [11:0] ring_blur_k1;
    logic [11:0] ring_blur_k2;
    logic        ring_commit;
    logic        ring_clear_status;
    logic [7:0]  ring_status;

    logic [11:0] cfg_frame_lines;
    logic [11:0] cfg_rear_min;
    logic [11:0] cfg_rear_max;
    logic [11:0] cfg_blur_k0;
    logic [11:0] cfg_blur_k1;
    logic [11:0] cfg_blur_k2;

    logic        event_packet_error;
    logic        event_coef_missing;
    logic        event_coef_stale;
    logic        event_rear_format;
    logic        event_front_format;
    logic        event_blur_overrun;

    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .frame_lines    (ring_frame_lines),
        .rear_min       (ring_rear_min),
        .rear_max       (ring_rear_max),
        .blur_k0        (ring_blur_k0),
        .blur_k1        (ring_blur_k1),
        .blur_k2        (ring_blur_k2),
        .commit         (ring_commit),
        .clear_status   (ring_clear_status),
        .status         (ring_status)
    );

    cfg_sync u_cfg_sync (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_sync_n),
        .clk                 (clk_pix),
        .rst_n               (pix_rst_sync_n),
        .scan_en             (scan_en),
        .ring_frame_lines    (ring_frame_lines),
        .ring_rear_min       (ring_rear_min),
        .ring_rear_max       (ring_rear_max),
        .ring_blur_k0        (ring_blur_k0),
        .ring_blur_k1        (ring_blur_k1),
        .ring_blur_k2        (ring_blur_k2),
        .ring_commit         (ring_commit),
        .ring_clear_status   (ring_clear_status),
        .ring_status         (ring_status),
        .frame_start         (rear_frame_start),
        .frame_lines         (cfg_frame_lines),
        .rear_min            (cfg_rear_min),
        .rear_max            (cfg_rear_max),
        .blur_k0             (cfg_blur_k0),
        .blur_k1             (cfg_blur_k1),
        .blur_k2             (cfg_blur_k2),
        .event_packet_error  (event_packet_error),
        .event_coef_missing  (event_coef_missing),
        .event_coef_stale    (event_coef_stale),
        .event_rear_format   (event_rear_format),
        .event_front_format  (event_front_format),
        .event_blur_overrun  (event_blur_overrun)
    );

    // =========================================================================
    // Line and frame counters
    // =========================================================================

    line_control u_line_control (
        .clk                (clk_pix),
        .rst_n              (pix_rst_sync_n),
        .frame_lines        (cfg_frame_lines),
        .rear_valid         (rear_valid_q),
        .rear_sof           (rear_sof_q),
        .rear_sol           (rear_sol_q),
        .front_valid        (front_valid_q),
        .front_sof          (front_sof_q),
        .front_sol          (front_sol_q),
        .rear_accept        (rear_accept),
        .rear_frame_start   (rear_frame_start),
        .rear_line_start    (rear_line_start),
        .rear_line_end      (rear_line_end),
        .rear_line          (rear_line),
        .rear_pixel         (rear_pixel),
        .rear_in_frame      (rear_in_frame),
        .rear_line_current  (rear_line_current),
        .rear_frame_ended   (rear_frame_ended),
        .front_accept       (front_accept),
        .front_frame_start  (front_frame_start),
        .front_line_start   (front_line_start),
        .front_line_end     (front_line_end),
        .front_line         (front_line),
        .front_pixel        (front_pixel),
        .front_in_frame     (front_in_frame),
        .front_line_current (front_line_current),
        .front_frame_ended  (front_frame_ended),
        .event_rear_format  (event_rear_format),
        .event_front_format (event_front_format)
    );

    // =========================================================================
    // Coefficient buffer and decoder
    // =========================================================================

    logic        coef_write_enable;
    logic        coef_write_bank;
    logic [1:0]  coef_write_sram;
    logic [7:0]  coef_write_address;
    logic [31:0] coef_write_data;
    logic [1:0]  bank_rear_ready;
    logic [23:0] bank_rear_line;
    logic [1:0]  bank_front_ready;
    logic [23:0] bank_front_line;
    logic [9:0]  rear_gain;
    logic [9:0]  rear_offset;
    logic [29:0] front_gain;

    coef_writer u_coef_writer (
        .clk                (clk_pix),
        .rst_n              (pix_rst_sync_n),
        .coef_tdata         (coef_tdata),
        .coef_tvalid        (coef_tvalid),
        .coef_tlast         (coef_tlast),
        .coef_tready        (coef_tready),
        .frame_lines        (cfg_frame_lines),
        .rear_frame_start   (rear_frame_start),
        .rear_in_frame      (rear_in_frame),
        .rear_line_current  (rear_line_current),
        .rear_frame_ended   (rear_frame_ended),
        .rear_line_start    (rear_line_start),
        .rear_line_end      (rear_line_end),
        .rear_line          (rear_line),
        .front_in_frame     (front_in_frame),
        .front_line_current (front_line_current),
        .front_frame_ended  (front_frame_ended),
        .front_line_start   (front_line_start),
        .front_line_end     (front_line_end),
        .front_line         (front_line),
        .write_enable       (coef_write_enable),
        .write_bank         (coef_write_bank),
        .write_sram         (coef_write_sram),
        .write_address      (coef_write_address),
        .write_data         (coef_write_data),
        .bank_rear_ready    (bank_rear_ready),
        .bank_rear_line     (bank_rear_line),
        .bank_front_ready   (bank_front_ready),
        .bank_front_line    (bank_front_line),
        .event_packet_error (event_packet_error),
        .event_coef_stale   (event_coef_stale)
    );

    coef_decoder u_coef_decoder (
        .clk                (clk_pix),
        .rst_n              (pix_rst_sync_n),
        .scan_en            (scan_en),
        .frame_lines        (cfg_frame_lines),
        .write_enable       (coef_write_enable),
        .write_bank         (coef_write_bank),
        .write_sram         (coef_write_sram),
        .write_address      (coef_write_address),
        .write_data         (coef_write_data),
        .bank_rear_ready    (bank_rear_ready),
        .bank_rear_line     (bank_rear_line),
        .bank_front_ready   (bank_front_ready),
        .bank_front_line    (bank_front_line),
        .rear_accept        (rear_accept),
        .rear_line_start    (rear_line_start),
        .rear_line          (rear_line),
        .rear_pixel         (rear_pixel),
        .rear_in_frame      (rear_in_frame),
        .rear_line_current  (rear_line_current),
        .rear_frame_ended   (rear_frame_ended),
        .front_accept       (front_accept),
        .front_line_start   (front_line_start),
        .front_line         (front_line),
        .front_pixel        (front_pixel),
        .front_in_frame     (front_in_frame),
        .front_line_current (front_line_current),
        .front_frame_ended  (front_frame_ended),
        .rear_gain          (rear_gain),
        .rear_offset        (rear_offset),
        .front_gain         (front_gain),
        .event_coef_missing (event_coef_missing)
    );

    // =========================================================================
    // Rear corrector and coarse accumulator
    // =========================================================================

    logic        level_valid;
    logic        level_line_start;
    logic        level_line_end;
    logic [11:0] level_line;
    logic [9:0]  level_pixel;
    logic [12:0] level_requested;
    logic [11:0] level_achieved;

    rear_corrector u_rear_corrector (
        .clk              (clk_pix),
        .rst_n            (pix_rst_sync_n),
        .scan_en          (scan_en),
        .rear_min         (cfg_rear_min),
        .rear_max         (cfg_rear_max),
        .pixel_valid      (rear_accept),
        .pixel_frame_start(rear_frame_start),
        .pixel_line_start (rear_line_start),
        .pixel_line_end   (rear_line_end),
        .pixel_line       (rear_line),
        .pixel_index      (rear_pixel),
        .pixel_data       (rear_data_q),
        .gain             (rear_gain),
        .offset           (rear_offset),
        .rear_out_valid   (rear_out_valid),
        .rear_out_sof     (rear_out_sof),
        .rear_out_sol     (rear_out_sol),
        .rear_out_data    (rear_out_data),
        .level_valid      (level_valid),
        .level_line_start (level_line_start),
        .level_line_end   (level_line_end),
        .level_line       (level_line),
        .level_pixel      (level_pixel),
        .level_requested  (level_requested),
        .level_achieved   (level_achieved)
    );

    logic        coarse_valid;
    logic [7:0]  coarse_column;
    logic [9:0]  coarse_row;
    logic [15:0] coarse_requested;
    logic [15:0] coarse_achieved;

    coarse_accum u_coarse_accum (
        .clk              (clk_pix),
        .rst_n            (pix_rst_sync_n),
        .scan_en          (scan_en),
        .level_valid      (level_valid),
        .level_line_start (level_line_start),
        .level_line_end   (level_line_end),
        .level_line       (level_line),
        .level_pixel      (level_pixel),
        .level_requested  (level_requested),
        .level_achieved   (level_achieved),
        .coarse_valid     (coarse_valid),
        .coarse_column    (coarse_column),
        .coarse_row       (coarse_row),
        .coarse_requested (coarse_requested),
        .coarse_achieved  (coarse_achieved)
    );

    // =========================================================================
    // Blur engine and blurred rows
    // =========================================================================

    logic [BLURRED_ROWS-1:0]       blurred_read_enable;
    logic [BLURRED_ROWS-1:0][7:0]  blurred_read_address;
    logic [BLURRED_ROWS-1:0][31:0] blurred_read_data;

    blur_engine #(
        .BLUR_TAPS (BLUR_TAPS)
    ) u_blur_engine (
        .clk                  (clk_pix),
        .rst_n                (pix_rst_sync_n),
        .scan_en              (scan_en),
        .frame_lines          (cfg_frame_lines),
        .blur_k0              (cfg_blur_k0),
        .blur_k1              (cfg_blur_k1),
        .blur_k2              (cfg_blur_k2),
        .rear_frame_start     (rear_frame_start),
        .coarse_valid         (coarse_valid),
        .coarse_column        (coarse_column),
        .coarse_row           (coarse_row),
        .coarse_requested     (coarse_requested),
        .coarse_achieved      (coarse_achieved),
        .front_line_end       (front_line_end),
        .front_line           (front_line),
        .blurred_read_enable  (blurred_read_enable),
        .blurred_read_address (blurred_read_address),
        .blurred_read_data    (blurred_read_data),
        .event_blur_overrun   (event_blur_overrun)
    );

    // =========================================================================
    // Residual divider and front corrector
    // =========================================================================

    logic [15:0] ratio;

    residual_divider #(
        .BLUR_TAPS (BLUR_TAPS)
    ) u_residual_divider (
        .clk                  (clk_pix),
        .rst_n                (pix_rst_sync_n),
        .scan_en              (scan_en),
        .frame_lines          (cfg_frame_lines),
        .rear_frame_start     (rear_frame_start),
        .front_accept         (front_accept),
        .front_line_start     (front_line_start),
        .front_line_end       (front_line_end),
        .front_line           (front_line),
        .front_pixel          (front_pixel),
        .front_in_frame       (front_in_frame),
        .front_line_current   (front_line_current),
        .front_frame_ended    (front_frame_ended),
        .blurred_read_enable  (blurred_read_enable),
        .blurred_read_address (blurred_read_address),
        .blurred_read_data    (blurred_read_data),
        .ratio                (ratio)
    );

    front_corrector u_front_corrector (
        .clk               (clk_pix),
        .rst_n             (pix_rst_sync_n),
        .scan_en           (scan_en),
        .pixel_valid       (front_accept),
        .pixel_frame_start (front_frame_start),
        .pixel_line_start  (front_line_start),
        .pixel_data        (front_data_q),
        .gain              (front_gain),
        .ratio             (ratio),
        .front_out_valid   (front_out_valid),
        .front_out_sof     (front_out_sof),
        .front_out_sol     (front_out_sol),
        .front_out_data    (front_out_data)
    );

    // =========================================================================
    // Scan
    // =========================================================================

    // Chains are stitched in layout and drive these pins there
    assign scan_out = '0;

endmodule
