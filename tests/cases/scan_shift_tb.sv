// =============================================================================
// scan_shift_tb.sv    Shift of a pattern through every scan chain
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS       = 8;
    localparam int MARGIN       = 256;
    localparam int LEAST_BITS   = 64;

    // =========================================================================
    // Chains as traced in the netlist
    // =========================================================================

    // A length of -1 marks a chain whose trace failed; it is then found by
    // flushing alone
    int length   [CHAINS];
    bit inverted [CHAINS];
    bit on_ring  [CHAINS];
    int cycles;

    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
                $fatal(1, "no length given for chain %0d", chain);
            if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
                inverted[chain] = 1'b0;
            if (!$value$plusargs($sformatf("chain_ring_%0d=%%d", chain), on_ring[chain]))
                on_ring[chain] = 1'b0;
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + MARGIN;
    end

    // =========================================================================
    // Clocks
    // =========================================================================

    // Shift runs at 50 ns on both clocks. The ring clock lags by 10 ns,
    // because the two clocks stay asynchronous in the test modes.
    logic clk_pix  = 1'b0;
    logic ring_clk = 1'b0;

    always #25 clk_pix = ~clk_pix;

    initial begin
        #10;
        forever #25 ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Design
    // =========================================================================

    // The inputs start unknown, so that the first known output bit marks
    // the chain's length a second time
    logic [7:0]  scan_in = 'x;
    logic [7:0]  scan_out;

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

    // Resets stay released, and test_mode takes them from the pins
    duc dut (
        .clk_pix         (clk_pix),
        .pix_rst_n       (1'b1),
        .rear_in_valid   (1'b0),
        .rear_in_sof     (1'b0),
        .rear_in_sol     (1'b0),
        .rear_in_data    (12'd0),
        .front_in_valid  (1'b0),
        .front_in_sof    (1'b0),
        .front_in_sol    (1'b0),
        .front_in_data   (36'd0),
        .rear_out_valid  (rear_out_valid),
        .rear_out_sof    (rear_out_sof),
        .rear_out_sol    (rear_out_sol),
        .rear_out_data   (rear_out_data),
        .front_out_valid (front_out_valid),
        .front_out_sof   (front_out_sof),
        .front_out_sol   (front_out_sol),
        .front_out_data  (front_out_data),
        .coef_tdata      (32'd0),
        .coef_tvalid     (1'b0),
        .coef_tlast      (1'b0),
        .coef_tready     (coef_tready),
        .ring_clk        (ring_clk),
        .ring_rst_n      (1'b1),
        .ring_in_data    (8'd0),
        .ring_in_valid   (1'b0),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // =========================================================================
    // Shift
    // =========================================================================

    // At each falling edge of its clock a chain's output is recorded, then
    // its next input bit is set, so out[k] holds the state after k rising
    // edges and in[k] is taken at edge k + 1
    logic sent     [CHAINS][$];
    logic received [CHAINS][$];
    bit   shifting [CHAINS];

    // xorshift32, seeded apart for each chain
    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic [31:0] state;
        logic        chain_clock;

        assign chain_clock = on_ring[chain] ? ring_clk : clk_pix;

        initial begin
            state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            shifting[chain] = 1'b1;
            wait (cycles > 0);
            repeat (cycles) begin
                @(negedge chain_clock);
                received[chain].push_back(scan_out[chain]);
                state = next_state(state);
                scan_in[chain] = state[31];
                sent[chain].push_back(state[31]);
            end
            shifting[chain] = 1'b0;
        end
    end

    // =========================================================================
    // Comparison
    // =========================================================================

    // Bits after the expected length must equal the bits sent that many
    // cycles before. The flush search finds the shortest delay at which the
    // rest of the output equals the input over at least LEAST_BITS bits.
    function automatic void compare(int chain, int delay, output int compared, output int mismatched,
                                    output int unknown);
        compared   = 0;
        mismatched = 0;
        unknown    = 0;
        for (int k = delay; k < received[chain].size(); k++) begin
            compared++;
            if ($isunknown(received[chain][k]))
                unknown++;
            else if (received[chain][k] !== (sent[chain][k - delay] ^ inverted[chain]))
                mismatched++;
        end
    endfunction

    initial begin
        int compared, mismatched, unknown, found, first_known;
        int flush_compared, flush_mismatched, flush_unknown;
        #1;
        wait (cycles > 0);
        for (int chain = 0; chain < CHAINS; chain++)
            wait (!shifting[chain]);

        for (int chain = 0; chain < CHAINS; chain++) begin
            compared   = 0;
            mismatched = 0;
            unknown    = 0;
            if (length[chain] >= 0)
                compare(chain, length[chain], compared, mismatched, unknown);

            found = -1;
            for (int delay = 1; delay + LEAST_BITS <= received[chain].size() && found < 0; delay++) begin
                compare(chain, delay, flush_compared, flush_mismatched, flush_unknown);
                if (flush_mismatched == 0 && flush_unknown == 0)
                    found = delay;
            end

            first_known = -1;
            for (int k = 0; k < received[chain].size() && first_known < 0; k++)
                if (!$isunknown(received[chain][k]))
                    first_known = k;

            $display("SCANCHAIN %0d clock %s length %0d compared %0d mismatched %0d unknown %0d flushed %0d first_known %0d",
                     chain, on_ring[chain] ? "ring_clk" : "clk_pix", length[chain], compared, mismatched,
                     unknown, found, first_known);
        end
        $display("SCANDONE %0d cycles", cycles);
        $finish;
    end

endmodule
