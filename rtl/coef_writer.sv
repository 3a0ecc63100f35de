// =============================================================================
// coef_writer.sv    Coefficient stream sink and bank state
// =============================================================================

module coef_writer (
    input  logic        clk,
    input  logic        rst_n,

    // Coefficient stream
    input  logic [31:0] coef_tdata,
    input  logic        coef_tvalid,
    input  logic        coef_tlast,
    output logic        coef_tready,

    // Stream state
    input  logic [11:0] frame_lines,
    input  logic        rear_frame_start,
    input  logic        rear_in_frame,
    input  logic [11:0] rear_line_current,
    input  logic        rear_frame_ended,
    input  logic        rear_line_start,
    input  logic        rear_line_end,
    input  logic [11:0] rear_line,
    input  logic        front_in_frame,
    input  logic [11:0] front_line_current,
    input  logic        front_frame_ended,
    input  logic        front_line_start,
    input  logic        front_line_end,
    input  logic [11:0] front_line,

    // Bank write port
    output logic        write_enable,
    output logic        write_bank,
    output logic [1:0]  write_sram,
    output logic [7:0]  write_address,
    output logic [31:0] write_data,

    // Bank state
    output logic [1:0]  bank_rear_ready,
    output logic [23:0] bank_rear_line,
    output logic [1:0]  bank_front_ready,
    output logic [23:0] bank_front_line,

    // Status events
    output logic        event_packet_error,
    output logic        event_coef_stale
);

    // Word 732, the last of a packet, lies in SRAM 0 at address 244
    localparam logic [7:0] LAST_ADDRESS = 8'd244;

    typedef enum logic [1:0] {
        RECEIVE_DROP,
        RECEIVE_HEADER,
        RECEIVE_BODY
    } receive_state_t;

    typedef enum logic [1:0] {
        BANK_FREE,
        BANK_WRITING,
        BANK_CHECK,
        BANK_FULL
    } bank_state_t;

    // =========================================================================
    // Port registers
    // =========================================================================

    logic [31:0] tdata_q;
    logic        tvalid_q;
    logic        tlast_q;
    logic        tready_q;
    logic        tready_delayed_q;
    logic        tready_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdata_q          <= '0;
            tvalid_q         <= 1'b0;
            tlast_q          <= 1'b0;
            tready_q         <= 1'b0;
            tready_delayed_q <= 1'b0;
        end else begin
            tdata_q          <= coef_tdata;
            tvalid_q         <= coef_tvalid;
            tlast_q          <= coef_tlast;
            tready_q         <= tready_next;
            tready_delayed_q <= tready_q;
        end
    end

    assign coef_tready = tready_q;

    // =========================================================================
    // Skid storage
    // =========================================================================

    // coef_tready is a register, so up to two words can arrive after the
    // writer stops taking them. Both are held here.
    logic [1:0]  skid_count_q;
    logic [1:0]  skid_count_next;
    logic [32:0] skid_word_q [2];
    logic        incoming;
    logic [32:0] incoming_word;
    logic        head_valid;
    logic [32:0] head_word;
    logic        head_last;
    logic [31:0] head_data;
    logic        take;

    assign incoming      = tvalid_q & tready_delayed_q;
    assign incoming_word = {tlast_q, tdata_q};
    assign head_valid    = (skid_count_q != 2'd0) | incoming;
    assign head_word     = (skid_count_q != 2'd0) ? skid_word_q[0] : incoming_word;
    assign head_last     = head_word[32];
    assign head_data     = head_word[31:0];

    always_comb begin
        case (skid_count_q)
            2'd0:    skid_count_next = (incoming & ~take) ? 2'd1 : 2'd0;
            2'd1:    skid_count_next = 2'd1 + {1'b0, incoming} - {1'b0, take};
            default: skid_count_next = take ? 2'd1 : 2'd2;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count_q   <= '0;
            skid_word_q[0] <= '0;
            skid_word_q[1] <= '0;
        end else begin
            skid_count_q <= skid_count_next;
            case (skid_count_q)
                2'd0: begin
                    if (incoming && !take) begin
                        skid_word_q[0] <= incoming_word;
                    end
                end
                2'd1: begin
                    if (incoming && take) begin
                        skid_word_q[0] <= incoming_word;
                    end else if (incoming) begin
                        skid_word_q[1] <= incoming_word;
                    end
                end
                default: begin
                    if (take) begin
                        skid_word_q[0] <= skid_word_q[1];
                    end
                end
            endcase
        end
    end

    // =========================================================================
    // Packet reception
    // =========================================================================

    receive_state_t receive_q;
    receive_state_t receive_next;
    bank_state_t    bank_state_q [2];

    logic       current_bank_q;
    logic [1:0] word_sram_q;
    logic [7:0] word_address_q;
    logic       bank_free_any;
    logic       header_bank;
    logic       word_final;
    logic       word_long;
    logic       header_taken;
    logic       write_next;
    logic       packet_complete;
    logic       packet_short;
    logic       packet_long;

    assign bank_free_any = (bank_state_q[0] == BANK_FREE) | (bank_state_q[1] == BANK_FREE);
    assign header_bank   = (bank_state_q[0] != BANK_FREE);
    assign word_final    = (word_address_q == LAST_ADDRESS) & (word_sram_q == 2'd0);
    assign word_long     = (word_address_q == LAST_ADDRESS) & (word_sram_q == 2'd1);

    // A header waits in the skid storage until a bank is free
    assign take = head_valid & ((receive_q != RECEIVE_HEADER) | bank_free_any);

    always_comb begin
        receive_next    = receive_q;
        header_taken    = 1'b0;
        write_next      = 1'b0;
        packet_complete = 1'b0;
        packet_short    = 1'b0;
        packet_long     = 1'b0;
        if (take) begin
            case (receive_q)
                RECEIVE_HEADER: begin
                    header_taken = 1'b1;
                    write_next   = 1'b1;
                    if (head_last) begin
                        packet_short = 1'b1;
                    end else begin
                        receive_next = RECEIVE_BODY;
                    end
                end
                RECEIVE_BODY: begin
                    if (word_long) begin
                        packet_long  = 1'b1;
                        receive_next = head_last ? RECEIVE_HEADER : RECEIVE_DROP;
                    end else begin
                        write_next = 1'b1;
                        if (head_last) begin
                            receive_next    = RECEIVE_HEADER;
                            packet_complete = word_final;
                            packet_short    = ~word_final;
                        end
                    end
                end
                default: begin
                    if (head_last) begin
                        receive_next = RECEIVE_HEADER;
                    end
                end
            endcase
        end
    end

    assign tready_next = (skid_count_next == 2'd0)
                       & ((receive_next != RECEIVE_HEADER) | bank_free_any);

    // Words are dropped after reset up to and including the first tlast
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_q      <= RECEIVE_DROP;
            current_bank_q <= 1'b0;
            word_sram_q    <= '0;
            word_address_q <= '0;
        end else begin
            receive_q <= receive_next;
            if (header_taken) begin
                current_bank_q <= header_bank;
                word_sram_q    <= 2'd1;
                word_address_q <= 8'd0;
            end else if (write_next) begin
                if (word_sram_q == 2'd2) begin
                    word_sram_q    <= 2'd0;
                    word_address_q <= word_address_q + 8'd1;
                end else begin
                    word_sram_q <= word_sram_q + 2'd1;
                end
            end
        end
    end

    // =========================================================================
    // Bank write port
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable  <= 1'b0;
            write_bank    <= 1'b0;
            write_sram    <= '0;
            write_address <= '0;
            write_data    <= '0;
        end else begin
            write_enable  <= write_next;
            write_bank    <= header_taken ? header_bank : current_bank_q;
            write_sram    <= header_taken ? 2'd0 : word_sram_q;
            write_address <= header_taken ? 8'd0 : word_address_q;
            write_data    <= head_data;
        end
    end

    // =========================================================================
    // Line events per stream
    // =========================================================================

    // Side 0 is the rear line, side 1 the front line. Releases are decided
    // one cycle after a line start, when the stream's current line is the
    // started one, and take effect one cycle later. They use the frame_lines
    // of the start cycle, which at a rear frame start is still the ending
    // frame's.
    logic [11:0] side_line [2][2];
    logic        side_present [2][2];
    logic        side_in_frame [2];
    logic [11:0] side_now [2];
    logic [11:0] side_current [2];

    logic        start_q [2];
    logic [11:0] start_frames_q;
    logic        rear_frame_start_q;

    logic        rear_end_q;
    logic        front_end_q;
    logic        side_end [2];

    logic [11:0] rear_line_q [2];
    logic [11:0] front_line_q [2];
    logic        rear_present_q [2];
    logic        front_present_q [2];

    // Line of each stream in this cycle, a line starting now included. A
    // line of a frame that the other stream shows to have ended is no longer
    // current, since the next frame's packet may name the same line.
    assign side_now[0]      = rear_line_start ? rear_line : rear_line_current;
    assign side_now[1]      = front_line_start ? front_line : front_line_current;
    assign side_in_frame[0] = (rear_in_frame & ~rear_frame_ended) | rear_line_start;
    assign side_in_frame[1] = (front_in_frame & ~front_frame_ended) | front_line_start;
    assign side_current[0]  = rear_line_current;
    assign side_current[1]  = front_line_current;
    assign side_end[0]      = rear_end_q;
    assign side_end[1]      = front_end_q;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            side_line[b][0]    = rear_line_q[b];
            side_line[b][1]    = front_line_q[b];
            side_present[b][0] = rear_present_q[b];
            side_present[b][1] = front_present_q[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_end_q         <= 1'b0;
            front_end_q        <= 1'b0;
            start_q[0]         <= 1'b0;
            start_q[1]         <= 1'b0;
            rear_frame_start_q <= 1'b0;
        end else begin
            rear_end_q         <= rear_line_end;
            front_end_q        <= front_line_end;
            start_q[0]         <= rear_line_start;
            start_q[1]         <= front_line_start;
            rear_frame_start_q <= rear_frame_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_frames_q <= '0;
        end else if (rear_line_start || front_line_start) begin
            start_frames_q <= frame_lines;
        end
    end

    // =========================================================================
    // Side releases
    // =========================================================================

    // A line start releases the sides of lines at most half a frame behind
    // it, of lines that started earlier and of lines beyond the frame. A rear
    // frame start releases every front side, because the front frame has
    // ended four line periods earlier.
    logic [12:0] difference [2][2];
    logic [11:0] distance [2][2];
    logic [11:0] start_half;
    logic        behind [2][2];
    logic        start_release_q [2][2];
    logic        start_own_q [2][2];
    logic        frame_release [2];
    logic        side_ended [2][2];
    logic        at_current [2][2];
    logic        side_started_q [2][2];

    assign start_half = {1'b0, start_frames_q[11:1]};

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 2; s++) begin
                difference[b][s] = {1'b0, side_current[s]} - {1'b0, side_line[b][s]};
                distance[b][s]   = difference[b][s][12] ? difference[b][s][11:0] + start_frames_q
                                                        : difference[b][s][11:0];
                behind[b][s]     = (side_line[b][s] >= start_frames_q)
                                 | side_started_q[b][s]
                                 | (distance[b][s] <= start_half);
                side_ended[b][s] = side_end[s] & (side_current[s] == side_line[b][s]);
                at_current[b][s] = side_in_frame[s] & (side_line[b][s] == side_now[s]);
            end
            frame_release[b] = rear_frame_start_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 2; s++) begin
                    start_release_q[b][s] <= 1'b0;
                    start_own_q[b][s]     <= 1'b0;
                end
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 2; s++) begin
                    start_own_q[b][s]     <= start_q[s] & (side_line[b][s] == side_current[s]);
                    start_release_q[b][s] <= start_q[s] & (side_line[b][s] != side_current[s])
                                           & behind[b][s];
                end
            end
        end
    end

    // =========================================================================
    // Bank state
    // =========================================================================

    logic rear_released_q [2];
    logic front_released_q [2];
    logic header_ok [2];
    logic check_error [2];
    logic check_stale [2];
    logic rear_release [2];
    logic front_release [2];
    logic rear_done [2];
    logic front_done [2];
    logic bank_unused [2];

    // At commit only the side of a line that has already started is
    // released. A side whose line looks passed is held until its stream
    // starts a line, since the stream's frame may have ended early and the
    // packet may serve the next frame.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            header_ok[b] = (rear_present_q[b] | front_present_q[b])
                         & (~rear_present_q[b] | (rear_line_q[b] < frame_lines))
                         & (~front_present_q[b] | (front_line_q[b] < frame_lines))
                         & (~(rear_present_q[b] & front_present_q[b])
                            | (front_line_q[b] == rear_line_q[b] - 12'd16));
            check_error[b] = (bank_state_q[b] == BANK_CHECK) & ~header_ok[b];
            check_stale[b] = (bank_state_q[b] == BANK_CHECK) & header_ok[b]
                           & (~rear_present_q[b] | at_current[b][0])
                           & (~front_present_q[b] | at_current[b][1]);

            rear_release[b]  = start_release_q[b][0] | side_ended[b][0];
            front_release[b] = start_release_q[b][1] | frame_release[b] | side_ended[b][1];
            rear_done[b]     = rear_released_q[b] | rear_release[b] | ~rear_present_q[b];
            front_done[b]    = front_released_q[b] | front_release[b] | ~front_present_q[b];
            bank_unused[b]   = (bank_state_q[b] == BANK_FULL) & rear_done[b] & front_done[b]
                             & ~side_started_q[b][0] & ~side_started_q[b][1]
                             & ~start_own_q[b][0] & ~start_own_q[b][1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                bank_state_q[b]     <= BANK_FREE;
                rear_line_q[b]      <= '0;
                front_line_q[b]     <= '0;
                rear_present_q[b]   <= 1'b0;
                front_present_q[b]  <= 1'b0;
                rear_released_q[b]   <= 1'b0;
                front_released_q[b]  <= 1'b0;
                side_started_q[b][0] <= 1'b0;
                side_started_q[b][1] <= 1'b0;
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                case (bank_state_q[b])
                    BANK_FREE: begin
                        if (header_taken && header_bank == b[0]) begin
                            rear_line_q[b]     <= head_data[11:0];
                            rear_present_q[b]  <= head_data[12];
                            front_line_q[b]    <= head_data[27:16];
                            front_present_q[b] <= head_data[28];
                            if (!head_last) begin
                                bank_state_q[b] <= BANK_WRITING;
                            end
                        end
                    end
                    BANK_WRITING: begin
                        if (current_bank_q == b[0] && (packet_short || packet_long)) begin
                            bank_state_q[b] <= BANK_FREE;
                        end else if (current_bank_q == b[0] && packet_complete) begin
                            bank_state_q[b] <= BANK_CHECK;
                        end
                    end
                    BANK_CHECK: begin
                        rear_released_q[b]   <= ~rear_present_q[b] | at_current[b][0];
                        front_released_q[b]  <= ~front_present_q[b] | at_current[b][1];
                        side_started_q[b][0] <= 1'b0;
                        side_started_q[b][1] <= 1'b0;
                        if (check_error[b] || check_stale[b]) begin
                            bank_state_q[b] <= BANK_FREE;
                        end else begin
                            bank_state_q[b] <= BANK_FULL;
                        end
                    end
                    default: begin
                        if (rear_release[b]) begin
                            rear_released_q[b] <= 1'b1;
                        end
                        if (front_release[b]) begin
                            front_released_q[b] <= 1'b1;
                        end
                        if (start_own_q[b][0] && !rear_released_q[b]) begin
                            side_started_q[b][0] <= 1'b1;
                        end
                        if (start_own_q[b][1] && !front_released_q[b]) begin
                            side_started_q[b][1] <= 1'b1;
                        end
                        if (rear_done[b] && front_done[b]) begin
                            bank_state_q[b] <= BANK_FREE;
                        end
                    end
                endcase
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_rear_ready[b]  = (bank_state_q[b] == BANK_FULL) & rear_present_q[b]
                                & ~rear_released_q[b];
            bank_front_ready[b] = (bank_state_q[b] == BANK_FULL) & front_present_q[b]
                                & ~front_released_q[b];
        end
    end

    assign bank_rear_line  = {rear_line_q[1], rear_line_q[0]};
    assign bank_front_line = {front_line_q[1], front_line_q[0]};

    // =========================================================================
    // Status events
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_packet_error <= 1'b0;
            event_coef_stale   <= 1'b0;
        end else begin
            event_packet_error <= packet_short | packet_long | check_error[0] | check_error[1];
            event_coef_stale   <= check_stale[0] | check_stale[1] | bank_unused[0] | bank_unused[1];
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // With a registered coef_tready no word can arrive while the skid
    // storage is full
    skid_overflow : assert property (
        @(posedge clk) disable iff (!rst_n) !((skid_count_q == 2'd2) && incoming)
    );

endmodule
