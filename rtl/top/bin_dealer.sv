// Reads the bins of each ready frame-buffer half out to the four partition lanes.
// Lane p gets 66 bins, (64p - 1 + i) mod 256 for position i, so the bins at partition edges go
// out twice. One bin is read in each dealer slot of port A, for the next lane in round-robin
// order that has room, and the half is handed back once all 264 reads have landed.
module bin_dealer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       half_ready,
    input  logic [1:0]       half_frame,
    output logic             half_free,
    output logic             half_free_index,
    input  logic             slot_prepare,
    output logic             read,
    output logic [8:0]       address,
    input  logic [31:0]      rdata,
    output logic [3:0]       lane_valid,
    input  logic [3:0]       lane_ready,
    output logic [3:0][31:0] lane_data,
    output logic [3:0][6:0]  lane_pos,
    output logic [3:0]       lane_frame
);

  localparam logic [6:0] BINS_PER_LANE = 7'd66;

  logic            half;
  logic [3:0][6:0] position;
  logic [3:0]      pending;
  logic [3:0]      eligible;
  logic [1:0]      last_lane;
  logic [1:0]      first_lane;
  logic [1:0]      candidate;
  logic [1:0]      lane;
  logic            lane_found;
  logic [7:0]      bin;
  logic [1:0]      read_lane;
  logic [6:0]      read_position;
  logic            read_1;
  logic            read_2;
  logic            issue;
  logic            finished;

  // lanes with bins left and room for one more
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = position[p] != BINS_PER_LANE && !pending[p] && (!lane_valid[p] || lane_ready[p]);
    end
  end

  // round robin after the last lane served
  assign first_lane = last_lane + 2'd1;

  always_comb begin
    lane = first_lane;
    lane_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      candidate = first_lane + 2'(step);
      if (eligible[candidate]) begin
        lane = candidate;
        lane_found = 1'b1;
      end
    end
  end

  assign bin = {lane, 6'd0} + {1'b0, position[lane]} - 8'd1;
  assign issue = half_ready[half] && slot_prepare && lane_found;
  assign finished = half_ready[half] && position == {4{BINS_PER_LANE}} && pending == 4'd0;

  // read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      position <= '0;
      last_lane <= 2'd3;
      read <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      half_free <= 1'b0;
      half_free_index <= 1'b0;
    end else begin
      read <= 1'b0;
      read_1 <= read;
      read_2 <= read_1;
      half_free <= 1'b0;
      if (finished) begin
        half_free <= 1'b1;
        half_free_index <= half;
        half <= !half;
        position <= '0;
      end else if (issue) begin
        read <= 1'b1;
        last_lane <= lane;
        position[lane] <= position[lane] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_prepare) begin
      address <= {half, bin[0], bin[1], bin[2], bin[3], bin[4], bin[5], bin[6], bin[7]};
      read_lane <= lane;
      read_position <= position[lane];
    end
  end

  // lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      lane_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (lane_valid[p] && lane_ready[p]) begin
          lane_valid[p] <= 1'b0;
        end
        if (read_2 && read_lane == 2'(p)) begin
          pending[p] <= 1'b0;
          lane_valid[p] <= 1'b1;
        end else if (issue && lane == 2'(p)) begin
          pending[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (read_2 && read_lane == 2'(p)) begin
        lane_data[p] <= rdata;
        lane_pos[p] <= read_position;
        lane_frame[p] <= half_frame[half];
      end
    end
  end

endmodule
