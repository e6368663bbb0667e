// One-word valid/ready register slice for long top-level routes (half rate: loads only when empty)
module reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  assign in_ready = !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload, no reset
  always_ff @(posedge clk) begin
    if (!out_valid && in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
