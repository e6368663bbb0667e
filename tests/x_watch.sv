// Counts the samples of an output that are unknown once it is armed
module x_watch #(
    parameter string NAME = "",
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             armed,
    input logic [WIDTH-1:0] value
);

    int samples = 0;
    int unknown = 0;
    realtime last_unknown = -1;
    logic [WIDTH-1:0] last;

    always @(negedge clk) begin
        last = value;
        if ($isunknown(value)) last_unknown = $realtime;
        if (armed) begin
            samples++;
            if ($isunknown(value)) begin
                if (unknown < 3) $display("%t: %s is %b after reset", $realtime, NAME, value);
                unknown++;
            end
        end
    end

    task automatic report();
        if (last_unknown < 0) $display("%s: %0d unknown of %0d samples after reset, never unknown, last %b", NAME, unknown, samples, last);
        else $display("%s: %0d unknown of %0d samples after reset, last unknown at %0.3f ns, last %b", NAME, unknown, samples,
                      last_unknown / 1ns, last);
    endtask

endmodule
