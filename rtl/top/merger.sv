// Merger of the four partitions' channel streams into the demodulator port.
// A round-robin arbiter grants the first waiting partition after the last one served, so while
// k partitions wait each gets one of every k transfers. The winner goes into a two-word output
// stage (output register and skid register), which keeps dm_ready off the arbiter's path.
module merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       ch_valid,
  output logic [3:0]       ch_ready,
  input  logic [3:0][31:0] ch_data,
  input  logic [3:0][5:0]  ch_index,
  output logic             dm_valid,
  input  logic             dm_ready,
  output logic [31:0]      dm_data,
  output logic [7:0]       dm_tag
);

  // round-robin grant
  logic [1:0] last;
  logic [1:0] candidate;
  logic [1:0] winner;
  logic       any_valid;

  // the nearest partition after the last one served is checked last and wins
  always_comb begin
    winner = last;
    any_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (ch_valid[candidate]) begin
        winner = candidate;
        any_valid = 1'b1;
      end
    end
  end

  // output stage
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [7:0]  skid_tag;
  logic        load_main;
  logic        take;

  assign load_main = !dm_valid || dm_ready;
  assign take = any_valid && !skid_valid;

  always_comb begin
    ch_ready = '0;
    ch_ready[winner] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      dm_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        last <= winner;
      end
      if (load_main) begin
        dm_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      if (skid_valid) begin
        dm_data <= skid_data;
        dm_tag <= skid_tag;
      end else begin
        dm_data <= ch_data[winner];
        dm_tag <= {winner, ch_index[winner]};
      end
    end else if (take) begin
      skid_data <= ch_data[winner];
      skid_tag <= {winner, ch_index[winner]};
    end
  end

endmodule
