// The saturation comparator of top mutant 1 against the RTL's, for every accumulator value
module mutant_proof (
    input logic signed [39:0] lane_im
);
`include "lms_sat16.svh"

    always_comb assert (sat16_mutant(lane_im >>> 16) == sat16_original(lane_im >>> 16));
endmodule
