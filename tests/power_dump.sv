// Activity of the bench for power, a top beside channelizer_tb
module power_dump;

    string   file;
    real     from_ns = 0;
    real     until_ns;
    realtime last_output = -1;

    // POWER_SCOPE names the scopes, several with commas. Two levels take a flat netlist's cells
    // with their pins, to which the timer matches the dump's names.
    initial begin
        if (!$value$plusargs("dump_file=%s", file)) $fatal(1, "no +dump_file=FILE given");
        void'($value$plusargs("dump_from_ns=%f", from_ns));
        $dumpfile(file);
        #(from_ns * 1ns) $dumpvars(2, `POWER_SCOPE);
    end

    // A window's dump stops the run at the window's end, before the bench's verdict
    initial begin
        if ($value$plusargs("dump_until_ns=%f", until_ns)) begin
            #(until_ns * 1ns) $display("power dump: window of %0.3f to %0.3f ns", from_ns, until_ns);
            $finish;
        end
    end

    // Last output transfer, the end of the traffic window
    always @(posedge channelizer_tb.core_clk)
        if (channelizer_tb.dm_valid === 1'b1 && channelizer_tb.dm_ready === 1'b1) last_output = $realtime;

    final begin
        $dumpflush;
        $display("FIGURE last_output_ns %0.3f", last_output);
        $display("FIGURE run_ns %0.3f", $realtime);
    end

endmodule
