// The partition's MAC against a mutant MAC, both driven by the partition's own sequencer
//
// LANE_ONE: lane 1 loads its accumulator in every cycle (partition mutant 104). Only the lms reads
// lane 1's accumulator, in the cycles of take_estimate, take_step and take_update, so it must match
// there; every other register of the MAC must match always.
// Otherwise the lanes' clock gate is always open (top mutant 23), and every accumulator must match
// in every cycle.
// The sequencer's inputs, the bins and the operand buses are free, and the proof starts in reset
// with the two MACs in the same state.
module mutant_proof (
    input logic               core_clk,
    input logic               rst_n,
    input logic               bin_valid,
    input logic [31:0]        bin_data,
    input logic [6:0]         bin_pos,
    input logic               bin_frame,
    input logic               out_room,
    input logic               cr_sram_req,
    input logic [4:0]         mu_shift_reg,
    input logic [4:0]         notch_shift_reg,
    input logic               freeze_reg,
    input logic [16*18-1:0]   sources_a,
    input logic [11*18-1:0]   sources_b
);
    localparam int LANES = 3;

    logic             core_rst_n;
    logic             bin_ready;
    logic             ready_next;
    logic             accepted;
    logic [6:0]       pos_pin;
    logic             frame_pin;
    logic             channel_active;
    logic [LANES*31-1:0] lane_control;
    logic [LANES*40-1:0] acc_original;
    logic [LANES*40-1:0] acc_mutant;
    logic             take_estimate;
    logic             take_step;
    logic             take_update;

    formal_clock u_clock (.clk(core_clk));

    reset_sync u_reset (
        .clk(core_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n)
    );

    bin_in u_bin_in (
        .clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .bin_valid, .bin_ready, .bin_data, .bin_pos, .bin_frame,
        .ready_next, .accepted, .pos_pin, .frame_pin,
        .window_lo(), .window_own(), .window_hi()
    );

    sequencer #(.MAC_LANES(LANES)) u_sequencer (
        .clk(core_clk), .rst_n(core_rst_n), .check_rst_n(rst_n),
        .accepted, .pos_pin, .frame_pin, .ready_q(bin_ready), .ready_next,
        .out_room, .cr_sram_req, .cr_grant(),
        .mu_shift_reg, .notch_shift_reg, .freeze_reg,
        .clearing(), .clear_addr(), .frames(),
        .channel_active, .channel(), .position(), .slot(), .parity(), .mu_shift(), .notch_shift(), .freeze(),
        .notch_read(), .notch_write(), .notch_word(), .take_word0(), .take_word1(), .make_d(),
        .take_power_own(), .take_power_lo(), .take_power_hi(), .take_p_re(), .take_p_im(), .make_y(),
        .take_a_re(), .take_a_im(), .ref_store(), .ref_read(), .ref_tap(), .weight_read(), .weight_write(),
        .weight_tap(), .take_estimate, .push_result(), .make_step(), .take_step, .take_update,
        .lane_control
    );

    mac #(.MAC_LANES(LANES)) u_original (
        .clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0), .enable(channel_active),
        .lane_control, .sources_a, .sources_b, .accumulators(acc_original)
    );

`ifdef LANE_ONE
    mac_lane_one #(.MAC_LANES(LANES)) u_mutant (
`else
    mac_mutant #(.MAC_LANES(LANES)) u_mutant (
`endif
        .clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0), .enable(channel_active),
        .lane_control, .sources_a, .sources_b, .accumulators(acc_mutant)
    );

    // the start: in reset, both MACs alike
    logic first = 1'b1;

    always_ff @(posedge core_clk) first <= 1'b0;

`ifdef QUIET_START
    // For the runs that must fail: the state after a reset and the clear, with no channel yet and
    // anything in the lanes' operand and product registers
    always_comb begin
        if (first) begin
            assume (rst_n && u_reset.stage && u_reset.synced);
            assume (!u_sequencer.channel_active && !u_sequencer.ref_pending && u_sequencer.clear_count == 10'h200);
            assume (!u_bin_in.valid_pin && !u_bin_in.bin_ready && !u_bin_in.ready_seen);
            assume (lane_control == '0);
        end
    end
`else
    always_comb if (first) assume (!rst_n);
`endif

    // schedule of the sequencer
    logic [5:0] step;

    assign step = u_sequencer.step;

    function automatic logic [30:0] issued(input int lane, input int back);
        int k;
        k = int'(step) - back;
        return k >= 0 ? u_sequencer.lane_program(lane, k) : 31'd0;
    endfunction

    always_comb begin
        assert (!channel_active || (step >= 6'd2 && step <= 6'd50));
        assert (channel_active || lane_control == '0);
        for (int lane = 0; lane < LANES; lane++) begin
            assert (lane_control[lane*31 + 30] || lane_control[lane*31 +: 31] == '0);
            assert (!channel_active || lane_control[lane*31 +: 31] == issued(lane, 0));
        end
    end

`define LANE_CHECKS(ORIGINAL, MUTANT, LANE) \
    always_comb begin \
        if (first) begin \
            assume (MUTANT.operand_a == ORIGINAL.operand_a); \
            assume (MUTANT.operand_b == ORIGINAL.operand_b); \
            assume (MUTANT.partial_low == ORIGINAL.partial_low); \
            assume (MUTANT.partial_high == ORIGINAL.partial_high); \
            assume (MUTANT.product == ORIGINAL.product); \
            assume (MUTANT.accumulator == ORIGINAL.accumulator); \
            assume (!(ORIGINAL.valid_0 || ORIGINAL.valid_1 || ORIGINAL.valid_2)); \
            assume (!(MUTANT.valid_0 || MUTANT.valid_1 || MUTANT.valid_2)); \
            assume (ORIGINAL.flags_0 == '0 && ORIGINAL.flags_1 == '0 && ORIGINAL.flags_2 == '0); \
            assume (MUTANT.flags_0 == '0 && MUTANT.flags_1 == '0 && MUTANT.flags_2 == '0); \
        end \
        /* pipeline against the schedule */ \
        assert (ORIGINAL.valid_0 || ORIGINAL.flags_0 == '0); \
        assert (ORIGINAL.valid_1 || ORIGINAL.flags_1 == '0); \
        assert (ORIGINAL.valid_2 || ORIGINAL.flags_2 == '0); \
        assert (channel_active || !(ORIGINAL.valid_0 || ORIGINAL.valid_1 || ORIGINAL.valid_2)); \
        if (channel_active) begin \
            assert ({ORIGINAL.valid_0, ORIGINAL.flags_0} == issued(LANE, 1)[30:27]); \
            assert ({ORIGINAL.valid_1, ORIGINAL.flags_1} == issued(LANE, 2)[30:27]); \
            assert ({ORIGINAL.valid_2, ORIGINAL.flags_2} == {issued(LANE, 3)[30:29], issued(LANE, 3)[27]}); \
        end \
        /* the mutant's control pipeline */ \
        assert (MUTANT.valid_0 == ORIGINAL.valid_0 && MUTANT.flags_0 == ORIGINAL.flags_0); \
        assert (MUTANT.valid_1 == ORIGINAL.valid_1 && MUTANT.flags_1 == ORIGINAL.flags_1); \
        assert (MUTANT.valid_2 == ORIGINAL.valid_2 && MUTANT.flags_2 == ORIGINAL.flags_2); \
    end

// The two MACs share their clock, so their operand and product registers match in every cycle
`define DATA_EQUAL(ORIGINAL, MUTANT) \
    always_comb begin \
        assert (MUTANT.operand_a == ORIGINAL.operand_a && MUTANT.operand_b == ORIGINAL.operand_b); \
        assert (MUTANT.partial_low == ORIGINAL.partial_low && MUTANT.partial_high == ORIGINAL.partial_high); \
        assert (MUTANT.product == ORIGINAL.product); \
    end

// The clocks of the two MACs differ, so a stage's data match only where the stage is valid. The
// multiplier products are written out as in mac_lane, so that synthesis shares them with the lanes'
// own; that equal operands give equal products is then stated to the solver, which does not find it
// by itself in two separate multipliers. It holds for any function, so it excludes no behaviour.
`define VALID_DATA(ORIGINAL, MUTANT) \
    always_comb begin \
        assume (!(MUTANT.operand_a == ORIGINAL.operand_a && MUTANT.operand_b == ORIGINAL.operand_b) \
                || (27'(MUTANT.operand_a * $signed({1'b0, MUTANT.operand_b[8:0]})) \
                    == 27'(ORIGINAL.operand_a * $signed({1'b0, ORIGINAL.operand_b[8:0]})) \
                    && 27'(MUTANT.operand_a * $signed(MUTANT.operand_b[17:9])) \
                    == 27'(ORIGINAL.operand_a * $signed(ORIGINAL.operand_b[17:9])))); \
        assert (!ORIGINAL.valid_0 || (MUTANT.operand_a == ORIGINAL.operand_a && MUTANT.operand_b == ORIGINAL.operand_b)); \
        assert (!ORIGINAL.valid_1 || (MUTANT.partial_low == ORIGINAL.partial_low && MUTANT.partial_high == ORIGINAL.partial_high)); \
        assert (!ORIGINAL.valid_2 || MUTANT.product == ORIGINAL.product); \
    end

`ifdef LANE_ONE
    `LANE_CHECKS(u_original.g_lane[0].u_lane, u_mutant.g_lane[0].g_original.u_lane, 0)
    `LANE_CHECKS(u_original.g_lane[1].u_lane, u_mutant.g_lane[1].g_mutant.u_lane, 1)
    `LANE_CHECKS(u_original.g_lane[2].u_lane, u_mutant.g_lane[2].g_original.u_lane, 2)
    `DATA_EQUAL(u_original.g_lane[0].u_lane, u_mutant.g_lane[0].g_original.u_lane)
    `DATA_EQUAL(u_original.g_lane[1].u_lane, u_mutant.g_lane[1].g_mutant.u_lane)
    `DATA_EQUAL(u_original.g_lane[2].u_lane, u_mutant.g_lane[2].g_original.u_lane)

    // Lane 1's stages hold zero outside a product from the third cycle of a channel, and from step 9,
    // after the channel's first product, the two accumulators are equal.
    always_comb begin
        if (channel_active && step >= 6'd3 && !u_original.g_lane[1].u_lane.valid_0)
            assert (u_original.g_lane[1].u_lane.operand_a == '0 && u_original.g_lane[1].u_lane.operand_b == '0);
        if (channel_active && step >= 6'd4 && !u_original.g_lane[1].u_lane.valid_1)
            assert (u_original.g_lane[1].u_lane.partial_low == '0 && u_original.g_lane[1].u_lane.partial_high == '0);
        if (channel_active && step >= 6'd5 && !u_original.g_lane[1].u_lane.valid_2)
            assert (u_original.g_lane[1].u_lane.product == '0);
        if (channel_active && step >= 6'd9)
            assert (acc_mutant[40 +: 40] == acc_original[40 +: 40]);

        // what the mutant is judged on
        assert (acc_mutant[0 +: 40] == acc_original[0 +: 40]);
        assert (acc_mutant[80 +: 40] == acc_original[80 +: 40]);
`ifdef EVERY_CYCLE
        assert (acc_mutant[40 +: 40] == acc_original[40 +: 40]);
`else
        if (take_estimate || take_step || take_update) assert (acc_mutant[40 +: 40] == acc_original[40 +: 40]);
`endif
    end
`else
    `LANE_CHECKS(u_original.g_lane[0].u_lane, u_mutant.g_lane[0].u_lane, 0)
    `LANE_CHECKS(u_original.g_lane[1].u_lane, u_mutant.g_lane[1].u_lane, 1)
    `LANE_CHECKS(u_original.g_lane[2].u_lane, u_mutant.g_lane[2].u_lane, 2)
    `VALID_DATA(u_original.g_lane[0].u_lane, u_mutant.g_lane[0].u_lane)
    `VALID_DATA(u_original.g_lane[1].u_lane, u_mutant.g_lane[1].u_lane)
    `VALID_DATA(u_original.g_lane[2].u_lane, u_mutant.g_lane[2].u_lane)

    // what the mutant is judged on
    always_comb assert (acc_mutant == acc_original);
`endif
endmodule
