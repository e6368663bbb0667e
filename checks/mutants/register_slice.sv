// The register path of partition 3 against its mutant, whose last request slice drops cr_req after
// one cycle instead of holding it until cr_ack (top mutant 6)
//
// Each copy holds the register file, the two request and two response slices of partition 3 as
// channelizer.sv connects them (CR_STAGES[3] = 2), and the partition's cr_slave. The rest of the
// partition gives cr_slave its SRAM slot, clear state, frame count and read words; these are shared
// inputs, which is sound because every output of cr_slave is asserted equal in the two copies.
// The core reset port obeys the specification: once low, it stays low for five core_clk edges. The
// register bridge and the other partitions keep their side of the protocol, as stated below.
// Without that rule (NO_RESET_RULE) a one-cycle pulse resets the partition but not the top, the
// mutant's request is lost, and the proof must fail.

module register_path #(
    parameter bit MUTANT = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             partition_rst_n,
    input  logic             req,
    input  logic             write,
    input  logic [15:0]      addr,
    input  logic [31:0]      wdata,
    input  logic             history_cleared,
    input  logic [1:0]       half_ready,
    input  logic [15:0]      frames,
    input  logic [15:0]      skips,
    input  logic [15:0]      drops,
    input  logic             coef_ack,
    input  logic [15:0]      coef_rdata,
    input  logic [2:0]       other_req_ready,
    input  logic [2:0]       other_rsp_valid,
    input  logic [2:0][31:0] other_rsp_data,
    input  logic             slot_free,
    input  logic             clearing,
    input  logic [15:0]      partition_frames,
    input  logic [31:0]      ref_rdata,
    input  logic [47:0]      notch_rdata,
    input  logic [63:0]      weight_rdata
);
    localparam int REQUESTS = 2;

    logic             ack;
    logic [31:0]      rdata;
    logic             enable;
    logic             running;
    logic             coef_req;
    logic             coef_write;
    logic [9:0]       coef_index;
    logic [15:0]      coef_wdata;
    logic [3:0]       part_req_valid;
    logic [3:0]       part_req_ready;
    logic [44:0]      part_req_data;
    logic [3:0]       part_rsp_valid;
    logic [3:0][31:0] part_rsp_data;

    reg_file u_reg_file (
        .clk, .rst_n, .req, .write, .addr, .wdata, .ack, .rdata, .enable, .running,
        .history_cleared, .half_ready, .frames, .skips, .drops,
        .coef_req, .coef_write, .coef_index, .coef_wdata, .coef_ack, .coef_rdata,
        .part_req_valid, .part_req_ready, .part_req_data, .part_rsp_valid, .part_rsp_data
    );

    assign part_req_ready[2:0] = other_req_ready;
    assign part_rsp_valid[2:0] = other_rsp_valid;
    assign part_rsp_data[2:0] = other_rsp_data;

    // partition 3's register path, as in channelizer.sv
    logic [REQUESTS:0]       request_valid;
    logic [REQUESTS:0]       request_ready;
    logic [REQUESTS:0][44:0] request_word;
    logic [REQUESTS:0]       response_valid;
    logic [REQUESTS:0][31:0] response_word;
    logic [REQUESTS-1:0]     response_ready;

    assign request_valid[0] = part_req_valid[3];
    assign part_req_ready[3] = request_ready[0];
    assign request_word[0] = part_req_data;
    assign part_rsp_valid[3] = response_valid[REQUESTS];
    assign part_rsp_data[3] = response_word[REQUESTS];

    reg_slice #(.WIDTH(45)) u_request_0 (
        .clk, .rst_n,
        .in_valid(request_valid[0]), .in_ready(request_ready[0]), .in_data(request_word[0]),
        .out_valid(request_valid[1]), .out_ready(request_ready[1]), .out_data(request_word[1])
    );

    if (MUTANT) begin : g_mutant
        reg_slice_mutant #(.WIDTH(45)) u_request_1 (
            .clk, .rst_n,
            .in_valid(request_valid[1]), .in_ready(request_ready[1]), .in_data(request_word[1]),
            .out_valid(request_valid[2]), .out_ready(request_ready[2]), .out_data(request_word[2])
        );
    end else begin : g_original
        reg_slice #(.WIDTH(45)) u_request_1 (
            .clk, .rst_n,
            .in_valid(request_valid[1]), .in_ready(request_ready[1]), .in_data(request_word[1]),
            .out_valid(request_valid[2]), .out_ready(request_ready[2]), .out_data(request_word[2])
        );
    end

    for (genvar s = 0; s < REQUESTS; s++) begin : g_response
        reg_slice #(.WIDTH(32)) u_response_slice (
            .clk, .rst_n,
            .in_valid(response_valid[s]), .in_ready(response_ready[s]), .in_data(response_word[s]),
            .out_valid(response_valid[s+1]), .out_ready(1'b1), .out_data(response_word[s+1])
        );
    end

    // the partition's end
    logic        cr_ack;
    logic [31:0] cr_rdata;
    logic [4:0]  mu_shift;
    logic [4:0]  notch_shift;
    logic        freeze;
    logic        sram_req;
    logic        ref_access;
    logic        notch_access;
    logic        weight_access;
    logic        sram_write;
    logic [8:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_wmask;

    assign response_valid[0] = cr_ack;
    assign response_word[0] = cr_rdata;
    assign request_ready[REQUESTS] = response_valid[0];

    cr_slave u_cr_slave (
        .clk, .rst_n(partition_rst_n),
        .cr_req(request_valid[REQUESTS]), .cr_write(request_word[REQUESTS][44]),
        .cr_addr(request_word[REQUESTS][43:32]), .cr_wdata(request_word[REQUESTS][31:0]),
        .cr_ack, .cr_rdata, .mu_shift, .notch_shift, .freeze, .clearing, .frames(partition_frames),
        .sram_req, .grant(sram_req && slot_free), .ref_access, .notch_access, .weight_access,
        .sram_write, .sram_addr, .sram_wdata, .sram_wmask, .ref_rdata, .notch_rdata, .weight_rdata
    );
endmodule

module mutant_proof (
    input logic             core_clk,
    input logic             core_rst_n,
    input logic             req,
    input logic             write,
    input logic [15:0]      addr,
    input logic [31:0]      wdata,
    input logic             history_cleared,
    input logic [1:0]       half_ready,
    input logic [15:0]      frames,
    input logic [15:0]      skips,
    input logic [15:0]      drops,
    input logic             coef_ack,
    input logic [15:0]      coef_rdata,
    input logic [2:0]       other_req_ready,
    input logic [2:0]       other_rsp_valid,
    input logic [2:0][31:0] other_rsp_data,
    input logic             slot_free,
    input logic             clearing,
    input logic [15:0]      partition_frames,
    input logic [31:0]      ref_rdata,
    input logic [47:0]      notch_rdata,
    input logic [63:0]      weight_rdata
);
    // resets: the top's core reset, the top's synchronizer of partition 3 and the partition's own
    logic core_quiet;
    logic rst_n;
    logic partition_port_rst_n;
    logic partition_rst_n;

    core_reset_sync u_core_reset_sync (
        .clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .quiet(core_quiet), .rst_n_out(rst_n)
    );

    reset_sync u_partition_reset_sync (
        .clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(partition_port_rst_n)
    );

    reset_sync u_partition_reset (
        .clk(core_clk), .rst_n_in(partition_port_rst_n), .test_mode(1'b0), .rst_n_out(partition_rst_n)
    );

    register_path #(.MUTANT(1'b0)) u_original (.clk(core_clk), .*);
    register_path #(.MUTANT(1'b1)) u_mutant (.clk(core_clk), .*);

    // the start: the core reset port low, both copies in the same state
    logic [2:0] low_edges = 3'd0;
    logic       first = 1'b1;

    always_ff @(posedge core_clk) begin
        first <= 1'b0;
        low_edges <= core_rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
    end

    always_comb begin
        if (first) begin
            assume (!core_rst_n);
            assume (u_mutant.u_reg_file.rdata == u_original.u_reg_file.rdata);
            assume (u_mutant.u_reg_file.pending == u_original.u_reg_file.pending);
            assume (u_mutant.u_reg_file.ack == u_original.u_reg_file.ack);
            assume (u_mutant.u_reg_file.coef_req == u_original.u_reg_file.coef_req);
            assume (u_mutant.u_reg_file.part_req_valid == u_original.u_reg_file.part_req_valid);
            assume (u_mutant.u_reg_file.enable == u_original.u_reg_file.enable);
            assume (u_mutant.u_reg_file.scratch == u_original.u_reg_file.scratch);
            assume (u_mutant.u_request_0.out_valid == u_original.u_request_0.out_valid);
            assume (u_mutant.g_mutant.u_request_1.out_valid == u_original.g_original.u_request_1.out_valid);
            assume (u_mutant.g_response[0].u_response_slice.out_valid == u_original.g_response[0].u_response_slice.out_valid);
            assume (u_mutant.g_response[1].u_response_slice.out_valid == u_original.g_response[1].u_response_slice.out_valid);
            assume (u_mutant.u_cr_slave.state == u_original.u_cr_slave.state);
            assume (u_mutant.u_cr_slave.req_pin == u_original.u_cr_slave.req_pin);
            assume (u_mutant.u_cr_slave.cr_ack == u_original.u_cr_slave.cr_ack);
            assume (u_mutant.u_cr_slave.mu_shift == u_original.u_cr_slave.mu_shift);
            assume (u_mutant.u_cr_slave.notch_shift == u_original.u_cr_slave.notch_shift);
            assume (u_mutant.u_cr_slave.freeze == u_original.u_cr_slave.freeze);
            assume (u_mutant.u_request_0.out_data == u_original.u_request_0.out_data);
            assume (u_mutant.g_mutant.u_request_1.out_data == u_original.g_original.u_request_1.out_data);
            assume (u_mutant.g_response[0].u_response_slice.out_data == u_original.g_response[0].u_response_slice.out_data);
            assume (u_mutant.g_response[1].u_response_slice.out_data == u_original.g_response[1].u_response_slice.out_data);
            assume (u_mutant.u_cr_slave.write_pin == u_original.u_cr_slave.write_pin);
            assume (u_mutant.u_cr_slave.addr_pin == u_original.u_cr_slave.addr_pin);
            assume (u_mutant.u_cr_slave.wdata_pin == u_original.u_cr_slave.wdata_pin);
            assume (u_mutant.u_cr_slave.cr_rdata == u_original.u_cr_slave.cr_rdata);
        end
`ifndef NO_RESET_RULE
        if (low_edges != 3'd0 && low_edges < 3'd5) assume (!core_rst_n);
`endif
    end

    // The register bridge holds a request and its fields until the acknowledge and drops it in the
    // next cycle, and the other partitions answer only an access addressed to them.
    logic        req_q = 1'b0;
    logic        ack_q = 1'b0;
    logic        write_q;
    logic [15:0] addr_q;
    logic [31:0] wdata_q;

    always_ff @(posedge core_clk) begin
        req_q <= req && rst_n;
        ack_q <= u_original.ack;
        write_q <= write;
        addr_q <= addr;
        wdata_q <= wdata;
    end

    always_comb begin
        if (rst_n && req_q && !ack_q) assume (req && write == write_q && addr == addr_q && wdata == wdata_q);
        if (ack_q) assume (!req);
        for (int p = 0; p < 3; p++)
            if (other_rsp_valid[p]) assume (addr[15:14] == 2'b10 && addr[13:12] == 2'(p));
    end

    // Everything the rest of the chip sees. The partition takes the word of an SRAM access only with
    // its access strobe, and the response slice takes cr_rdata only with cr_ack.
    always_comb begin
        assert (u_mutant.ack == u_original.ack);
        assert (u_mutant.rdata == u_original.rdata);
        assert (u_mutant.enable == u_original.enable);
        assert (u_mutant.running == u_original.running);
        assert (u_mutant.coef_req == u_original.coef_req);
        assert (u_mutant.coef_write == u_original.coef_write);
        assert (u_mutant.coef_index == u_original.coef_index);
        assert (u_mutant.coef_wdata == u_original.coef_wdata);
        assert (u_mutant.part_req_valid[2:0] == u_original.part_req_valid[2:0]);
        assert (u_mutant.part_req_data == u_original.part_req_data);
        assert (u_mutant.cr_ack == u_original.cr_ack);
        if (u_original.cr_ack) assert (u_mutant.cr_rdata == u_original.cr_rdata);
        assert (u_mutant.mu_shift == u_original.mu_shift);
        assert (u_mutant.notch_shift == u_original.notch_shift);
        assert (u_mutant.freeze == u_original.freeze);
        assert (u_mutant.sram_req == u_original.sram_req);
        assert (u_mutant.ref_access == u_original.ref_access);
        assert (u_mutant.notch_access == u_original.notch_access);
        assert (u_mutant.weight_access == u_original.weight_access);
        if (u_original.ref_access || u_original.notch_access || u_original.weight_access) begin
            assert (u_mutant.sram_write == u_original.sram_write);
            assert (u_mutant.sram_addr == u_original.sram_addr);
            assert (u_mutant.sram_wdata == u_original.sram_wdata);
            assert (u_mutant.sram_wmask == u_original.sram_wmask);
        end
    end
endmodule
