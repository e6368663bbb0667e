// The design's clock changes at every step of the proof, so that every two steps are one cycle
module formal_clock (input clk);
    reg last;

    always @($global_clock) last <= clk;
    always @* assume (clk != last);
endmodule
