// Single-port 512x16 SRAM, read data registered at the macro pins (kit model needs FUNCTIONAL)
module sram_1p_512x16 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [15:0] wdata,
    input  logic [15:0] wmask,
    output logic [15:0] rdata
);

    logic [15:0] dout;
    logic        read_done;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (en),
        .A_WEN      (en && we),
        .A_REN      (en && !we),
        .A_ADDR     (addr),
        .A_DIN      (wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (wmask),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN ('0),
        .A_BIST_BM  ('0)
    );

    // output register, loaded the cycle after a read
    always_ff @(posedge clk) begin
        read_done <= en && !we;
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            rdata <= dout;
        end
    end

endmodule
