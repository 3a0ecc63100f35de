// =============================================================================
// coef_decoder.sv    Coefficient banks, record fetch and DPCM decode
// =============================================================================

module coef_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] frame_lines,

    // Bank write port
    input  logic        write_enable,
    input  logic        write_bank,
    input  logic [1:0]  write_sram,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    // Bank state
    input  logic [1:0]  bank_rear_ready,
    input  logic [23:0] bank_rear_line,
    input  logic [1:0]  bank_front_ready,
    input  logic [23:0] bank_front_line,

    // Rear stream, stage 1
    input  logic        rear_accept,
    input  logic        rear_line_start,
    input  logic [11:0] rear_line,
    input  logic [9:0]  rear_pixel,
    input  logic        rear_in_frame,
    input  logic [11:0] rear_line_current,
    input  logic        rear_frame_ended,

    // Front stream, stage 1
    input  logic        front_accept,
    input  logic        front_line_start,
    input  logic [11:0] front_line,
    input  logic [9:0]  front_pixel,
    input  logic        front_in_frame,
    input  logic [11:0] front_line_current,
    input  logic        front_frame_ended,

    // Decoded coefficients, aligned with stage 1
    output logic [9:0]  rear_gain,
    output logic [9:0]  rear_offset,
    output logic [29:0] front_gain,
    output logic        event_coef_missing
);

    localparam logic [6:0] REAR_LAST_GROUP  = 7'd121;
    localparam logic [6:0] FRONT_LAST_GROUP = 7'd119;
    localparam logic [9:0] UNITY_GAIN       = 10'd512;

    typedef enum logic [1:0] {
        OP_REAR,
        OP_FRONT_A,
        OP_FRONT_B
    } op_kind_t;

    typedef enum logic [1:0] {
        DEST_REAR_NEXT,
        DEST_REAR_START,
        DEST_FRONT_NEXT,
        DEST_FRONT_START
    } dest_t;

    // =========================================================================
    // Expected next lines
    // =========================================================================

    // The next line is current + 1, or line 0 after the last line of a frame,
    // before the first frame and once the other stream shows that the frame
    // has ended, so that a frame that stopped early still finds line 0 of the
    // next
    logic [11:0] rear_following;
    logic [11:0] front_following;
    logic [11:0] rear_expected_q;
    logic [11:0] front_expected_q;

    assign rear_following  = rear_line_current + 12'd1;
    assign front_following = front_line_current + 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_expected_q  <= '0;
            front_expected_q <= '0;
        end else begin
            rear_expected_q  <= (!rear_in_frame || rear_frame_ended || rear_following >= frame_lines)
                              ? 12'd0 : rear_following;
            front_expected_q <= (!front_in_frame || front_frame_ended || front_following >= frame_lines)
                              ? 12'd0 : front_following;
        end
    end

    // =========================================================================
    // Candidate banks
    // =========================================================================

    logic [11:0] rear_bank_line [2];
    logic [11:0] front_bank_line [2];
    logic [1:0]  rear_hit;
    logic [1:0]  front_hit;
    logic [1:0]  rear_zero_hit;
    logic [1:0]  front_zero_hit;
    logic [1:0]  rear_candidates;
    logic [1:0]  front_candidates;
    logic [11:0] rear_candidate_line;
    logic [11:0] front_candidate_line;
    logic        rear_candidate_bank;
    logic        front_candidate_bank;

    assign rear_bank_line[0]  = bank_rear_line[11:0];
    assign rear_bank_line[1]  = bank_rear_line[23:12];
    assign front_bank_line[0] = bank_front_line[11:0];
    assign front_bank_line[1] = bank_front_line[23:12];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            rear_hit[b]       = bank_rear_ready[b] & (rear_bank_line[b] == rear_expected_q);
            front_hit[b]      = bank_front_ready[b] & (front_bank_line[b] == front_expected_q);
            rear_zero_hit[b]  = bank_rear_ready[b] & (rear_bank_line[b] == 12'd0);
            front_zero_hit[b] = bank_front_ready[b] & (front_bank_line[b] == 12'd0);
        end
    end

    // A frame start can follow any line, so line 0 is prefetched when no bank
    // names the next line. This keeps line 0 exact after a short frame.
    assign rear_candidates      = (rear_hit != 2'b00) ? rear_hit : rear_zero_hit;
    assign front_candidates     = (front_hit != 2'b00) ? front_hit : front_zero_hit;
    assign rear_candidate_line  = (rear_hit != 2'b00) ? rear_expected_q : 12'd0;
    assign front_candidate_line = (front_hit != 2'b00) ? front_expected_q : 12'd0;

    // Bank A before bank B
    assign rear_candidate_bank  = ~rear_candidates[0];
    assign front_candidate_bank = ~front_candidates[0];

    // =========================================================================
    // Fetch state
    // =========================================================================

    logic        rear_active_q;
    logic        rear_line_bank_q;
    logic [6:0]  rear_fetch_group_q;
    logic        rear_next_requested_q;
    logic        rear_next_landed_q;
    logic        rear_start_requested_q;
    logic        rear_start_landed_q;
    logic [11:0] rear_start_line_q;
    logic        rear_start_bank_q;

    logic        front_active_q;
    logic        front_line_bank_q;
    logic [6:0]  front_fetch_group_q;
    logic [1:0]  front_next_requested_q;
    logic [1:0]  front_next_landed_q;
    logic [1:0]  front_start_requested_q;
    logic [1:0]  front_start_landed_q;
    logic [11:0] front_start_line_q;
    logic        front_start_bank_q;

    logic        rear_use;
    logic        rear_boundary;
    logic        rear_step;
    logic        rear_start_stale;
    logic        front_use;
    logic        front_boundary;
    logic        front_step;
    logic        front_start_stale;

    // A line uses its prefetched record only if it is the line that was
    // prefetched. Any other line runs at unity.
    assign rear_use  = rear_start_landed_q & (rear_line == rear_start_line_q);
    assign front_use = (front_start_landed_q == 2'b11) & (front_line == front_start_line_q);

    assign rear_boundary = rear_accept & ~rear_line_start & rear_active_q
                         & (rear_pixel[2:0] == 3'd7) & (rear_pixel[9:3] != REAR_LAST_GROUP);
    assign rear_step     = rear_accept & ~rear_line_start & rear_active_q & ~rear_boundary;

    assign front_boundary = front_accept & ~front_line_start & front_active_q
                          & (front_pixel[2:0] == 3'd7) & (front_pixel[9:3] != FRONT_LAST_GROUP);
    assign front_step     = front_accept & ~front_line_start & front_active_q & ~front_boundary;

    // A prefetch is dropped and made again when its bank no longer names the
    // line, when a bank names the next line after a line 0 prefetch, or when
    // bank A comes to name the line that bank B was read for
    assign rear_start_stale = rear_start_requested_q
                            & ~(bank_rear_ready[rear_start_bank_q]
                                & (rear_bank_line[rear_start_bank_q] == rear_start_line_q)
                                & (rear_start_line_q == rear_candidate_line)
                                & (rear_start_bank_q == rear_candidate_bank));

    assign front_start_stale = front_start_requested_q[0]
                             & ~(bank_front_ready[front_start_bank_q]
                                 & (front_bank_line[front_start_bank_q] == front_start_line_q)
                                 & (front_start_line_q == front_candidate_line)
                                 & (front_start_bank_q == front_candidate_bank));

    // =========================================================================
    // Read arbitration
    // =========================================================================

    // Fetches for the lines in progress come first, because their next group
    // can be due eight pixels later. Prefetches for the next lines have at
    // least 32 cycles. Within each class the rear stream comes first.
    logic rear_next_request;
    logic front_next_a_request;
    logic front_next_b_request;
    logic rear_start_request;
    logic front_start_a_request;
    logic front_start_b_request;

    assign rear_next_request     = rear_active_q & ~rear_next_requested_q
                                 & (rear_fetch_group_q <= REAR_LAST_GROUP);
    assign front_next_a_request  = front_active_q & ~front_next_requested_q[0]
                                 & (front_fetch_group_q <= FRONT_LAST_GROUP);
    assign front_next_b_request  = front_active_q & front_next_requested_q[0]
                                 & ~front_next_requested_q[1];
    assign rear_start_request    = ~rear_start_requested_q & (rear_candidates != 2'b00);
    assign front_start_a_request = ~front_start_requested_q[0] & (front_candidates != 2'b00);
    assign front_start_b_request = front_start_requested_q[0] & ~front_start_requested_q[1];

    logic       grant;
    op_kind_t   op_kind;
    dest_t      op_dest;
    logic       op_bank;
    logic [6:0] op_record;

    logic rear_next_grant;
    logic front_next_a_grant;
    logic front_next_b_grant;
    logic rear_start_grant;
    logic front_start_a_grant;
    logic front_start_b_grant;

    always_comb begin
        rear_next_grant     = 1'b0;
        front_next_a_grant  = 1'b0;
        front_next_b_grant  = 1'b0;
        rear_start_grant    = 1'b0;
        front_start_a_grant = 1'b0;
        front_start_b_grant = 1'b0;
        grant               = 1'b1;
        op_kind             = OP_REAR;
        op_dest             = DEST_REAR_NEXT;
        op_bank             = rear_line_bank_q;
        op_record           = rear_fetch_group_q;
        if (rear_next_request) begin
            rear_next_grant = 1'b1;
        end else if (front_next_a_request) begin
            front_next_a_grant = 1'b1;
            op_kind            = OP_FRONT_A;
            op_dest            = DEST_FRONT_NEXT;
            op_bank            = front_line_bank_q;
            op_record          = front_fetch_group_q + 7'd1;
        end else if (front_next_b_request) begin
            front_next_b_grant = 1'b1;
            op_kind            = OP_FRONT_B;
            op_dest            = DEST_FRONT_NEXT;
            op_bank            = front_line_bank_q;
            op_record          = front_fetch_group_q + 7'd1;
        end else if (rear_start_request) begin
            rear_start_grant = 1'b1;
            op_dest          = DEST_REAR_START;
            op_bank          = rear_candidate_bank;
            op_record        = 7'd0;
        end else if (front_start_a_request) begin
            front_start_a_grant = 1'b1;
            op_kind             = OP_FRONT_A;
            op_dest             = DEST_FRONT_START;
            op_bank             = front_candidate_bank;
            op_record           = 7'd1;
        end else if (front_start_b_request) begin
            front_start_b_grant = 1'b1;
            op_kind             = OP_FRONT_B;
            op_dest             = DEST_FRONT_START;
            op_bank             = front_start_bank_q;
            op_record           = 7'd1;
        end else begin
            grant = 1'b0;
        end
    end

    // Record j lies at addresses 2j (SRAMs 1, 2) and 2j+1 (SRAM 0) for the
    // rear words, 2j+1 (all three) and 2j+2 (SRAM 0) for the front words
    logic [7:0] record_address;
    logic [7:0] op_address [3];
    logic [2:0] op_uses;

    assign record_address = {op_record, 1'b0};

    always_comb begin
        case (op_kind)
            OP_FRONT_A: begin
                op_address[0] = record_address + 8'd1;
                op_address[1] = record_address + 8'd1;
                op_address[2] = record_address + 8'd1;
                op_uses       = 3'b111;
            end
            OP_FRONT_B: begin
                op_address[0] = record_address + 8'd2;
                op_address[1] = record_address + 8'd1;
                op_address[2] = record_address + 8'd1;
                op_uses       = 3'b001;
            end
            default: begin
                op_address[0] = record_address + 8'd1;
                op_address[1] = record_address;
                op_address[2] = record_address;
                op_uses       = 3'b111;
            end
        endcase
    end

    // =========================================================================
    // SRAM access registers
    // =========================================================================

    logic        write_hit [2][3];
    logic        read_hit [2][3];
    logic        sram_enable_q [2][3];
    logic        sram_write_q [2][3];
    logic [7:0]  sram_address_q [2][3];
    logic [31:0] sram_write_data_q;
    logic        read_issued_q [2][3];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 3; s++) begin
                write_hit[b][s] = write_enable & (write_bank == b[0]) & (write_sram == s[1:0]);
                read_hit[b][s]  = grant & (op_bank == b[0]) & op_uses[s];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_data_q <= '0;
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 3; s++) begin
                    sram_enable_q[b][s]  <= 1'b0;
                    sram_write_q[b][s]   <= 1'b0;
                    sram_address_q[b][s] <= '0;
                    read_issued_q[b][s]  <= 1'b0;
                end
            end
        end else begin
            sram_write_data_q <= write_data;
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 3; s++) begin
                    sram_enable_q[b][s]  <= write_hit[b][s] | read_hit[b][s];
                    sram_write_q[b][s]   <= write_hit[b][s];
                    sram_address_q[b][s] <= write_hit[b][s] ? write_address : op_address[s];
                    read_issued_q[b][s]  <= sram_enable_q[b][s] & ~sram_write_q[b][s];
                end
            end
        end
    end

    // =========================================================================
    // Coefficient banks
    // =========================================================================

    logic [31:0] read_data [2][3];

    sram_256x32 u_coef_bank_a_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[0][0]),
        .write      (sram_write_q[0][0]),
        .address    (sram_address_q[0][0]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[0][0])
    );

    sram_256x32 u_coef_bank_a_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[0][1]),
        .write      (sram_write_q[0][1]),
        .address    (sram_address_q[0][1]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[0][1])
    );

    sram_256x32 u_coef_bank_a_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[0][2]),
        .write      (sram_write_q[0][2]),
        .address    (sram_address_q[0][2]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[0][2])
    );

    sram_256x32 u_coef_bank_b_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[1][0]),
        .write      (sram_write_q[1][0]),
        .address    (sram_address_q[1][0]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[1][0])
    );

    sram_256x32 u_coef_bank_b_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[1][1]),
        .write      (sram_write_q[1][1]),
        .address    (sram_address_q[1][1]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[1][1])
    );

    sram_256x32 u_coef_bank_b_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable_q[1][2]),
        .write      (sram_write_q[1][2]),
        .address    (sram_address_q[1][2]),
        .write_data (sram_write_data_q),
        .read_data  (read_data[1][2])
    );

    // =========================================================================
    // Read capture
    // =========================================================================

    logic        capture_clk [2][3];
    logic [31:0] capture_q [2][3];

    for (genvar b = 0; b < 2; b++) begin : gen_capture_bank
        for (genvar s = 0; s < 3; s++) begin : gen_capture_sram
            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_issued_q[b][s]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk[b][s])
            );

            logic [31:0] word_q;

            always_ff @(posedge capture_clk[b][s] or negedge rst_n) begin
                if (!rst_n) begin
                    word_q <= '0;
                end else begin
                    word_q <= read_data[b][s];
                end
            end

            assign capture_q[b][s] = word_q;
        end
    end

    // =========================================================================
    // Read tags
    // =========================================================================

    // A tag follows each read to its capture; reads for a buffer that has
    // been flushed in the meantime are dropped on the way
    logic     tag_valid_q [3];
    dest_t    tag_dest_q [3];
    logic     tag_part_q [3];
    logic     tag_bank_q [3];
    logic     kill [4];
    logic     land;

    assign kill[DEST_REAR_NEXT]   = rear_line_start;
    assign kill[DEST_REAR_START]  = rear_line_start | rear_start_stale;
    assign kill[DEST_FRONT_NEXT]  = front_line_start;
    assign kill[DEST_FRONT_START] = front_line_start | front_start_stale;

    assign land = tag_valid_q[2] & ~kill[tag_dest_q[2]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                tag_valid_q[i] <= 1'b0;
                tag_dest_q[i]  <= DEST_REAR_NEXT;
                tag_part_q[i]  <= 1'b0;
                tag_bank_q[i]  <= 1'b0;
            end
        end else begin
            tag_valid_q[0] <= grant & ~kill[op_dest];
            tag_dest_q[0]  <= op_dest;
            tag_part_q[0]  <= (op_kind == OP_FRONT_B);
            tag_bank_q[0]  <= op_bank;
            for (int i = 1; i < 3; i++) begin
                tag_valid_q[i] <= tag_valid_q[i-1] & ~kill[tag_dest_q[i-1]];
                tag_dest_q[i]  <= tag_dest_q[i-1];
                tag_part_q[i]  <= tag_part_q[i-1];
                tag_bank_q[i]  <= tag_bank_q[i-1];
            end
        end
    end

    // =========================================================================
    // Record fields
    // =========================================================================

    logic [31:0] word_sram [3];
    logic [37:0] rear_gain_field;
    logic [37:0] rear_offset_field;
    logic [37:0] red_field;
    logic [37:0] green_field;
    logic [7:0]  blue_low_field;
    logic [29:0] blue_high_field;

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            word_sram[s] = tag_bank_q[2] ? capture_q[1][s] : capture_q[0][s];
        end
    end

    // Rear: record words 0, 1, 2 in SRAMs 1, 2, 0
    assign rear_gain_field   = {word_sram[2][5:0], word_sram[1]};
    assign rear_offset_field = {word_sram[0][11:0], word_sram[2][31:6]};

    // Front: words 2, 3, 4 in SRAMs 0, 1, 2, then word 5 in SRAM 0
    assign red_field       = {word_sram[1][17:0], word_sram[0][31:12]};
    assign green_field     = {word_sram[2][23:0], word_sram[1][31:18]};
    assign blue_low_field  = word_sram[2][31:24];
    assign blue_high_field = word_sram[0][29:0];

    // =========================================================================
    // Record buffers
    // =========================================================================

    logic load_rear_next;
    logic load_rear_start;
    logic load_front_next_a;
    logic load_front_next_b;
    logic load_front_start_a;
    logic load_front_start_b;

    assign load_rear_next     = tag_valid_q[2] & (tag_dest_q[2] == DEST_REAR_NEXT);
    assign load_rear_start    = tag_valid_q[2] & (tag_dest_q[2] == DEST_REAR_START);
    assign load_front_next_a  = tag_valid_q[2] & (tag_dest_q[2] == DEST_FRONT_NEXT) & ~tag_part_q[2];
    assign load_front_next_b  = tag_valid_q[2] & (tag_dest_q[2] == DEST_FRONT_NEXT) & tag_part_q[2];
    assign load_front_start_a = tag_valid_q[2] & (tag_dest_q[2] == DEST_FRONT_START) & ~tag_part_q[2];
    assign load_front_start_b = tag_valid_q[2] & (tag_dest_q[2] == DEST_FRONT_START) & tag_part_q[2];

    logic        rear_next_clk;
    logic        rear_start_clk;
    logic        front_next_a_clk;
    logic        front_next_b_clk;
    logic        front_start_a_clk;
    logic        front_start_b_clk;

    logic [37:0] rear_next_gain_q;
    logic [37:0] rear_next_offset_q;
    logic [37:0] rear_start_gain_q;
    logic [37:0] rear_start_offset_q;
    logic [37:0] front_next_red_q;
    logic [37:0] front_next_green_q;
    logic [7:0]  front_next_blue_low_q;
    logic [29:0] front_next_blue_high_q;
    logic [37:0] front_start_red_q;
    logic [37:0] front_start_green_q;
    logic [7:0]  front_start_blue_low_q;
    logic [29:0] front_start_blue_high_q;

    clock_gate u_rear_next_gate (
        .clk         (clk),
        .enable      (load_rear_next),
        .test_enable (scan_en),
        .gated_clk   (rear_next_clk)
    );

    clock_gate u_rear_start_gate (
        .clk         (clk),
        .enable      (load_rear_start),
        .test_enable (scan_en),
        .gated_clk   (rear_start_clk)
    );

    clock_gate u_front_next_a_gate (
        .clk         (clk),
        .enable      (load_front_next_a),
        .test_enable (scan_en),
        .gated_clk   (front_next_a_clk)
    );

    clock_gate u_front_next_b_gate (
        .clk         (clk),
        .enable      (load_front_next_b),
        .test_enable (scan_en),
        .gated_clk   (front_next_b_clk)
    );

    clock_gate u_front_start_a_gate (
        .clk         (clk),
        .enable      (load_front_start_a),
        .test_enable (scan_en),
        .gated_clk   (front_start_a_clk)
    );

    clock_gate u_front_start_b_gate (
        .clk         (clk),
        .enable      (load_front_start_b),
        .test_enable (scan_en),
        .gated_clk   (front_start_b_clk)
    );

    always_ff @(posedge rear_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_next_gain_q   <= '0;
            rear_next_offset_q <= '0;
        end else begin
            rear_next_gain_q   <= rear_gain_field;
            rear_next_offset_q <= rear_offset_field;
        end
    end

    always_ff @(posedge rear_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_start_gain_q   <= '0;
            rear_start_offset_q <= '0;
        end else begin
            rear_start_gain_q   <= rear_gain_field;
            rear_start_offset_q <= rear_offset_field;
        end
    end

    always_ff @(posedge front_next_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_next_red_q      <= '0;
            front_next_green_q    <= '0;
            front_next_blue_low_q <= '0;
        end else begin
            front_next_red_q      <= red_field;
            front_next_green_q    <= green_field;
            front_next_blue_low_q <= blue_low_field;
        end
    end

    always_ff @(posedge front_next_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_next_blue_high_q <= '0;
        end else begin
            front_next_blue_high_q <= blue_high_field;
        end
    end

    always_ff @(posedge front_start_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_start_red_q      <= '0;
            front_start_green_q    <= '0;
            front_start_blue_low_q <= '0;
        end else begin
            front_start_red_q      <= red_field;
            front_start_green_q    <= green_field;
            front_start_blue_low_q <= blue_low_field;
        end
    end

    always_ff @(posedge front_start_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            front_start_blue_high_q <= '0;
        end else begin
            front_start_blue_high_q <= blue_high_field;
        end
    end

    logic [37:0] front_next_blue;
    logic [37:0] front_start_blue;

    assign front_next_blue  = {front_next_blue_high_q, front_next_blue_low_q};
    assign front_start_blue = {front_start_blue_high_q, front_start_blue_low_q};

    // =========================================================================
    // Fetch state update
    // =========================================================================

    logic land_rear_next;
    logic land_rear_start;
    logic land_front_next_a;
    logic land_front_next_b;
    logic land_front_start_a;
    logic land_front_start_b;

    assign land_rear_next     = land & load_rear_next;
    assign land_rear_start    = land & load_rear_start;
    assign land_front_next_a  = land & load_front_next_a;
    assign land_front_next_b  = land & load_front_next_b;
    assign land_front_start_a = land & load_front_start_a;
    assign land_front_start_b = land & load_front_start_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_active_q          <= 1'b0;
            rear_line_bank_q       <= 1'b0;
            rear_fetch_group_q     <= '0;
            rear_next_requested_q  <= 1'b0;
            rear_next_landed_q     <= 1'b0;
            rear_start_requested_q <= 1'b0;
            rear_start_landed_q    <= 1'b0;
            rear_start_line_q      <= '0;
            rear_start_bank_q      <= 1'b0;
        end else begin
            // Current line
            if (rear_line_start) begin
                rear_active_q         <= rear_use;
                rear_line_bank_q      <= rear_start_bank_q;
                rear_fetch_group_q    <= 7'd1;
                rear_next_requested_q <= 1'b0;
                rear_next_landed_q    <= 1'b0;
            end else if (rear_boundary) begin
                rear_fetch_group_q    <= rear_fetch_group_q + 7'd1;
                rear_next_requested_q <= 1'b0;
                rear_next_landed_q    <= 1'b0;
            end else begin
                if (rear_next_grant) begin
                    rear_next_requested_q <= 1'b1;
                end
                if (land_rear_next) begin
                    rear_next_landed_q <= 1'b1;
                end
            end

            // Next line
            if (rear_line_start || rear_start_stale) begin
                rear_start_requested_q <= 1'b0;
                rear_start_landed_q    <= 1'b0;
            end else begin
                if (rear_start_grant) begin
                    rear_start_requested_q <= 1'b1;
                    rear_start_line_q      <= rear_candidate_line;
                    rear_start_bank_q      <= rear_candidate_bank;
                end
                if (land_rear_start) begin
                    rear_start_landed_q <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_active_q          <= 1'b0;
            front_line_bank_q       <= 1'b0;
            front_fetch_group_q     <= '0;
            front_next_requested_q  <= '0;
            front_next_landed_q     <= '0;
            front_start_requested_q <= '0;
            front_start_landed_q    <= '0;
            front_start_line_q      <= '0;
            front_start_bank_q      <= 1'b0;
        end else begin
            // Current line
            if (front_line_start) begin
                front_active_q         <= front_use;
                front_line_bank_q      <= front_start_bank_q;
                front_fetch_group_q    <= 7'd1;
                front_next_requested_q <= '0;
                front_next_landed_q    <= '0;
            end else if (front_boundary) begin
                front_fetch_group_q    <= front_fetch_group_q + 7'd1;
                front_next_requested_q <= '0;
                front_next_landed_q    <= '0;
            end else begin
                if (front_next_a_grant) begin
                    front_next_requested_q[0] <= 1'b1;
                end
                if (front_next_b_grant) begin
                    front_next_requested_q[1] <= 1'b1;
                end
                if (land_front_next_a) begin
                    front_next_landed_q[0] <= 1'b1;
                end
                if (land_front_next_b) begin
                    front_next_landed_q[1] <= 1'b1;
                end
            end

            // Next line
            if (front_line_start || front_start_stale) begin
                front_start_requested_q <= '0;
                front_start_landed_q    <= '0;
            end else begin
                if (front_start_a_grant) begin
                    front_start_requested_q[0] <= 1'b1;
                    front_start_line_q         <= front_candidate_line;
                    front_start_bank_q         <= front_candidate_bank;
                end
                if (front_start_b_grant) begin
                    front_start_requested_q[1] <= 1'b1;
                end
                if (land_front_start_a) begin
                    front_start_landed_q[0] <= 1'b1;
                end
                if (land_front_start_b) begin
                    front_start_landed_q[1] <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Rear decode
    // =========================================================================

    // Each plane keeps the value for the pixel about to be accepted and the
    // deltas still to come in its group, lowest first
    logic        rear_decode_clk;
    logic [9:0]  rear_gain_value_q;
    logic [27:0] rear_gain_delta_q;
    logic [9:0]  rear_offset_value_q;
    logic [27:0] rear_offset_delta_q;

    clock_gate u_rear_decode_gate (
        .clk         (clk),
        .enable      (rear_accept),
        .test_enable (scan_en),
        .gated_clk   (rear_decode_clk)
    );

    always_ff @(posedge rear_decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_gain_value_q   <= UNITY_GAIN;
            rear_gain_delta_q   <= '0;
            rear_offset_value_q <= '0;
            rear_offset_delta_q <= '0;
        end else if (rear_line_start && rear_use) begin
            rear_gain_value_q   <= rear_start_gain_q[9:0]
                                 + {{6{rear_start_gain_q[13]}}, rear_start_gain_q[13:10]};
            rear_gain_delta_q   <= {4'd0, rear_start_gain_q[37:14]};
            rear_offset_value_q <= rear_start_offset_q[9:0]
                                 + {{6{rear_start_offset_q[13]}}, rear_start_offset_q[13:10]};
            rear_offset_delta_q <= {4'd0, rear_start_offset_q[37:14]};
        end else if (rear_line_start) begin
            rear_gain_value_q   <= UNITY_GAIN;
            rear_gain_delta_q   <= '0;
            rear_offset_value_q <= '0;
            rear_offset_delta_q <= '0;
        end else if (rear_boundary) begin
            rear_gain_value_q   <= rear_next_gain_q[9:0];
            rear_gain_delta_q   <= rear_next_gain_q[37:10];
            rear_offset_value_q <= rear_next_offset_q[9:0];
            rear_offset_delta_q <= rear_next_offset_q[37:10];
        end else if (rear_step) begin
            rear_gain_value_q   <= rear_gain_value_q
                                 + {{6{rear_gain_delta_q[3]}}, rear_gain_delta_q[3:0]};
            rear_gain_delta_q   <= {4'd0, rear_gain_delta_q[27:4]};
            rear_offset_value_q <= rear_offset_value_q
                                 + {{6{rear_offset_delta_q[3]}}, rear_offset_delta_q[3:0]};
            rear_offset_delta_q <= {4'd0, rear_offset_delta_q[27:4]};
        end
    end

    // The first pixel of a line takes the prefetched anchor
    always_comb begin
        if (rear_line_start && rear_use) begin
            rear_gain   = rear_start_gain_q[9:0];
            rear_offset = rear_start_offset_q[9:0];
        end else if (rear_line_start) begin
            rear_gain   = UNITY_GAIN;
            rear_offset = 10'd0;
        end else begin
            rear_gain   = rear_gain_value_q;
            rear_offset = rear_offset_value_q;
        end
    end

    // =========================================================================
    // Front decode
    // =========================================================================

    logic        front_decode_clk;
    logic [37:0] front_start_field [3];
    logic [37:0] front_next_field [3];
    logic [9:0]  front_value_q [3];
    logic [27:0] front_delta_q [3];

    assign front_start_field[0] = front_start_red_q;
    assign front_start_field[1] = front_start_green_q;
    assign front_start_field[2] = front_start_blue;
    assign front_next_field[0]  = front_next_red_q;
    assign front_next_field[1]  = front_next_green_q;
    assign front_next_field[2]  = front_next_blue;

    clock_gate u_front_decode_gate (
        .clk         (clk),
        .enable      (front_accept),
        .test_enable (scan_en),
        .gated_clk   (front_decode_clk)
    );

    always_ff @(posedge front_decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 3; c++) begin
                front_value_q[c] <= UNITY_GAIN;
                front_delta_q[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 3; c++) begin
                if (front_line_start && front_use) begin
                    front_value_q[c] <= front_start_field[c][9:0]
                                      + {{6{front_start_field[c][13]}}, front_start_field[c][13:10]};
                    front_delta_q[c] <= {4'd0, front_start_field[c][37:14]};
                end else if (front_line_start) begin
                    front_value_q[c] <= UNITY_GAIN;
                    front_delta_q[c] <= '0;
                end else if (front_boundary) begin
                    front_value_q[c] <= front_next_field[c][9:0];
                    front_delta_q[c] <= front_next_field[c][37:10];
                end else if (front_step) begin
                    front_value_q[c] <= front_value_q[c]
                                      + {{6{front_delta_q[c][3]}}, front_delta_q[c][3:0]};
                    front_delta_q[c] <= {4'd0, front_delta_q[c][27:4]};
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            if (front_line_start && front_use) begin
                front_gain[10*c +: 10] = front_start_field[c][9:0];
            end else if (front_line_start) begin
                front_gain[10*c +: 10] = UNITY_GAIN;
            end else begin
                front_gain[10*c +: 10] = front_value_q[c];
            end
        end
    end

    // =========================================================================
    // Missing coefficients
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_coef_missing <= 1'b0;
        end else begin
            event_coef_missing <= (rear_line_start & ~rear_use) | (front_line_start & ~front_use);
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // The next group is in its buffer before the last pixel of a group
    rear_next_ready : assert property (
        @(posedge clk) disable iff (!rst_n) !rear_boundary || rear_next_landed_q
    );

    front_next_ready : assert property (
        @(posedge clk) disable iff (!rst_n) !front_boundary || (front_next_landed_q == 2'b11)
    );

    // A bank is never read while it is written
    for (genvar b = 0; b < 2; b++) begin : gen_bank_check
        bank_collision : assert property (
            @(posedge clk) disable iff (!rst_n)
            !((write_hit[b][0] || write_hit[b][1] || write_hit[b][2])
              && (read_hit[b][0] || read_hit[b][1] || read_hit[b][2]))
        );
    end

endmodule
