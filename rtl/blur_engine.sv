// =============================================================================
// blur_engine.sv    Separable blur of the coarse rows
// =============================================================================

module blur_engine #(
    parameter  int BLUR_TAPS    = 5,
    localparam int BLURRED_ROWS = (BLUR_TAPS == 3) ? 4 : 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic [11:0]                   frame_lines,
    input  logic [11:0]                   blur_k0,
    input  logic [11:0]                   blur_k1,
    input  logic [11:0]                   blur_k2,

    input  logic                          rear_frame_start,
    input  logic                          coarse_valid,
    input  logic [7:0]                    coarse_column,
    input  logic [9:0]                    coarse_row,
    input  logic [15:0]                   coarse_requested,
    input  logic [15:0]                   coarse_achieved,

    input  logic                          front_line_end,
    input  logic [11:0]                   front_line,

    input  logic [BLURRED_ROWS-1:0]       blurred_read_enable,
    input  logic [BLURRED_ROWS-1:0][7:0]  blurred_read_address,
    output logic [BLURRED_ROWS-1:0][31:0] blurred_read_data,

    output logic                          event_blur_overrun
);

    localparam int         REACH        = (BLUR_TAPS - 1) / 2;
    localparam int         TAPS         = 2 * REACH + 1;
    localparam int         COARSE_LINES = (BLUR_TAPS == 3) ? 2 : 4;
    localparam int         COARSE_BITS  = (COARSE_LINES == 4) ? 2 : 1;
    localparam logic [7:0] LAST_COLUMN  = 8'd243;
    localparam logic [3:0] DRAIN_CYCLES = 4'd15;

    // =========================================================================
    // Row arithmetic
    // =========================================================================

    // Blurred-row SRAM of row n - back: (n - back) mod 3 at five taps, mod 4
    // at three
    function automatic logic [1:0] blurred_slot(input logic [9:0] row, input int back);
        logic [4:0] weight;
        if (BLURRED_ROWS == 4) begin
            return row[1:0] - 2'(back);
        end
        weight = 5'(3 - back % 3);
        for (int i = 0; i < 10; i++) begin
            weight = weight + ((i % 2 == 0) ? {4'd0, row[i]} : {3'd0, row[i], 1'b0});
        end
        return 2'(weight % 5'd3);
    endfunction

    // Coarse-line SRAM of row n - back, clamped at row 0
    function automatic logic [COARSE_BITS-1:0] coarse_slot(input logic [9:0] row, input int back);
        if (row < 10'(back)) begin
            return '0;
        end
        return COARSE_BITS'(row[1:0] - 2'(back));
    endfunction

    // Coarse-line SRAM of a tap of bottom row last - distance, clamped at last
    function automatic logic [COARSE_BITS-1:0] bottom_tap_slot(
        input logic [9:0] last,
        input int         distance,
        input int         tap
    );
        int back;
        back = distance + REACH - tap;
        if (back < 0) begin
            back = 0;
        end
        return COARSE_BITS'(last[1:0] - 2'(back));
    endfunction

    // Frame constants, registered because frame_lines only changes in a rear
    // frame start cycle and the bottom rows come a frame later
    logic [9:0] last_row;
    logic [9:0] bottom_row;
    logic [1:0] bottom_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_row    <= '0;
            bottom_row  <= '0;
            bottom_slot <= '0;
        end else begin
            last_row    <= frame_lines[11:2] - 10'd1;
            bottom_row  <= last_row - 10'(REACH - 1);
            bottom_slot <= blurred_slot(last_row, REACH - 1);
        end
    end

    // =========================================================================
    // Column slots
    // =========================================================================

    // A slot serves one coarse column: the coarse-line SRAMs are read at the
    // first edge and the arriving value is written at the second. Live slots
    // follow coarse_valid and deferred ones come every four cycles, so slots
    // never overlap.
    logic       deferred_tick;
    logic [7:0] deferred_column;
    logic       live_compute;
    logic       slot_start;
    logic       slot_compute;
    logic [7:0] slot_column;
    logic       live_row_start;
    logic       frame_bottom;

    assign live_compute   = (coarse_row >= 10'(REACH));
    assign slot_start     = coarse_valid | deferred_tick;
    assign slot_compute   = coarse_valid ? live_compute : 1'b1;
    assign slot_column    = coarse_valid ? coarse_column : deferred_column;
    assign live_row_start = coarse_valid & live_compute & (coarse_column == 8'd0);
    assign frame_bottom   = coarse_valid & (coarse_column == LAST_COLUMN) & (coarse_row == last_row);

    // =========================================================================
    // Coarse-line SRAMs
    // =========================================================================

    logic [COARSE_LINES-1:0]       coarse_enable;
    logic                          coarse_write;
    logic [7:0]                    coarse_address;
    logic [31:0]                   coarse_write_data;
    logic [COARSE_LINES-1:0][31:0] coarse_read_data;
    logic                          store_pending;
    logic [COARSE_BITS-1:0]        store_target;
    logic                          arrival_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_enable  <= '0;
            coarse_write   <= 1'b0;
            coarse_address <= '0;
            store_pending  <= 1'b0;
            store_target   <= '0;
        end else begin
            store_pending <= coarse_valid;
            if (coarse_valid) begin
                store_target <= coarse_row[COARSE_BITS-1:0];
            end

            if (slot_start) begin
                coarse_enable  <= {COARSE_LINES{slot_compute}};
                coarse_write   <= 1'b0;
                coarse_address <= slot_column;
            end else if (store_pending) begin
                for (int i = 0; i < COARSE_LINES; i++) begin
                    coarse_enable[i] <= (store_target == COARSE_BITS'(i));
                end
                coarse_write <= 1'b1;
            end else begin
                coarse_enable <= '0;
            end
        end
    end

    // The arriving value is also the vertical pass's newest tap, and it holds
    // until the next slot because slots are at least four cycles apart
    clock_gate u_arrival_gate (
        .clk         (clk),
        .enable      (coarse_valid),
        .test_enable (scan_en),
        .gated_clk   (arrival_clock)
    );

    always_ff @(posedge arrival_clock or negedge rst_n) begin
        if (!rst_n) begin
            coarse_write_data <= '0;
        end else begin
            coarse_write_data <= {coarse_requested, coarse_achieved};
        end
    end

    sram_256x32 u_coarse_line_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (coarse_enable[0]),
        .write      (coarse_write),
        .address    (coarse_address),
        .write_data (coarse_write_data),
        .read_data  (coarse_read_data[0])
    );

    sram_256x32 u_coarse_line_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (coarse_enable[1]),
        .write      (coarse_write),
        .address    (coarse_address),
        .write_data (coarse_write_data),
        .read_data  (coarse_read_data[1])
    );

    if (COARSE_LINES == 4) begin : g_outer_lines
        sram_256x32 u_coarse_line_2 (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (coarse_enable[2]),
            .write      (coarse_write),
            .address    (coarse_address),
            .write_data (coarse_write_data),
            .read_data  (coarse_read_data[2])
        );

        sram_256x32 u_coarse_line_3 (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (coarse_enable[3]),
            .write      (coarse_write),
            .address    (coarse_address),
            .write_data (coarse_write_data),
            .read_data  (coarse_read_data[3])
        );
    end

    // =========================================================================
    // Read capture
    // =========================================================================

    logic                          slot_valid;
    logic                          slot_first;
    logic                          slot_last;
    logic                          read_valid;
    logic                          read_first;
    logic                          read_last;
    logic                          capture_valid;
    logic                          capture_first;
    logic                          capture_last;
    logic [COARSE_LINES-1:0][31:0] capture;
    logic                          capture_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid    <= 1'b0;
            slot_first    <= 1'b0;
            slot_last     <= 1'b0;
            read_valid    <= 1'b0;
            read_first    <= 1'b0;
            read_last     <= 1'b0;
            capture_valid <= 1'b0;
            capture_first <= 1'b0;
            capture_last  <= 1'b0;
        end else begin
            slot_valid    <= slot_start & slot_compute;
            slot_first    <= (slot_column == 8'd0);
            slot_last     <= (slot_column == LAST_COLUMN);
            read_valid    <= slot_valid;
            read_first    <= slot_first;
            read_last     <= slot_last;
            capture_valid <= read_valid;
            capture_first <= read_first;
            capture_last  <= read_last;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            capture <= '0;
        end else begin
            capture <= coarse_read_data;
        end
    end

    // =========================================================================
    // Kernel passes
    // =========================================================================

    // Pass 0 is vertical and takes its taps from the captured rows, pass 1 is
    // horizontal and takes them from the window of vertical results. Each
    // pass runs pre-add, split multiply and sum stages on both levels (lane 0
    // achieved, lane 1 requested).
    logic [TAPS-1:0][2:0]       tap_select;
    logic [TAPS-1:0][31:0]      window;
    logic                       window_emit;
    logic [1:0][TAPS-1:0][31:0] pass_tap;
    logic [1:0]                 pass_start;
    logic [1:0]                 presum_valid;
    logic [1:0]                 product_valid;
    logic [1:0]                 sum_valid;
    logic [1:0][31:0]           pass_result;
    logic [1:0]                 presum_clock;
    logic [1:0]                 product_clock;
    logic [1:0]                 sum_clock;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_vertical_tap
        assign pass_tap[0][tap] = tap_select[tap][2]
                                ? coarse_write_data
                                : capture[tap_select[tap][COARSE_BITS-1:0]];
        assign pass_tap[1][tap] = window[tap];
    end

    assign pass_start[0] = capture_valid;
    assign pass_start[1] = window_emit;

    for (genvar pass = 0; pass < 2; pass++) begin : g_pass

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                presum_valid[pass]  <= 1'b0;
                product_valid[pass] <= 1'b0;
                sum_valid[pass]     <= 1'b0;
            end else begin
                presum_valid[pass]  <= pass_start[pass];
                product_valid[pass] <= presum_valid[pass];
                sum_valid[pass]     <= product_valid[pass];
            end
        end

        clock_gate u_presum_gate (
            .clk         (clk),
            .enable      (pass_start[pass]),
            .test_enable (scan_en),
            .gated_clk   (presum_clock[pass])
        );

        clock_gate u_product_gate (
            .clk         (clk),
            .enable      (presum_valid[pass]),
            .test_enable (scan_en),
            .gated_clk   (product_clock[pass])
        );

        clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (product_valid[pass]),
            .test_enable (scan_en),
            .gated_clk   (sum_clock[pass])
        );

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            logic [15:0] centre;
            logic [16:0] near_pair;
            logic [21:0] centre_low;
            logic [21:0] centre_high;
            logic [22:0] near_low;
            logic [22:0] near_high;
            logic [30:0] total;
            logic [18:0] sum_total;

            // Pre-add of the symmetric taps
            always_ff @(posedge presum_clock[pass] or negedge rst_n) begin
                if (!rst_n) begin
                    centre    <= '0;
                    near_pair <= '0;
                end else begin
                    centre    <= pass_tap[pass][REACH][16*lane +: 16];
                    near_pair <= 17'(pass_tap[pass][REACH-1][16*lane +: 16])
                               + 17'(pass_tap[pass][REACH+1][16*lane +: 16]);
                end
            end

            // Products split at coefficient bit 6
            always_ff @(posedge product_clock[pass] or negedge rst_n) begin
                if (!rst_n) begin
                    centre_low  <= '0;
                    centre_high <= '0;
                    near_low    <= '0;
                    near_high   <= '0;
                end else begin
                    centre_low  <= centre * blur_k0[5:0];
                    centre_high <= centre * blur_k0[11:6];
                    near_low    <= near_pair * blur_k1[5:0];
                    near_high   <= near_pair * blur_k1[11:6];
                end
            end

            if (REACH == 2) begin : g_far
                logic [16:0] far_pair;
                logic [22:0] far_low;
                logic [22:0] far_high;

                always_ff @(posedge presum_clock[pass] or negedge rst_n) begin
                    if (!rst_n) begin
                        far_pair <= '0;
                    end else begin
                        far_pair <= 17'(pass_tap[pass][0][16*lane +: 16])
                                  + 17'(pass_tap[pass][TAPS-1][16*lane +: 16]);
                    end
                end

                always_ff @(posedge product_clock[pass] or negedge rst_n) begin
                    if (!rst_n) begin
                        far_low  <= '0;
                        far_high <= '0;
                    end else begin
                        far_low  <= far_pair * blur_k2[5:0];
                        far_high <= far_pair * blur_k2[11:6];
                    end
                end

                assign total = 31'(centre_low) + {3'd0, centre_high, 6'd0}
                             + 31'(near_low)   + {2'd0, near_high, 6'd0}
                             + 31'(far_low)    + {2'd0, far_high, 6'd0}
                             + 31'd2048;
            end else begin : g_near_only
                assign total = 31'(centre_low) + {3'd0, centre_high, 6'd0}
                             + 31'(near_low)   + {2'd0, near_high, 6'd0}
                             + 31'd2048;
            end

            // Sum with rounding, kept to 19 bits after the shift
            always_ff @(posedge sum_clock[pass] or negedge rst_n) begin
                if (!rst_n) begin
                    sum_total <= '0;
                end else begin
                    sum_total <= total[30:12];
                end
            end

            // Saturation at 65535
            assign pass_result[pass][16*lane +: 16] = (sum_total[18:16] != 3'd0) ? 16'hFFFF : sum_total[15:0];
        end
    end

    // Column flags of the vertical pass
    logic presum_first;
    logic presum_last;
    logic product_first;
    logic product_last;
    logic sum_first;
    logic sum_last;

    always_ff @(posedge presum_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            presum_first <= 1'b0;
            presum_last  <= 1'b0;
        end else begin
            presum_first <= capture_first;
            presum_last  <= capture_last;
        end
    end

    always_ff @(posedge product_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            product_first <= 1'b0;
            product_last  <= 1'b0;
        end else begin
            product_first <= presum_first;
            product_last  <= presum_last;
        end
    end

    always_ff @(posedge sum_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
        end else begin
            sum_first <= product_first;
            sum_last  <= product_last;
        end
    end

    // =========================================================================
    // Horizontal window
    // =========================================================================

    // At five taps the row's last vertical result is shifted in twice, the
    // second time by the flush cycle that follows it, to repeat column 243
    logic        flush_pending;
    logic        window_shift;
    logic [31:0] window_input;
    logic        window_shifted;
    logic [7:0]  window_column;
    logic [7:0]  presum_column;
    logic [7:0]  product_column;
    logic [7:0]  sum_column;
    logic        window_clock;

    assign window_shift = sum_valid[0] | flush_pending;
    assign window_input = flush_pending ? window[TAPS-1] : pass_result[0];
    assign window_emit  = window_shifted
                        & (window_column >= 8'(REACH + 1))
                        & (window_column <= LAST_COLUMN - 8'd1 + 8'(REACH));

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_shift),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    // A row's first result also fills the tap left of it, repeating column 0
    always_ff @(posedge window_clock or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else begin
            for (int tap = 0; tap < TAPS - 1; tap++) begin
                window[tap] <= window[tap+1];
            end
            window[TAPS-1] <= window_input;
            if (sum_valid[0] & sum_first) begin
                window[TAPS-2] <= window_input;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending  <= 1'b0;
            window_shifted <= 1'b0;
            window_column  <= '0;
        end else begin
            flush_pending  <= (REACH == 2) & sum_valid[0] & sum_last;
            window_shifted <= window_shift;
            if (sum_valid[0] & sum_first) begin
                window_column <= '0;
            end else if (window_shift) begin
                window_column <= window_column + 8'd1;
            end
        end
    end

    always_ff @(posedge presum_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            presum_column <= '0;
        end else begin
            presum_column <= window_column - 8'(REACH);
        end
    end

    always_ff @(posedge product_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            product_column <= '0;
        end else begin
            product_column <= presum_column;
        end
    end

    always_ff @(posedge sum_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            sum_column <= '0;
        end else begin
            sum_column <= product_column;
        end
    end

    // =========================================================================
    // Row setup, ownership and deferred rows
    // =========================================================================

    logic [1:0]                    row_target;
    logic                          row_write_allowed;
    logic                          live_setup;
    logic [9:0]                    live_row;
    logic [BLURRED_ROWS-1:0]       held;
    logic [BLURRED_ROWS-1:0][11:0] release_line;
    logic                          front_end_seen;
    logic [11:0]                   front_line_seen;
    logic [1:0]                    deferred_count;
    logic [9:0]                    deferred_row;
    logic [1:0]                    deferred_target;
    logic                          deferred_active;
    logic [1:0]                    deferred_phase;
    logic [3:0]                    drain_count;
    logic                          deferred_ready;
    logic                          live_blocked;
    logic [9:0]                    live_row_next;
    logic                          deferred_distance;

    assign live_row_next  = coarse_row - 10'(REACH);
    assign live_blocked   = live_setup & held[row_target];
    assign deferred_tick  = deferred_active & (deferred_phase == 2'd0);
    assign deferred_ready = (deferred_count != 2'd0) & ~deferred_active
                          & (drain_count == 4'd0) & ~held[deferred_target];

    // Front line ends, registered to keep them off the stream state's paths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_end_seen  <= 1'b0;
            front_line_seen <= '0;
        end else begin
            front_end_seen <= front_line_end;
            if (front_line_end) begin
                front_line_seen <= front_line;
            end
        end
    end

    // Tap sources and target of the row in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_select        <= '0;
            row_target        <= '0;
            row_write_allowed <= 1'b0;
            live_setup        <= 1'b0;
            live_row          <= '0;
        end else begin
            live_setup <= live_row_start;
            if (live_row_start) begin
                live_row   <= live_row_next;
                row_target <= blurred_slot(coarse_row, REACH);
                for (int tap = 0; tap < TAPS - 1; tap++) begin
                    tap_select[tap] <= {1'b0, 2'(coarse_slot(coarse_row, TAPS - 1 - tap))};
                end
                tap_select[TAPS-1] <= 3'b100;
            end else if (deferred_ready) begin
                row_target        <= deferred_target;
                row_write_allowed <= 1'b1;
                for (int tap = 0; tap < TAPS; tap++) begin
                    tap_select[tap] <= {1'b0, 2'(bottom_tap_slot(last_row, int'(deferred_distance), tap))};
                end
            end

            if (live_setup) begin
                row_write_allowed <= ~held[row_target];
            end
        end
    end

    // A row is held from its write until front line 4R+5 has ended. Rows that
    // the front frame's end would release (row last) are released by the next
    // rear frame start instead, which comes before any SRAM is written again
    // and also ends the holds of a malformed front frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held               <= '0;
            release_line       <= '0;
            event_blur_overrun <= 1'b0;
        end else begin
            event_blur_overrun <= live_blocked;

            for (int i = 0; i < BLURRED_ROWS; i++) begin
                if (front_end_seen & (front_line_seen >= release_line[i])) begin
                    held[i] <= 1'b0;
                end
            end

            if (live_setup & ~held[row_target]) begin
                held[row_target]         <= 1'b1;
                release_line[row_target] <= {live_row, 2'b01} + 12'd4;
            end else if (deferred_ready) begin
                held[deferred_target]         <= 1'b1;
                release_line[deferred_target] <= {deferred_row, 2'b01} + 12'd4;
            end

            if (rear_frame_start) begin
                held <= '0;
            end
        end
    end

    // Rows last-1 and last (only last at three taps) follow the frame's last
    // coarse row, one column every four cycles, once the pipeline has drained
    // and their SRAM is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_count    <= '0;
            deferred_row      <= '0;
            deferred_target   <= '0;
            deferred_distance <= 1'b0;
            deferred_active   <= 1'b0;
            deferred_phase    <= '0;
            deferred_column   <= '0;
            drain_count       <= '0;
        end else begin
            if (slot_start) begin
                drain_count <= DRAIN_CYCLES;
            end else if (drain_count != 4'd0) begin
                drain_count <= drain_count - 4'd1;
            end

            if (frame_bottom) begin
                deferred_count    <= 2'(REACH);
                deferred_row      <= bottom_row;
                deferred_target   <= bottom_slot;
                deferred_distance <= (REACH == 2);
            end else if (deferred_ready) begin
                deferred_active <= 1'b1;
                deferred_phase  <= '0;
                deferred_column <= '0;
            end else if (deferred_active) begin
                deferred_phase <= deferred_phase + 2'd1;
                if (deferred_tick) begin
                    deferred_column <= deferred_column + 8'd1;
                    if (deferred_column == LAST_COLUMN) begin
                        deferred_active   <= 1'b0;
                        deferred_count    <= deferred_count - 2'd1;
                        deferred_row      <= deferred_row + 10'd1;
                        deferred_target   <= (deferred_target == 2'(BLURRED_ROWS - 1)) ? 2'd0 : deferred_target + 2'd1;
                        deferred_distance <= 1'b0;
                    end
                end
            end

            if (rear_frame_start) begin
                deferred_count  <= '0;
                deferred_active <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Blurred-row SRAMs
    // =========================================================================

    logic [BLURRED_ROWS-1:0] blur_write;
    logic [7:0]              blur_address;
    logic [31:0]             blur_data;
    logic                    result_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blur_write <= '0;
        end else begin
            for (int i = 0; i < BLURRED_ROWS; i++) begin
                blur_write[i] <= sum_valid[1] & row_write_allowed & (row_target == 2'(i));
            end
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (sum_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            blur_address <= '0;
            blur_data    <= '0;
        end else begin
            blur_address <= sum_column;
            blur_data    <= pass_result[1];
        end
    end

    // The divider's read registers reach an SRAM through the write-select mux
    // only. A write wins over a read. Between lines the divider refreshes the
    // next line's first columns, and before a front frame those reads can meet
    // the write of the new row 0. The refresh repeats after the write, so no
    // stale value reaches a pixel.
    logic [BLURRED_ROWS-1:0]      blurred_enable;
    logic [BLURRED_ROWS-1:0][7:0] blurred_address;

    for (genvar i = 0; i < BLURRED_ROWS; i++) begin : g_blurred_port
        assign blurred_enable[i]  = blur_write[i] | blurred_read_enable[i];
        assign blurred_address[i] = blur_write[i] ? blur_address : blurred_read_address[i];
    end

    sram_256x32 u_blurred_row_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (blurred_enable[0]),
        .write      (blur_write[0]),
        .address    (blurred_address[0]),
        .write_data (blur_data),
        .read_data  (blurred_read_data[0])
    );

    sram_256x32 u_blurred_row_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (blurred_enable[1]),
        .write      (blur_write[1]),
        .address    (blurred_address[1]),
        .write_data (blur_data),
        .read_data  (blurred_read_data[1])
    );

    sram_256x32 u_blurred_row_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (blurred_enable[2]),
        .write      (blur_write[2]),
        .address    (blurred_address[2]),
        .write_data (blur_data),
        .read_data  (blurred_read_data[2])
    );

    if (BLURRED_ROWS == 4) begin : g_fourth_row
        sram_256x32 u_blurred_row_3 (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (blurred_enable[3]),
            .write      (blur_write[3]),
            .address    (blurred_address[3]),
            .write_data (blur_data),
            .read_data  (blurred_read_data[3])
        );
    end

    // =========================================================================
    // Checks
    // =========================================================================

    // Slots are at least four cycles apart and never mix live and deferred
    slot_spacing : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(slot_start && ($past(slot_start, 1) || $past(slot_start, 2) || $past(slot_start, 3)))
    );

    slot_source : assert property (
        @(posedge clk) disable iff (!rst_n) !(coarse_valid && deferred_active)
    );

    flush_alone : assert property (
        @(posedge clk) disable iff (!rst_n) !(sum_valid[0] && flush_pending)
    );

endmodule
