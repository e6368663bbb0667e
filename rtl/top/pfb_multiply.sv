// Signed 16x16 multiply in two pipeline stages
module pfb_multiply (
    input  logic        clk,
    input  logic [15:0] sample,
    input  logic [15:0] coefficient,
    output logic [31:0] product
);

  logic signed [24:0] low_product;
  logic signed [23:0] high_product;
  logic signed [24:0] low_q;
  logic signed [23:0] high_q;

  // partial products on the low and high byte of the coefficient
  assign low_product = $signed(sample) * $signed({1'b0, coefficient[7:0]});
  assign high_product = $signed(sample) * $signed(coefficient[15:8]);

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
  end

  // sum of the partial products
  always_ff @(posedge clk) begin
    product <= {high_q, 8'd0} + {{7{low_q[24]}}, low_q};
  end

endmodule
