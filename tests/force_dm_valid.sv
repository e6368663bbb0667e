// Bad-input run of the bench's power-on checks: the top's dm_valid is forced high from just after the
// fourth core_clk edge of the power-on reset through the fifth, where the core must already hold it low
module force_dm_valid;
  int unsigned low_edges = 0;

  initial begin
    while (low_edges < 4) begin
      @(posedge channelizer_tb.core_clk);
      if (channelizer_tb.core_rst_n !== 1'b1) low_edges++;
    end
    #0.001;
    force channelizer_tb.dm_valid = 1'b1;
    $display("%t dm_valid forced high after core_clk edge %0d of the power-on reset", $realtime, low_edges);
    @(posedge channelizer_tb.core_clk);
    #0.001;
    release channelizer_tb.dm_valid;
    $display("%t dm_valid released", $realtime);
  end
endmodule
