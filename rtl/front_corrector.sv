// =============================================================================
// front_corrector.sv    Front RGB gain, ratio and clamp
// =============================================================================

module front_corrector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Stage 1
    input  logic        pixel_valid,
    input  logic        pixel_frame_start,
    input  logic        pixel_line_start,
    input  logic [35:0] pixel_data,
    input  logic [29:0] gain,

    // Stage 12
    input  logic [15:0] ratio,

    // Stage 16
    output logic        front_out_valid,
    output logic        front_out_sof,
    output logic        front_out_sol,
    output logic [35:0] front_out_data
);

    localparam int LAST_STAGE = 16;

    // =========================================================================
    // Flags
    // =========================================================================

    logic [LAST_STAGE:2] valid;
    logic [LAST_STAGE:2] frame_start;
    logic [LAST_STAGE:2] line_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid       <= '0;
            frame_start <= '0;
            line_start  <= '0;
        end else begin
            valid       <= {valid[LAST_STAGE-1:2], pixel_valid};
            frame_start <= {frame_start[LAST_STAGE-1:2], pixel_frame_start};
            line_start  <= {line_start[LAST_STAGE-1:2], pixel_line_start};
        end
    end

    assign front_out_valid = valid[LAST_STAGE];
    assign front_out_sof   = frame_start[LAST_STAGE];
    assign front_out_sol   = line_start[LAST_STAGE];

    // =========================================================================
    // Stages 2 and 3: input times gain
    // =========================================================================

    // The 12 x 10 product is split on the gain into two 12 x 5 halves
    logic              stage_2_clk;
    logic [2:0][16:0]  gain_low_2;
    logic [2:0][16:0]  gain_high_2;

    clock_gate u_stage_2_gate (
        .clk         (clk),
        .enable      (pixel_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_low_2  <= '0;
            gain_high_2 <= '0;
        end else begin
            for (int ch = 0; ch < 3; ch++) begin
                gain_low_2[ch]  <= 17'(pixel_data[12*ch +: 12]) * 17'(gain[10*ch +: 5]);
                gain_high_2[ch] <= 17'(pixel_data[12*ch +: 12]) * 17'(gain[10*ch + 5 +: 5]);
            end
        end
    end

    // Stages 3 to 12 carry the 22-bit products of the three channels
    logic [LAST_STAGE:3]    stage_clk;
    logic [12:3][2:0][21:0] gained;

    for (genvar stage = 3; stage <= LAST_STAGE; stage++) begin : g_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (valid[stage - 1]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    logic [2:0][21:0] gained_3;

    always_ff @(posedge stage_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            gained_3 <= '0;
        end else begin
            for (int ch = 0; ch < 3; ch++) begin
                gained_3[ch] <= 22'(gain_low_2[ch]) + {gain_high_2[ch], 5'd0};
            end
        end
    end

    assign gained[3] = gained_3;

    for (genvar stage = 4; stage <= 12; stage++) begin : g_delay
        logic [2:0][21:0] data;

        always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= gained[stage - 1];
            end
        end

        assign gained[stage] = data;
    end

    // =========================================================================
    // Stages 13 and 14: times ratio
    // =========================================================================

    // The 22 x 16 product is split on the ratio into two 22 x 8 halves
    logic [2:0][29:0] ratio_low_13;
    logic [2:0][29:0] ratio_high_13;

    always_ff @(posedge stage_clk[13] or negedge rst_n) begin
        if (!rst_n) begin
            ratio_low_13  <= '0;
            ratio_high_13 <= '0;
        end else begin
            for (int ch = 0; ch < 3; ch++) begin
                ratio_low_13[ch]  <= 30'(gained[12][ch]) * 30'(ratio[7:0]);
                ratio_high_13[ch] <= 30'(gained[12][ch]) * 30'(ratio[15:8]);
            end
        end
    end

    // Bits below 22 cannot reach the rounded result, so they are not kept
    logic [2:0][37:0] full_product;
    logic [2:0][15:0] product_14;

    always_comb begin
        for (int ch = 0; ch < 3; ch++) begin
            full_product[ch] = 38'(ratio_low_13[ch]) + {ratio_high_13[ch], 8'd0};
        end
    end

    always_ff @(posedge stage_clk[14] or negedge rst_n) begin
        if (!rst_n) begin
            product_14 <= '0;
        end else begin
            for (int ch = 0; ch < 3; ch++) begin
                product_14[ch] <= full_product[ch][37:22];
            end
        end
    end

    // =========================================================================
    // Stage 15: round and clamp
    // =========================================================================

    logic [2:0][16:0] rounded;
    logic [2:0][11:0] clamped_15;

    always_comb begin
        for (int ch = 0; ch < 3; ch++) begin
            rounded[ch] = 17'(product_14[ch]) + 17'd1;
        end
    end

    always_ff @(posedge stage_clk[15] or negedge rst_n) begin
        if (!rst_n) begin
            clamped_15 <= '0;
        end else begin
            for (int ch = 0; ch < 3; ch++) begin
                clamped_15[ch] <= (rounded[ch][16:13] != 4'd0) ? 12'hFFF : rounded[ch][12:1];
            end
        end
    end

    // =========================================================================
    // Stage 16: output register
    // =========================================================================

    always_ff @(posedge stage_clk[16] or negedge rst_n) begin
        if (!rst_n) begin
            front_out_data <= '0;
        end else begin
            front_out_data <= clamped_15;
        end
    end

endmodule
