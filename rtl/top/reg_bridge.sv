// Register port bridge from rg_clk to core_clk, a four-phase handshake each way.
// The port side captures the fields and raises port_req. The core takes them through a
// synchronizer, runs the access and holds core_done until port_req falls, and shows core_busy
// from taking the request until it is idle again. A new request launches only while both read
// low, and the busy synchronizer resets to busy, so after a port reset it waits for the old one.
// The core reset abandons an access that is not done yet, and the port side still holds its
// request, so the core takes it again after the reset. A done access keeps its done flag and
// read data through a core reset until the port side lowers its request, so that the core
// never takes an access a second time once it is done.
module reg_bridge (
  input  logic        rg_clk,
  input  logic        rg_rst_n,
  input  logic        rg_req,
  input  logic        rg_write,
  input  logic [15:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,
  input  logic        core_clk,
  input  logic        core_quiet,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // port side
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_busy;
  logic        core_done;
  logic        core_busy_rg;
  logic        core_done_rg;
  logic        launch;
  logic        finish;

  sync_bit #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (rg_clk),
    .rst_n (rg_rst_n),
    .d     (core_busy),
    .q     (core_busy_rg)
  );

  sync_bit u_done_sync (
    .clk   (rg_clk),
    .rst_n (rg_rst_n),
    .d     (core_done),
    .q     (core_done_rg)
  );

  assign launch = rg_req && !port_req && !rg_ack && !core_busy_rg && !core_done_rg;
  assign finish = port_req && core_done_rg;

  always_ff @(posedge rg_clk or negedge rg_rst_n) begin
    if (!rg_rst_n) begin
      port_req <= 1'b0;
      rg_ack <= 1'b0;
    end else begin
      if (launch) begin
        port_req <= 1'b1;
      end else if (finish) begin
        port_req <= 1'b0;
      end
      if (finish) begin
        rg_ack <= 1'b1;
      end else if (!rg_req) begin
        rg_ack <= 1'b0;
      end
    end
  end

  // The fields are held from launch to the next launch and have no reset, because an access
  // that is already in the core when the port resets still reads them. They are captured here
  // rather than taken from the pins, because the pins settle 18 ns into the rg_clk cycle and
  // the core can see port_req sooner.
  always_ff @(posedge rg_clk) begin
    if (launch) begin
      port_write <= rg_write;
      port_addr <= rg_addr;
      port_wdata <= rg_wdata;
    end
    if (finish) begin
      rg_rdata <= reg_rdata;
    end
  end

  // core side
  // The request synchronizer and the handshake flops take no reset. They read core_quiet, a flop
  // of the core reset synchronizer that is high from the edge before the top's logic resets until
  // it is out of reset, as data at the core_clk edges: from the edge at which the top's logic
  // resets, an access whose done flag has not risen is abandoned and no request is taken, while a
  // done access keeps its flag until the port side lowers its request. With no request held,
  // the core reset clears both flops as data, which also brings them out of an unknown power-up
  // state in a four-state netlist simulation.
  logic port_req_core;
  logic take;

  sync_bit_plain u_req_sync (
    .clk (core_clk),
    .d   (port_req),
    .q   (port_req_core)
  );

  assign take = port_req_core && !core_busy && !core_quiet;
  assign reg_req = core_busy && !core_done;

  always_ff @(posedge core_clk) begin
    if (!port_req_core && (core_done || core_quiet)) begin
      core_busy <= 1'b0;
      core_done <= 1'b0;
    end else if (core_busy && !core_done) begin
      if (reg_ack) begin
        core_done <= 1'b1;
      end else if (core_quiet) begin
        core_busy <= 1'b0;
      end
    end else if (!core_done) begin
      core_busy <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_write <= port_write;
      reg_addr <= port_addr;
      reg_wdata <= port_wdata;
    end
  end

endmodule
