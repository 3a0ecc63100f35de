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

    // Scan controls the reset directly from the pin
    assign rst_n = test_mode ? async_rst_n : released;

endmodule
