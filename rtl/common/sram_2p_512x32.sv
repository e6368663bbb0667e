// Two-port 512x32 SRAM, read data registered at the macro pins (kit model needs FUNCTIONAL)
module sram_2p_512x32 (
    input  logic        clk,
    input  logic        check_rst_n,
    input  logic        a_en,
    input  logic        a_we,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_en,
    input  logic        b_we,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_read_done;
    logic        b_read_done;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (a_en),
        .A_WEN      (a_en && a_we),
        .A_REN      (a_en && !a_we),
        .A_ADDR     (a_addr),
        .A_DIN      (a_wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (a_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN ('0),
        .A_BIST_BM  ('0),
        .B_CLK      (clk),
        .B_MEN      (b_en),
        .B_WEN      (b_en && b_we),
        .B_REN      (b_en && !b_we),
        .B_ADDR     (b_addr),
        .B_DIN      (b_wdata),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR('0),
        .B_BIST_DIN ('0),
        .B_BIST_BM  ('0)
    );

    // output registers, loaded the cycle after a read
    always_ff @(posedge clk) begin
        a_read_done <= a_en && !a_we;
        b_read_done <= b_en && !b_we;
    end

    always_ff @(posedge clk) begin
        if (a_read_done) begin
            a_rdata <= a_dout;
        end
        if (b_read_done) begin
            b_rdata <= b_dout;
        end
    end

    // The macro has no collision logic, so the two ports must never meet on one word. The check
    // waits for the raw reset port, because the synchronized core reset lands only on the third edge.
    no_collision: assert property (@(posedge clk) disable iff (!check_rst_n) !(a_en === 1'b1 && b_en === 1'b1 && a_addr == b_addr))
        else $error("frame buffer ports address word %0d in one cycle", a_addr);

endmodule
