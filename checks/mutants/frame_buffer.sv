// The FFT against its mutant whose frame buffer port B is enabled in every cycle (top mutant 101)
//
// Port B then also reads in every cycle that neither a butterfly nor the PFB uses. The cone is the
// whole FFT, because it holds the frame buffer and every register that port B's read data reaches.
// Both copies see the same inputs, start in reset with the same data in their registers, and read
// the same words where they read on the same port in the same cycle; the mutant's extra reads get
// arbitrary words. As in the chip, a transform starts only when the FFT is idle. RESTART drops that
// rule, and with it the schedule invariants, which are asserted on the original so that induction
// needs only a few steps.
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
            `SAME(u_multiply_0.low_q)
            `SAME(u_multiply_0.high_q)
            `SAME(u_multiply_0.product)
            `SAME(u_multiply_1.low_q)
            `SAME(u_multiply_1.high_q)
            `SAME(u_multiply_1.product)
            `SAME(top_hold)
            `SAME(bottom_real)
            `SAME(write_a_data)
            `SAME(write_b_data)
            `SAME(u_frame_buffer.a_read_done)
            `SAME(u_frame_buffer.b_read_done)
            `SAME(u_frame_buffer.a_dout)
            `SAME(u_frame_buffer.b_dout)
            `SAME(a_rdata)
            `SAME(b_rdata)
        end
    end

    // The multipliers' products are cut free in both copies. Equal operands give equal products,
    // which holds for any function, and spares the solver two pairs of multipliers.
`define SAME_PRODUCTS(NAME) \
    if (u_mutant.NAME.multiplicand == u_original.NAME.multiplicand \
            && u_mutant.NAME.multiplier == u_original.NAME.multiplier) begin \
        `SAME(NAME.low_product) \
        `SAME(NAME.high_product) \
    end
    always_comb begin
        `SAME_PRODUCTS(u_multiply_0)
        `SAME_PRODUCTS(u_multiply_1)
    end

`ifndef RESTART
    // The PFB raises start once at the end of its run, and starts a run only while busy is low.
    always_comb if (busy_original) assume (!start);

    // schedule invariants of the original
    logic [7:0] valid_pipe;
    logic [2:0] slot;
    logic [2:0] dealer_distance;
    logic [7:0] reads_issued;
    logic [7:0] reads_in_flight;

    assign valid_pipe = u_original.valid_pipe;
    assign slot = u_original.slot;
    assign dealer_distance = slot + 3'd1;
    assign reads_issued = u_original.reads_done ? 8'd128 : {1'b0, u_original.read_count};

    always_comb begin
        reads_in_flight = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            reads_in_flight += {7'd0, valid_pipe[bit_index]};
        end
    end

    // A butterfly read k + 1 cycles ago came in a read beat outside the dealer slot. write_beat has
    // turned over in every cycle since, except in the dealer slot, which lies slot + 1 cycles back
    // (a distance of 0 stands for 8, outside the window).
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (valid_pipe[k]) begin
                assert (busy_original);
                assert (3'(slot - 3'(k + 1)) != 3'd7);
                assert (u_original.write_beat
                        == ((k + 1 - int'(dealer_distance != 3'd0 && int'(dealer_distance) <= k + 1)) % 2 == 1));
            end
        end
    end

    always_comb begin
        assert (busy_original || valid_pipe == '0);
        assert (!u_original.reads_done || u_original.read_count == '0);
        assert (reads_issued == {1'b0, u_original.write_count} + reads_in_flight);

        // the schedule, as the FFT's own assertion states it
        assert (!u_original.write_issue || (!u_original.dealer_slot && u_original.write_beat));
    end
`endif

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
        `EQUAL(u_frame_buffer.u_macro.A_DIN)
        `EQUAL(u_frame_buffer.u_macro.A_BM)
        `EQUAL(u_frame_buffer.u_macro.B_WEN)
        `EQUAL(u_frame_buffer.u_macro.B_DIN)
        `EQUAL(u_frame_buffer.u_macro.B_BM)
        if (u_original.u_frame_buffer.u_macro.B_WEN) begin
            `EQUAL(u_frame_buffer.u_macro.B_ADDR)
        end
        if (u_original.u_frame_buffer.u_macro.B_MEN && u_original.u_frame_buffer.u_macro.B_REN) begin
            assert (u_mutant.u_frame_buffer.u_macro.B_MEN && u_mutant.u_frame_buffer.u_macro.B_REN);
            `EQUAL(u_frame_buffer.u_macro.B_ADDR)
        end

        // every register of the FFT
        `EQUAL(slot)
        `EQUAL(busy)
        `EQUAL(done)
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
        `EQUAL(u_multiply_0.low_q)
        `EQUAL(u_multiply_0.high_q)
        `EQUAL(u_multiply_0.product)
        `EQUAL(u_multiply_1.low_q)
        `EQUAL(u_multiply_1.high_q)
        `EQUAL(u_multiply_1.product)
        `EQUAL(top_hold)
        `EQUAL(bottom_real)
        `EQUAL(write_a_data)
        `EQUAL(write_b_data)
        `EQUAL(u_frame_buffer.a_read_done)
        `EQUAL(u_frame_buffer.a_dout)
        `EQUAL(a_rdata)

        // Port B's read side differs in idle cycles, so it is compared where a butterfly takes it.
        if (u_original.u_frame_buffer.b_read_done) assert (u_mutant.u_frame_buffer.b_read_done);
        if (u_original.valid_pipe[0]) `EQUAL(u_frame_buffer.b_dout)
        if (u_original.valid_pipe[1]) `EQUAL(b_rdata)
    end

`ifdef COVER
    // The proof is not vacuous: a butterfly is written back while the mutant's port B holds another
    // word, and the mutant's port B meets a dealer read on one word.
    always_comb begin
        cover (u_original.write_issue && u_mutant.b_rdata != u_original.b_rdata);
        cover (u_mutant.u_frame_buffer.u_macro.B_REN && u_mutant.u_frame_buffer.u_macro.A_REN
               && u_mutant.dealer_slot && u_mutant.b_addr == u_mutant.a_addr);
    end
`endif
endmodule
