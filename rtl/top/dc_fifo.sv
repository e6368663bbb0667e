// Input FIFO from dc_clk to core_clk, 16 words in flops, registered first-word fall-through output.
// Gray pointers cross each way through synchronizers. A sample that finds the FIFO full is
// dropped and flips a toggle, which the core side synchronizes and counts in DROPS.
// Either reset clears both pointers. The core reset clears the read side and enters the write
// side's reset synchronizer, which clears the write side at once. The dc reset clears the write
// side at once and reaches the read side through a two-flop synchronizer, where it clears the
// read side synchronously, at a core_clk edge, so the PFB that takes the samples never sees a
// change between edges. The write pointer crosses through three flops, one more than the dc
// reset, so that the read side is cleared no later than the edge at which it could first act on
// the write pointer's clear. The drop toggle and its core-side flops take only the core reset,
// so a drop just before a dc reset is still counted.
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

  reset_sync u_core_reset_dc (
    .clk       (dc_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_dc_n)
  );

  sync_bit_plain u_dc_reset_core (
    .clk (core_clk),
    .d   (dc_rst_n),
    .q   (dc_rst_core_n)
  );

  assign write_rst_n = dc_rst_n & core_rst_dc_n;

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
    end else if (dc_valid && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // While the write side is in reset both pointers read 0, so the FIFO is not full and nothing
  // flips the toggle; no word is written either.
  always_ff @(posedge dc_clk or negedge core_rst_dc_n) begin
    if (!core_rst_dc_n) begin
      drop_toggle <= 1'b0;
    end else if (dc_valid && full) begin
      drop_toggle <= !drop_toggle;
    end
  end

  always_ff @(posedge dc_clk) begin
    if (write_rst_n && dc_valid && !full) begin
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

  // read side: the write pointer's synchronizer and every read-side flop clear at once with
  // the core reset and at a core_clk edge with the dc reset's copy
  logic [PTR_BITS-1:0] write_gray_meta;
  logic [PTR_BITS-1:0] write_gray_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_meta <= '0;
      write_gray_hold <= '0;
      write_gray_core <= '0;
    end else if (!dc_rst_core_n) begin
      write_gray_meta <= '0;
      write_gray_hold <= '0;
      write_gray_core <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_hold <= write_gray_meta;
      write_gray_core <= write_gray_hold;
    end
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

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      smp_valid <= 1'b0;
    end else if (!dc_rst_core_n) begin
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
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_core)
  );

  assign drop_seen = drop_toggle_core != drop_toggle_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_toggle_seen <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_core;
    end
  end

  // At the line rate the core drains the FIFO within a few cycles, so a drop once the PFB has
  // run for BACKLOG_CYCLES means that the core side has stalled. Earlier drops come from the
  // samples that filled the FIFO during the history clear: the first pop reaches the write side
  // within three dc_clk cycles (under eight core_clk cycles in either grade), and a drop is seen
  // three core_clk edges after it happens.
  localparam int BACKLOG_CYCLES = 16;

  no_overflow_while_running : assert property (@(posedge core_clk) disable iff (!core_rst_n || !check_rst_n)
      running && $past(running, BACKLOG_CYCLES) |-> !drop_seen)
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
