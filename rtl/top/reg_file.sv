// Top register file: control and status, the coefficient window on the PFB's port and the four
// partition windows, each reached through a request stream and a response stream of register
// slices. An access is a level on req, answered by a one-cycle ack. Top registers and unlisted
// addresses answer in the next cycle, the windows when their port answers.
module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic             write,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic             enable,
  output logic             running,
  input  logic             history_cleared,
  input  logic [1:0]       half_ready,
  input  logic [15:0]      frames,
  input  logic [15:0]      skips,
  input  logic [15:0]      drops,
  output logic             coef_req,
  output logic             coef_write,
  output logic [9:0]       coef_index,
  output logic [15:0]      coef_wdata,
  input  logic             coef_ack,
  input  logic [15:0]      coef_rdata,
  output logic [3:0]       part_req_valid,
  input  logic [3:0]       part_req_ready,
  output logic [44:0]      part_req_data,
  input  logic [3:0]       part_rsp_valid,
  input  logic [3:0][31:0] part_rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h4348_4E01;
  localparam int COEF_COUNT = 768;

  // address decode
  logic       coef_hit;
  logic       part_hit;
  logic [1:0] part_sel;

  assign coef_hit = addr[15:12] == 4'h1 && addr[11:0] < 12'(COEF_COUNT);
  assign part_hit = addr[15:14] == 2'b10;
  assign part_sel = addr[13:12];

  // The fields stay valid from req to ack, so the ports use them directly.
  assign coef_write = write;
  assign coef_index = addr[9:0];
  assign coef_wdata = wdata[15:0];
  assign part_req_data = {write, addr[11:0], wdata};

  // top registers
  logic [31:0] scratch;
  logic [31:0] top_value;

  assign running = enable && history_cleared;

  always_comb begin
    case (addr)
      16'h0000: top_value = ID_VALUE;
      16'h0001: top_value = {31'd0, enable};
      16'h0002: top_value = {28'd0, half_ready, running, history_cleared};
      16'h0003: top_value = {16'd0, frames};
      16'h0004: top_value = {16'd0, skips};
      16'h0005: top_value = {16'd0, drops};
      16'h0006: top_value = scratch;
      default:  top_value = 32'd0;
    endcase
  end

  // access sequence
  logic pending;
  logic start;
  logic local_done;
  logic coef_done;
  logic part_done;

  assign start = req && !ack && !pending;
  assign local_done = start && !coef_hit && !part_hit;
  assign coef_done = coef_req && coef_ack;
  assign part_done = pending && part_rsp_valid[part_sel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack <= 1'b0;
      coef_req <= 1'b0;
      part_req_valid <= '0;
      enable <= 1'b0;
      scratch <= '0;
    end else begin
      ack <= local_done || coef_done || part_done;
      if (start && (coef_hit || part_hit)) begin
        pending <= 1'b1;
      end else if (coef_done || part_done) begin
        pending <= 1'b0;
      end
      if (start && coef_hit) begin
        coef_req <= 1'b1;
      end else if (coef_ack) begin
        coef_req <= 1'b0;
      end
      for (int p = 0; p < 4; p++) begin
        if (start && part_hit && part_sel == 2'(p)) begin
          part_req_valid[p] <= 1'b1;
        end else if (part_req_ready[p]) begin
          part_req_valid[p] <= 1'b0;
        end
      end
      if (local_done && write && addr == 16'h0001) begin
        enable <= wdata[0];
      end
      if (local_done && write && addr == 16'h0006) begin
        scratch <= wdata;
      end
    end
  end

  // Read data holds from ack until the next access ends, because the bridge takes it across
  // to the port clock after the ack. It has no reset for the same reason.
  always_ff @(posedge clk) begin
    if (local_done) begin
      rdata <= top_value;
    end else if (coef_done) begin
      rdata <= {{16{coef_rdata[15]}}, coef_rdata};
    end else if (part_done) begin
      rdata <= part_rsp_data[part_sel];
    end
  end

endmodule
