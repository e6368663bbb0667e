// Valid/ready rules at the demodulator output
module dm_handshake_check (
    input  logic        clk,
    input  logic        active,
    input  logic        valid,
    input  logic        ready,
    input  logic [31:0] data,
    input  logic [7:0]  tag,
    output int unsigned violations
);
    timeunit 1ns;
    timeprecision 1ps;

    logic        held = 1'b0;
    logic [31:0] held_data = '0;
    logic [7:0]  held_tag = '0;

    initial violations = 0;

    always @(posedge clk) begin
        if (!active) begin
            held = 1'b0;
        end else begin
            if ($isunknown(valid) || (valid === 1'b1 && $isunknown({tag, data}))) begin
                violations++;
                $display("%t dm output unknown: valid %b tag %h data %h", $realtime, valid, tag, data);
            end

            // A sample offered against dm_ready low stays on the port unchanged
            if (held && (valid !== 1'b1 || tag !== held_tag || data !== held_data)) begin
                violations++;
                $display("%t dm output changed while dm_ready was low: valid %b tag %h data %h, held tag %h data %h",
                         $realtime, valid, tag, data, held_tag, held_data);
            end

            held = (valid === 1'b1) && (ready !== 1'b1);
            held_data = data;
            held_tag = tag;
        end
    end
endmodule
