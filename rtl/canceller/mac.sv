// MAC lanes shared by notch, powers, filter, step and update
module mac #(
    parameter int MAC_LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     enable,
    input  logic [MAC_LANES*31-1:0]  lane_control,
    input  logic [16*18-1:0]         sources_a,
    input  logic [11*18-1:0]         sources_b,
    output logic [MAC_LANES*40-1:0]  accumulators
);

    logic lanes_clk;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (lanes_clk)
    );

    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
        mac_lane u_lane (
            .clk        (lanes_clk),
            .rst_n      (rst_n),
            .control    (lane_control[lane*31 +: 31]),
            .sources_a  (sources_a),
            .sources_b  (sources_b),
            .accumulator(accumulators[lane*40 +: 40])
        );
    end

endmodule
