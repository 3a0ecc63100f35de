// =============================================================================
// rear_corrector.sv    Rear gain, offset and clamp
// =============================================================================

module rear_corrector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [11:0] rear_min,
    input  logic [11:0] rear_max,

    input  logic        pixel_valid,
    input  logic        pixel_frame_start,
    input  logic        pixel_line_start,
    input  logic        pixel_line_end,
    input  logic [11:0] pixel_line,
    input  logic [9:0]  pixel_index,
    input  logic [11:0] pixel_data,
    input  logic [9:0]  gain,
    input  logic [9:0]  offset,

    output logic        rear_out_valid,
    output logic        rear_out_sof,
    output logic        rear_out_sol,
    output logic [11:0] rear_out_data,

    output logic        level_valid,
    output logic        level_line_start,
    output logic        level_line_end,
    output logic [11:0] level_line,
    output logic [9:0]  level_pixel,
    output logic [12:0] level_requested,
    output logic [11:0] level_achieved
);

    localparam logic [9:0] FIRST_OWN_PIXEL = 10'd8;
    localparam logic [9:0] LAST_OWN_PIXEL  = 10'd967;

    // =========================================================================
    // Stage 2: partial products
    // =========================================================================

    logic        product_valid;
    logic        product_line_start;
    logic        product_line_end;
    logic [11:0] product_line;
    logic [9:0]  product_pixel;
    logic [9:0]  product_offset;
    logic [16:0] product_low;
    logic [16:0] product_high;
    logic        product_clock;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (pixel_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= pixel_valid;
        end
    end

    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            product_line_start <= 1'b0;
            product_line_end   <= 1'b0;
            product_line       <= '0;
            product_pixel      <= '0;
            product_offset     <= '0;
            product_low        <= '0;
            product_high       <= '0;
        end else begin
            product_line_start <= pixel_line_start;
            product_line_end   <= pixel_line_end;
            product_line       <= pixel_line;
            product_pixel      <= pixel_index;
            product_offset     <= offset;
            product_low        <= pixel_data * gain[4:0];
            product_high       <= pixel_data * gain[9:5];
        end
    end

    // =========================================================================
    // Stage 3: product, rounding and offset
    // =========================================================================

    // The offset is added at weight 2^9 before the shift, which equals adding
    // it after the rounding shift because its low nine bits are zero
    logic signed [23:0] scaled_sum;
    logic               scaled_valid;
    logic               scaled_line_start;
    logic               scaled_line_end;
    logic [11:0]        scaled_line;
    logic [9:0]         scaled_pixel;
    logic signed [14:0] scaled_level;
    logic               scaled_clock;

    assign scaled_sum = $signed({7'd0, product_low})
                      + $signed({2'd0, product_high, 5'd0})
                      + 24'sd256
                      + $signed({{5{product_offset[9]}}, product_offset, 9'd0});

    clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (scaled_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= product_valid;
        end
    end

    always_ff @(posedge scaled_clock or negedge rst_n) begin
        if (!rst_n) begin
            scaled_line_start <= 1'b0;
            scaled_line_end   <= 1'b0;
            scaled_line       <= '0;
            scaled_pixel      <= '0;
            scaled_level      <= '0;
        end else begin
            scaled_line_start <= product_line_start;
            scaled_line_end   <= product_line_end;
            scaled_line       <= product_line;
            scaled_pixel      <= product_pixel;
            scaled_level      <= scaled_sum[23:9];
        end
    end

    // =========================================================================
    // Stage 4: clamps
    // =========================================================================

    // Both limits lie inside 0 to 8191, so they are compared with the level
    // before its own clamp, in parallel with it
    logic [12:0] requested;
    logic [11:0] achieved;
    logic        above_max;
    logic        below_min;
    logic        limits_crossed;
    logic        level_clock;

    assign above_max      = scaled_level > $signed({3'd0, rear_max});
    assign below_min      = scaled_level < $signed({3'd0, rear_min});
    assign limits_crossed = rear_min > rear_max;

    always_comb begin
        if (scaled_level[14]) begin
            requested = 13'd0;
        end else if (scaled_level[13]) begin
            requested = 13'd8191;
        end else begin
            requested = scaled_level[12:0];
        end

        if (above_max | limits_crossed) begin
            achieved = rear_max;
        end else if (below_min) begin
            achieved = rear_min;
        end else begin
            achieved = scaled_level[11:0];
        end
    end

    clock_gate u_level_gate (
        .clk         (clk),
        .enable      (scaled_valid),
        .test_enable (scan_en),
        .gated_clk   (level_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= scaled_valid;
        end
    end

    always_ff @(posedge level_clock or negedge rst_n) begin
        if (!rst_n) begin
            level_line_start <= 1'b0;
            level_line_end   <= 1'b0;
            level_line       <= '0;
            level_pixel      <= '0;
            level_requested  <= '0;
            level_achieved   <= '0;
        end else begin
            level_line_start <= scaled_line_start;
            level_line_end   <= scaled_line_end;
            level_line       <= scaled_line;
            level_pixel      <= scaled_pixel;
            level_requested  <= requested;
            level_achieved   <= achieved;
        end
    end

    // =========================================================================
    // Stage 5: output register
    // =========================================================================

    logic own_pixel;
    logic first_own_pixel;

    assign own_pixel       = (level_pixel >= FIRST_OWN_PIXEL) & (level_pixel <= LAST_OWN_PIXEL);
    assign first_own_pixel = (level_pixel == FIRST_OWN_PIXEL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_out_valid <= 1'b0;
            rear_out_sof   <= 1'b0;
            rear_out_sol   <= 1'b0;
            rear_out_data  <= '0;
        end else begin
            rear_out_valid <= level_valid & own_pixel;
            if (level_valid) begin
                rear_out_sof  <= first_own_pixel & (level_line == 12'd0);
                rear_out_sol  <= first_own_pixel;
                rear_out_data <= level_achieved;
            end
        end
    end

endmodule
