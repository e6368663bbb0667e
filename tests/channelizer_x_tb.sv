// Control outputs of the channelizer from an unknown start, through the three resets, idle and
// one register read
module channelizer_x_tb;

    // core_clk period of the grade
    realtime CORE_PERIOD;
    real     period_ns;
    localparam realtime DC_PERIOD = 19.531ns;
    localparam realtime RG_PERIOD = 40ns;

    logic        core_clk = 1'b0;
    logic        dc_clk = 1'b0;
    logic        rg_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        dc_rst_n = 1'b0;
    logic        rg_rst_n = 1'b0;
    logic        core_armed = 1'b0;
    logic        rg_armed = 1'b0;
    logic        dm_valid;
    logic        rg_req = 1'b0;
    logic [15:0] rg_addr = '0;
    logic        rg_ack;
    logic [31:0] rg_rdata;

    // the clocks start apart, as they are asynchronous
    initial begin
        #3ns forever #(DC_PERIOD / 2) dc_clk = !dc_clk;
    end
    initial begin
        #7ns forever #(RG_PERIOD / 2) rg_clk = !rg_clk;
    end
    // core_clk at the period of the grade, from +period_ns=NS (8.695 at 115 MHz, 7.692 at 130 MHz)
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "no +period_ns=NS given");
        CORE_PERIOD = period_ns * 1ns;
        forever #(CORE_PERIOD / 2) core_clk = !core_clk;
    end

    channelizer dut (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .dc_clk    (dc_clk),
        .dc_rst_n  (dc_rst_n),
        .dc_valid  (1'b0),
        .dc_i      ('0),
        .dc_q      ('0),
        .dm_valid  (dm_valid),
        .dm_ready  (1'b1),
        .dm_data   (),
        .dm_tag    (),
        .rg_clk    (rg_clk),
        .rg_rst_n  (rg_rst_n),
        .rg_req    (rg_req),
        .rg_write  (1'b0),
        .rg_addr   (rg_addr),
        .rg_wdata  ('0),
        .rg_ack    (rg_ack),
        .rg_rdata  (rg_rdata),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   ('0),
        .scan_out  ()
    );

    x_watch #(.NAME("dm_valid")) u_dm_valid (.clk(core_clk), .armed(core_armed), .value(dm_valid));
    x_watch #(.NAME("rg_ack")) u_rg_ack (.clk(rg_clk), .armed(rg_armed), .value(rg_ack));

    // REF[0] of partition 0, cleared after reset
    localparam logic [15:0] ADDRESS = 16'h8200;
    localparam logic [31:0] EXPECTED = 32'h0;

    // every reset low for ten cycles of its clock, with the clocks running
    initial begin
        repeat (10) @(negedge dc_clk);
        dc_rst_n = 1'b1;
    end
    initial begin
        repeat (10) @(negedge rg_clk);
        rg_rst_n = 1'b1;
    end
    initial begin
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    // checks start once every reset port is high
    initial begin
        wait (core_rst_n && dc_rst_n && rg_rst_n);
        core_armed = 1'b1;
        rg_armed = 1'b1;
    end

    initial begin
        logic [31:0] value;
        int waited;
        int unknown;

        wait (core_rst_n && dc_rst_n && rg_rst_n);

        // idle, then one read
        repeat (600) @(negedge core_clk);
        @(negedge rg_clk);
        rg_addr = ADDRESS;
        rg_req = 1'b1;
        waited = 0;
        do begin
            @(negedge rg_clk);
            waited++;
        end while (rg_ack !== 1'b1 && waited < 200);
        value = rg_rdata;
        rg_req = 1'b0;
        repeat (20) @(negedge rg_clk);

        u_dm_valid.report();
        u_rg_ack.report();
        unknown = u_dm_valid.unknown + u_rg_ack.unknown;
        $display("read of 0x%04h: %h after %0d rg_clk cycles, expected %h", ADDRESS, value, waited, EXPECTED);
        $display("FIGURE x_control_unknown_samples %0d", unknown);
        $display("FIGURE x_register_read_cycles %0d", waited);
        if (unknown != 0 || value !== EXPECTED) $error("X CHECK FAIL");
        else $display("X CHECK PASS");
        $finish;
    end

endmodule
