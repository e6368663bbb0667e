// An SRAM wrapper against its mutant whose output register loads in more cycles than after a read
//
// Both copies start in the same state and see the same pins. With ZERO_START the output register
// starts equal to the macro's DOUT, as from the sign-off's start of zeros, and rdata must match in
// every cycle. Otherwise the start is arbitrary and rdata must match from the first load of the
// original's output register on.

`ifdef SRAM_2P
module mutant_proof (
    input logic        clk,
    input logic        check_rst_n,
    input logic        a_en,
    input logic        a_we,
    input logic [8:0]  a_addr,
    input logic [31:0] a_wdata,
    input logic        b_en,
    input logic        b_we,
    input logic [8:0]  b_addr,
    input logic [31:0] b_wdata,
    input logic [63:0] macro_read_a,
    input logic [63:0] macro_read_b
);
    logic [31:0] a_rdata_original;
    logic [31:0] a_rdata_mutant;
    logic [31:0] b_rdata_original;
    logic [31:0] b_rdata_mutant;

    sram_2p_512x32 u_original (
        .clk, .check_rst_n, .a_en, .a_we, .a_addr, .a_wdata, .a_rdata(a_rdata_original),
        .b_en, .b_we, .b_addr, .b_wdata, .b_rdata(b_rdata_original)
    );

    sram_2p_512x32_mutant u_mutant (
        .clk, .check_rst_n, .a_en, .a_we, .a_addr, .a_wdata, .a_rdata(a_rdata_mutant),
        .b_en, .b_we, .b_addr, .b_wdata, .b_rdata(b_rdata_mutant)
    );

    logic first = 1'b1;
    logic loaded = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        if (u_original.a_read_done) loaded <= 1'b1;
    end

    always_comb begin
        // common start
        if (first) begin
            assume (u_mutant.a_read_done == u_original.a_read_done);
            assume (u_mutant.b_read_done == u_original.b_read_done);
            assume (u_mutant.a_dout == u_original.a_dout);
            assume (u_mutant.b_dout == u_original.b_dout);
            assume (a_rdata_mutant == a_rdata_original);
            assume (b_rdata_mutant == b_rdata_original);
`ifdef ZERO_START
            assume (a_rdata_original == u_original.a_dout);
`endif
        end

        // the macro pins
        assert (u_mutant.u_macro.A_MEN == u_original.u_macro.A_MEN);
        assert (u_mutant.u_macro.A_WEN == u_original.u_macro.A_WEN);
        assert (u_mutant.u_macro.A_REN == u_original.u_macro.A_REN);
        assert (u_mutant.u_macro.A_ADDR == u_original.u_macro.A_ADDR);
        assert (u_mutant.u_macro.A_DIN == u_original.u_macro.A_DIN);
        assert (u_mutant.u_macro.A_BM == u_original.u_macro.A_BM);
        assert (u_mutant.u_macro.A_BIST_EN == u_original.u_macro.A_BIST_EN);
        assert (u_mutant.u_macro.B_MEN == u_original.u_macro.B_MEN);
        assert (u_mutant.u_macro.B_WEN == u_original.u_macro.B_WEN);
        assert (u_mutant.u_macro.B_REN == u_original.u_macro.B_REN);
        assert (u_mutant.u_macro.B_ADDR == u_original.u_macro.B_ADDR);
        assert (u_mutant.u_macro.B_DIN == u_original.u_macro.B_DIN);
        assert (u_mutant.u_macro.B_BM == u_original.u_macro.B_BM);
        assert (u_mutant.u_macro.B_BIST_EN == u_original.u_macro.B_BIST_EN);
        assert (u_mutant.a_dout == u_original.a_dout);
        assert (u_mutant.b_dout == u_original.b_dout);

        // the outputs, and the original's output register holding the macro's word between reads
        assert (b_rdata_mutant == b_rdata_original);
`ifdef ZERO_START
        assert (a_rdata_mutant == a_rdata_original);
        assert (u_original.a_read_done || a_rdata_original == u_original.a_dout);
`else
        if (loaded) assert (a_rdata_mutant == a_rdata_original);
        if (loaded) assert (u_original.a_read_done || a_rdata_original == u_original.a_dout);
`endif
    end
endmodule

`else
module mutant_proof (
    input logic                  clk,
    input logic                  en,
    input logic                  we,
    input logic [`ADDR_BITS-1:0] addr,
    input logic [`BITS-1:0]      wdata,
    input logic [`BITS-1:0]      wmask,
    input logic [63:0]           macro_read_a,
    input logic [63:0]           macro_read_b
);
    logic [`BITS-1:0] rdata_original;
    logic [`BITS-1:0] rdata_mutant;

    `WRAPPER u_original (.clk, .en, .we, .addr, .wdata, .wmask, .rdata(rdata_original));
    `MUTANT u_mutant (.clk, .en, .we, .addr, .wdata, .wmask, .rdata(rdata_mutant));

    logic first = 1'b1;
    logic loaded = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        if (u_original.read_done) loaded <= 1'b1;
    end

    always_comb begin
        // common start
        if (first) begin
            assume (u_mutant.read_done == u_original.read_done);
            assume (u_mutant.dout == u_original.dout);
            assume (rdata_mutant == rdata_original);
`ifdef ZERO_START
            assume (rdata_original == u_original.dout);
`endif
        end

        // the macro pins
        assert (u_mutant.u_macro.A_MEN == u_original.u_macro.A_MEN);
        assert (u_mutant.u_macro.A_WEN == u_original.u_macro.A_WEN);
        assert (u_mutant.u_macro.A_REN == u_original.u_macro.A_REN);
        assert (u_mutant.u_macro.A_ADDR == u_original.u_macro.A_ADDR);
        assert (u_mutant.u_macro.A_DIN == u_original.u_macro.A_DIN);
        assert (u_mutant.u_macro.A_BM == u_original.u_macro.A_BM);
        assert (u_mutant.u_macro.A_BIST_EN == u_original.u_macro.A_BIST_EN);
        assert (u_mutant.dout == u_original.dout);

        // the output, and the original's output register holding the macro's word between reads
`ifdef ZERO_START
        assert (rdata_mutant == rdata_original);
        assert (u_original.read_done || rdata_original == u_original.dout);
`else
        if (loaded) assert (rdata_mutant == rdata_original);
        if (loaded) assert (u_original.read_done || rdata_original == u_original.dout);
`endif
    end
endmodule
`endif
