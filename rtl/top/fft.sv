// In-place radix-2 decimation-in-frequency FFT on one half of the frame buffer, which it holds.
// A free-running slot counter gives port A to the bin dealer in every eighth cycle. The FFT counts
// beats in the other seven cycles and alternates read beats and write beats on both ports, so a
// butterfly read in one beat is written seven beats later, which is always eight cycles on.
module fft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        check_rst_n,
    input  logic        start,
    input  logic        start_half,
    output logic        busy,
    output logic        done,
    input  logic        pfb_write,
    input  logic [8:0]  pfb_address,
    input  logic [31:0] pfb_wdata,
    output logic        dealer_prepare,
    input  logic        dealer_read,
    input  logic [8:0]  dealer_address,
    output logic [31:0] dealer_rdata
);

  logic [2:0]  slot;
  logic        dealer_slot;
  logic        half;
  logic        write_beat;
  logic [2:0]  stage;
  logic [6:0]  read_count;
  logic        reads_done;
  logic [6:0]  write_count;
  logic        read_issue;
  logic        write_issue;
  logic        stage_end;
  logic [7:0]  valid_pipe;

  logic [7:0]  span;
  logic [7:0]  span_mask;
  logic [7:0]  read_lower;
  logic [7:0]  write_lower;
  logic [6:0]  read_exponent;
  logic [6:0]  exponent_1;
  logic [6:0]  exponent_2;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;

  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  logic        a_en;
  logic        a_we;
  logic [8:0]  a_addr;
  logic        b_en;
  logic        b_we;
  logic [8:0]  b_addr;
  logic [31:0] b_wdata;

  logic [15:0] top_real;
  logic [15:0] top_imag;
  logic [31:0] top_q;
  logic [31:0] top_hold;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;
  logic [15:0] twiddle_0;
  logic [15:0] twiddle_1;
  logic [32:0] product_0;
  logic [32:0] product_1;
  logic [18:0] rotated;
  logic [15:0] bottom_real;
  logic [31:0] write_a_data;
  logic [31:0] write_b_data;

  // dealer slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign dealer_slot = slot == 3'd7;
  assign dealer_prepare = slot == 3'd6;

  // beats and counters
  assign read_issue = busy && !dealer_slot && !write_beat && !reads_done;
  assign write_issue = valid_pipe[7];
  assign stage_end = write_issue && write_count == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      half <= 1'b0;
      write_beat <= 1'b0;
      stage <= 3'd0;
      read_count <= 7'd0;
      reads_done <= 1'b0;
      write_count <= 7'd0;
    end else begin
      done <= stage_end && stage == 3'd7;
      if (start) begin
        busy <= 1'b1;
        half <= start_half;
        write_beat <= 1'b0;
        stage <= 3'd0;
        read_count <= 7'd0;
        reads_done <= 1'b0;
        write_count <= 7'd0;
      end else if (busy) begin
        if (!dealer_slot) begin
          write_beat <= !write_beat;
        end
        if (read_issue) begin
          read_count <= read_count + 7'd1;
          if (read_count == 7'd127) begin
            reads_done <= 1'b1;
          end
        end
        if (write_issue) begin
          write_count <= write_count + 7'd1;
        end
        if (stage_end) begin
          stage <= stage + 3'd1;
          reads_done <= 1'b0;
          if (stage == 3'd7) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // bit n of valid_pipe marks a butterfly read n + 1 cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 8'd0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], read_issue};
    end
  end

  // word index of a butterfly, with a zero inserted at the span bit
  assign span = 8'h80 >> stage;
  assign span_mask = span - 8'd1;
  assign read_lower = ({1'b0, read_count} & span_mask) | ({read_count, 1'b0} & ~(span_mask | span));
  assign write_lower = ({1'b0, write_count} & span_mask) | ({write_count, 1'b0} & ~(span_mask | span));
  assign read_exponent = read_lower[6:0] << stage;

  // frame buffer
  assign a_en = dealer_slot ? dealer_read : (read_issue || write_issue);
  assign a_we = !dealer_slot && write_issue;
  assign a_addr = dealer_slot ? dealer_address : {half, write_issue ? write_lower : read_lower};
  assign b_en = busy ? (read_issue || write_issue) : pfb_write;
  assign b_we = busy ? write_issue : pfb_write;
  assign b_addr = busy ? {half, (write_issue ? write_lower : read_lower) | span} : pfb_address;
  assign b_wdata = busy ? write_b_data : pfb_wdata;

  sram_2p_512x32 u_frame_buffer (
    .check_rst_n (check_rst_n),
      .clk     (clk),
      .a_en    (a_en),
      .a_we    (a_we),
      .a_addr  (a_addr),
      .a_wdata (write_a_data),
      .a_rdata (a_rdata),
      .b_en    (b_en),
      .b_we    (b_we),
      .b_addr  (b_addr),
      .b_wdata (b_wdata),
      .b_rdata (b_rdata)
  );

  assign dealer_rdata = a_rdata;

  // twiddle lookup
  always_ff @(posedge clk) begin
    exponent_1 <= read_exponent;
    exponent_2 <= exponent_1;
  end

  fft_twiddle u_twiddle (
      .exponent (exponent_2),
      .cosine   (table_cosine),
      .sine     (table_sine)
  );

  // halved sum (a + b + 1) >>> 1, formed from the halves so that it cannot overflow
  assign top_real = {a_rdata[31], a_rdata[31:17]} + {b_rdata[31], b_rdata[31:17]} + {15'd0, a_rdata[16] | b_rdata[16]};
  assign top_imag = {a_rdata[15], a_rdata[15:1]} + {b_rdata[15], b_rdata[15:1]} + {15'd0, a_rdata[0] | b_rdata[0]};

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      top_q <= {top_real, top_imag};
      difference_real <= {a_rdata[31], a_rdata[31:16]} - {b_rdata[31], b_rdata[31:16]};
      difference_imag <= {a_rdata[15], a_rdata[15:0]} - {b_rdata[15], b_rdata[15:0]};
    end
  end

  // twiddle operands, swapped after the real products
  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      twiddle_0 <= table_cosine;
      twiddle_1 <= table_sine;
    end else if (valid_pipe[2]) begin
      twiddle_0 <= twiddle_1;
      twiddle_1 <= twiddle_0;
    end
  end

  // Two multipliers take the real products in the first cycle and the imaginary ones in the
  // second, which the two-cycle spacing of butterflies allows.
  fft_multiply u_multiply_0 (
      .clk          (clk),
      .multiplicand (difference_real),
      .multiplier   (twiddle_0),
      .product      (product_0)
  );

  fft_multiply u_multiply_1 (
      .clk          (clk),
      .multiplicand (difference_imag),
      .multiplier   (twiddle_1),
      .product      (product_1)
  );

  // bits below 15 cannot change the rounded result
  assign rotated = valid_pipe[5]
                 ? 19'(({product_0[32], product_0} + {product_1[32], product_1}) >> 15)
                 : 19'(({product_0[32], product_0} - {product_1[32], product_1}) >> 15);

  // round and saturate
  function automatic logic [15:0] round_saturate(input logic [18:0] value);
    logic [17:0] rounded;
    logic        high;
    logic        low;
    rounded = value[18:1] + {17'd0, value[0]};
    high = !rounded[17] && rounded[16:15] != 2'b00;
    low = rounded[17] && rounded[16:15] != 2'b11;
    round_saturate = (rounded[15:0] & {16{!high && !low}}) | {low, {15{high}}};
  endfunction

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      top_hold <= top_q;
    end
    if (valid_pipe[4]) begin
      bottom_real <= round_saturate(rotated);
    end
    if (valid_pipe[5]) begin
      write_a_data <= top_hold;
      write_b_data <= {bottom_real, round_saturate(rotated)};
    end
  end

  // schedule check
  write_slot: assert property (
      // verilator lint_off SYNCASYNCNET
      @(posedge clk) disable iff (!rst_n || !check_rst_n)
      // verilator lint_on SYNCASYNCNET
      write_issue |-> !dealer_slot && write_beat)
    else $error("FFT write outside a write beat");

endmodule
