// Per-channel schedule of the partition
//
// A bin accepted at the port starts a job in the next cycle (step 1). Every bin is
// stored as a reference at step 2, and a window-completing bin runs the fixed channel
// schedule below, which ends with its last weight write at step LAST (54 with two
// lanes, 50 with three). The step counter drives the SRAM slots, the MAC lane program
// and the capture strobes of notch and lms. After reset we clear the three SRAMs, and
// between jobs we hand single SRAM slots to the register port. With three lanes the
// notch and power products move to lane 2, so the filter can start earlier.
module sequencer #(
    parameter int MAC_LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     check_rst_n,

    // bin port
    input  logic                     accepted,
    input  logic [6:0]               pos_pin,
    input  logic                     frame_pin,
    input  logic                     ready_q,
    output logic                     ready_next,

    // output buffer and register port
    input  logic                     out_room,
    input  logic                     cr_sram_req,
    output logic                     cr_grant,

    // partition control
    input  logic [4:0]               mu_shift_reg,
    input  logic [4:0]               notch_shift_reg,
    input  logic                     freeze_reg,
    output logic                     clearing,
    output logic [8:0]               clear_addr,
    output logic [15:0]              frames,

    // job
    output logic                     channel_active,
    output logic [5:0]               channel,
    output logic [6:0]               position,
    output logic [1:0]               slot,
    output logic                     parity,
    output logic [4:0]               mu_shift,
    output logic [4:0]               notch_shift,
    output logic                     freeze,

    // notch unit
    output logic                     notch_read,
    output logic                     notch_write,
    output logic [1:0]               notch_word,
    output logic                     take_word0,
    output logic                     take_word1,
    output logic                     make_d,
    output logic                     take_power_own,
    output logic                     take_power_lo,
    output logic                     take_power_hi,
    output logic                     take_p_re,
    output logic                     take_p_im,
    output logic                     make_y,
    output logic                     take_a_re,
    output logic                     take_a_im,

    // lms unit
    output logic                     ref_store,
    output logic                     ref_read,
    output logic [2:0]               ref_tap,
    output logic                     weight_read,
    output logic                     weight_write,
    output logic [2:0]               weight_tap,
    output logic                     take_estimate,
    output logic                     push_result,
    output logic                     make_step,
    output logic                     take_step,
    output logic                     take_update,

    // MAC lanes: {issue, first, negate, round, select_b[10:0], select_a[15:0]} per lane
    output logic [MAC_LANES*31-1:0]  lane_control
);

    // schedule, in steps after the accepting cycle; a product issued at step k is in
    // its lane's accumulator at step k + LATENCY
    localparam bit WIDE = MAC_LANES >= 3;
    localparam int LATENCY = 4;
    localparam int FILTER = WIDE ? 5 : 9;
    localparam int ESTIMATE = FILTER + 15 + LATENCY;
    localparam int STEP = ESTIMATE + 1;
    localparam int STEP_DONE = STEP + LATENCY;
    localparam int UPDATE = STEP_DONE + 1;
    localparam int LAST = UPDATE + LATENCY + 16;

    localparam int POWER_OWN_DONE = 4 + LATENCY;
    localparam int POWER_LO_DONE = WIDE ? 6 + LATENCY : 4 + LATENCY;
    localparam int POWER_HI_DONE = WIDE ? 8 + LATENCY : 6 + LATENCY;
    localparam int P_RE_DONE = WIDE ? 10 + LATENCY : 8 + LATENCY;
    localparam int P_IM_DONE = WIDE ? 12 + LATENCY : 8 + LATENCY;
    localparam int Y_STEP = P_IM_DONE + 1;
    localparam int ADAPT = WIDE ? Y_STEP + 1 : FILTER + 16;
    localparam int A_RE_DONE = ADAPT + 1 + LATENCY;
    localparam int A_IM_DONE = WIDE ? ADAPT + 3 + LATENCY : ADAPT + 1 + LATENCY;

    localparam int WRITE_S = 6;
    localparam int WRITE_P = POWER_HI_DONE + 1;
    localparam int WRITE_Y = Y_STEP + 1;
    localparam int WRITE_A = A_IM_DONE + 1;

    // operand codes, in the order of the operand buses built in the partition top
    localparam logic [3:0] A_S_RE = 4'd0;
    localparam logic [3:0] A_S_IM = 4'd1;
    localparam logic [3:0] A_LO_RE = 4'd2;
    localparam logic [3:0] A_LO_IM = 4'd3;
    localparam logic [3:0] A_HI_RE = 4'd4;
    localparam logic [3:0] A_HI_IM = 4'd5;
    localparam logic [3:0] A_A_RE = 4'd6;
    localparam logic [3:0] A_A_IM = 4'd7;
    localparam logic [3:0] A_Y_RE = 4'd8;
    localparam logic [3:0] A_Y_IM = 4'd9;
    localparam logic [3:0] A_W_RE = 4'd10;
    localparam logic [3:0] A_W_IM = 4'd11;
    localparam logic [3:0] A_E_RE = 4'd12;
    localparam logic [3:0] A_E_IM = 4'd13;
    localparam logic [3:0] A_ES_RE = 4'd14;
    localparam logic [3:0] A_ES_IM = 4'd15;
    localparam logic [3:0] B_S_RE = 4'd0;
    localparam logic [3:0] B_S_IM = 4'd1;
    localparam logic [3:0] B_LO_RE = 4'd2;
    localparam logic [3:0] B_LO_IM = 4'd3;
    localparam logic [3:0] B_HI_RE = 4'd4;
    localparam logic [3:0] B_HI_IM = 4'd5;
    localparam logic [3:0] B_D_RE = 4'd6;
    localparam logic [3:0] B_D_IM = 4'd7;
    localparam logic [3:0] B_R_RE = 4'd8;
    localparam logic [3:0] B_R_IM = 4'd9;
    localparam logic [3:0] B_G = 4'd10;

    localparam int SIDE_RE = WIDE ? 2 : 0;
    localparam int SIDE_IM = WIDE ? 2 : 1;

    function automatic logic [30:0] product(input logic [3:0] a, input logic [3:0] b, input bit first,
                                            input bit negate, input bit round);
        logic [30:0] word;
        word = '0;
        word[30] = 1'b1;
        word[29] = first;
        word[28] = negate;
        word[27] = round;
        word[16 + b] = 1'b1;
        word[{1'b0, a}] = 1'b1;
        return word;
    endfunction

    // lane program: what lane issues at step k
    function automatic logic [30:0] lane_program(input int lane, input int k);
        int tap;
        int phase;
        logic [30:0] word;
        word = '0;

        // powers
        if (lane == SIDE_RE && k == POWER_OWN_DONE - LATENCY - 1) word = product(A_S_RE, B_S_RE, 1'b1, 1'b0, 1'b0);
        if (lane == SIDE_RE && k == POWER_OWN_DONE - LATENCY) word = product(A_S_IM, B_S_IM, 1'b0, 1'b0, 1'b0);
        if (lane == SIDE_IM && k == POWER_LO_DONE - LATENCY - 1) word = product(A_LO_RE, B_LO_RE, 1'b1, 1'b0, 1'b0);
        if (lane == SIDE_IM && k == POWER_LO_DONE - LATENCY) word = product(A_LO_IM, B_LO_IM, 1'b0, 1'b0, 1'b0);
        if (lane == SIDE_RE && k == POWER_HI_DONE - LATENCY - 1) word = product(A_HI_RE, B_HI_RE, 1'b1, 1'b0, 1'b0);
        if (lane == SIDE_RE && k == POWER_HI_DONE - LATENCY) word = product(A_HI_IM, B_HI_IM, 1'b0, 1'b0, 1'b0);

        // notch prediction a * d, rounded
        if (lane == SIDE_RE && k == P_RE_DONE - LATENCY - 1) word = product(A_A_RE, B_D_RE, 1'b1, 1'b0, 1'b1);
        if (lane == SIDE_RE && k == P_RE_DONE - LATENCY) word = product(A_A_IM, B_D_IM, 1'b0, 1'b1, 1'b0);
        if (lane == SIDE_IM && k == P_IM_DONE - LATENCY - 1) word = product(A_A_RE, B_D_IM, 1'b1, 1'b0, 1'b1);
        if (lane == SIDE_IM && k == P_IM_DONE - LATENCY) word = product(A_A_IM, B_D_RE, 1'b0, 1'b0, 1'b0);

        // notch adaptation y * conj(d)
        if (lane == SIDE_RE && k == A_RE_DONE - LATENCY - 1) word = product(A_Y_RE, B_D_RE, 1'b1, 1'b0, 1'b0);
        if (lane == SIDE_RE && k == A_RE_DONE - LATENCY) word = product(A_Y_IM, B_D_IM, 1'b0, 1'b0, 1'b0);
        if (lane == SIDE_IM && k == A_IM_DONE - LATENCY - 1) word = product(A_Y_IM, B_D_RE, 1'b1, 1'b0, 1'b0);
        if (lane == SIDE_IM && k == A_IM_DONE - LATENCY) word = product(A_Y_RE, B_D_IM, 1'b0, 1'b1, 1'b0);

        // filter sum of Wf * R, rounded
        if (k >= FILTER && k < FILTER + 16) begin
            tap = (k - FILTER) / 2;
            phase = (k - FILTER) % 2;
            if (lane == 0 && phase == 0) word = product(A_W_RE, B_R_RE, tap == 0, 1'b0, tap == 0);
            if (lane == 0 && phase == 1) word = product(A_W_IM, B_R_IM, 1'b0, 1'b1, 1'b0);
            if (lane == 1 && phase == 0) word = product(A_W_RE, B_R_IM, tap == 0, 1'b0, tap == 0);
            if (lane == 1 && phase == 1) word = product(A_W_IM, B_R_RE, 1'b0, 1'b0, 1'b0);
        end

        // step e * g
        if (lane == 0 && k == STEP) word = product(A_E_RE, B_G, 1'b1, 1'b0, 1'b0);
        if (lane == 1 && k == STEP) word = product(A_E_IM, B_G, 1'b1, 1'b0, 1'b0);

        // update e_s * conj(R), one tap every two steps
        if (k >= UPDATE && k < UPDATE + 16) begin
            phase = (k - UPDATE) % 2;
            if (lane == 0 && phase == 0) word = product(A_ES_RE, B_R_RE, 1'b1, 1'b0, 1'b0);
            if (lane == 0 && phase == 1) word = product(A_ES_IM, B_R_IM, 1'b0, 1'b0, 1'b0);
            if (lane == 1 && phase == 0) word = product(A_ES_IM, B_R_RE, 1'b1, 1'b0, 1'b0);
            if (lane == 1 && phase == 1) word = product(A_ES_RE, B_R_IM, 1'b0, 1'b1, 1'b0);
        end
        return word;
    endfunction

    logic [5:0] step;
    logic       ref_pending;
    logic       bin_completes;
    logic       last_step;
    logic [5:0] step_next;
    logic       active_next;
    logic       busy;
    logic [9:0] clear_count;

    assign bin_completes = pos_pin >= 7'd2;
    assign last_step = channel_active && step == 6'(LAST);

    // step counter
    always_comb begin
        active_next = channel_active;
        step_next = step;
        if (accepted && bin_completes) begin
            active_next = 1'b1;
            step_next = 6'd2;
        end else if (last_step) begin
            active_next = 1'b0;
        end else if (channel_active) begin
            step_next = step + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_active <= 1'b0;
            step <= '0;
            ref_pending <= 1'b0;
        end else begin
            channel_active <= active_next;
            step <= step_next;
            ref_pending <= accepted;
        end
    end

    // job registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            channel <= '0;
            parity <= 1'b0;
            mu_shift <= '0;
            notch_shift <= '0;
            freeze <= 1'b0;
            frames <= '0;
        end else if (accepted) begin
            position <= pos_pin;
            channel <= 6'(pos_pin - 7'd2);
            parity <= frame_pin;
            mu_shift <= mu_shift_reg;
            notch_shift <= notch_shift_reg;
            freeze <= freeze_reg;
            if (pos_pin == 7'd0) begin
                frames <= frames + 16'd1;
            end
        end
    end

    assign slot = frames[1:0];

    // SRAM clear after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= '0;
        end else if (clearing) begin
            clear_count <= clear_count + 10'd1;
        end
    end

    assign clearing = !clear_count[9];
    assign clear_addr = clear_count[8:0];

    // port flow control
    // bin_ready is high for single cycles only: the pin flop tells one cycle later
    // whether a bin came, and a window-completing bin must find it low at once.
    assign busy = accepted || ref_pending || channel_active;
    assign cr_grant = cr_sram_req && !clearing && !busy && !ready_q;
    assign ready_next = !clearing && !cr_sram_req && out_room && !ready_q
                        && !(accepted && bin_completes) && (!channel_active || last_step);

    // SRAM slots and captures
    always_comb begin
        notch_read = 1'b0;
        notch_write = 1'b0;
        notch_word = 2'd0;
        ref_read = 1'b0;
        ref_tap = 3'd0;
        weight_read = 1'b0;
        weight_write = 1'b0;
        weight_tap = 3'd0;
        if (channel_active) begin
            case (step)
                6'd2: begin
                    notch_read = 1'b1;
                    notch_word = 2'd0;
                end
                6'd3: begin
                    notch_read = 1'b1;
                    notch_word = 2'd1;
                end
                6'd4: begin
                    notch_read = 1'b1;
                    notch_word = 2'd2;
                end
                6'd5: begin
                    notch_read = 1'b1;
                    notch_word = 2'd3;
                end
                6'(WRITE_S): begin
                    notch_write = 1'b1;
                    notch_word = 2'd1;
                end
                6'(WRITE_P): begin
                    notch_write = 1'b1;
                    notch_word = 2'd3;
                end
                6'(WRITE_Y): begin
                    notch_write = 1'b1;
                    notch_word = 2'd2;
                end
                6'(WRITE_A): begin
                    notch_write = 1'b1;
                    notch_word = 2'd0;
                end
                default: begin
                end
            endcase

            // filter operands, then update operands
            if (step >= 6'(FILTER - 2) && step < 6'(FILTER + 14) && step[0] == 1'(FILTER % 2)) begin
                ref_read = 1'b1;
                weight_read = 1'b1;
                ref_tap = 3'((step - 6'(FILTER - 2)) >> 1);
                weight_tap = ref_tap;
            end
            if (step >= 6'(UPDATE - 2) && step < 6'(UPDATE + 14) && step[0] == 1'(UPDATE % 2)) begin
                ref_read = 1'b1;
                ref_tap = 3'((step - 6'(UPDATE - 2)) >> 1);
            end
            if (step >= 6'(UPDATE + LATENCY - 1) && step < 6'(UPDATE + LATENCY + 15)
                && step[0] != 1'(UPDATE % 2)) begin
                weight_read = 1'b1;
                weight_tap = 3'((step - 6'(UPDATE + LATENCY - 1)) >> 1);
            end
            if (step >= 6'(UPDATE + LATENCY + 2) && step <= 6'(LAST) && step[0] == 1'(UPDATE % 2)) begin
                weight_write = 1'b1;
                weight_tap = 3'((step - 6'(UPDATE + LATENCY + 2)) >> 1);
            end
        end
    end

    assign ref_store = ref_pending;
    assign take_word0 = channel_active && step == 6'd4;
    assign take_word1 = channel_active && step == 6'd5;
    assign make_d = channel_active && step == 6'd6;
    assign take_power_own = channel_active && step == 6'(POWER_OWN_DONE);
    assign take_power_lo = channel_active && step == 6'(POWER_LO_DONE);
    assign take_power_hi = channel_active && step == 6'(POWER_HI_DONE);
    assign take_p_re = channel_active && step == 6'(P_RE_DONE);
    assign take_p_im = channel_active && step == 6'(P_IM_DONE);
    assign make_y = channel_active && step == 6'(Y_STEP);
    assign take_a_re = channel_active && step == 6'(A_RE_DONE);
    assign take_a_im = channel_active && step == 6'(A_IM_DONE);
    assign take_estimate = channel_active && step == 6'(ESTIMATE);
    assign push_result = channel_active && step == 6'(ESTIMATE + 1);
    assign make_step = channel_active && step == 6'(STEP - 1);
    assign take_step = channel_active && step == 6'(STEP_DONE);
    assign take_update = channel_active && step >= 6'(UPDATE + LATENCY + 1) && step < 6'(UPDATE + LATENCY + 17)
                         && step[0] != 1'(UPDATE % 2);

    // lane program, registered one step ahead
    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_control[lane*31 +: 31] <= '0;
            end else if (active_next) begin
                lane_control[lane*31 +: 31] <= lane_program(lane, int'(step_next));
            end else begin
                lane_control[lane*31 +: 31] <= '0;
            end
        end
    end

    // A window-completing bin accepted in one cycle has its last weight write at most
    // 60 cycles later. The step counter counts the cycles since that acceptance.
    latency_bound: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        channel_active |-> step <= 6'd60)
        else $error("channel %0d still running %0d cycles after its bin", channel, step);

    ends_with_weights: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        last_step |-> weight_write && weight_tap == 3'd7)
        else $error("channel %0d ends without its last weight write", channel);

    ready_low_in_channel: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        channel_active |-> !ready_q)
        else $error("bin_ready high during a channel");

    slot_alone: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        cr_grant |-> !(accepted || ref_pending || channel_active || clearing))
        else $error("register slot overlaps a channel");

endmodule
