// =============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assert
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic async_rst_n,
    output logic rst_n
);

    logic meta;
    logic released;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            meta     <= 1'b0;
            released <= 1'b0;
        end else begin
            meta     <= 1'b1;
            released <= meta;
        end
    end

    // Scan controls the reset directly from the pin. The bypass is one kit
    // mux, so that synthesis cannot build it from gates that could glitch.
    sg13g2_mux2_1 u_bypass (
        .A0 (released),
        .A1 (async_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
