// Canceller partition: adaptive notch and neighbour-bin NLMS canceller for 64 channels
module canceller #(
    parameter int MAC_LANES = 3
) (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        bin_valid,
    output logic        bin_ready,
    input  logic [31:0] bin_data,
    input  logic [6:0]  bin_pos,
    input  logic        bin_frame,

    output logic        ch_valid,
    input  logic        ch_ready,
    output logic [31:0] ch_data,
    output logic [5:0]  ch_index,

    input  logic        cr_req,
    input  logic        cr_write,
    input  logic [11:0] cr_addr,
    input  logic [31:0] cr_wdata,
    output logic        cr_ack,
    output logic [31:0] cr_rdata,

    input  logic        scan_en,
    input  logic        test_mode,
    // scan chains are stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    localparam int SIDE_RE = (MAC_LANES >= 3) ? 2 : 0;
    localparam int SIDE_IM = (MAC_LANES >= 3) ? 2 : 1;

    // The assertions' disable iff reads the synchronized reset, and the port too: from a random
    // start the simulator resets the synchronizer only at the first clock edge.
    // verilator lint_off SYNCASYNCNET
    logic        core_rst_n;
    // verilator lint_on SYNCASYNCNET

    logic        ready_next;
    logic        accepted;
    logic [6:0]  pos_pin;
    logic        frame_pin;
    logic [31:0] window_lo;
    logic [31:0] window_own;
    logic [31:0] window_hi;

    logic        out_room;
    logic        cr_sram_req;
    logic        cr_grant;
    logic [4:0]  mu_shift_reg;
    logic [4:0]  notch_shift_reg;
    logic        freeze_reg;
    logic        clearing;
    logic [8:0]  clear_addr;
    logic [15:0] frames;

    logic        channel_active;
    logic [5:0]  channel;
    logic [6:0]  position;
    logic [1:0]  slot;
    logic        parity;
    logic [4:0]  mu_shift;
    logic [4:0]  notch_shift;
    logic        freeze;

    logic        notch_read;
    logic        notch_write;
    logic [1:0]  notch_word;
    logic        take_word0;
    logic        take_word1;
    logic        make_d;
    logic        take_power_own;
    logic        take_power_lo;
    logic        take_power_hi;
    logic        take_p_re;
    logic        take_p_im;
    logic        make_y;
    logic        take_a_re;
    logic        take_a_im;
    logic        ref_store;
    logic        ref_read;
    logic [2:0]  ref_tap;
    logic        weight_read;
    logic        weight_write;
    logic [2:0]  weight_tap;
    logic        take_estimate;
    logic        push_result;
    logic        make_step;
    logic        take_step;
    logic        take_update;
    logic [MAC_LANES*31-1:0] lane_control;
    logic [MAC_LANES*40-1:0] accumulators;

    logic        cr_ref_access;
    logic        cr_notch_access;
    logic        cr_weight_access;
    logic        cr_sram_write;
    logic [8:0]  cr_sram_addr;
    logic [63:0] cr_sram_wdata;
    logic [63:0] cr_sram_wmask;
    logic [31:0] ref_rdata;
    logic [47:0] notch_rdata;
    logic [63:0] weight_rdata;

    logic [17:0] a_re;
    logic [17:0] a_im;
    logic [17:0] d_re;
    logic [17:0] d_im;
    logic [31:0] y;
    logic        exclude_lo;
    logic        exclude_hi;
    logic [15:0] power_lo;
    logic [15:0] power_hi;
    logic [17:0] wf_re;
    logic [17:0] wf_im;
    logic [15:0] r_re;
    logic [15:0] r_im;
    logic [31:0] e;
    logic [16:0] g;
    logic [17:0] es_re;
    logic [17:0] es_im;
    logic [16*18-1:0] sources_a;
    logic [11*18-1:0] sources_b;

    assign scan_out = '0;

    reset_sync u_reset (
        .clk      (core_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    bin_in u_bin_in (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .bin_valid (bin_valid),
        .bin_ready (bin_ready),
        .bin_data  (bin_data),
        .bin_pos   (bin_pos),
        .bin_frame (bin_frame),
        .ready_next(ready_next),
        .accepted  (accepted),
        .pos_pin   (pos_pin),
        .frame_pin (frame_pin),
        .window_lo (window_lo),
        .window_own(window_own),
        .window_hi (window_hi)
    );

    sequencer #(
        .MAC_LANES(MAC_LANES)
    ) u_sequencer (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .check_rst_n    (rst_n),
        .accepted       (accepted),
        .pos_pin        (pos_pin),
        .frame_pin      (frame_pin),
        .ready_q        (bin_ready),
        .ready_next     (ready_next),
        .out_room       (out_room),
        .cr_sram_req    (cr_sram_req),
        .cr_grant       (cr_grant),
        .mu_shift_reg   (mu_shift_reg),
        .notch_shift_reg(notch_shift_reg),
        .freeze_reg     (freeze_reg),
        .clearing       (clearing),
        .clear_addr     (clear_addr),
        .frames         (frames),
        .channel_active (channel_active),
        .channel        (channel),
        .position       (position),
        .slot           (slot),
        .parity         (parity),
        .mu_shift       (mu_shift),
        .notch_shift    (notch_shift),
        .freeze         (freeze),
        .notch_read     (notch_read),
        .notch_write    (notch_write),
        .notch_word     (notch_word),
        .take_word0     (take_word0),
        .take_word1     (take_word1),
        .make_d         (make_d),
        .take_power_own (take_power_own),
        .take_power_lo  (take_power_lo),
        .take_power_hi  (take_power_hi),
        .take_p_re      (take_p_re),
        .take_p_im      (take_p_im),
        .make_y         (make_y),
        .take_a_re      (take_a_re),
        .take_a_im      (take_a_im),
        .ref_store      (ref_store),
        .ref_read       (ref_read),
        .ref_tap        (ref_tap),
        .weight_read    (weight_read),
        .weight_write   (weight_write),
        .weight_tap     (weight_tap),
        .take_estimate  (take_estimate),
        .push_result    (push_result),
        .make_step      (make_step),
        .take_step      (take_step),
        .take_update    (take_update),
        .lane_control   (lane_control)
    );

    // operand buses, in the order of the sequencer's operand codes
    assign sources_a = {
        es_im, es_re,
        18'($signed(e[15:0])), 18'($signed(e[31:16])),
        wf_im, wf_re,
        18'($signed(y[15:0])), 18'($signed(y[31:16])),
        a_im, a_re,
        18'($signed(window_hi[15:0])), 18'($signed(window_hi[31:16])),
        18'($signed(window_lo[15:0])), 18'($signed(window_lo[31:16])),
        18'($signed(window_own[15:0])), 18'($signed(window_own[31:16]))
    };

    assign sources_b = {
        {1'b0, g},
        18'($signed(r_im)), 18'($signed(r_re)),
        d_im, d_re,
        18'($signed(window_hi[15:0])), 18'($signed(window_hi[31:16])),
        18'($signed(window_lo[15:0])), 18'($signed(window_lo[31:16])),
        18'($signed(window_own[15:0])), 18'($signed(window_own[31:16]))
    };

    mac #(
        .MAC_LANES(MAC_LANES)
    ) u_mac (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .enable      (channel_active),
        .lane_control(lane_control),
        .sources_a   (sources_a),
        .sources_b   (sources_b),
        .accumulators(accumulators)
    );

    notch u_notch (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .channel_active(channel_active),
        .channel       (channel),
        .notch_shift   (notch_shift),
        .freeze        (freeze),
        .window_own    (window_own),
        .notch_read    (notch_read),
        .notch_write   (notch_write),
        .notch_word    (notch_word),
        .take_word0    (take_word0),
        .take_word1    (take_word1),
        .make_d        (make_d),
        .take_power_own(take_power_own),
        .take_power_lo (take_power_lo),
        .take_power_hi (take_power_hi),
        .take_p_re     (take_p_re),
        .take_p_im     (take_p_im),
        .make_y        (make_y),
        .take_a_re     (take_a_re),
        .take_a_im     (take_a_im),
        .side_re       (accumulators[SIDE_RE*40 +: 40]),
        .side_im       (accumulators[SIDE_IM*40 +: 40]),
        .clearing      (clearing),
        .clear_addr    (clear_addr[7:0]),
        .cr_access     (cr_notch_access),
        .cr_write      (cr_sram_write),
        .cr_addr       (cr_sram_addr[7:0]),
        .cr_wdata      (cr_sram_wdata[47:0]),
        .cr_wmask      (cr_sram_wmask[47:0]),
        .rdata         (notch_rdata),
        .a_re          (a_re),
        .a_im          (a_im),
        .d_re          (d_re),
        .d_im          (d_im),
        .y             (y),
        .exclude_lo    (exclude_lo),
        .exclude_hi    (exclude_hi),
        .power_lo      (power_lo),
        .power_hi      (power_hi)
    );

    lms u_lms (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .channel_active  (channel_active),
        .channel         (channel),
        .position        (position),
        .slot            (slot),
        .parity          (parity),
        .mu_shift        (mu_shift),
        .freeze          (freeze),
        .window_hi       (window_hi),
        .y               (y),
        .exclude_lo      (exclude_lo),
        .exclude_hi      (exclude_hi),
        .power_lo        (power_lo),
        .power_hi        (power_hi),
        .ref_store       (ref_store),
        .ref_read        (ref_read),
        .ref_tap         (ref_tap),
        .weight_read     (weight_read),
        .weight_write    (weight_write),
        .weight_tap      (weight_tap),
        .take_estimate   (take_estimate),
        .make_step       (make_step),
        .take_step       (take_step),
        .take_update     (take_update),
        .lane_re         (accumulators[0 +: 40]),
        .lane_im         (accumulators[40 +: 40]),
        .clearing        (clearing),
        .clear_addr      (clear_addr),
        .cr_ref_access   (cr_ref_access),
        .cr_weight_access(cr_weight_access),
        .cr_write        (cr_sram_write),
        .cr_addr         (cr_sram_addr),
        .cr_wdata        (cr_sram_wdata),
        .cr_wmask        (cr_sram_wmask),
        .ref_rdata       (ref_rdata),
        .weight_rdata    (weight_rdata),
        .wf_re           (wf_re),
        .wf_im           (wf_im),
        .r_re            (r_re),
        .r_im            (r_im),
        .e               (e),
        .g               (g),
        .es_re           (es_re),
        .es_im           (es_im)
    );

    cr_slave u_cr_slave (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .cr_req       (cr_req),
        .cr_write     (cr_write),
        .cr_addr      (cr_addr),
        .cr_wdata     (cr_wdata),
        .cr_ack       (cr_ack),
        .cr_rdata     (cr_rdata),
        .mu_shift     (mu_shift_reg),
        .notch_shift  (notch_shift_reg),
        .freeze       (freeze_reg),
        .clearing     (clearing),
        .frames       (frames),
        .sram_req     (cr_sram_req),
        .grant        (cr_grant),
        .ref_access   (cr_ref_access),
        .notch_access (cr_notch_access),
        .weight_access(cr_weight_access),
        .sram_write   (cr_sram_write),
        .sram_addr    (cr_sram_addr),
        .sram_wdata   (cr_sram_wdata),
        .sram_wmask   (cr_sram_wmask),
        .ref_rdata    (ref_rdata),
        .notch_rdata  (notch_rdata),
        .weight_rdata (weight_rdata)
    );

    ch_out u_ch_out (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .check_rst_n (rst_n),
        .ch_valid  (ch_valid),
        .ch_ready  (ch_ready),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .push      (push_result),
        .push_data (e),
        .push_index(channel),
        .room      (out_room)
    );

endmodule
