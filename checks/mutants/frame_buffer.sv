// The FFT against its mutant whose frame buffer port B is enabled in every cycle (top mutant 101)
//
// Port B then also reads in every cycle that neither a butterfly nor the PFB uses. Both copies see
// the same inputs, start in reset with the same data in their registers, and read the same words
// where they read on the same port in the same cycle; the mutant's extra reads get arbitrary words.
// As in the chip, a transform starts only when the FFT is idle.
// What the chip sees of the FFT must match in every cycle: its status, the dealer's read data, and
// every write to the frame buffer, which keeps the two buffers' contents equal.
module mutant_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        start,
    input logic        start_half,
    input logic        pfb_write,
    input logic [8:0]  pfb_address,
    input logic [31:0] pfb_wdata,
    input logic        dealer_read,
    input logic [8:0]  dealer_address,
    input logic [63:0] macro_read_a,
    input logic [63:0] macro_read_b
);
    logic        busy_original;
    logic        busy_mutant;
    logic        done_original;
    logic        done_mutant;
    logic        prepare_original;
    logic        prepare_mutant;
    logic [31:0] rdata_original;
    logic [31:0] rdata_mutant;

    fft u_original (
        .clk, .rst_n, .check_rst_n(rst_n), .start, .start_half, .busy(busy_original), .done(done_original),
        .pfb_write, .pfb_address, .pfb_wdata, .dealer_prepare(prepare_original), .dealer_read,
        .dealer_address, .dealer_rdata(rdata_original)
    );

    fft_mutant u_mutant (
        .clk, .rst_n, .check_rst_n(rst_n), .start, .start_half, .busy(busy_mutant), .done(done_mutant),
        .pfb_write, .pfb_address, .pfb_wdata, .dealer_prepare(prepare_mutant), .dealer_read,
        .dealer_address, .dealer_rdata(rdata_mutant)
    );

    // the start: in reset, both copies alike
    logic first = 1'b1;

    always_ff @(posedge clk) first <= 1'b0;

    // The PFB starts a transform only once the last one has finished.
    always_comb if (busy_original) assume (!start);

`define SAME(NAME) assume (u_mutant.NAME == u_original.NAME);
    always_comb begin
        if (first) begin
            assume (!rst_n);
            `SAME(exponent_1)
            `SAME(exponent_2)
            `SAME(top_q)
            `SAME(difference_real)
            `SAME(difference_imag)
            `SAME(twiddle_0)
            `SAME(twiddle_1)
            `SAME(top_hold)
            `SAME(write_a_data)
            `SAME(u_frame_buffer.a_read_done)
            `SAME(u_frame_buffer.b_read_done)
            `SAME(u_frame_buffer.a_dout)
            `SAME(u_frame_buffer.b_dout)
            `SAME(a_rdata)
            `SAME(b_rdata)
        end
    end

`define EQUAL(NAME) assert (u_mutant.NAME == u_original.NAME);
    always_comb begin
        // what the chip sees
        assert (busy_mutant == busy_original);
        assert (done_mutant == done_original);
        assert (prepare_mutant == prepare_original);
        assert (rdata_mutant == rdata_original);

        // every write to the frame buffer, and every read that the original makes
        `EQUAL(u_frame_buffer.u_macro.A_MEN)
        `EQUAL(u_frame_buffer.u_macro.A_WEN)
        `EQUAL(u_frame_buffer.u_macro.A_REN)
        `EQUAL(u_frame_buffer.u_macro.A_ADDR)
        `EQUAL(u_frame_buffer.u_macro.B_WEN)
        if (u_original.u_frame_buffer.u_macro.A_WEN) begin
            `EQUAL(u_frame_buffer.u_macro.A_DIN)
            `EQUAL(u_frame_buffer.u_macro.A_BM)
        end
        if (u_original.u_frame_buffer.u_macro.B_WEN) begin
            `EQUAL(u_frame_buffer.u_macro.B_ADDR)
            `EQUAL(u_frame_buffer.u_macro.B_BM)
        end
        if (u_original.u_frame_buffer.u_macro.B_MEN && u_original.u_frame_buffer.u_macro.B_REN) begin
            assert (u_mutant.u_frame_buffer.u_macro.B_MEN && u_mutant.u_frame_buffer.u_macro.B_REN);
            `EQUAL(u_frame_buffer.u_macro.B_ADDR)
        end

        // the schedule, as the FFT's own assertion states it
        assert (!u_original.write_issue || (!u_original.dealer_slot && u_original.write_beat));
        assert (busy_original || u_original.valid_pipe == '0);

        // the counters, the butterfly's registers, and port B's read word where a butterfly takes it
        `EQUAL(slot)
        `EQUAL(half)
        `EQUAL(write_beat)
        `EQUAL(stage)
        `EQUAL(read_count)
        `EQUAL(reads_done)
        `EQUAL(write_count)
        `EQUAL(valid_pipe)
        `EQUAL(exponent_1)
        `EQUAL(exponent_2)
        `EQUAL(top_q)
        `EQUAL(difference_real)
        `EQUAL(difference_imag)
        `EQUAL(twiddle_0)
        `EQUAL(twiddle_1)
        `EQUAL(top_hold)
        `EQUAL(write_a_data)
        `EQUAL(a_rdata)
        if (u_original.valid_pipe[0]) `EQUAL(u_frame_buffer.b_dout)
        if (u_original.valid_pipe[1]) `EQUAL(b_rdata)
    end
endmodule
