// Core reset with synchronous assertion, so the SRAM enables can be quieted first
//
// The raw reset passes a two-flop synchronizer. quiet rises at the third edge that sees the
// port low and rst_n_out falls one edge later, so no enabled SRAM access is cut by the reset.
// Both return at the third edge with the port high. There is no asynchronous clear, because
// assertion has to wait for the quiet cycle, so the clock must run meanwhile.
module core_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic quiet,
    output logic rst_n_out
);

    logic sample_n;
    logic synced_n;
    logic quiet_q;
    logic held_n;

    always_ff @(posedge clk) begin
        sample_n <= rst_n_in;
        synced_n <= sample_n;
        quiet_q  <= !synced_n;
        held_n   <= synced_n || !quiet_q;
    end

    assign quiet     = test_mode ? 1'b0 : quiet_q;
    assign rst_n_out = test_mode ? rst_n_in : held_n;

endmodule
