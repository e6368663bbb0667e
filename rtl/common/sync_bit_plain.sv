// Two-flop synchronizer for one level signal, with no reset: it follows its input through
// every reset of its own domain
module sync_bit_plain (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;

    always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule
