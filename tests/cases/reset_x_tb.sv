// =============================================================================
// reset_x_tb.sv    Unknown control outputs after reset, four states
// =============================================================================

`timescale 1ns/10ps

module reset_x_tb;

    localparam int REAR_PIXELS  = 976;
    localparam int FRONT_PIXELS = 960;
    localparam int LINE_PERIOD  = 1000;
    localparam int FRAME_LINES  = 16;
    localparam int FRONT_LINES  = 2;
    localparam int IDLE_CYCLES  = 300;

    localparam realtime PIX_PERIOD  = 7.27;
    localparam realtime RING_PERIOD = 40.0;

    // =========================================================================
    // Clocks
    // =========================================================================

    // 7.27 ns on the kit models' 10 ps grid. The ring clock starts out of
    // phase, because the two clocks are asynchronous.
    logic clk_pix  = 1'b0;
    logic ring_clk = 1'b0;

    always begin
        #3.64 clk_pix = 1'b1;
        #(PIX_PERIOD - 3.64) clk_pix = 1'b0;
    end

    initial begin
        #13.1;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Design
    // =========================================================================

    // Every input holds a defined value from time 0
    logic        pix_rst_n      = 1'b1;
    logic        rear_in_valid  = 1'b0;
    logic        rear_in_sof    = 1'b0;
    logic        rear_in_sol    = 1'b0;
    logic [11:0] rear_in_data   = '0;
    logic        front_in_valid = 1'b0;
    logic        front_in_sof   = 1'b0;
    logic        front_in_sol   = 1'b0;
    logic [35:0] front_in_data  = '0;
    logic [31:0] coef_tdata     = '0;
    logic        coef_tvalid    = 1'b0;
    logic        coef_tlast     = 1'b0;
    logic        ring_rst_n     = 1'b1;
    logic [7:0]  ring_in_data   = '0;
    logic        ring_in_valid  = 1'b0;
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
    logic [7:0]  scan_in        = '0;

    logic        rear_out_valid;
    logic        rear_out_sof;
    logic        rear_out_sol;
    logic [11:0] rear_out_data;
    logic        front_out_valid;
    logic        front_out_sof;
    logic        front_out_sol;
    logic [35:0] front_out_data;
    logic        coef_tready;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic [7:0]  scan_out;

    duc dut (
        .clk_pix         (clk_pix),
        .pix_rst_n       (pix_rst_n),
        .rear_in_valid   (rear_in_valid),
        .rear_in_sof     (rear_in_sof),
        .rear_in_sol     (rear_in_sol),
        .rear_in_data    (rear_in_data),
        .front_in_valid  (front_in_valid),
        .front_in_sof    (front_in_sof),
        .front_in_sol    (front_in_sol),
        .front_in_data   (front_in_data),
        .rear_out_valid  (rear_out_valid),
        .rear_out_sof    (rear_out_sof),
        .rear_out_sol    (rear_out_sol),
        .rear_out_data   (rear_out_data),
        .front_out_valid (front_out_valid),
        .front_out_sof   (front_out_sof),
        .front_out_sol   (front_out_sol),
        .front_out_data  (front_out_data),
        .coef_tdata      (coef_tdata),
        .coef_tvalid     (coef_tvalid),
        .coef_tlast      (coef_tlast),
        .coef_tready     (coef_tready),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // =========================================================================
    // Release tracking
    // =========================================================================

    // A domain counts as released from the second rising edge of its clock
    // after its reset pin has risen, when its synchronizer lets go
    int pix_edges_high  = -1;
    int ring_edges_high = -1;

    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_edges_high <= 0;
        end else if (pix_edges_high >= 0 && pix_edges_high < 2) begin
            pix_edges_high <= pix_edges_high + 1;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_edges_high <= 0;
        end else if (ring_edges_high >= 0 && ring_edges_high < 2) begin
            ring_edges_high <= ring_edges_high + 1;
        end
    end

    // =========================================================================
    // Output sampling
    // =========================================================================

    // Outputs are sampled once a cycle, at the falling edge of their clock.
    // A control output must be known in every cycle once its domain is
    // released, a data output whenever its valid is high, and the valids and
    // coef_tready must be low from the reset until the release.
    typedef enum int {
        REAR_VALID, REAR_SOF, REAR_SOL, FRONT_VALID, FRONT_SOF, FRONT_SOL,
        COEF_READY, SCAN_PIX, RING_VALID, SCAN_RING, REAR_DATA, FRONT_DATA,
        RING_DATA, REAR_VALID_RESET, FRONT_VALID_RESET, COEF_READY_RESET,
        RING_VALID_RESET, CHECK_COUNT
    } check_t;

    string names [CHECK_COUNT] = '{
        "rear_out_valid released", "rear_out_sof released", "rear_out_sol released",
        "front_out_valid released", "front_out_sof released", "front_out_sol released",
        "coef_tready released", "scan_out[6:0] released", "ring_out_valid released",
        "scan_out[7] released", "rear_out_data valid", "front_out_data valid",
        "ring_out_data valid", "rear_out_valid reset", "front_out_valid reset",
        "coef_tready reset", "ring_out_valid reset"
    };

    longint  samples     [CHECK_COUNT];
    longint  failed      [CHECK_COUNT];
    realtime first_fault [CHECK_COUNT];

    longint rear_out_pixels;
    longint front_out_pixels;
    longint ring_out_bytes;
    longint coef_words;

    function automatic void sample(check_t which, bit checked, bit fault);
        if (checked) begin
            samples[which]++;
            if (fault) begin
                if (failed[which] == 0)
                    first_fault[which] = $realtime;
                failed[which]++;
            end
        end
    endfunction

    always @(negedge clk_pix) begin
        bit released;
        bit in_reset;
        released = (pix_edges_high >= 2);
        in_reset = (pix_edges_high >= 0 && pix_edges_high < 2);
        sample(REAR_VALID,        released, $isunknown(rear_out_valid));
        sample(REAR_SOF,          released, $isunknown(rear_out_sof));
        sample(REAR_SOL,          released, $isunknown(rear_out_sol));
        sample(FRONT_VALID,       released, $isunknown(front_out_valid));
        sample(FRONT_SOF,         released, $isunknown(front_out_sof));
        sample(FRONT_SOL,         released, $isunknown(front_out_sol));
        sample(COEF_READY,        released, $isunknown(coef_tready));
        sample(SCAN_PIX,          released, $isunknown(scan_out[6:0]));
        sample(REAR_DATA,         released && rear_out_valid === 1'b1, $isunknown(rear_out_data));
        sample(FRONT_DATA,        released && front_out_valid === 1'b1, $isunknown(front_out_data));
        sample(REAR_VALID_RESET,  in_reset, rear_out_valid !== 1'b0);
        sample(FRONT_VALID_RESET, in_reset, front_out_valid !== 1'b0);
        sample(COEF_READY_RESET,  in_reset, coef_tready !== 1'b0);
        if (released && rear_out_valid === 1'b1)
            rear_out_pixels++;
        if (released && front_out_valid === 1'b1)
            front_out_pixels++;
    end

    always @(negedge ring_clk) begin
        bit released;
        bit in_reset;
        released = (ring_edges_high >= 2);
        in_reset = (ring_edges_high >= 0 && ring_edges_high < 2);
        sample(RING_VALID,       released, $isunknown(ring_out_valid));
        sample(SCAN_RING,        released, $isunknown(scan_out[7]));
        sample(RING_DATA,        released && ring_out_valid === 1'b1, $isunknown(ring_out_data));
        sample(RING_VALID_RESET, in_reset, ring_out_valid !== 1'b0);
        if (released && ring_out_valid === 1'b1)
            ring_out_bytes++;
    end

    always @(posedge clk_pix) begin
        if (coef_tvalid === 1'b1 && coef_tready === 1'b1)
            coef_words++;
    end

    // =========================================================================
    // Stimulus
    // =========================================================================

    task automatic pix_cycles(int count);
        repeat (count) @(negedge clk_pix);
    endtask

    task automatic ring_cycles(int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // Request of four bytes, then idle cycles enough for the response
    task automatic ring_packet(bit read, logic [5:0] hops, logic [7:0] address, logic [15:0] data);
        logic [7:0] bytes [4];
        bytes = '{{read, 1'b0, hops}, address, data[7:0], data[15:8]};
        foreach (bytes[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        ring_cycles(12);
    endtask

    // Words are offered at the falling edge and held until taken
    task automatic coef_packet(int words, int tag);
        for (int word = 0; word < words; word++) begin
            @(negedge clk_pix);
            coef_tvalid = 1'b1;
            coef_tdata  = {tag[15:0], word[15:0]};
            coef_tlast  = (word == words - 1);
            @(posedge clk_pix);
            while (coef_tready !== 1'b1)
                @(posedge clk_pix);
        end
        @(negedge clk_pix);
        coef_tvalid = 1'b0;
        coef_tlast  = 1'b0;
        coef_tdata  = '0;
    endtask

    task automatic rear_line(int line);
        for (int pixel = 0; pixel < LINE_PERIOD; pixel++) begin
            @(negedge clk_pix);
            rear_in_valid = (pixel < REAR_PIXELS);
            rear_in_sol   = (pixel == 0);
            rear_in_sof   = (pixel == 0 && line == 0);
            rear_in_data  = 12'((pixel * 37 + line * 211) & 12'hfff);
        end
    endtask

    task automatic front_line(int line);
        for (int pixel = 0; pixel < LINE_PERIOD; pixel++) begin
            @(negedge clk_pix);
            front_in_valid = (pixel < FRONT_PIXELS);
            front_in_sol   = (pixel == 0);
            front_in_sof   = (pixel == 0 && line == 0);
            front_in_data  = {3{12'((pixel * 53 + line * 97) & 12'hfff)}};
        end
    endtask

    initial begin
        // Both resets together, asserted before the first clock edge and held
        // for exactly four periods of their own clock, which puts four rising
        // edges inside each and releases both between edges
        #0.5;
        pix_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        fork
            #(4 * PIX_PERIOD) pix_rst_n = 1'b1;
            #(4 * RING_PERIOD) ring_rst_n = 1'b1;
        join

        pix_cycles(IDLE_CYCLES);

        // Ring packets: configuration, commit, reads and one passed on
        ring_packet(1'b0, 6'd0, 8'h03, 16'(FRAME_LINES));
        ring_packet(1'b0, 6'd0, 8'h01, 16'h0001);
        ring_packet(1'b1, 6'd0, 8'h02, 16'h0000);
        ring_packet(1'b1, 6'd0, 8'h00, 16'h0000);
        ring_packet(1'b1, 6'd3, 8'h05, 16'h0000);

        // A packet that the writer drops after reset, then a short one
        coef_packet(4, 1);
        coef_packet(9, 2);

        // One frame of rear lines, then front lines 16 lines behind
        fork
            for (int line = 0; line < FRAME_LINES; line++)
                rear_line(line);
            coef_packet(20, 3);
        join
        for (int line = 0; line < FRONT_LINES; line++)
            front_line(line);

        pix_cycles(IDLE_CYCLES);
        ring_packet(1'b1, 6'd0, 8'h02, 16'h0000);

        // Summary lines read by the check script
        for (int which = 0; which < CHECK_COUNT; which++)
            $display("XCHECK %s samples %0d failed %0d first %0.2f", names[which], samples[which],
                     failed[which], (failed[which] > 0) ? first_fault[which] : -1.0);
        $display("XTRAFFIC rear_out_pixels %0d front_out_pixels %0d ring_out_bytes %0d coef_words %0d",
                 rear_out_pixels, front_out_pixels, ring_out_bytes, coef_words);
        $display("XDONE %0.2f", $realtime);
        $finish;
    end

endmodule
