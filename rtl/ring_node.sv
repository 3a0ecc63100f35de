// =============================================================================
// ring_node.sv    Register ring node and register file
// =============================================================================

module ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // Configuration registers
    output logic [11:0] frame_lines,
    output logic [11:0] rear_min,
    output logic [11:0] rear_max,
    output logic [11:0] blur_k0,
    output logic [11:0] blur_k1,
    output logic [11:0] blur_k2,

    // Control and status
    output logic        commit,
    output logic        clear_status,
    input  logic [7:0]  status
);

    // =========================================================================
    // Register map
    // =========================================================================

    localparam logic [7:0]  ADDRESS_ID          = 8'h00;
    localparam logic [7:0]  ADDRESS_CONTROL     = 8'h01;
    localparam logic [7:0]  ADDRESS_STATUS      = 8'h02;
    localparam logic [7:0]  ADDRESS_FRAME_LINES = 8'h03;
    localparam logic [7:0]  ADDRESS_REAR_MIN    = 8'h04;
    localparam logic [7:0]  ADDRESS_REAR_MAX    = 8'h05;
    localparam logic [7:0]  ADDRESS_BLUR_K0     = 8'h06;
    localparam logic [7:0]  ADDRESS_BLUR_K1     = 8'h07;
    localparam logic [7:0]  ADDRESS_BLUR_K2     = 8'h08;

    localparam logic [15:0] BLOCK_ID            = 16'hDC01;

    localparam logic [11:0] RESET_FRAME_LINES   = 12'd2160;
    localparam logic [11:0] RESET_REAR_MIN      = 12'd0;
    localparam logic [11:0] RESET_REAR_MAX      = 12'd4095;
    localparam logic [11:0] RESET_BLUR_K0       = 12'd2048;
    localparam logic [11:0] RESET_BLUR_K1       = 12'd1024;
    localparam logic [11:0] RESET_BLUR_K2       = 12'd0;

    // =========================================================================
    // Input registers
    // =========================================================================

    logic [7:0] in_data_q;
    logic       in_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data_q  <= '0;
            in_valid_q <= 1'b0;
        end else begin
            in_data_q  <= ring_in_data;
            in_valid_q <= ring_in_valid;
        end
    end

    // =========================================================================
    // Packet framing
    // =========================================================================

    logic [1:0] byte_count_q;
    logic [7:0] header_q;
    logic [7:0] address_q;
    logic [7:0] data_low_q;
    logic       expect_idle_q;
    logic       discard_q;

    logic       packet_done;
    logic       framing_error;

    assign packet_done = in_valid_q & ~expect_idle_q & ~discard_q & (byte_count_q == 2'd3);

    // A byte straight after a complete packet breaks the idle gap, so the
    // bytes up to the next idle cycle are dropped
    assign framing_error = (~in_valid_q & (byte_count_q != 2'd0))
                         | (in_valid_q & expect_idle_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count_q  <= '0;
            header_q      <= '0;
            address_q     <= '0;
            data_low_q    <= '0;
            expect_idle_q <= 1'b0;
            discard_q     <= 1'b0;
        end else if (!in_valid_q) begin
            byte_count_q  <= '0;
            expect_idle_q <= 1'b0;
            discard_q     <= 1'b0;
        end else if (expect_idle_q || discard_q) begin
            expect_idle_q <= 1'b0;
            discard_q     <= 1'b1;
        end else begin
            byte_count_q  <= byte_count_q + 2'd1;
            expect_idle_q <= (byte_count_q == 2'd3);
            if (byte_count_q == 2'd0) begin
                header_q <= in_data_q;
            end
            if (byte_count_q == 2'd1) begin
                address_q <= in_data_q;
            end
            if (byte_count_q == 2'd2) begin
                data_low_q <= in_data_q;
            end
        end
    end

    // =========================================================================
    // Packet decode
    // =========================================================================

    logic        header_read;
    logic        header_response;
    logic [5:0]  header_hops;
    logic [15:0] packet_data;
    logic        execute;
    logic        execute_write;

    assign header_read     = header_q[7];
    assign header_response = header_q[6];
    assign header_hops     = header_q[5:0];
    assign packet_data     = {in_data_q, data_low_q};

    assign execute       = packet_done & ~header_response & (header_hops == 6'd0);
    assign execute_write = execute & ~header_read;

    // =========================================================================
    // Register file
    // =========================================================================

    logic [5:0] write_strobe;
    logic [5:0] register_clk;

    assign write_strobe[0] = execute_write & (address_q == ADDRESS_FRAME_LINES);
    assign write_strobe[1] = execute_write & (address_q == ADDRESS_REAR_MIN);
    assign write_strobe[2] = execute_write & (address_q == ADDRESS_REAR_MAX);
    assign write_strobe[3] = execute_write & (address_q == ADDRESS_BLUR_K0);
    assign write_strobe[4] = execute_write & (address_q == ADDRESS_BLUR_K1);
    assign write_strobe[5] = execute_write & (address_q == ADDRESS_BLUR_K2);

    clock_gate u_frame_lines_gate (
        .clk         (clk),
        .enable      (write_strobe[0]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[0])
    );

    clock_gate u_rear_min_gate (
        .clk         (clk),
        .enable      (write_strobe[1]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[1])
    );

    clock_gate u_rear_max_gate (
        .clk         (clk),
        .enable      (write_strobe[2]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[2])
    );

    clock_gate u_blur_k0_gate (
        .clk         (clk),
        .enable      (write_strobe[3]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[3])
    );

    clock_gate u_blur_k1_gate (
        .clk         (clk),
        .enable      (write_strobe[4]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[4])
    );

    clock_gate u_blur_k2_gate (
        .clk         (clk),
        .enable      (write_strobe[5]),
        .test_enable (scan_en),
        .gated_clk   (register_clk[5])
    );

    always_ff @(posedge register_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            frame_lines <= RESET_FRAME_LINES;
        end else begin
            frame_lines <= packet_data[11:0];
        end
    end

    always_ff @(posedge register_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            rear_min <= RESET_REAR_MIN;
        end else begin
            rear_min <= packet_data[11:0];
        end
    end

    always_ff @(posedge register_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            rear_max <= RESET_REAR_MAX;
        end else begin
            rear_max <= packet_data[11:0];
        end
    end

    always_ff @(posedge register_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            blur_k0 <= RESET_BLUR_K0;
        end else begin
            blur_k0 <= packet_data[11:0];
        end
    end

    always_ff @(posedge register_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            blur_k1 <= RESET_BLUR_K1;
        end else begin
            blur_k1 <= packet_data[11:0];
        end
    end

    always_ff @(posedge register_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            blur_k2 <= RESET_BLUR_K2;
        end else begin
            blur_k2 <= packet_data[11:0];
        end
    end

    // =========================================================================
    // Control pulses and framing status
    // =========================================================================

    logic control_write;
    logic ring_framing_q;

    assign control_write = execute_write & (address_q == ADDRESS_CONTROL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit         <= 1'b0;
            clear_status   <= 1'b0;
            ring_framing_q <= 1'b0;
        end else begin
            commit       <= control_write & packet_data[0];
            clear_status <= control_write & packet_data[1];
            if (framing_error) begin
                ring_framing_q <= 1'b1;
            end else if (control_write && packet_data[1]) begin
                ring_framing_q <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Register value after the access
    // =========================================================================

    logic [15:0] status_word;
    logic [15:0] read_value;
    logic [15:0] access_value;
    logic        rw_register;

    assign status_word = {7'd0, status[7], ring_framing_q, status[6:0]};

    always_comb begin
        case (address_q)
            ADDRESS_ID:          read_value = BLOCK_ID;
            ADDRESS_STATUS:      read_value = status_word;
            ADDRESS_FRAME_LINES: read_value = {4'd0, frame_lines};
            ADDRESS_REAR_MIN:    read_value = {4'd0, rear_min};
            ADDRESS_REAR_MAX:    read_value = {4'd0, rear_max};
            ADDRESS_BLUR_K0:     read_value = {4'd0, blur_k0};
            ADDRESS_BLUR_K1:     read_value = {4'd0, blur_k1};
            ADDRESS_BLUR_K2:     read_value = {4'd0, blur_k2};
            default:             read_value = 16'd0;
        endcase
    end

    assign rw_register  = (address_q >= ADDRESS_FRAME_LINES) & (address_q <= ADDRESS_BLUR_K2);
    assign access_value = (~header_read & rw_register) ? {4'd0, packet_data[11:0]} : read_value;

    // =========================================================================
    // Outgoing packet
    // =========================================================================

    logic [7:0]  out_header;
    logic [15:0] out_data;
    logic [23:0] out_rest_q;
    logic [1:0]  out_remaining_q;
    logic        out_shift;
    logic        out_clk;

    always_comb begin
        out_header = header_q;
        out_data   = packet_data;
        if (!header_response && header_hops == 6'd0) begin
            out_header = {header_read, 1'b1, header_hops};
            out_data   = access_value;
        end else if (!header_response) begin
            out_header = {header_read, 1'b0, header_hops - 6'd1};
        end
    end

    assign out_shift = packet_done | (out_remaining_q != 2'd0);

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_shift),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_rest_q    <= '0;
            ring_out_data <= '0;
        end else if (packet_done) begin
            out_rest_q    <= {out_data, address_q};
            ring_out_data <= out_header;
        end else begin
            out_rest_q    <= {8'd0, out_rest_q[23:8]};
            ring_out_data <= out_rest_q[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_remaining_q <= '0;
            ring_out_valid  <= 1'b0;
        end else if (packet_done) begin
            out_remaining_q <= 2'd3;
            ring_out_valid  <= 1'b1;
        end else begin
            if (out_remaining_q != 2'd0) begin
                out_remaining_q <= out_remaining_q - 2'd1;
            end
            ring_out_valid <= (out_remaining_q != 2'd0);
        end
    end

endmodule
