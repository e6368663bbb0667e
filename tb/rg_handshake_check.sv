// Four-phase rules of the register port, sampled on rg_clk
module rg_handshake_check (
    input  logic        clk,
    input  logic        active,
    input  logic        rst_n,
    input  logic        req,
    input  logic        ack,
    input  logic [31:0] rdata,
    output int unsigned violations
);
    timeunit 1ns;
    timeprecision 1ps;

    logic        last_req = 1'b0;
    logic        last_ack = 1'b0;
    logic        last_rst_n = 1'b0;
    logic [31:0] last_rdata = '0;

    initial violations = 0;

    task automatic report(input string what);
        violations++;
        $display("%t register port: %s (req %b ack %b, before req %b ack %b)", $realtime, what, req, ack, last_req, last_ack);
    endtask

    always @(posedge clk) begin
        if (active) begin
            if ($isunknown(ack)) begin
                report("rg_ack unknown");
            end else if (!rst_n) begin
                if (ack) report("rg_ack high while rg_rst_n is low");
            end else if (last_rst_n) begin
                if (ack && !last_ack && !last_req) report("rg_ack rose without a request");
                if (!ack && last_ack && last_req) report("rg_ack fell while rg_req was high");
                if (ack && last_ack && rdata !== last_rdata) report("rg_rdata changed while rg_ack was high");
                if (req && !last_req && ack) report("rg_req rose before rg_ack fell");
            end
        end
        last_req = req;
        last_ack = ack;
        last_rst_n = rst_n;
        last_rdata = rdata;
    end
endmodule
