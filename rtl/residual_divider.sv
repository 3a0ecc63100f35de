// =============================================================================
// residual_divider.sv    Blurred-level upsampling and level ratio
// =============================================================================

module residual_divider #(
    parameter  int BLUR_TAPS    = 5,
    localparam int BLURRED_ROWS = (BLUR_TAPS == 3) ? 4 : 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic [11:0]                   frame_lines,

    // Stream events, stage 1
    input  logic                          rear_frame_start,
    input  logic                          front_accept,
    input  logic                          front_line_start,
    input  logic                          front_line_end,
    input  logic [11:0]                   front_line,
    input  logic [9:0]                    front_pixel,
    input  logic                          front_in_frame,
    input  logic [11:0]                   front_line_current,
    input  logic                          front_frame_ended,

    // Blurred-row SRAM reads
    output logic [BLURRED_ROWS-1:0]       blurred_read_enable,
    output logic [BLURRED_ROWS-1:0][7:0]  blurred_read_address,
    input  logic [BLURRED_ROWS-1:0][31:0] blurred_read_data,

    // Stage 12
    output logic [15:0]                   ratio
);

    // =========================================================================
    // Line tracking
    // =========================================================================

    logic        in_line;
    logic        last_line_started;
    logic [11:0] next_line;
    logic [11:0] target_line;

    // The frame's last line is recognised when it starts, so that a new
    // FRAME_LINES taken during vertical blanking cannot change the next line.
    // A rear frame start comes only after the front frame has ended, so it
    // also ends a front line that was left short.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line           <= 1'b0;
            last_line_started <= 1'b0;
        end else if (front_line_start) begin
            in_line           <= 1'b1;
            last_line_started <= (front_line == frame_lines - 12'd1);
        end else if (rear_frame_start || front_line_end) begin
            in_line           <= 1'b0;
        end
    end

    // Next line, line 0 also after a frame that stopped early
    assign next_line = (!front_in_frame || last_line_started || front_frame_ended) ? 12'd0
                                                                                  : front_line_current + 12'd1;

    // Rows are served for the current line, and between lines for the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_line <= '0;
        end else begin
            target_line <= in_line ? front_line_current : next_line;
        end
    end

    // =========================================================================
    // Rows and weights of the target line
    // =========================================================================

    logic [9:0] coarse_row;
    logic [9:0] last_row;
    logic [9:0] upper_candidate;
    logic [9:0] lower_candidate;
    logic [9:0] upper_row;
    logic [9:0] lower_row;
    logic [2:0] upper_weight_line;
    logic [2:0] lower_weight_line;

    assign coarse_row = target_line[11:2];
    assign last_row   = frame_lines[11:2] - 10'd1;

    always_comb begin
        if (target_line[1]) begin
            upper_candidate = coarse_row;
            lower_candidate = coarse_row + 10'd1;
        end else begin
            upper_candidate = (coarse_row == 10'd0) ? 10'd0 : coarse_row - 10'd1;
            lower_candidate = coarse_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_row         <= '0;
            lower_row         <= '0;
            upper_weight_line <= 3'd3;
            lower_weight_line <= 3'd5;
        end else begin
            upper_row <= (upper_candidate > last_row) ? last_row : upper_candidate;
            lower_row <= (lower_candidate > last_row) ? last_row : lower_candidate;
            case (target_line[1:0])
                2'd0: begin
                    upper_weight_line <= 3'd3;
                    lower_weight_line <= 3'd5;
                end
                2'd1: begin
                    upper_weight_line <= 3'd1;
                    lower_weight_line <= 3'd7;
                end
                2'd2: begin
                    upper_weight_line <= 3'd7;
                    lower_weight_line <= 3'd1;
                end
                default: begin
                    upper_weight_line <= 3'd5;
                    lower_weight_line <= 3'd3;
                end
            endcase
        end
    end

    // SRAM of each row, one-hot
    logic [BLURRED_ROWS-1:0] upper_select;
    logic [BLURRED_ROWS-1:0] lower_select;
    logic [2:0]              upper_weight;
    logic [2:0]              lower_weight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_select <= BLURRED_ROWS'(1);
            lower_select <= BLURRED_ROWS'(1);
            upper_weight <= 3'd3;
            lower_weight <= 3'd5;
        end else begin
            for (int i = 0; i < BLURRED_ROWS; i++) begin
                upper_select[i] <= (upper_row % 10'(BLURRED_ROWS)) == 10'(i);
                lower_select[i] <= (lower_row % 10'(BLURRED_ROWS)) == 10'(i);
            end
            upper_weight <= upper_weight_line;
            lower_weight <= lower_weight_line;
        end
    end

    // =========================================================================
    // Read requests
    // =========================================================================

    logic       group_start;
    logic       line_read;
    logic       refresh_read;
    logic [1:0] refresh_phase;
    logic [1:0] refresh_column;
    logic [2:0] refresh_slot;

    assign group_start = front_accept && (front_pixel[1:0] == 2'd0);

    // Group g reads column g + 4 for the next group. The last group has
    // nothing left to read.
    assign line_read = group_start && (front_pixel[9:2] < 8'd239);

    // Between lines, columns 1 to 3 of the next line are read in turn, one
    // read every four cycles. Between frames this reads row 0 while the blur
    // engine may be writing it. The write wins, and the next pass of the
    // refresh picks up the new row.
    assign refresh_read = !in_line && !front_line_start && (refresh_phase == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_phase  <= '0;
            refresh_column <= 2'd1;
        end else if (in_line) begin
            refresh_phase  <= '0;
            refresh_column <= 2'd1;
        end else begin
            refresh_phase <= refresh_phase + 2'd1;
            if (refresh_read) begin
                refresh_column <= (refresh_column == 2'd3) ? 2'd1 : refresh_column + 2'd1;
            end
        end
    end

    always_comb begin
        refresh_slot = '0;
        for (int k = 0; k < 3; k++) begin
            refresh_slot[k] = (refresh_column == 2'(k + 1));
        end
    end

    logic [BLURRED_ROWS-1:0] read_enable;
    logic [7:0]              read_column;
    logic [2:0]              read_slot;
    logic [BLURRED_ROWS-1:0] capture_enable;
    logic [2:0]              capture_slot;
    logic [2:0]              load_slot;

    // When both rows are the same, the one SRAM is read once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
            read_column <= '0;
            read_slot   <= '0;
        end else begin
            read_enable <= (line_read || refresh_read) ? (upper_select | lower_select) : '0;
            read_slot   <= refresh_read ? refresh_slot : 3'd0;
            if (line_read) begin
                read_column <= front_pixel[9:2] + 8'd4;
            end else if (refresh_read) begin
                read_column <= {6'd0, refresh_column};
            end
        end
    end

    assign blurred_read_enable = read_enable;

    always_comb begin
        for (int i = 0; i < BLURRED_ROWS; i++) begin
            blurred_read_address[i] = read_column;
        end
    end

    // A refresh still in flight when a line starts is dropped, so that the
    // window changes only by shifting during a line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= '0;
            capture_slot   <= '0;
            load_slot      <= '0;
        end else begin
            capture_enable <= read_enable;
            capture_slot   <= read_slot;
            load_slot      <= in_line ? 3'd0 : capture_slot;
        end
    end

    // =========================================================================
    // Read capture
    // =========================================================================

    logic [BLURRED_ROWS-1:0][31:0] captured;
    logic [31:0]                   upper_captured;
    logic [31:0]                   lower_captured;

    // The SRAM clock-to-output leaves no time for logic before these
    // registers, so row selection follows them
    for (genvar i = 0; i < BLURRED_ROWS; i++) begin : g_capture
        logic        capture_clk;
        logic [31:0] data;

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= blurred_read_data[i];
            end
        end

        assign captured[i] = data;
    end

    always_comb begin
        upper_captured = '0;
        lower_captured = '0;
        for (int i = 0; i < BLURRED_ROWS; i++) begin
            upper_captured = upper_captured | (captured[i] & {32{upper_select[i]}});
            lower_captured = lower_captured | (captured[i] & {32{lower_select[i]}});
        end
    end

    // =========================================================================
    // Stages 2 and 3
    // =========================================================================

    logic       pixel_valid_2;
    logic [1:0] pixel_phase_2;
    logic       window_shift;
    logic       pixel_valid_3;
    logic [1:0] pixel_phase_3;
    logic [2:0] upper_weight_3;
    logic [2:0] lower_weight_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid_2  <= 1'b0;
            pixel_phase_2  <= '0;
            window_shift   <= 1'b0;
            pixel_valid_3  <= 1'b0;
            pixel_phase_3  <= '0;
            upper_weight_3 <= '0;
            lower_weight_3 <= '0;
        end else begin
            pixel_valid_2  <= front_accept;
            pixel_phase_2  <= front_pixel[1:0];
            window_shift   <= group_start && (front_pixel[9:2] != 8'd0);
            pixel_valid_3  <= pixel_valid_2;
            pixel_phase_3  <= pixel_phase_2;
            upper_weight_3 <= upper_weight;
            lower_weight_3 <= lower_weight;
        end
    end

    // =========================================================================
    // Column window
    // =========================================================================

    // Slots 0 to 2 hold columns g + 1 to g + 3 of both rows while the pixels
    // of group g are in stage 3
    logic [2:0][31:0] upper_window;
    logic [2:0][31:0] lower_window;

    for (genvar k = 0; k < 3; k++) begin : g_window
        logic        window_clk;
        logic [31:0] upper_next;
        logic [31:0] lower_next;
        logic [31:0] upper_slot;
        logic [31:0] lower_slot;

        clock_gate u_window_gate (
            .clk         (clk),
            .enable      (window_shift | load_slot[k]),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        if (k < 2) begin : g_inner
            assign upper_next = window_shift ? upper_window[k + 1] : upper_captured;
            assign lower_next = window_shift ? lower_window[k + 1] : lower_captured;
        end else begin : g_newest
            assign upper_next = upper_captured;
            assign lower_next = lower_captured;
        end

        always_ff @(posedge window_clk or negedge rst_n) begin
            if (!rst_n) begin
                upper_slot <= '0;
                lower_slot <= '0;
            end else begin
                upper_slot <= upper_next;
                lower_slot <= lower_next;
            end
        end

        assign upper_window[k] = upper_slot;
        assign lower_window[k] = lower_slot;
    end

    // =========================================================================
    // Stage 4: vertical interpolation
    // =========================================================================

    logic [31:0] upper_left;
    logic [31:0] upper_right;
    logic [31:0] lower_left;
    logic [31:0] lower_right;

    assign upper_left  = pixel_phase_3[1] ? upper_window[1] : upper_window[0];
    assign upper_right = pixel_phase_3[1] ? upper_window[2] : upper_window[1];
    assign lower_left  = pixel_phase_3[1] ? lower_window[1] : lower_window[0];
    assign lower_right = pixel_phase_3[1] ? lower_window[2] : lower_window[1];

    logic        pixel_valid_4;
    logic [1:0]  pixel_phase_4;
    logic        stage_4_clk;
    logic [18:0] left_requested_4;
    logic [18:0] right_requested_4;
    logic [18:0] left_achieved_4;
    logic [18:0] right_achieved_4;

    clock_gate u_stage_4_gate (
        .clk         (clk),
        .enable      (pixel_valid_3),
        .test_enable (scan_en),
        .gated_clk   (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_phase_4     <= '0;
            left_requested_4  <= '0;
            right_requested_4 <= '0;
            left_achieved_4   <= '0;
            right_achieved_4  <= '0;
        end else begin
            pixel_phase_4     <= pixel_phase_3;
            left_requested_4  <= 19'(upper_weight_3) * 19'(upper_left[31:16])
                               + 19'(lower_weight_3) * 19'(lower_left[31:16]);
            right_requested_4 <= 19'(upper_weight_3) * 19'(upper_right[31:16])
                               + 19'(lower_weight_3) * 19'(lower_right[31:16]);
            left_achieved_4   <= 19'(upper_weight_3) * 19'(upper_left[15:0])
                               + 19'(lower_weight_3) * 19'(lower_left[15:0]);
            right_achieved_4  <= 19'(upper_weight_3) * 19'(upper_right[15:0])
                               + 19'(lower_weight_3) * 19'(lower_right[15:0]);
        end
    end

    // =========================================================================
    // Stage 5: horizontal interpolation
    // =========================================================================

    logic [2:0] left_weight;
    logic [2:0] right_weight;

    always_comb begin
        case (pixel_phase_4)
            2'd0: begin
                left_weight  = 3'd3;
                right_weight = 3'd5;
            end
            2'd1: begin
                left_weight  = 3'd1;
                right_weight = 3'd7;
            end
            2'd2: begin
                left_weight  = 3'd7;
                right_weight = 3'd1;
            end
            default: begin
                left_weight  = 3'd5;
                right_weight = 3'd3;
            end
        endcase
    end

    logic [21:0] requested_sum;
    logic [21:0] achieved_sum;

    assign requested_sum = 22'(left_weight) * 22'(left_requested_4)
                         + 22'(right_weight) * 22'(right_requested_4)
                         + 22'd32;
    assign achieved_sum  = 22'(left_weight) * 22'(left_achieved_4)
                         + 22'(right_weight) * 22'(right_achieved_4)
                         + 22'd32;

    logic        pixel_valid_5;
    logic        stage_5_clk;
    logic [15:0] requested_5;
    logic [15:0] achieved_5;

    clock_gate u_stage_5_gate (
        .clk         (clk),
        .enable      (pixel_valid_4),
        .test_enable (scan_en),
        .gated_clk   (stage_5_clk)
    );

    always_ff @(posedge stage_5_clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_5 <= '0;
            achieved_5  <= '0;
        end else begin
            requested_5 <= requested_sum[21:6];
            achieved_5  <= achieved_sum[21:6];
        end
    end

    // =========================================================================
    // Stage 6: leading-zero count and normalisation
    // =========================================================================

    logic [3:0]  leading_zeros;
    logic [15:0] normalised;
    logic [15:0] shifted_8;
    logic [15:0] shifted_4;
    logic [15:0] shifted_2;

    always_comb begin
        leading_zeros[3] = (achieved_5[15:8] == 8'd0);
        shifted_8        = leading_zeros[3] ? {achieved_5[7:0], 8'd0} : achieved_5;
        leading_zeros[2] = (shifted_8[15:12] == 4'd0);
        shifted_4        = leading_zeros[2] ? {shifted_8[11:0], 4'd0} : shifted_8;
        leading_zeros[1] = (shifted_4[15:14] == 2'd0);
        shifted_2        = leading_zeros[1] ? {shifted_4[13:0], 2'd0} : shifted_4;
        leading_zeros[0] = !shifted_2[15];
        normalised       = leading_zeros[0] ? {shifted_2[14:0], 1'b0} : shifted_2;
    end

    logic        pixel_valid_6;
    logic        stage_6_clk;
    logic [15:0] requested_6;
    logic [5:0]  table_index_6;
    logic [8:0]  fraction_6;
    logic [3:0]  leading_zeros_6;
    logic        achieved_zero_6;
    logic        requested_zero_6;

    clock_gate u_stage_6_gate (
        .clk         (clk),
        .enable      (pixel_valid_5),
        .test_enable (scan_en),
        .gated_clk   (stage_6_clk)
    );

    always_ff @(posedge stage_6_clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_6      <= '0;
            table_index_6    <= '0;
            fraction_6       <= '0;
            leading_zeros_6  <= '0;
            achieved_zero_6  <= 1'b0;
            requested_zero_6 <= 1'b0;
        end else begin
            requested_6      <= requested_5;
            table_index_6    <= normalised[14:9];
            fraction_6       <= normalised[8:0];
            leading_zeros_6  <= leading_zeros;
            achieved_zero_6  <= (achieved_5 == 16'd0);
            requested_zero_6 <= (requested_5 == 16'd0);
        end
    end

    // =========================================================================
    // Stage 7: reciprocal table
    // =========================================================================

    // Entry i holds T[i] = (2^23 + 64 + i) div (2 (64 + i)) and the step
    // T[i] - T[i+1], which is all that T[64] is needed for
    logic [26:0] table_entry;

    always_comb begin
        case (table_index_6)
            6'd0:  table_entry = {17'd65536, 10'd1008};
            6'd1:  table_entry = {17'd64528, 10'd978};
            6'd2:  table_entry = {17'd63550, 10'd948};
            6'd3:  table_entry = {17'd62602, 10'd921};
            6'd4:  table_entry = {17'd61681, 10'd894};
            6'd5:  table_entry = {17'd60787, 10'd868};
            6'd6:  table_entry = {17'd59919, 10'd844};
            6'd7:  table_entry = {17'd59075, 10'd821};
            6'd8:  table_entry = {17'd58254, 10'd798};
            6'd9:  table_entry = {17'd57456, 10'd776};
            6'd10: table_entry = {17'd56680, 10'd756};
            6'd11: table_entry = {17'd55924, 10'd736};
            6'd12: table_entry = {17'd55188, 10'd717};
            6'd13: table_entry = {17'd54471, 10'd698};
            6'd14: table_entry = {17'd53773, 10'd681};
            6'd15: table_entry = {17'd53092, 10'd663};
            6'd16: table_entry = {17'd52429, 10'd647};
            6'd17: table_entry = {17'd51782, 10'd632};
            6'd18: table_entry = {17'd51150, 10'd616};
            6'd19: table_entry = {17'd50534, 10'd602};
            6'd20: table_entry = {17'd49932, 10'd587};
            6'd21: table_entry = {17'd49345, 10'd574};
            6'd22: table_entry = {17'd48771, 10'd561};
            6'd23: table_entry = {17'd48210, 10'd547};
            6'd24: table_entry = {17'd47663, 10'd536};
            6'd25: table_entry = {17'd47127, 10'd524};
            6'd26: table_entry = {17'd46603, 10'd512};
            6'd27: table_entry = {17'd46091, 10'd501};
            6'd28: table_entry = {17'd45590, 10'd490};
            6'd29: table_entry = {17'd45100, 10'd480};
            6'd30: table_entry = {17'd44620, 10'd469};
            6'd31: table_entry = {17'd44151, 10'd460};
            6'd32: table_entry = {17'd43691, 10'd451};
            6'd33: table_entry = {17'd43240, 10'd441};
            6'd34: table_entry = {17'd42799, 10'd432};
            6'd35: table_entry = {17'd42367, 10'd424};
            6'd36: table_entry = {17'd41943, 10'd415};
            6'd37: table_entry = {17'd41528, 10'd407};
            6'd38: table_entry = {17'd41121, 10'd400};
            6'd39: table_entry = {17'd40721, 10'd391};
            6'd40: table_entry = {17'd40330, 10'd384};
            6'd41: table_entry = {17'd39946, 10'd377};
            6'd42: table_entry = {17'd39569, 10'd370};
            6'd43: table_entry = {17'd39199, 10'd363};
            6'd44: table_entry = {17'd38836, 10'd356};
            6'd45: table_entry = {17'd38480, 10'd350};
            6'd46: table_entry = {17'd38130, 10'd343};
            6'd47: table_entry = {17'd37787, 10'd338};
            6'd48: table_entry = {17'd37449, 10'd331};
            6'd49: table_entry = {17'd37118, 10'd326};
            6'd50: table_entry = {17'd36792, 10'd320};
            6'd51: table_entry = {17'd36472, 10'd314};
            6'd52: table_entry = {17'd36158, 10'd309};
            6'd53: table_entry = {17'd35849, 10'd304};
            6'd54: table_entry = {17'd35545, 10'd299};
            6'd55: table_entry = {17'd35246, 10'd293};
            6'd56: table_entry = {17'd34953, 10'd289};
            6'd57: table_entry = {17'd34664, 10'd284};
            6'd58: table_entry = {17'd34380, 10'd280};
            6'd59: table_entry = {17'd34100, 10'd275};
            6'd60: table_entry = {17'd33825, 10'd271};
            6'd61: table_entry = {17'd33554, 10'd266};
            6'd62: table_entry = {17'd33288, 10'd262};
            default: table_entry = {17'd33026, 10'd258};
        endcase
    end

    logic        pixel_valid_7;
    logic        stage_7_clk;
    logic [15:0] requested_7;
    logic [16:0] reciprocal_7;
    logic [9:0]  step_7;
    logic [8:0]  fraction_7;
    logic [3:0]  leading_zeros_7;
    logic        achieved_zero_7;
    logic        requested_zero_7;

    clock_gate u_stage_7_gate (
        .clk         (clk),
        .enable      (pixel_valid_6),
        .test_enable (scan_en),
        .gated_clk   (stage_7_clk)
    );

    always_ff @(posedge stage_7_clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_7      <= '0;
            reciprocal_7     <= '0;
            step_7           <= '0;
            fraction_7       <= '0;
            leading_zeros_7  <= '0;
            achieved_zero_7  <= 1'b0;
            requested_zero_7 <= 1'b0;
        end else begin
            requested_7      <= requested_6;
            reciprocal_7     <= table_entry[26:10];
            step_7           <= table_entry[9:0];
            fraction_7       <= fraction_6;
            leading_zeros_7  <= leading_zeros_6;
            achieved_zero_7  <= achieved_zero_6;
            requested_zero_7 <= requested_zero_6;
        end
    end

    // =========================================================================
    // Stage 8: interpolation step times fraction
    // =========================================================================

    logic [18:0] step_product;

    assign step_product = 19'(step_7) * 19'(fraction_7);

    logic        pixel_valid_8;
    logic        stage_8_clk;
    logic [15:0] requested_8;
    logic [16:0] reciprocal_8;
    logic [9:0]  correction_8;
    logic [3:0]  leading_zeros_8;
    logic        achieved_zero_8;
    logic        requested_zero_8;

    clock_gate u_stage_8_gate (
        .clk         (clk),
        .enable      (pixel_valid_7),
        .test_enable (scan_en),
        .gated_clk   (stage_8_clk)
    );

    always_ff @(posedge stage_8_clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_8      <= '0;
            reciprocal_8     <= '0;
            correction_8     <= '0;
            leading_zeros_8  <= '0;
            achieved_zero_8  <= 1'b0;
            requested_zero_8 <= 1'b0;
        end else begin
            requested_8      <= requested_7;
            reciprocal_8     <= reciprocal_7;
            correction_8     <= step_product[18:9];
            leading_zeros_8  <= leading_zeros_7;
            achieved_zero_8  <= achieved_zero_7;
            requested_zero_8 <= requested_zero_7;
        end
    end

    // =========================================================================
    // Stage 9: interpolated reciprocal
    // =========================================================================

    logic        pixel_valid_9;
    logic        stage_9_clk;
    logic [15:0] requested_9;
    logic [16:0] reciprocal_9;
    logic [3:0]  leading_zeros_9;
    logic        achieved_zero_9;
    logic        requested_zero_9;

    clock_gate u_stage_9_gate (
        .clk         (clk),
        .enable      (pixel_valid_8),
        .test_enable (scan_en),
        .gated_clk   (stage_9_clk)
    );

    always_ff @(posedge stage_9_clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_9      <= '0;
            reciprocal_9     <= '0;
            leading_zeros_9  <= '0;
            achieved_zero_9  <= 1'b0;
            requested_zero_9 <= 1'b0;
        end else begin
            requested_9      <= requested_8;
            reciprocal_9     <= reciprocal_8 - 17'(correction_8);
            leading_zeros_9  <= leading_zeros_8;
            achieved_zero_9  <= achieved_zero_8;
            requested_zero_9 <= requested_zero_8;
        end
    end

    // =========================================================================
    // Stages 10 and 11: requested level times reciprocal
    // =========================================================================

    logic        pixel_valid_10;
    logic        stage_10_clk;
    logic [24:0] partial_low_10;
    logic [23:0] partial_high_10;
    logic [3:0]  leading_zeros_10;
    logic        achieved_zero_10;
    logic        requested_zero_10;

    clock_gate u_stage_10_gate (
        .clk         (clk),
        .enable      (pixel_valid_9),
        .test_enable (scan_en),
        .gated_clk   (stage_10_clk)
    );

    always_ff @(posedge stage_10_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low_10    <= '0;
            partial_high_10   <= '0;
            leading_zeros_10  <= '0;
            achieved_zero_10  <= 1'b0;
            requested_zero_10 <= 1'b0;
        end else begin
            partial_low_10    <= 25'(requested_9) * 25'(reciprocal_9[8:0]);
            partial_high_10   <= 24'(requested_9) * 24'(reciprocal_9[16:9]);
            leading_zeros_10  <= leading_zeros_9;
            achieved_zero_10  <= achieved_zero_9;
            requested_zero_10 <= requested_zero_9;
        end
    end

    // The product stays below 2^32 because the reciprocal is at most 2^16,
    // and its two lowest bits fall below the smallest shift
    logic [32:0] full_product;

    assign full_product = 33'(partial_low_10) + {partial_high_10, 9'd0};

    logic        pixel_valid_11;
    logic        stage_11_clk;
    logic [29:0] product_11;
    logic [3:0]  leading_zeros_11;
    logic        achieved_zero_11;
    logic        requested_zero_11;

    clock_gate u_stage_11_gate (
        .clk         (clk),
        .enable      (pixel_valid_10),
        .test_enable (scan_en),
        .gated_clk   (stage_11_clk)
    );

    always_ff @(posedge stage_11_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_11        <= '0;
            leading_zeros_11  <= '0;
            achieved_zero_11  <= 1'b0;
            requested_zero_11 <= 1'b0;
        end else begin
            product_11        <= full_product[31:2];
            leading_zeros_11  <= leading_zeros_10;
            achieved_zero_11  <= achieved_zero_10;
            requested_zero_11 <= requested_zero_10;
        end
    end

    // =========================================================================
    // Stage 12: shift and saturation
    // =========================================================================

    logic [29:0] scaled;
    logic [15:0] saturated;

    assign scaled    = product_11 >> (4'd15 - leading_zeros_11);
    assign saturated = (scaled[29:16] != 14'd0) ? 16'hFFFF : scaled[15:0];

    logic stage_12_clk;

    clock_gate u_stage_12_gate (
        .clk         (clk),
        .enable      (pixel_valid_11),
        .test_enable (scan_en),
        .gated_clk   (stage_12_clk)
    );

    // A black area, with both levels 0, keeps the front pixel at unity
    always_ff @(posedge stage_12_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio <= '0;
        end else if (achieved_zero_11) begin
            ratio <= requested_zero_11 ? 16'd16384 : 16'hFFFF;
        end else begin
            ratio <= saturated;
        end
    end

    // =========================================================================
    // Valid pipeline
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid_4  <= 1'b0;
            pixel_valid_5  <= 1'b0;
            pixel_valid_6  <= 1'b0;
            pixel_valid_7  <= 1'b0;
            pixel_valid_8  <= 1'b0;
            pixel_valid_9  <= 1'b0;
            pixel_valid_10 <= 1'b0;
            pixel_valid_11 <= 1'b0;
        end else begin
            pixel_valid_4  <= pixel_valid_3;
            pixel_valid_5  <= pixel_valid_4;
            pixel_valid_6  <= pixel_valid_5;
            pixel_valid_7  <= pixel_valid_6;
            pixel_valid_8  <= pixel_valid_7;
            pixel_valid_9  <= pixel_valid_8;
            pixel_valid_10 <= pixel_valid_9;
            pixel_valid_11 <= pixel_valid_10;
        end
    end

endmodule
