// Control outputs of the canceller partition from an unknown start, through reset, idle and one
// register read
module canceller_x_tb;

    // core_clk period of the grade
    realtime PERIOD;
    real     period_ns;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        armed = 1'b0;
    logic        bin_ready;
    logic        ch_valid;
    logic        cr_req = 1'b0;
    logic [11:0] cr_addr = '0;
    logic        cr_ack;
    logic [31:0] cr_rdata;
    logic [3:0]  scan_out;

    // core_clk at the period of the grade, from +period_ns=NS (8.695 at 115 MHz, 7.692 at 130 MHz)
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "no +period_ns=NS given");
        PERIOD = period_ns * 1ns;
        forever #(PERIOD / 2) clk = !clk;
    end

    canceller dut (
        .core_clk (clk),
        .rst_n    (rst_n),
        .bin_valid(1'b0),
        .bin_data ('0),
        .bin_pos  ('0),
        .bin_frame(1'b0),
        .bin_ready(bin_ready),
        .ch_valid (ch_valid),
        .ch_ready (1'b1),
        .ch_data  (),
        .ch_index (),
        .cr_req   (cr_req),
        .cr_write (1'b0),
        .cr_addr  (cr_addr),
        .cr_wdata ('0),
        .cr_ack   (cr_ack),
        .cr_rdata (cr_rdata),
        .scan_en  (1'b0),
        .test_mode(1'b0),
        .scan_in  ('0),
        .scan_out (scan_out)
    );

    x_watch #(.NAME("bin_ready")) u_bin_ready (.clk(clk), .armed(armed), .value(bin_ready));
    x_watch #(.NAME("ch_valid")) u_ch_valid (.clk(clk), .armed(armed), .value(ch_valid));
    x_watch #(.NAME("cr_ack")) u_cr_ack (.clk(clk), .armed(armed), .value(cr_ack));
    // scan_out carries the last flop of each chain in functional use, a data flop that may hold
    // anything until it is written, so it is no control output and is not watched.

    // REF[0], cleared after reset
    localparam logic [11:0] ADDRESS = 12'h200;
    localparam logic [31:0] EXPECTED = 32'h0;

    initial begin
        logic [31:0] value;
        int waited;
        int unknown;

        // reset, eight edges with the port low
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        armed = 1'b1;

        // idle, then one read
        repeat (600) @(negedge clk);
        cr_addr = ADDRESS;
        cr_req = 1'b1;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (cr_ack !== 1'b1 && waited < 2000);
        value = cr_rdata;
        cr_req = 1'b0;
        repeat (50) @(negedge clk);

        u_bin_ready.report();
        u_ch_valid.report();
        u_cr_ack.report();
        unknown = u_bin_ready.unknown + u_ch_valid.unknown + u_cr_ack.unknown;
        $display("read of 0x%03h: %h after %0d cycles, expected %h", ADDRESS, value, waited, EXPECTED);
        $display("FIGURE x_control_unknown_samples %0d", unknown);
        $display("FIGURE x_register_read_cycles %0d", waited);
        if (unknown != 0 || value !== EXPECTED) $error("X CHECK FAIL");
        else $display("X CHECK PASS");
        $finish;
    end

endmodule
