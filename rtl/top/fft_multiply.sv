// Signed 17x16 multiply in two pipeline stages
module fft_multiply (
    input  logic        clk,
    input  logic [16:0] multiplicand,
    input  logic [15:0] multiplier,
    output logic [32:0] product
);

  logic signed [25:0] low_product;
  logic signed [24:0] high_product;
  logic signed [25:0] low_q;
  logic signed [24:0] high_q;

  // partial products on the low and high byte of the multiplier
  assign low_product = $signed(multiplicand) * $signed({1'b0, multiplier[7:0]});
  assign high_product = $signed(multiplicand) * $signed(multiplier[15:8]);

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
  end

  // sum of the partial products
  always_ff @(posedge clk) begin
    product <= {high_q, 8'd0} + {{7{low_q[25]}}, low_q};
  end

endmodule
