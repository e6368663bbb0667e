// Formal stand-in for the kit's integrated clock gate: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    logic enable;

    always_latch if (!CLK) enable = GATE || SCE;

    assign GCLK = CLK && enable;
endmodule
