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
    // Stream state at commit
    // =========================================================================

    // Side 0 is the rear line, side 1 the front line. The commit check sees
    // the streams as they stand in its own cycle, a line start and a frame end
    // shown in that cycle included.
    logic [11:0] side_now [2];
    logic        side_in_frame [2];
    logic        side_running [2];
    logic [11:0] side_current [2];
    logic        rear_end_shown;
    logic        rear_ended_now;
    logic        front_ended_now;

    assign rear_end_shown  = front_line_start & ({1'b0, front_line} + 13'd16 >= {1'b0, frame_lines});
    assign rear_ended_now  = rear_frame_ended | rear_end_shown;
    assign front_ended_now = front_frame_ended | rear_frame_start;

    assign side_now[0]      = rear_line_start ? rear_line : rear_line_current;
    assign side_now[1]      = front_line_start ? front_line : front_line_current;
    assign side_in_frame[0] = (rear_in_frame & ~rear_ended_now) | rear_line_start;
    assign side_in_frame[1] = (front_in_frame & ~front_ended_now) | front_line_start;
    assign side_current[0]  = rear_line_current;
    assign side_current[1]  = front_line_current;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            side_running[s] = side_in_frame[s] & ({1'b0, side_now[s]} + 13'd1 < {1'b0, frame_lines});
        end
    end

    // =========================================================================
    // Line events per stream
    // =========================================================================

    // Line starts are judged one cycle later, when the current line is the
    // started one, and take effect one cycle after that. Line 0 starts only
    // with a frame.
    logic        start_q [2];
    logic        frame_start_q [2];
    logic        end_q [2];
    logic        full_q [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q[0] <= 1'b0;
            start_q[1] <= 1'b0;
            end_q[0]   <= 1'b0;
            end_q[1]   <= 1'b0;
        end else begin
            start_q[0] <= rear_line_start;
            start_q[1] <= front_line_start;
            end_q[0]   <= rear_line_end;
            end_q[1]   <= front_line_end;
        end
    end

    assign frame_start_q[0] = start_q[0] & (rear_line_current == 12'd0);
    assign frame_start_q[1] = start_q[1] & (front_line_current == 12'd0);

    // A bank checked in the cycle of a line start, or in the cycle after it,
    // has judged that start already
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_q[0] <= 1'b0;
            full_q[1] <= 1'b0;
        end else begin
            full_q[0] <= (bank_state_q[0] == BANK_FULL);
            full_q[1] <= (bank_state_q[1] == BANK_FULL);
        end
    end

    // =========================================================================
    // Side state
    // =========================================================================

    logic [11:0] rear_line_q [2];
    logic [11:0] front_line_q [2];
    logic        rear_present_q [2];
    logic        front_present_q [2];

    logic [11:0] side_line [2][2];
    logic        side_present [2][2];
    logic        released_q [2][2];
    logic        started_q [2][2];
    logic        next_frame_q [2][2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            side_line[b][0]    = rear_line_q[b];
            side_line[b][1]    = front_line_q[b];
            side_present[b][0] = rear_present_q[b];
            side_present[b][1] = front_present_q[b];
        end
    end

    // =========================================================================
    // Commit check
    // =========================================================================

    // A side is released if its line has started or passed, held for the
    // present frame if its line comes later in a running frame, and held for
    // the next frame if it names line 0 or 1
    logic header_ok [2];
    logic check_error [2];
    logic check_stale [2];
    logic at_current [2][2];
    logic ahead [2][2];
    logic keep_present [2][2];
    logic keep_next [2][2];
    logic commit_present [2];
    logic commit_next [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            header_ok[b] = (rear_present_q[b] | front_present_q[b])
                         & (~rear_present_q[b] | (rear_line_q[b] < frame_lines))
                         & (~front_present_q[b] | (front_line_q[b] < frame_lines))
                         & (~(rear_present_q[b] & front_present_q[b])
                            | (front_line_q[b] == rear_line_q[b] - 12'd16));
            for (int s = 0; s < 2; s++) begin
                at_current[b][s]   = side_in_frame[s] & (side_line[b][s] == side_now[s]);
                ahead[b][s]        = side_running[s] & (side_line[b][s] > side_now[s]);
                keep_present[b][s] = side_present[b][s] & ~at_current[b][s] & ahead[b][s];
                keep_next[b][s]    = side_present[b][s] & ~at_current[b][s] & ~ahead[b][s]
                                   & (side_line[b][s][11:1] == 11'd0);
            end
            check_error[b] = (bank_state_q[b] == BANK_CHECK) & ~header_ok[b];
            check_stale[b] = (bank_state_q[b] == BANK_CHECK) & header_ok[b]
                           & ~keep_present[b][0] & ~keep_next[b][0]
                           & ~keep_present[b][1] & ~keep_next[b][1];
        end
        for (int s = 0; s < 2; s++) begin
            commit_present[s] = 1'b0;
            commit_next[s]    = 1'b0;
            for (int b = 0; b < 2; b++) begin
                commit_present[s] = commit_present[s]
                                  | ((bank_state_q[b] == BANK_CHECK) & header_ok[b] & keep_present[b][s]);
                commit_next[s]    = commit_next[s]
                                  | ((bank_state_q[b] == BANK_CHECK) & header_ok[b] & keep_next[b][s]);
            end
        end
    end

    // =========================================================================
    // Side releases
    // =========================================================================

    // After a line start, a side whose line was in progress is released, a
    // side held for the present frame at a frame start, and a side held for
    // the next frame at any other start. At a frame start a side held for the
    // next frame joins the new frame.
    logic start_release_q [2][2];
    logic start_own_q [2][2];
    logic start_join_q [2][2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 2; s++) begin
                    start_release_q[b][s] <= 1'b0;
                    start_own_q[b][s]     <= 1'b0;
                    start_join_q[b][s]    <= 1'b0;
                end
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int s = 0; s < 2; s++) begin
                    start_own_q[b][s]     <= start_q[s] & full_q[b]
                                           & (side_line[b][s] == side_current[s])
                                           & (~next_frame_q[b][s] | frame_start_q[s]);
                    start_join_q[b][s]    <= start_q[s] & full_q[b] & frame_start_q[s];
                    start_release_q[b][s] <= start_q[s] & full_q[b]
                                           & (next_frame_q[b][s] ? ~frame_start_q[s]
                                                                 : (side_line[b][s] != side_current[s])
                                                                   & (started_q[b][s] | frame_start_q[s]));
                end
            end
        end
    end

    // =========================================================================
    // Bank state
    // =========================================================================

    logic rear_frame_start_q;
    logic side_release [2][2];
    logic side_done [2][2];
    logic bank_unused [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_frame_start_q <= 1'b0;
        end else begin
            rear_frame_start_q <= rear_frame_start;
        end
    end

    // The front frame has ended before a rear frame start. A packet committed
    // for one frame releases the other bank's side of the same stream that is
    // held for the other frame, because packets arrive in order. A side held
    // for the next frame belongs to the present one from its frame start on,
    // two cycles before its state shows it.
    logic frame_start_now [2];
    logic joining [2][2];
    logic other_release [2][2];

    assign frame_start_now[0] = rear_frame_start;
    assign frame_start_now[1] = front_line_start & (front_line == 12'd0);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 2; s++) begin
                joining[b][s]       = frame_start_now[s] | frame_start_q[s] | start_join_q[b][s];
                other_release[b][s] = ~at_current[b][s] & ~started_q[b][s]
                                    & ((commit_next[s] & (~next_frame_q[b][s] | joining[b][s]))
                                     | (commit_present[s] & next_frame_q[b][s] & ~joining[b][s]));
                side_release[b][s]  = start_release_q[b][s]
                                    | (end_q[s] & started_q[b][s])
                                    | other_release[b][s];
                side_done[b][s]    = released_q[b][s] | side_release[b][s] | ~side_present[b][s];
            end
            side_release[b][1] = side_release[b][1] | (rear_frame_start_q & full_q[b]);
            side_done[b][1]    = side_done[b][1] | (rear_frame_start_q & full_q[b]);
            bank_unused[b]     = (bank_state_q[b] == BANK_FULL) & side_done[b][0] & side_done[b][1]
                               & ~started_q[b][0] & ~started_q[b][1]
                               & ~start_own_q[b][0] & ~start_own_q[b][1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                bank_state_q[b]    <= BANK_FREE;
                rear_line_q[b]     <= '0;
                front_line_q[b]    <= '0;
                rear_present_q[b]  <= 1'b0;
                front_present_q[b] <= 1'b0;
                for (int s = 0; s < 2; s++) begin
                    released_q[b][s]   <= 1'b0;
                    started_q[b][s]    <= 1'b0;
                    next_frame_q[b][s] <= 1'b0;
                end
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
                        for (int s = 0; s < 2; s++) begin
                            released_q[b][s]   <= ~keep_present[b][s] & ~keep_next[b][s];
                            started_q[b][s]    <= 1'b0;
                            next_frame_q[b][s] <= keep_next[b][s];
                        end
                        if (check_error[b] || check_stale[b]) begin
                            bank_state_q[b] <= BANK_FREE;
                        end else begin
                            bank_state_q[b] <= BANK_FULL;
                        end
                    end
                    default: begin
                        for (int s = 0; s < 2; s++) begin
                            if (side_release[b][s]) begin
                                released_q[b][s] <= 1'b1;
                            end
                            if (start_own_q[b][s] && !released_q[b][s]) begin
                                started_q[b][s] <= 1'b1;
                            end
                            if (start_join_q[b][s]) begin
                                next_frame_q[b][s] <= 1'b0;
                            end
                        end
                        if (side_done[b][0] && side_done[b][1]) begin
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
                                & ~released_q[b][0];
            bank_front_ready[b] = (bank_state_q[b] == BANK_FULL) & front_present_q[b]
                                & ~released_q[b][1];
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
