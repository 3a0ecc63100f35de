// =============================================================================
// cfg_sync.sv    Configuration commit and status between clock domains
// =============================================================================

module cfg_sync (
    // Ring side
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // Pixel side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Ring registers
    input  logic [11:0] ring_frame_lines,
    input  logic [11:0] ring_rear_min,
    input  logic [11:0] ring_rear_max,
    input  logic [11:0] ring_blur_k0,
    input  logic [11:0] ring_blur_k1,
    input  logic [11:0] ring_blur_k2,
    input  logic        ring_commit,
    input  logic        ring_clear_status,
    output logic [7:0]  ring_status,

    // Working configuration
    input  logic        frame_start,
    output logic [11:0] frame_lines,
    output logic [11:0] rear_min,
    output logic [11:0] rear_max,
    output logic [11:0] blur_k0,
    output logic [11:0] blur_k1,
    output logic [11:0] blur_k2,

    // Status events
    input  logic        event_packet_error,
    input  logic        event_coef_missing,
    input  logic        event_coef_stale,
    input  logic        event_rear_format,
    input  logic        event_front_format,
    input  logic        event_blur_overrun
);

    localparam logic [71:0] RESET_CONFIG = {12'd0, 12'd1024, 12'd2048, 12'd4095, 12'd0, 12'd2160};

    // =========================================================================
    // Ring side: transfer control
    // =========================================================================

    logic launch_q;
    logic request_q;
    logic acknowledge_q;
    logic pending_commit_q;
    logic pending_clear_q;
    logic acknowledge_sync;
    logic transfer_active;
    logic want_commit;
    logic want_clear;
    logic transfer_start;

    assign transfer_active = launch_q | request_q | acknowledge_sync;
    assign want_commit     = ring_commit | pending_commit_q;
    assign want_clear      = ring_clear_status | pending_clear_q;
    assign transfer_start  = ~transfer_active & (want_commit | want_clear);

    // The request rises one cycle after the holding copy is taken and falls
    // once the acknowledge is seen. A new copy waits for the acknowledge to
    // fall, so the pixel side never samples a changing copy.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            launch_q         <= 1'b0;
            request_q        <= 1'b0;
            pending_commit_q <= 1'b0;
            pending_clear_q  <= 1'b0;
        end else begin
            launch_q         <= transfer_start;
            pending_commit_q <= want_commit & ~transfer_start;
            pending_clear_q  <= want_clear & ~transfer_start;
            if (launch_q) begin
                request_q <= 1'b1;
            end else if (acknowledge_sync) begin
                request_q <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Ring side: holding copy
    // =========================================================================

    // The holding copy has no reset, so that a ring reset during a transfer
    // leaves intact the copy that the pixel side may be taking
    logic        holding_clk;
    logic [71:0] holding_config;
    logic        holding_commit;
    logic        holding_clear;

    clock_gate u_holding_gate (
        .clk         (ring_clk),
        .enable      (transfer_start),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding_config <= {ring_blur_k2, ring_blur_k1, ring_blur_k0,
                           ring_rear_max, ring_rear_min, ring_frame_lines};
        holding_commit <= want_commit;
        holding_clear  <= want_clear;
    end

    // =========================================================================
    // Ring side: status
    // =========================================================================

    logic [6:0] pixel_status;
    logic [6:0] status_sync;

    sync_2ff #(
        .WIDTH (7)
    ) u_status_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (pixel_status),
        .sync_out (status_sync)
    );

    sync_2ff u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (acknowledge_q),
        .sync_out (acknowledge_sync)
    );

    assign ring_status = {transfer_active | pending_commit_q | pending_clear_q, status_sync};

    // =========================================================================
    // Pixel side: request and acknowledge
    // =========================================================================

    logic request_sync;
    logic take;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request_q),
        .sync_out (request_sync)
    );

    // The holding copy is stable while the synchronized request is high, so
    // it is sampled in the first cycle of the request without a synchronizer
    assign take = request_sync & ~acknowledge_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= request_sync;
        end
    end

    // =========================================================================
    // Pixel side: staging and working registers
    // =========================================================================

    logic        staging_clk;
    logic        working_clk;
    logic [71:0] staging_config;
    logic [71:0] working_config;

    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_config <= RESET_CONFIG;
        end else if (holding_commit) begin
            staging_config <= holding_config;
        end
    end

    clock_gate u_working_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            working_config <= RESET_CONFIG;
        end else begin
            working_config <= staging_config;
        end
    end

    assign frame_lines = working_config[11:0];
    assign rear_min    = working_config[23:12];
    assign rear_max    = working_config[35:24];
    assign blur_k0     = working_config[47:36];
    assign blur_k1     = working_config[59:48];
    assign blur_k2     = working_config[71:60];

    // =========================================================================
    // Pixel side: status bits
    // =========================================================================

    logic [5:0] events;
    logic [5:0] sticky_q;
    logic       cfg_loaded_q;
    logic       status_clear;

    assign events = {event_blur_overrun, event_front_format, event_rear_format,
                     event_coef_stale, event_coef_missing, event_packet_error};

    assign status_clear = take & holding_clear;

    // An event in the cycle of a clear is kept
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_q     <= '0;
            cfg_loaded_q <= 1'b0;
        end else begin
            sticky_q <= (sticky_q & ~{6{status_clear}}) | events;
            if (take && holding_commit) begin
                cfg_loaded_q <= 1'b1;
            end
        end
    end

    assign pixel_status = {cfg_loaded_q, sticky_q};

endmodule
