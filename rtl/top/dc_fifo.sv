// Input FIFO from dc_clk to core_clk, 16 words in flops, registered first-word fall-through output.
// Gray pointers cross each way through two-flop synchronizers. A sample that finds the FIFO full
// is dropped and flips a toggle, which the core side synchronizes and counts in DROPS.
// Each side's reset is also synchronized into the other domain, so either reset clears both
// pointers, and we assert both at once so that neither side ever sees the other's pointer jump.
module dc_fifo (
  input  logic        dc_clk,
  input  logic        dc_rst_n,
  input  logic        dc_valid,
  input  logic [31:0] dc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        check_rst_n,
  input  logic        test_mode,
  input  logic        running,
  output logic        smp_valid,
  output logic [31:0] smp_data,
  input  logic        smp_pop,
  output logic [15:0] drops
);

  localparam int ADDR_BITS = 4;
  localparam int PTR_BITS = ADDR_BITS + 1;

  // resets of both sides
  logic core_rst_dc_n;
  logic dc_rst_core_n;
  logic write_rst_n;
  logic read_rst_n;

  reset_sync u_core_reset_dc (
    .clk       (dc_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_dc_n)
  );

  reset_sync u_dc_reset_core (
    .clk       (core_clk),
    .rst_n_in  (dc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dc_rst_core_n)
  );

  assign write_rst_n = dc_rst_n & core_rst_dc_n;
  assign read_rst_n = core_rst_n & dc_rst_core_n;

  // storage
  logic [31:0] words [2**ADDR_BITS];

  // pointers
  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_core;
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_dc;

  // write side
  logic full;
  logic drop_toggle;

  assign full = write_gray == {~read_gray_dc[PTR_BITS-1:PTR_BITS-2], read_gray_dc[PTR_BITS-3:0]};
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge dc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      drop_toggle <= 1'b0;
    end else if (dc_valid && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end else if (dc_valid) begin
      drop_toggle <= !drop_toggle;
    end
  end

  always_ff @(posedge dc_clk) begin
    if (dc_valid && !full) begin
      words[write_bin[ADDR_BITS-1:0]] <= dc_data;
    end
  end

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk   (dc_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_dc[i])
    );
  end

  // read side
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  // The head word is copied into an output register, loaded only when the synchronized write
  // pointer shows the word written. The read pointer moves on the pop, so the FIFO still holds
  // exactly 16 words.
  logic                 take;
  logic                 head_valid;
  logic                 next_valid;
  logic                 load;
  logic [PTR_BITS-1:0]  read_gray_next;
  logic [ADDR_BITS-1:0] load_bin;

  assign take = smp_pop && smp_valid;
  assign read_bin_next = read_bin + 1'b1;
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign head_valid = read_gray != write_gray_core;
  assign next_valid = read_gray_next != write_gray_core;
  assign load = take ? next_valid : !smp_valid && head_valid;
  assign load_bin = take ? read_bin_next[ADDR_BITS-1:0] : read_bin[ADDR_BITS-1:0];

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      smp_valid <= 1'b0;
    end else begin
      if (take) begin
        read_bin <= read_bin_next;
        read_gray <= read_gray_next;
      end
      if (take || !smp_valid) begin
        smp_valid <= load;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      smp_data <= words[load_bin];
    end
  end

  // drop count
  logic drop_toggle_core;
  logic drop_toggle_seen;
  logic drop_seen;

  sync_bit u_drop_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_core)
  );

  assign drop_seen = drop_toggle_core != drop_toggle_seen;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_toggle_seen <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_core;
    end
  end

  // At the line rate the core drains the FIFO within a few cycles, so a drop while the PFB
  // runs means that the core side has stalled.
  no_overflow_while_running : assert property (@(posedge core_clk) disable iff (!core_rst_n || !check_rst_n)
      running |-> !drop_seen)
    else $error("input FIFO overflowed while the PFB was running");

  // DROPS belongs to the core and keeps its count through a dc reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drops <= '0;
    end else if (drop_seen && drops != 16'hFFFF) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
