// The polyphase filter keeps the 1,536-sample history, forms the 256 branch sums of each completed
// frame and writes them, rotated for odd frames, into the target half of the frame buffer.
// A branch takes three cycles with two complex-by-real taps each, oldest taps first, so each new
// sample lands in a slot that has already been read. The unit also keeps the state of the two
// frame-buffer halves, decides which frames are skipped, and serves coefficient register accesses.
module pfb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        check_rst_n,
    input  logic        coef_quiet,
    input  logic        enable,
    input  logic        smp_valid,
    input  logic [31:0] smp_data,
    output logic        smp_pop,
    input  logic        coef_req,
    input  logic        coef_write,
    input  logic [9:0]  coef_index,
    input  logic [15:0] coef_wdata,
    output logic        coef_ack,
    output logic [15:0] coef_rdata,
    output logic        history_cleared,
    output logic [15:0] frames,
    output logic [15:0] skips,
    output logic [1:0]  half_ready,
    output logic [1:0]  half_frame,
    input  logic        half_free,
    input  logic        half_free_index,
    output logic        transform_start,
    output logic        transform_half,
    input  logic        transform_busy,
    input  logic        transform_done,
    output logic        buffer_write,
    output logic [8:0]  buffer_address,
    output logic [31:0] buffer_wdata
);

  localparam logic [10:0] LAST_SLOT = 11'd1535;

  logic [8:0]  clear_address;
  logic        clearing;

  logic [10:0] write_slot;
  logic [1:0]  write_bank;
  logic        sample_take;
  logic        frame_complete;

  logic        target;
  logic [1:0]  half_filling;
  logic        run_pending;
  logic        run_half;
  logic        run_odd;
  logic [10:0] run_slot;
  logic        running;
  logic        pfb_busy;
  logic        run_start;
  logic [7:0]  branch;
  logic [1:0]  pair;
  logic [10:0] tap_slot;
  logic [10:0] first_tap_slot;
  logic [3:0]  row_sum;
  logic [2:0]  row_1;
  logic [2:0]  row_2;
  logic [1:0]  bank_1;
  logic [1:0]  bank_2;
  logic [8:0]  coef_word_1;
  logic [8:0]  coef_word_2;
  logic [3:0]  bank_read;

  logic [4:0]  coef_stage;
  logic        coef_start;

  logic [2:0]       history_en;
  logic [2:0]       history_we;
  logic [2:0][8:0]  history_addr;
  logic [31:0]      history_wdata;
  logic [2:0][31:0] history_rdata;
  logic             even_en;
  logic             odd_en;
  logic             coef_we;
  logic [8:0]       even_addr;
  logic [8:0]       odd_addr;
  logic [15:0]      coef_wdata_q;
  logic [15:0]      even_rdata;
  logic [15:0]      odd_rdata;

  logic [2:0][4:0]  select_pipe;
  logic [5:0]       first_pipe;
  logic [6:0]       last_pipe;
  logic [31:0]      sample_1;
  logic [31:0]      sample_2;
  logic [15:0]      coefficient_1;
  logic [15:0]      coefficient_2;
  logic [31:0]      product_1_real;
  logic [31:0]      product_1_imag;
  logic [31:0]      product_2_real;
  logic [31:0]      product_2_imag;
  logic [33:0]      sum_real;
  logic [33:0]      sum_imag;
  logic [7:0]       write_branch;
  logic             write_odd;

  // history clear
  assign clearing = !history_cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 9'd0;
      history_cleared <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        history_cleared <= 1'b1;
      end
    end
  end

  // History rows hold 256 slots each. The older tap of a pair lies one to three rows after the
  // branch tap slot, and the younger one three rows further on.
  assign row_sum = {1'b0, tap_slot[10:8]} + {2'b00, pair} + 4'd1;
  assign row_1 = row_sum >= 4'd6 ? 3'(row_sum - 4'd6) : row_sum[2:0];
  assign row_2 = row_1 >= 3'd3 ? row_1 - 3'd3 : row_1 + 3'd3;
  assign bank_1 = row_1[2:1];
  assign bank_2 = row_2[2:1];

  // coefficient words of the pair, the older tap mirrored into index 256 pair + 255 - k
  assign coef_word_1 = {pair, ~branch[7:1]};
  assign coef_word_2 = {2'd2 - pair, branch[7:1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = running && (bank_1 == 2'(bank) || bank_2 == 2'(bank));
    end
  end

  // sample intake
  assign write_bank = write_slot[10:9];
  assign sample_take = enable && history_cleared && smp_valid && !bank_read[write_bank];
  assign smp_pop = smp_valid && (!enable || sample_take);
  assign frame_complete = sample_take && write_slot[6:0] == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 11'd0;
    end else if (sample_take) begin
      write_slot <= write_slot == LAST_SLOT ? 11'd0 : write_slot + 11'd1;
    end
  end

  // frame halves and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      skips <= 16'd0;
      target <= 1'b0;
      half_filling <= 2'b00;
      half_ready <= 2'b00;
      half_frame <= 2'b00;
      run_pending <= 1'b0;
      run_half <= 1'b0;
      run_odd <= 1'b0;
      run_slot <= 11'd0;
      transform_half <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      if (frame_complete) begin
        frames <= frames + 16'd1;
        if (!half_filling[target] && !half_ready[target]) begin
          half_filling[target] <= 1'b1;
          half_frame[target] <= frames[0];
          run_pending <= 1'b1;
          run_half <= target;
          run_odd <= frames[0];
          run_slot <= write_slot;
          target <= !target;
        end else if (skips != 16'hFFFF) begin
          skips <= skips + 16'd1;
        end
      end
      if (run_start) begin
        run_pending <= 1'b0;
        transform_half <= run_half;
        write_odd <= run_odd;
      end
      if (transform_done) begin
        half_filling[transform_half] <= 1'b0;
        half_ready[transform_half] <= 1'b1;
      end
      if (half_free) begin
        half_ready[half_free_index] <= 1'b0;
      end
    end
  end

  // branch walk
  assign run_start = run_pending && !pfb_busy && !transform_busy && coef_stage[2:0] == 3'd0;
  assign first_tap_slot = run_slot >= 11'd255 ? run_slot - 11'd255 : run_slot + 11'd1281;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pfb_busy <= 1'b0;
      branch <= 8'd0;
      pair <= 2'd0;
      tap_slot <= 11'd0;
    end else if (run_start) begin
      running <= 1'b1;
      pfb_busy <= 1'b1;
      branch <= 8'd255;
      pair <= 2'd0;
      tap_slot <= first_tap_slot;
    end else begin
      if (transform_start) begin
        pfb_busy <= 1'b0;
      end
      if (running) begin
        if (pair == 2'd2) begin
          pair <= 2'd0;
          branch <= branch - 8'd1;
          tap_slot <= tap_slot == LAST_SLOT ? 11'd0 : tap_slot + 11'd1;
          if (branch == 8'd0) begin
            running <= 1'b0;
          end
        end else begin
          pair <= pair + 2'd1;
        end
      end
    end
  end

  // coefficient access, between frames
  assign coef_start = coef_req && coef_stage == 5'd0 && !run_pending && !running;
  assign coef_ack = coef_stage[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_stage <= 5'd0;
    end else begin
      coef_stage <= {coef_stage[3:0], coef_start};
    end
  end

  always_ff @(posedge clk) begin
    if (coef_stage[2]) begin
      coef_rdata <= coef_index[0] ? odd_rdata : even_rdata;
    end
  end

  // history inputs, registered at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_en <= 3'd0;
      history_we <= 3'd0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        history_en[bank] <= clearing || bank_read[bank] || (sample_take && write_bank == 2'(bank));
        history_we[bank] <= clearing || (sample_take && write_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    history_wdata <= clearing ? 32'd0 : smp_data;
    for (int bank = 0; bank < 3; bank++) begin
      if (clearing) begin
        history_addr[bank] <= clear_address;
      end else if (sample_take && write_bank == 2'(bank)) begin
        history_addr[bank] <= write_slot[8:0];
      end else if (bank_1 == 2'(bank)) begin
        history_addr[bank] <= {row_1[0], tap_slot[7:0]};
      end else begin
        history_addr[bank] <= {row_2[0], tap_slot[7:0]};
      end
    end
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_history
    sram_1p_512x32 u_history (
        .clk   (clk),
        .en    (history_en[bank]),
        .we    (history_we[bank]),
        .addr  (history_addr[bank]),
        .wdata (history_wdata),
        .wmask ({32{1'b1}}),
        .rdata (history_rdata[bank])
    );
  end

  // Coefficient macro inputs come from flops without reset, and coef_quiet clears the enables
  // one edge before the core reset, so that the reset never cuts an access.
  always_ff @(posedge clk) begin
    even_en <= !coef_quiet && (running || (coef_start && !coef_index[0]));
    odd_en <= !coef_quiet && (running || (coef_start && coef_index[0]));
    coef_we <= coef_start && coef_write;
    even_addr <= running ? (branch[0] ? coef_word_1 : coef_word_2) : coef_index[9:1];
    odd_addr <= running ? (branch[0] ? coef_word_2 : coef_word_1) : coef_index[9:1];
    coef_wdata_q <= coef_wdata;
  end

  sram_1p_512x16 u_coef_even (
      .clk   (clk),
      .en    (even_en),
      .we    (coef_we),
      .addr  (even_addr),
      .wdata (coef_wdata_q),
      .wmask ({16{1'b1}}),
      .rdata (even_rdata)
  );

  sram_1p_512x16 u_coef_odd (
      .clk   (clk),
      .en    (odd_en),
      .we    (coef_we),
      .addr  (odd_addr),
      .wdata (coef_wdata_q),
      .wmask ({16{1'b1}}),
      .rdata (odd_rdata)
  );

  // tap bookkeeping to the multipliers and the accumulator
  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[1:0], {branch[0], bank_1, bank_2}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= 6'd0;
      last_pipe <= 7'd0;
    end else begin
      first_pipe <= {first_pipe[4:0], running && pair == 2'd0};
      last_pipe <= {last_pipe[5:0], running && pair == 2'd2};
    end
  end

  function automatic logic [31:0] bank_word(input logic [1:0] bank);
    if (bank == 2'd0) begin
      bank_word = history_rdata[0];
    end else if (bank == 2'd1) begin
      bank_word = history_rdata[1];
    end else begin
      bank_word = history_rdata[2];
    end
  endfunction

  // operands of the pair, registered ahead of the multipliers
  always_ff @(posedge clk) begin
    sample_1 <= bank_word(select_pipe[2][3:2]);
    sample_2 <= bank_word(select_pipe[2][1:0]);
    coefficient_1 <= select_pipe[2][4] ? even_rdata : odd_rdata;
    coefficient_2 <= select_pipe[2][4] ? odd_rdata : even_rdata;
  end

  pfb_multiply u_multiply_1_real (
      .clk         (clk),
      .sample      (sample_1[31:16]),
      .coefficient (coefficient_1),
      .product     (product_1_real)
  );

  pfb_multiply u_multiply_1_imag (
      .clk         (clk),
      .sample      (sample_1[15:0]),
      .coefficient (coefficient_1),
      .product     (product_1_imag)
  );

  pfb_multiply u_multiply_2_real (
      .clk         (clk),
      .sample      (sample_2[31:16]),
      .coefficient (coefficient_2),
      .product     (product_2_real)
  );

  pfb_multiply u_multiply_2_imag (
      .clk         (clk),
      .sample      (sample_2[15:0]),
      .coefficient (coefficient_2),
      .product     (product_2_imag)
  );

  // accumulate over the three pairs of a branch
  always_ff @(posedge clk) begin
    sum_real <= (first_pipe[5] ? 34'd0 : sum_real) + {{2{product_1_real[31]}}, product_1_real}
                + {{2{product_2_real[31]}}, product_2_real};
    sum_imag <= (first_pipe[5] ? 34'd0 : sum_imag) + {{2{product_1_imag[31]}}, product_1_imag}
                + {{2{product_2_imag[31]}}, product_2_imag};
  end

  // round, saturate and write the branch sum
  function automatic logic [15:0] round_saturate(input logic [19:0] value);
    logic [18:0] rounded;
    logic        high;
    logic        low;
    rounded = value[19:1] + {18'd0, value[0]};
    high = !rounded[18] && rounded[17:15] != 3'b000;
    low = rounded[18] && rounded[17:15] != 3'b111;
    round_saturate = (rounded[15:0] & {16{!high && !low}}) | {low, {15{high}}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      transform_start <= 1'b0;
      write_branch <= 8'd255;
    end else begin
      buffer_write <= last_pipe[6];
      transform_start <= last_pipe[6] && write_branch == 8'd0;
      if (last_pipe[6]) begin
        write_branch <= write_branch - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_pipe[6]) begin
      buffer_address <= {transform_half, write_branch[7] ^ write_odd, write_branch[6:0]};
      buffer_wdata <= {round_saturate(sum_real[33:14]), round_saturate(sum_imag[33:14])};
    end
  end

  // A new sample may only replace a slot that the running frame has already read.
  logic [11:0] age_difference;
  logic [10:0] replaced_age;
  logic [9:0]  replaced_order;
  logic [9:0]  issued_pairs;

  assign age_difference = {1'b0, run_slot} - {1'b0, write_slot};
  assign replaced_age = age_difference[10:0] + {{2{age_difference[11]}}, 9'd0};
  assign replaced_order = 10'd3 * {2'b00, ~replaced_age[7:0]} + 10'(2'd2 - 2'(replaced_age[10:8] % 3'd3));
  assign issued_pairs = running ? 10'd3 * {2'b00, ~branch} + {8'd0, pair} : 10'd0;

  history_write_after_read: assert property (
      // verilator lint_off SYNCASYNCNET
      @(posedge clk) disable iff (!rst_n || !check_rst_n)
      // verilator lint_on SYNCASYNCNET
      sample_take && (run_pending || running) |-> replaced_order < issued_pairs)
    else $error("history write to slot %0d before the running frame read it", write_slot);

endmodule
