// Bad-input run of the input FIFO's overflow assertion: in the workload, once the PFB has run for two
// frames, the PFB's pop is forced low for 20 line-rate samples, so the FIFO fills and drops samples
// while the PFB runs. The assertion must report it; the drops of the history clear's backlog must not.
module force_fifo_stall;
  initial begin
    wait (channelizer_tb.sample_next >= 2 * 256 + 64);
    @(posedge channelizer_tb.core_clk);
    #0.001;
    force channelizer_tb.dut.u_dc_fifo.smp_pop = 1'b0;
    $display("%t the PFB's pop forced low", $realtime);
    repeat (20 * 16) @(posedge channelizer_tb.dc_clk);
    #0.001;
    release channelizer_tb.dut.u_dc_fifo.smp_pop;
    $display("%t the PFB's pop released", $realtime);
  end
endmodule
