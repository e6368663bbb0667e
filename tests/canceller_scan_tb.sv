// Scan shift of the canceller partition's netlist
module canceller_scan_tb;

    logic       clk;
    logic       test_mode;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    scan_shift_driver #(.CHAINS(4)) u_driver (
        .clk      (clk),
        .test_mode(test_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    canceller dut (
        .core_clk (clk),
        .rst_n    (1'b1),
        .bin_valid(1'b0),
        .bin_data ('0),
        .bin_pos  ('0),
        .bin_frame(1'b0),
        .bin_ready(),
        .ch_valid (),
        .ch_ready (1'b0),
        .ch_data  (),
        .ch_index (),
        .cr_req   (1'b0),
        .cr_write (1'b0),
        .cr_addr  ('0),
        .cr_wdata ('0),
        .cr_ack   (),
        .cr_rdata (),
        .scan_en  (1'b1),
        .test_mode(test_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
