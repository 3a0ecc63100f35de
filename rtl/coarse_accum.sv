// =============================================================================
// coarse_accum.sv    4x4 coarse sums of both rear levels
// =============================================================================

module coarse_accum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        level_valid,
    input  logic        level_line_start,
    input  logic        level_line_end,
    input  logic [11:0] level_line,
    input  logic [9:0]  level_pixel,
    input  logic [12:0] level_requested,
    input  logic [11:0] level_achieved,

    output logic        coarse_valid,
    output logic [7:0]  coarse_column,
    output logic [9:0]  coarse_row,
    output logic [15:0] coarse_requested,
    output logic [15:0] coarse_achieved
);

    // =========================================================================
    // Column sums
    // =========================================================================

    logic [14:0] running_requested;
    logic [13:0] running_achieved;
    logic [14:0] column_requested;
    logic [13:0] column_achieved;
    logic        column_first_pixel;
    logic        column_done;
    logic        running_clock;

    assign column_first_pixel = (level_pixel[1:0] == 2'd0);
    assign column_done        = level_valid & (level_pixel[1:0] == 2'd3);
    assign column_requested   = running_requested + 15'(level_requested);
    assign column_achieved    = running_achieved + 14'(level_achieved);

    clock_gate u_running_gate (
        .clk         (clk),
        .enable      (level_valid),
        .test_enable (scan_en),
        .gated_clk   (running_clock)
    );

    always_ff @(posedge running_clock or negedge rst_n) begin
        if (!rst_n) begin
            running_requested <= '0;
            running_achieved  <= '0;
        end else if (column_first_pixel) begin
            running_requested <= 15'(level_requested);
            running_achieved  <= 14'(level_achieved);
        end else begin
            running_requested <= column_requested;
            running_achieved  <= column_achieved;
        end
    end

    // =========================================================================
    // Halved line sums
    // =========================================================================

    // Columns complete at least four cycles apart, so one register holds a
    // column's line sums through its read-modify-write
    logic [13:0] line_requested;
    logic [12:0] line_achieved;
    logic        line_first;
    logic        line_last;
    logic [9:0]  line_row;
    logic        line_clock;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (column_done),
        .test_enable (scan_en),
        .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            line_requested <= '0;
            line_achieved  <= '0;
            line_first     <= 1'b0;
            line_last      <= 1'b0;
            line_row       <= '0;
        end else begin
            line_requested <= column_requested[14:1];
            line_achieved  <= column_achieved[13:1];
            line_first     <= (level_line[1:0] == 2'd0);
            line_last      <= (level_line[1:0] == 2'd3);
            line_row       <= level_line[11:2];
        end
    end

    // =========================================================================
    // Accumulator read-modify-write
    // =========================================================================

    // Read issued one cycle after the column completes, data captured two
    // cycles later, sum written back in the fourth cycle. The first line of a
    // coarse row skips the read, and the last one emits instead of writing.
    logic        read_issued;
    logic        read_pending;
    logic        sum_pending;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [31:0] memory_write_data;
    logic [31:0] memory_read_data;
    logic [31:0] partial;
    logic [15:0] total_requested;
    logic [15:0] total_achieved;
    logic        capture_clock;
    logic        write_clock;
    logic        write_back;
    logic        emit;

    assign total_requested = (line_first ? 16'd0 : partial[31:16]) + 16'(line_requested);
    assign total_achieved  = (line_first ? 16'd0 : partial[15:0]) + 16'(line_achieved);
    assign write_back      = sum_pending & ~line_last;
    assign emit            = sum_pending & line_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued    <= 1'b0;
            read_pending   <= 1'b0;
            sum_pending    <= 1'b0;
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= '0;
        end else begin
            read_issued  <= column_done;
            read_pending <= read_issued;
            sum_pending  <= read_pending;

            if (column_done) begin
                memory_enable  <= (level_line[1:0] != 2'd0);
                memory_write   <= 1'b0;
                memory_address <= level_pixel[9:2];
            end else if (write_back) begin
                memory_enable  <= 1'b1;
                memory_write   <= 1'b1;
            end else begin
                memory_enable  <= 1'b0;
            end
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            partial <= '0;
        end else begin
            partial <= memory_read_data;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_back),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
            memory_write_data <= '0;
        end else begin
            memory_write_data <= {total_requested, total_achieved};
        end
    end

    sram_256x32 u_accumulator (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

    // =========================================================================
    // Coarse output
    // =========================================================================

    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_valid <= 1'b0;
        end else begin
            coarse_valid <= emit;
        end
    end

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            coarse_column    <= '0;
            coarse_row       <= '0;
            coarse_requested <= '0;
            coarse_achieved  <= '0;
        end else begin
            coarse_column    <= memory_address;
            coarse_row       <= line_row;
            coarse_requested <= total_requested;
            coarse_achieved  <= total_achieved;
        end
    end

    // =========================================================================
    // Checks
    // =========================================================================

    // The request registers carry one access at a time
    request_overlap : assert property (
        @(posedge clk) disable iff (!rst_n) !(column_done && write_back)
    );

endmodule
