// Traffic window of a bench run, for the power figures: from the CONTROL write that enables the
// datapath to the last output
module window_probe;
  realtime enabled = -1.0;
  realtime last_output = -1.0;

  always @(posedge channelizer_tb.dut.u_reg_file.enable)
    if (enabled < 0.0) enabled = $realtime;

  always @(posedge channelizer_tb.core_clk)
    if (channelizer_tb.dut.dm_valid === 1'b1) last_output = $realtime;

  final begin
    if (enabled < 0.0 || last_output < enabled) $error("WINDOW FAIL: no enable or no output after it");
    else $display("WINDOW %.3f %.3f ns", enabled, last_output);
  end
endmodule
