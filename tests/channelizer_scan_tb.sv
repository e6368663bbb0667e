// Scan shift of the channelizer's netlist, all three clock ports on the tester clock
module channelizer_scan_tb;

    logic        clk;
    logic        test_mode;
    logic [25:0] scan_in;
    logic [25:0] scan_out;

    scan_shift_driver #(.CHAINS(26)) u_driver (
        .clk      (clk),
        .test_mode(test_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    channelizer dut (
        .core_clk  (clk),
        .core_rst_n(1'b1),
        .dc_clk    (clk),
        .dc_rst_n  (1'b1),
        .dc_valid  (1'b0),
        .dc_i      ('0),
        .dc_q      ('0),
        .dm_valid  (),
        .dm_ready  (1'b0),
        .dm_data   (),
        .dm_tag    (),
        .rg_clk    (clk),
        .rg_rst_n  (1'b1),
        .rg_req    (1'b0),
        .rg_write  (1'b0),
        .rg_addr   ('0),
        .rg_wdata  ('0),
        .rg_ack    (),
        .rg_rdata  (),
        .scan_en   (1'b1),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
