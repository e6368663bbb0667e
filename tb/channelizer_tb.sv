// Top-level testbench: plays one case of tests/cases through the channelizer and checks every output
// The clock periods come from plusargs, so Verilator cannot prove its delays non-zero
// verilator lint_off ZERODLY
module channelizer_tb;
    timeunit 1ns;
    timeprecision 1ps;

    // Case sizes
    localparam int BINS = 256;
    localparam int COEFS = 768;
    localparam int FRAME_SAMPLES = 128;
    localparam int MAX_SAMPLES = 32768;
    localparam int MAX_FRAMES = 128;
    localparam int MAX_OUTPUTS = MAX_FRAMES * BINS;
    localparam int MAX_SETUP = 4096;
    localparam int MAX_READBACK = 1024;
    localparam int META_WORDS = 16;
    localparam int META_USED = 16;
    localparam int FIFO_WORDS = 16;
    localparam logic [31:0] NONE = 32'hFFFF_FFFF;

    // Register map
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CONTROL = 16'h0001;
    localparam logic [15:0] REG_STATUS = 16'h0002;
    localparam logic [15:0] REG_FRAMES = 16'h0003;
    localparam logic [15:0] REG_SKIPS = 16'h0004;
    localparam logic [15:0] REG_DROPS = 16'h0005;
    localparam logic [15:0] REG_SCRATCH = 16'h0006;
    localparam logic [15:0] REG_COEF = 16'h1000;
    localparam logic [15:0] REG_PARTITION = 16'h8000;
    localparam logic [11:0] PART_PCTRL = 12'h000;
    localparam logic [11:0] PART_PSTATUS = 12'h001;
    localparam logic [11:0] PART_REF = 12'h200;
    localparam logic [11:0] PART_NOTCH = 12'h400;
    localparam logic [11:0] PART_WEIGHT = 12'h800;
    localparam logic [31:0] ID_VALUE = 32'h4348_4E01;
    localparam logic [31:0] PCTRL_RESET = 32'h0000_1005;
    localparam logic [31:0] PCTRL_FREEZE = 32'h0001_0000;
    localparam logic [31:0] PCTRL_BITS = 32'h0001_1F1F;

    // The longest legal wait is a coefficient access behind a PFB run or a partition access behind a clear
    localparam int RG_TIMEOUT_CYCLES = 1000;
    // Outside a clear, a partition SRAM access waits at most for the channel in progress
    localparam int PARTITION_ACK_CYCLES = 30;
    localparam int DRAIN_TIMEOUT_CYCLES = 20000;
    localparam int MAX_REPORTED_MISMATCHES = 20;

    // dm_ready patterns
    typedef enum logic [1:0] {READY_ALWAYS, READY_HELD, READY_STALLS} ready_mode_t;

    // Ports
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        dc_clk = 1'b0;
    logic        dc_rst_n = 1'b1;
    logic        dc_valid = 1'b0;
    logic [15:0] dc_i = '0;
    logic [15:0] dc_q = '0;
    logic        dm_valid;
    logic        dm_ready = 1'b0;
    logic [31:0] dm_data;
    logic [7:0]  dm_tag;
    logic        rg_clk = 1'b0;
    logic        rg_rst_n = 1'b1;
    logic        rg_req = 1'b0;
    logic        rg_write = 1'b0;
    logic [15:0] rg_addr = '0;
    logic [31:0] rg_wdata = '0;
    logic        rg_ack;
    logic [31:0] rg_rdata;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [25:0] scan_in = '0;
    logic [25:0] scan_out;

    channelizer dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .dc_clk     (dc_clk),
        .dc_rst_n   (dc_rst_n),
        .dc_valid   (dc_valid),
        .dc_i       (dc_i),
        .dc_q       (dc_q),
        .dm_valid   (dm_valid),
        .dm_ready   (dm_ready),
        .dm_data    (dm_data),
        .dm_tag     (dm_tag),
        .rg_clk     (rg_clk),
        .rg_rst_n   (rg_rst_n),
        .rg_req     (rg_req),
        .rg_write   (rg_write),
        .rg_addr    (rg_addr),
        .rg_wdata   (rg_wdata),
        .rg_ack     (rg_ack),
        .rg_rdata   (rg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clocks
    real core_period_ns = 8.695;
    real dc_period_ns = 19.531;
    real rg_period_ns = 40.0;

    task automatic run_clock(ref logic clk, input real period_ns, input real offset_ns);
        real high_ns;
        high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
        #(offset_ns);
        forever begin
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
            #(period_ns - high_ns);
        end
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("dc_period_ns=%f", dc_period_ns));
        void'($value$plusargs("rg_period_ns=%f", rg_period_ns));
        fork
            run_clock(core_clk, core_period_ns, 1.0);
            run_clock(dc_clk, dc_period_ns, 3.7);
            run_clock(rg_clk, rg_period_ns, 12.9);
        join
    end

    // Verdict
    bit finished = 1'b0;
    int unsigned mismatches = 0;

    task automatic fail(input string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL %s", reason);
            $finish;
        end
        // Nothing after a failure may go on to print a verdict
        wait (1'b0);
    endtask

    // Case files
    string test_name = "";
    string case_dir = "";
    logic [32:0] meta_mem [0:META_WORDS];
    logic [16:0] coef_mem [0:COEFS];
    logic [48:0] setup_mem [0:MAX_SETUP];
    logic [32:0] sample_mem [0:MAX_SAMPLES];
    logic [32:0] expect_mem [0:MAX_OUTPUTS];
    logic [48:0] readback_mem [0:MAX_READBACK];

    int unsigned sample_count = 0;
    int unsigned frame_count = 0;
    int unsigned setup_count = 0;
    logic [31:0] dc_reset_last = NONE;
    int unsigned dc_reset_dropped = 0;
    int unsigned expected_skips = 0;
    logic [31:0] segment_a_samples = NONE;
    int unsigned segment_a_frames = 0;
    logic [31:0] ready_hold_until = NONE;
    int unsigned model_frames = 0;
    int unsigned burst_samples = 0;
    int unsigned expected_drops = 0;
    int unsigned readback_count = 0;
    logic [31:0] pctrl_change = '0;
    int unsigned pctrl_trigger_frame = 0;
    int unsigned pctrl_trigger_bin = 0;
    int unsigned pctrl_trigger_cycles = 0;
    bit core_reset_case = 1'b0;
    bit held_ready_case = 1'b0;

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic require_file(input string name);
        if (!file_exists({case_dir, "/", name})) fail($sformatf("case file %s/%s missing", case_dir, name));
    endtask

    // Entries keep their top bit set unless the file wrote them, which gives each file's length
    task automatic load_case();
        string case_root;
        int unsigned lines;

        case_root = "tests/cases";
        void'($value$plusargs("cases=%s", case_root));
        if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
        if (!(test_name inside {"workload", "registers", "backpressure", "reset_dc", "reset_core", "reset_rg", "tones",
                                "skip_one", "overflow", "saturation", "notch_shift"}))
            fail($sformatf("unknown test %s", test_name));
        case_dir = {case_root, "/", test_name};
        require_file("meta.hex");
        require_file("coef.hex");
        require_file("setup.hex");
        require_file("samples.hex");
        require_file("expect.hex");
        require_file("readback.hex");

        for (int i = 0; i <= META_WORDS; i++) meta_mem[i] = {1'b1, 32'h0};
        for (int i = 0; i <= COEFS; i++) coef_mem[i] = {1'b1, 16'h0};
        for (int i = 0; i <= MAX_SETUP; i++) setup_mem[i] = {1'b1, 48'h0};
        for (int i = 0; i <= MAX_SAMPLES; i++) sample_mem[i] = {1'b1, 32'h0};
        for (int i = 0; i <= MAX_OUTPUTS; i++) expect_mem[i] = {1'b1, 32'h0};
        for (int i = 0; i <= MAX_READBACK; i++) readback_mem[i] = {1'b1, 48'h0};
        $readmemh({case_dir, "/meta.hex"}, meta_mem);
        $readmemh({case_dir, "/coef.hex"}, coef_mem);
        $readmemh({case_dir, "/setup.hex"}, setup_mem);
        $readmemh({case_dir, "/samples.hex"}, sample_mem);
        $readmemh({case_dir, "/expect.hex"}, expect_mem);
        $readmemh({case_dir, "/readback.hex"}, readback_mem);

        lines = 0;
        while (lines <= META_WORDS && meta_mem[lines][32] == 1'b0) lines++;
        if (lines != META_WORDS) fail($sformatf("meta.hex has %0d words, not %0d", lines, META_WORDS));
        for (int i = META_USED; i < META_WORDS; i++)
            if (meta_mem[i][31:0] != 0) fail($sformatf("meta.hex word %0d is %h, not 0", i, meta_mem[i][31:0]));

        sample_count = meta_mem[0][31:0];
        frame_count = meta_mem[1][31:0];
        setup_count = meta_mem[2][31:0];
        dc_reset_last = meta_mem[3][31:0];
        dc_reset_dropped = meta_mem[4][31:0];
        expected_skips = meta_mem[5][31:0];
        segment_a_samples = meta_mem[6][31:0];
        segment_a_frames = meta_mem[7][31:0];
        ready_hold_until = meta_mem[8][31:0];
        model_frames = meta_mem[9][31:0];
        burst_samples = meta_mem[10][31:0];
        expected_drops = meta_mem[11][31:0];
        readback_count = meta_mem[12][31:0];
        pctrl_change = meta_mem[13][31:0];
        pctrl_trigger_frame = 32'(meta_mem[14][31:16]);
        pctrl_trigger_bin = 32'(meta_mem[14][15:0]);
        pctrl_trigger_cycles = meta_mem[15][31:0];
        core_reset_case = test_name inside {"reset_core", "overflow"};
        held_ready_case = test_name inside {"backpressure", "skip_one"};

        if (sample_count > MAX_SAMPLES) fail($sformatf("case has %0d samples, the bench holds %0d", sample_count, MAX_SAMPLES));
        if (frame_count > MAX_FRAMES) fail($sformatf("case has %0d frames, the bench holds %0d", frame_count, MAX_FRAMES));
        if (setup_count > MAX_SETUP) fail($sformatf("case has %0d setup writes, the bench holds %0d", setup_count, MAX_SETUP));
        if (readback_count > MAX_READBACK)
            fail($sformatf("case has %0d read-backs, the bench holds %0d", readback_count, MAX_READBACK));

        lines = 0;
        while (lines <= COEFS && coef_mem[lines][16] == 1'b0) lines++;
        if (lines != COEFS) fail($sformatf("coef.hex has %0d lines, not %0d", lines, COEFS));
        lines = 0;
        while (lines <= MAX_SETUP && setup_mem[lines][48] == 1'b0) lines++;
        if (lines != setup_count) fail($sformatf("setup.hex has %0d lines, meta.hex says %0d", lines, setup_count));
        lines = 0;
        while (lines <= MAX_SAMPLES && sample_mem[lines][32] == 1'b0) lines++;
        if (lines != sample_count) fail($sformatf("samples.hex has %0d lines, meta.hex says %0d", lines, sample_count));
        lines = 0;
        while (lines <= MAX_OUTPUTS && expect_mem[lines][32] == 1'b0) lines++;
        if (lines != frame_count * BINS) fail($sformatf("expect.hex has %0d lines, meta.hex says %0d frames", lines, frame_count));
        lines = 0;
        while (lines <= MAX_READBACK && readback_mem[lines][48] == 1'b0) lines++;
        if (lines != readback_count) fail($sformatf("readback.hex has %0d lines, meta.hex says %0d", lines, readback_count));

        // Each run needs its own kind of case
        if ((test_name == "reset_dc") != (dc_reset_last != NONE)) fail("dc reset in the case does not match the test");
        if (core_reset_case != (segment_a_samples != NONE)) fail("core reset in the case does not match the test");
        if (held_ready_case != (ready_hold_until != NONE)) fail("backpressure in the case does not match the test");
        if ((test_name == "overflow") != (burst_samples != 0)) fail("sample burst in the case does not match the test");
        if ((test_name == "notch_shift") != (pctrl_change != 0)) fail("PCTRL write in the case does not match the test");
        if (pctrl_change != 0 && (pctrl_trigger_frame + 1 >= frame_count || pctrl_trigger_bin + 1 >= 64))
            fail("the PCTRL write's trigger does not fit the case");
        if (burst_samples != 0 && (burst_samples <= FIFO_WORDS || expected_drops != burst_samples - FIFO_WORDS
                                   || segment_a_samples + burst_samples >= sample_count))
            fail($sformatf("a burst of %0d samples dropping %0d does not fit the case", burst_samples, expected_drops));
        if (burst_samples == 0 && expected_drops != 0) fail("drops in a case without a burst");
        if (dc_reset_last != NONE && (dc_reset_dropped < 2 || dc_reset_last + dc_reset_dropped + 1 >= sample_count))
            fail($sformatf("dc reset after sample %0d dropping %0d does not fit the case", dc_reset_last, dc_reset_dropped));
        if (segment_a_samples != NONE && (segment_a_samples >= sample_count || segment_a_frames > frame_count))
            fail("core reset segments do not fit the case");
        if (ready_hold_until != NONE && ready_hold_until >= sample_count) fail("backpressure ends after the last sample");
        if (segment_a_samples == NONE && model_frames != frame_count + expected_skips)
            fail($sformatf("meta.hex: %0d frames computed, %0d written and %0d skipped", model_frames, frame_count, expected_skips));

        $display("case %s: %0d samples, %0d frames written, %0d skipped, %0d setup writes",
                 case_dir, sample_count, frame_count, expected_skips, setup_count);
    endtask

    function automatic logic [31:0] coef_value(input int unsigned index);
        return {{16{coef_mem[index][15]}}, coef_mem[index][15:0]};
    endfunction

    function automatic logic [15:0] partition_address(input int unsigned partition, input logic [11:0] offset);
        return REG_PARTITION + 16'(partition * 16'h1000) + {4'h0, offset};
    endfunction

    // Value of the last setup write to an address, or the given default
    function automatic logic [31:0] setup_value(input logic [15:0] address, input logic [31:0] default_value);
        logic [31:0] value;
        value = default_value;
        for (int i = 0; i < setup_count; i++)
            if (setup_mem[i][47:32] == address) value = setup_mem[i][31:0];
        return value;
    endfunction

    // Sample stream state
    int unsigned sample_next = 0;
    int unsigned sample_limit = 0;
    bit filler_on = 1'b0;
    bit dc_prompt = 1'b0;
    bit dc_released = 1'b0;
    bit dc_pending = 1'b0;
    int unsigned burst_left = 0;
    int unsigned filler_burst_left = 0;
    logic [31:0] filler = 32'h1357_9BDF;

    // Reset state seen on the core clock
    int unsigned core_low_edges = 0;
    int unsigned core_high_edges = 0;
    bit power_on_done = 1'b0;
    bit core_settled = 1'b0;

    // power_on_done and core_settled are read by other processes at the same edge, so they change by
    // nonblocking writes and every reader sees the state before the edge. Outputs count from the fifth
    // edge of the power-on reset, the first after the core has reset, and the port rules hold from the
    // third edge after the release through the first edge of a later reset.
    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            core_high_edges = 0;
            if (core_low_edges < 1000) core_low_edges++;
            if (core_low_edges >= 4) power_on_done <= 1'b1;
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 1000) core_high_edges++;
        end
        core_settled <= power_on_done && core_high_edges >= 2;

        // The core resets at the fourth edge with its reset port low, so the output is idle from the fifth
        if (core_low_edges >= 5 && dm_valid !== 1'b0) fail($sformatf("dm_valid is %b while the core is in reset", dm_valid));
    end

    // Port rule checks
    bit rg_check_active = 1'b0;
    int unsigned dm_violations;
    int unsigned rg_violations;

    dm_handshake_check u_dm_check (
        .clk        (core_clk),
        .active     (core_settled),
        .valid      (dm_valid),
        .ready      (dm_ready),
        .data       (dm_data),
        .tag        (dm_tag),
        .violations (dm_violations)
    );

    rg_handshake_check u_rg_check (
        .clk        (rg_clk),
        .active     (rg_check_active),
        .rst_n      (rg_rst_n),
        .req        (rg_req),
        .ack        (rg_ack),
        .rdata      (rg_rdata),
        .violations (rg_violations)
    );

    always @(dm_violations) if (dm_violations != 0) fail("demodulator port broke the valid/ready rule");
    always @(rg_violations) if (rg_violations != 0) fail("register port broke the four-phase rule");

    // rg_ack must stay low while a request is held through a core reset
    bit ack_forbidden = 1'b0;
    string ack_forbidden_reason = "";

    always @(posedge rg_clk) if (ack_forbidden && rg_ack !== 1'b0) fail($sformatf("%s (at %0t)", ack_forbidden_reason, $realtime));

    // Demodulator ready
    ready_mode_t ready_mode = READY_ALWAYS;
    logic [15:0] stall_lfsr = 16'hACE1;
    bit ready_hold = 1'b0;

    always @(posedge core_clk) begin
        stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
        if (ready_hold) dm_ready <= 1'b0;
        else case (ready_mode)
            READY_ALWAYS: dm_ready <= 1'b1;
            READY_HELD:   dm_ready <= sample_next > ready_hold_until;
            default:      dm_ready <= stall_lfsr[1:0] != 2'b00;
        endcase
    end

    // Scoreboard: outputs of one bin arrive in frame order, bins in any order
    int unsigned received [BINS];
    bit unchecked [BINS];
    int unsigned segment_first_frame = 0;
    int unsigned segment_frames = 0;
    int unsigned segment_received = 0;
    int unsigned total_received = 0;
    int unsigned total_compared = 0;
    int unsigned core_cycle = 0;
    int unsigned core_cycle_seen = 0;
    int unsigned interval_sum = 0;
    int unsigned interval_count = 0;
    int unsigned last_p0_cycle = 0;
    int unsigned last_p0_frame = 0;
    bit last_p0_seen = 1'b0;
    bit pctrl_trigger_seen = 1'b0;
    int unsigned pctrl_channel_cycle = 0;

    task automatic start_segment(input int unsigned first_frame, input int unsigned frames);
        for (int b = 0; b < BINS; b++) received[b] = 0;
        segment_first_frame = first_frame;
        segment_frames = frames;
        segment_received = 0;
        last_p0_seen = 1'b0;
    endtask

    always @(posedge core_clk) begin
        int unsigned bin;
        int unsigned frame;
        logic [31:0] expected;

        core_cycle++;
        core_cycle_seen <= core_cycle;
        if (power_on_done && !finished && dm_valid === 1'b1 && dm_ready === 1'b1) begin
            bin = 32'(dm_tag);
            frame = received[bin];
            if (frame >= segment_frames)
                fail($sformatf("unexpected output for bin %0d: all %0d of its samples have arrived", bin, segment_frames));
            expected = expect_mem[(segment_first_frame + frame) * BINS + bin][31:0];
            if (!unchecked[bin]) total_compared++;
            if (!unchecked[bin] && dm_data !== expected) begin
                mismatches++;
                if (mismatches <= MAX_REPORTED_MISMATCHES)
                    $display("%t mismatch bin %0d frame %0d: got %h expected %h", $realtime, bin,
                             segment_first_frame + frame, dm_data, expected);
            end
            if (pctrl_change != 0 && frame == pctrl_trigger_frame) begin
                if (bin == pctrl_trigger_bin) pctrl_trigger_seen = 1'b1;
                if (bin == pctrl_trigger_bin + 1) pctrl_channel_cycle = core_cycle;
            end
            received[bin]++;
            segment_received++;
            total_received++;

            // Spacing of partition 0's outputs within a frame, frames after the first
            if (bin < 64) begin
                if (last_p0_seen && frame >= 1 && frame == last_p0_frame) begin
                    interval_sum += core_cycle - last_p0_cycle;
                    interval_count++;
                end
                last_p0_seen = 1'b1;
                last_p0_cycle = core_cycle;
                last_p0_frame = frame;
            end
        end
    end

    bit rg_linger = 1'b0;
    int unsigned rg_accesses = 0;
    int unsigned rg_ack_cycle = 0;
    bit partition_wait_bounded = 1'b0;

    // Register port host. It samples and drives on the falling edge of rg_clk, half a cycle away from the port's
    // own edge, so that no simulator's ordering of processes within one time step matters.
    task automatic rg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
        int unsigned waited;
        // A caller may resume exactly on an rg_clk edge; the port changes just after it
        #0.1;
        rg_write = write;
        rg_addr = address;
        rg_wdata = wdata;
        rg_req = 1'b1;
        waited = 0;
        do begin
            @(negedge rg_clk);
            waited++;
            if (waited > RG_TIMEOUT_CYCLES)
                fail($sformatf("%s of register %h not acknowledged in %0d rg_clk cycles", write ? "write" : "read",
                               address, RG_TIMEOUT_CYCLES));
        end while (rg_ack !== 1'b1);
        // An rg_clk falling edge can meet a core_clk rising edge, so the count is the one from before that edge
        rg_ack_cycle = core_cycle_seen;
        rdata = rg_rdata;
        if (partition_wait_bounded && address[15] && address[11:9] != 3'b000 && waited > PARTITION_ACK_CYCLES)
            fail($sformatf("%s of partition register %h acknowledged after %0d rg_clk cycles, more than %0d",
                           write ? "write" : "read", address, waited, PARTITION_ACK_CYCLES));

        // Some accesses hold rg_req a little longer, and rg_ack and rg_rdata must stay with it
        repeat (rg_linger ? rg_accesses % 4 : 0) @(negedge rg_clk);
        rg_accesses++;
        rg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge rg_clk);
            waited++;
            if (waited > RG_TIMEOUT_CYCLES) fail($sformatf("rg_ack held high after the request to %h ended", address));
        end while (rg_ack !== 1'b0);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        rg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        rg_access(1'b0, address, '0, data);
        if ($isunknown(data)) fail($sformatf("read of register %h returned %h", address, data));
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected) fail($sformatf("%s (register %h) read %h, expected %h", name, address, value, expected));
    endtask

    // Samples at the line rate, driven on the falling edge of dc_clk

    always @(posedge dc_clk) dc_pending = 1'b0;

    function automatic bit sample_due();
        return sample_next < sample_limit || filler_on;
    endfunction

    task automatic present_next();
        logic [31:0] value;
        if (sample_next < sample_limit) begin
            value = sample_mem[sample_next][31:0];
            sample_next++;
        end else begin
            filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
            value = filler;
        end
        dc_valid = 1'b1;
        dc_i = value[31:16];
        dc_q = value[15:0];
        dc_pending = 1'b1;
    endtask

    task automatic idle_inputs();
        dc_valid = 1'b0;
        dc_i = filler[15:0];
        dc_q = filler[31:16];
    endtask

    // The case drops samples dc_reset_last+1 .. +dropped: the first while dc_rst_n is low, the last at the second
    // edge after the release, and the next one is taken at the third edge
    task automatic dc_reset_in_stream();
        repeat (8) @(negedge dc_clk);
        present_next();
        #(dc_period_ns / 4.0);
        dc_rst_n = 1'b0;
        for (int i = 1; i < dc_reset_dropped - 1; i++) begin
            @(negedge dc_clk);
            present_next();
        end
        @(negedge dc_clk);
        idle_inputs();
        repeat (6) @(negedge dc_clk);
        #(dc_period_ns / 4.0);
        dc_rst_n = 1'b1;
        dc_released = 1'b1;
        @(negedge dc_clk);
        present_next();
        @(negedge dc_clk);
        present_next();
        @(negedge dc_clk);
        idle_inputs();
    endtask

    initial begin : sample_stream
        int unsigned idle;
        idle = 15;
        forever begin
            @(negedge dc_clk or posedge dc_prompt);
            if (dc_prompt) begin
                // Between edges: a sample goes on the pins for the first rising edge from now, unless one is there
                dc_prompt = 1'b0;
                if (!dc_pending && sample_due()) begin
                    present_next();
                    idle = 0;
                end
            end else if (dc_pending) begin
                // A prompted sample waits for its rising edge
                idle = 0;
            end else begin
                idle_inputs();
                if (dc_reset_last != NONE && sample_next == dc_reset_last + 1 && sample_limit > sample_next) begin
                    dc_reset_in_stream();
                    idle = 1;
                end else if (filler_burst_left != 0 && sample_next >= sample_limit) begin
                    present_next();
                    filler_burst_left--;
                    idle = 0;
                end else if (burst_left != 0 && sample_next < sample_limit) begin
                    present_next();
                    burst_left--;
                    idle = 0;
                end else if (idle < 15) begin
                    idle++;
                end else if (sample_due()) begin
                    present_next();
                    idle = 0;
                end
            end
        end
    end

    // Power-on reset of all three domains; the core needs its clock running through it
    // The resets fall 1 ps after time 0, so that a simulator sees the edge that starts each
    // asynchronous reset, where silicon would act on the level.
    task automatic power_on_reset();
        #0.001;
        core_rst_n = 1'b0;
        dc_rst_n = 1'b0;
        rg_rst_n = 1'b0;
        repeat (2) @(posedge rg_clk);
        rg_check_active <= 1'b1;
        @(posedge rg_clk);
        repeat (8) @(posedge core_clk);
        #(core_period_ns / 3.0);
        core_rst_n = 1'b1;
        @(posedge dc_clk);
        #(dc_period_ns / 3.0);
        dc_rst_n = 1'b1;
        @(posedge rg_clk);
        #(rg_period_ns / 3.0);
        rg_rst_n = 1'b1;
    endtask

    task automatic load_coefficients();
        for (int c = 0; c < COEFS; c++) reg_write(REG_COEF + 16'(c), coef_value(c));
        for (int c = 0; c < COEFS; c += 127) reg_expect(REG_COEF + 16'(c), coef_value(c), $sformatf("COEF[%0d]", c));
        reg_expect(REG_COEF + 16'(COEFS - 1), coef_value(COEFS - 1), "COEF[767]");
    endtask

    task automatic apply_setup();
        for (int i = 0; i < setup_count; i++) reg_write(setup_mem[i][47:32], setup_mem[i][31:0]);
    endtask

    task automatic wait_history_cleared();
        logic [31:0] status;
        int unsigned polls;
        polls = 0;
        do begin
            reg_read(REG_STATUS, status);
            if (status[31:1] != 0) fail($sformatf("STATUS read %h before the enable", status));
            polls++;
            if (polls > 100) fail("STATUS never showed the history cleared");
        end while (status[0] != 1'b1);
    endtask

    task automatic enable_and_stream(input int unsigned limit);
        reg_write(REG_CONTROL, 32'h1);
        sample_limit = limit;
    endtask

    task automatic wait_samples(input int unsigned count);
        wait (sample_next >= count);
    endtask

    // Registers during traffic
    task automatic registers_in_traffic();
        logic [31:0] value;
        logic [31:0] frames_seen;
        logic [15:0] address;
        int unsigned word;

        // Frame 1 has been through the FFT and frame 2 is not complete yet
        partition_wait_bounded = 1'b1;
        wait_samples(3 * FRAME_SAMPLES - 24);
        reg_expect(REG_FRAMES, 32'd2, "FRAMES in frame 2");
        reg_read(REG_STATUS, value);
        if (value[1:0] != 2'b11 || value[3] != 1'b1 || value[31:4] != 0)
            fail($sformatf("STATUS read %h in frame 2, expected cleared, running and half 1 ready", value));

        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_expect(REG_CONTROL, 32'h1, "CONTROL");
        reg_expect(REG_SKIPS, 32'h0, "SKIPS");
        reg_expect(REG_DROPS, 32'h0, "DROPS");
        reg_write(REG_SCRATCH, 32'hA5C3_0F96);
        reg_expect(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
        reg_write(REG_SCRATCH, 32'h5A3C_F069);
        reg_expect(REG_SCRATCH, 32'h5A3C_F069, "SCRATCH");

        // Unlisted addresses, one just past the coefficients so that an aliased write would change the outputs
        reg_expect(16'h0007, 32'h0, "unlisted 0x0007");
        reg_write(16'h0007, 32'hFFFF_FFFF);
        reg_expect(16'h0007, 32'h0, "unlisted 0x0007 after a write");
        reg_expect(16'h1300, 32'h0, "unlisted 0x1300");
        reg_write(16'h1300, 32'h0000_7FFF);
        reg_expect(16'h1300, 32'h0, "unlisted 0x1300 after a write");
        reg_expect(16'h7FFF, 32'h0, "unlisted 0x7FFF");

        // Coefficients rewritten with their own values must leave every output as it was
        for (int c = 0; c < COEFS; c += 191) begin
            reg_expect(REG_COEF + 16'(c), coef_value(c), $sformatf("COEF[%0d] in traffic", c));
            reg_write(REG_COEF + 16'(c), coef_value(c));
        end

        for (int p = 0; p < 4; p++) begin
            value = setup_value(partition_address(p, PART_PCTRL), PCTRL_RESET) & PCTRL_BITS;
            reg_expect(partition_address(p, PART_PCTRL), value, $sformatf("PCTRL of partition %0d", p));
            if (p == 1 && (value & PCTRL_FREEZE) == 0) fail("the registers case must freeze partition 1");
        end
        reg_read(partition_address(1, PART_PSTATUS), value);
        if (value[15:0] != 16'h0001) fail($sformatf("PSTATUS of partition 1 read %h, expected cleared", value));

        // Partition 1 is frozen from its clear on, so its weights are still 0
        for (int channel = 0; channel < 64; channel += 9) begin
            word = 8 * channel + channel % 8;
            reg_expect(partition_address(1, PART_WEIGHT + 12'(2 * word)), 32'h0, $sformatf("partition 1 W_re[%0d]", word));
            reg_expect(partition_address(1, PART_WEIGHT + 12'(2 * word + 1)), 32'h0, $sformatf("partition 1 W_im[%0d]", word));
        end

        // From the first weight write on, partition 1 computes with weights the model never had, so its outputs are
        // still counted per bin but no longer compared
        for (int b = 64; b < 128; b++) unchecked[b] = 1'b1;
        for (int channel = 0; channel < 64; channel += 3) begin
            word = 8 * channel + channel % 8;
            address = partition_address(1, PART_WEIGHT + 12'(2 * word));
            reg_write(address, weight_pattern(word, 0));
            reg_write(address + 16'd1, weight_pattern(word, 1));
            reg_expect(address, weight_pattern(word, 0), $sformatf("partition 1 W_re[%0d] after its write", word));
            reg_expect(address + 16'd1, weight_pattern(word, 1), $sformatf("partition 1 W_im[%0d] after its write", word));
        end

        // A frame later nothing has written them back
        wait_samples(sample_next + FRAME_SAMPLES);
        for (int channel = 0; channel < 64; channel += 3) begin
            word = 8 * channel + channel % 8;
            address = partition_address(1, PART_WEIGHT + 12'(2 * word));
            reg_expect(address, weight_pattern(word, 0), $sformatf("partition 1 W_re[%0d] a frame later", word));
            reg_expect(address + 16'd1, weight_pattern(word, 1), $sformatf("partition 1 W_im[%0d] a frame later", word));
        end

        // Only the documented PCTRL bits are stored
        reg_write(partition_address(1, PART_PCTRL), 32'hFFFF_FFFF);
        reg_expect(partition_address(1, PART_PCTRL), PCTRL_BITS, "PCTRL of partition 1 after writing all ones");

        reg_read(REG_FRAMES, frames_seen);
        if (frames_seen < 4 || frames_seen > model_frames)
            fail($sformatf("FRAMES read %0d after frame 3", frames_seen));

        // Reference words 264 to 511 are never used by the channels, so a pattern written there stays. The
        // eighteen words flip every address bit within that range both ways, and the reads go out in traffic,
        // where they meet channel starts.
        $display("%t spare reference words from sample %0d", $realtime, sample_next);
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < SPARE_REFERENCES; i++)
                reg_write(partition_address(p, PART_REF + 12'(spare_reference(i))), spare_pattern(p, i));
        for (int round = 0; round < 3; round++)
            for (int p = 0; p < 4; p++)
                for (int i = 0; i < SPARE_REFERENCES; i++)
                    reg_expect(partition_address(p, PART_REF + 12'(spare_reference(i))), spare_pattern(p, i),
                               $sformatf("partition %0d REF[%0d] in round %0d", p, spare_reference(i), round));
        $display("%t spare reference words done at sample %0d", $realtime, sample_next);
        if (sample_next >= sample_count) fail("the spare reference reads ran past the traffic");
    endtask

    localparam int SPARE_REFERENCES = 18;

    function automatic logic [8:0] spare_reference(input int unsigned index);
        if (index < 9) return 9'h1AA ^ (index == 0 ? 9'h000 : 9'(1 << (index - 1)));
        return 9'h155 ^ (index == 9 ? 9'h000 : 9'(1 << (index - 10)));
    endfunction

    function automatic logic [31:0] spare_pattern(input int unsigned partition, input int unsigned index);
        return 32'h9E37_79B9 * (32'(partition) * 32'd64 + 32'(index) + 32'd1);
    endfunction

    function automatic logic [31:0] weight_pattern(input int unsigned word, input bit imaginary);
        logic [31:0] value;
        value = 32'h1234_5678 ^ {word[15:0], ~word[15:0]};
        return imaginary ? ~value : value;
    endfunction

    // Channel control bits written by setup survive the schedule's write-backs
    task automatic tones_in_traffic();
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] written;
        int unsigned checked;

        wait_samples(3 * FRAME_SAMPLES);
        partition_wait_bounded = 1'b1;
        checked = 0;
        for (int i = 0; i < setup_count && checked < 16; i++) begin
            address = setup_mem[i][47:32];
            if (address[15] && address[11:9] == 3'b010 && address[0] && address[2:1] == 2'b00) begin
                written = setup_value(address, 32'h0);
                reg_read(address, value);
                if (value[15:4] != {9'h0, written[6:4]})
                    fail($sformatf("NOTCH control word %h read %h, setup wrote %h", address, value, written));
                checked++;
            end
        end
        if (checked == 0) fail("the tones case sets no channel control bits");
        reg_expect(REG_SKIPS, 32'h0, "SKIPS");
        reg_expect(REG_DROPS, 32'h0, "DROPS");
    endtask

    // A write of partition 0's PCTRL that reaches the partition in the middle of a channel, timed from
    // the output of the channel before it. The channel must finish with the notch_shift it started
    // with, which the model's outputs and the read-back of its notch words show. A write that landed
    // before the channel started would fail the comparison with the model. One that landed after the
    // channel's notch adapted would pass unnoticed, so the acknowledge may come at most PCTRL_ACK_LEAD
    // cycles after that channel's output; in simulation it came 3 cycles before it.
    localparam int PCTRL_ACK_LEAD = 3;

    task automatic pctrl_in_traffic();
        wait (pctrl_trigger_seen);
        repeat (pctrl_trigger_cycles) @(posedge core_clk);
        $display("%t PCTRL write %h raised, %0d cycles after the output of bin %0d in frame %0d", $realtime,
                 pctrl_change, pctrl_trigger_cycles, pctrl_trigger_bin, pctrl_trigger_frame);
        reg_write(partition_address(0, PART_PCTRL), pctrl_change);
        wait (pctrl_channel_cycle != 0);
        $display("PCTRL write acknowledged at cycle %0d, bin %0d of frame %0d out at cycle %0d", rg_ack_cycle,
                 pctrl_trigger_bin + 1, pctrl_trigger_frame, pctrl_channel_cycle);
        if (rg_ack_cycle > pctrl_channel_cycle + PCTRL_ACK_LEAD)
            fail($sformatf("PCTRL write acknowledged %0d cycles after the output of bin %0d, so it reached the partition too late",
                           rg_ack_cycle - pctrl_channel_cycle, pctrl_trigger_bin + 1));
        reg_expect(partition_address(0, PART_PCTRL), pctrl_change, "PCTRL of partition 0 after its write in traffic");
    endtask

    // dc reset: the register access goes out at once after the release
    task automatic dc_reset_in_traffic();
        wait (dc_released);
        reg_expect(REG_DROPS, 32'h0, "DROPS right after the dc reset");
        reg_expect(REG_ID, ID_VALUE, "ID after the dc reset");
        reg_expect(REG_CONTROL, 32'h1, "CONTROL after the dc reset");
    endtask

    // rg reset while a coefficient write waits in the core behind the PFB run of frame 3
    task automatic rg_reset_in_traffic();
        int unsigned index;
        logic [31:0] altered;

        index = 200;
        altered = coef_value(index) ^ 32'h0000_0155;
        altered = {{16{altered[15]}}, altered[15:0]};
        wait_samples(4 * FRAME_SAMPLES + 1);
        @(negedge rg_clk);
        rg_write = 1'b1;
        rg_addr = REG_COEF + 16'(index);
        rg_wdata = altered;
        rg_req = 1'b1;
        repeat (4) @(negedge rg_clk);
        if (rg_ack !== 1'b0) fail("rg reset not reached: the coefficient write was acknowledged during the PFB run");
        #(rg_period_ns / 3.0);
        rg_rst_n = 1'b0;
        rg_req = 1'b0;
        rg_write = 1'b0;
        repeat (3) @(posedge rg_clk);
        #(rg_period_ns / 3.0);
        rg_rst_n = 1'b1;
        dc_prompt = 1'b1;

        // A request right after the release waits for the one in the core, then gets its own answer
        reg_expect(REG_ID, ID_VALUE, "ID right after the rg reset");
        reg_expect(REG_COEF + 16'(index), altered, "coefficient written by the request in the core at the rg reset");
        reg_write(REG_COEF + 16'(index), coef_value(index));
        reg_expect(REG_COEF + 16'(index), coef_value(index), "coefficient restored");
        if (sample_next >= 5 * FRAME_SAMPLES - 1) fail("coefficient restored too late for frame 4");
    endtask

    // The core logic resets only at the fourth core_clk edge with core_rst_n low, so an output offered
    // against dm_ready low must still be on the port after the third
    task automatic core_reset_with_output_held();
        int unsigned waited;
        ready_hold <= 1'b1;
        repeat (2) @(posedge core_clk);
        waited = 0;
        while (dm_valid !== 1'b1) begin
            @(posedge core_clk);
            waited++;
            if (waited > 5000) fail("no output waiting on the demodulator port when the core reset was due");
        end
        #(core_period_ns / 3.0);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        #(core_period_ns / 3.0);
        if (dm_valid !== 1'b1) fail("dm_valid fell before the fourth core_clk edge of the core reset");
        repeat (2) @(posedge core_clk);
        ready_hold <= 1'b0;
    endtask

    // Core reset after segment A, with a write to a partition SRAM word held through two resets. The word is one
    // that setup leaves at 0.
    task automatic core_reset_in_traffic();
        logic [15:0] address;

        address = partition_address(2, PART_WEIGHT);
        if (setup_value(address, 32'h0) != 0) fail("the reset_core case presets the weight word the bench uses");
        wait_samples(32);
        reg_write(REG_SCRATCH, 32'h600D_F00D);
        wait_samples(segment_a_samples);
        repeat (4 * 16) @(posedge dc_clk);

        // First reset: the write is raised once the core is in reset and waits through it
        core_reset_with_output_held();
        filler_on = 1'b1;
        $display("%t core reset", $realtime);
        fork
            begin
                @(posedge rg_clk);
                ack_forbidden_reason = "rg_ack rose while the core was in reset or its partition clearing";
                ack_forbidden <= 1'b1;
                @(posedge rg_clk);
                $display("%t partition write raised", $realtime);
                reg_write(address, 32'h0A07_F5F8);
            end
            begin
                repeat (20) @(posedge core_clk);
                #(core_period_ns / 3.0);
                core_rst_n = 1'b1;
                dc_prompt = 1'b1;
                $display("%t core reset released", $realtime);

                // Second reset while the write waits for partition 2's clear, which takes 512 cycles
                repeat (150) @(posedge core_clk);
                #(core_period_ns / 3.0);
                core_rst_n = 1'b0;
                $display("%t second core reset", $realtime);
                repeat (8) @(posedge core_clk);
                #(core_period_ns / 3.0);
                core_rst_n = 1'b1;
                ack_forbidden <= 1'b0;
                $display("%t second core reset released", $realtime);
                dc_prompt = 1'b1;
            end
        join

        // Had the write been made before the second reset, that reset would have undone it
        reg_expect(address, 32'h0A07_F5F8, "partition 2 W_re[0] written through two core resets");
        reg_write(address, 32'h0);
        reg_expect(address, 32'h0, "partition 2 W_re[0] restored");
        wait_history_cleared();
        reg_expect(REG_STATUS, 32'h1, "STATUS after the core reset");
        reg_expect(REG_CONTROL, 32'h0, "CONTROL after the core reset");
        reg_expect(REG_FRAMES, 32'h0, "FRAMES after the core reset");
        reg_expect(REG_SKIPS, 32'h0, "SKIPS after the core reset");
        reg_expect(REG_DROPS, 32'h0, "DROPS after the core reset");
        reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after the core reset");
        reg_expect(REG_COEF, coef_value(0), "COEF[0] after the core reset");
        reg_expect(REG_COEF + 16'(COEFS - 1), coef_value(COEFS - 1), "COEF[767] after the core reset");

        // Fillers stop well before the enable, so the first sample drained after it is segment B's first
        filler_on = 1'b0;
        repeat (4 * 16) @(posedge dc_clk);
        $display("segment A: %0d of %0d outputs before the core reset", segment_received, segment_a_frames * BINS);
        apply_setup();
        start_segment(segment_a_frames, frame_count - segment_a_frames);
        enable_and_stream(sample_count);
    endtask

    // The FIFO keeps 16 samples of a burst presented during the history clear and drops the rest. A dc reset
    // that falls a little after the edge of the last one loses the kept samples, and every drop before it is
    // counted. The fillers are not case samples, and a core reset follows.
    localparam int DC_RESET_BURST = 24;
    localparam real DC_RESET_DELAYS[6] = '{0.3, 0.5, 0.7, 1.3, 1.5, 1.7};

    task automatic drops_before_dc_reset(real delay_cycles);
        logic [31:0] status;
        reg_write(REG_CONTROL, 32'h1);
        filler_burst_left = DC_RESET_BURST;
        wait (filler_burst_left == 0);
        @(posedge dc_clk);
        #(dc_period_ns * delay_cycles);
        $display("%t dc reset %0.1f dc_clk cycles after the last sample of the burst", $realtime, delay_cycles);
        dc_rst_n = 1'b0;
        repeat (3) @(posedge dc_clk);
        #(dc_period_ns / 3.0);
        dc_rst_n = 1'b1;
        reg_read(REG_STATUS, status);
        if (status != 32'h0) fail($sformatf("STATUS read %h after the dc reset, so the history clear was over", status));
        do reg_read(REG_STATUS, status); while (status[0] != 1'b1);
        reg_expect(REG_DROPS, 32'(DC_RESET_BURST - FIFO_WORDS), "DROPS of a burst that a dc reset followed");
        reg_expect(REG_FRAMES, 32'h0, "FRAMES after a burst that a dc reset lost");
    endtask

    // Core reset, then the enable is set while the history is being cleared and a burst of samples goes in
    // back to back. The FIFO keeps the first 16 for the PFB and drops the rest, which DROPS counts. One more
    // sample comes at the end of the clear, 512 core_clk cycles after the top's logic leaves reset at the third edge
    // after the release; it finds the FIFO full, is dropped and counted, and is no overflow.
    localparam int CLEAR_CYCLES = 512;
    localparam int TOP_RELEASE_EDGES = 3;

    task automatic overflow_in_traffic();
        logic [31:0] status;
        realtime clear_end;

        wait_samples(segment_a_samples);
        repeat (4 * 16) @(posedge dc_clk);
        core_reset_with_output_held();
        filler_on = 1'b1;
        $display("%t core reset", $realtime);
        repeat (4) @(posedge core_clk);
        #(core_period_ns / 3.0);
        core_rst_n = 1'b1;
        filler_on = 1'b0;
        dc_prompt = 1'b1;
        $display("%t core reset released", $realtime);
        repeat (8) @(posedge dc_clk);

        // The dc reset at each phase after the burst's last sample, with a core reset before each but the first
        // so that the history is cleared again
        foreach (DC_RESET_DELAYS[i]) begin
            if (i != 0) begin
                @(posedge core_clk);
                #(core_period_ns / 3.0);
                core_rst_n = 1'b0;
                repeat (8) @(posedge core_clk);
                #(core_period_ns / 3.0);
                core_rst_n = 1'b1;
                repeat (8) @(posedge dc_clk);
            end
            drops_before_dc_reset(DC_RESET_DELAYS[i]);
        end

        // The case's own burst after a second core reset
        @(posedge core_clk);
        #(core_period_ns / 3.0);
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #(core_period_ns / 3.0);
        core_rst_n = 1'b1;
        repeat (TOP_RELEASE_EDGES) @(posedge core_clk);
        clear_end = $realtime + CLEAR_CYCLES * core_period_ns;
        $display("%t second core reset released", $realtime);

        // The fillers are discarded while the enable is still 0
        repeat (8) @(posedge dc_clk);
        $display("segment A: %0d of %0d outputs before the core reset", segment_received, segment_a_frames * BINS);
        start_segment(segment_a_frames, frame_count - segment_a_frames);
        reg_write(REG_CONTROL, 32'h1);
        burst_left = burst_samples;
        sample_limit = segment_a_samples + burst_samples;
        wait (burst_left == 0);
        @(posedge dc_clk);
        $display("%t burst of %0d samples presented", $realtime, burst_samples);

        // The whole burst must have gone in before the PFB could take a sample
        reg_read(REG_STATUS, status);
        if (status != 32'h0) fail($sformatf("STATUS read %h after the burst, so the history clear was over", status));

        // A filler at the first dc_clk edge from half a core_clk cycle before the end of the clear, which the FIFO
        // still finds full. The stream puts it on the pins at the falling edge after the next one, for the rising
        // edge half a cycle later.
        @(negedge dc_clk);
        if ($realtime + 1.5 * dc_period_ns >= clear_end - core_period_ns / 2.0) fail("the clear ended before the late sample");
        while ($realtime + 1.5 * dc_period_ns < clear_end - core_period_ns / 2.0) @(negedge dc_clk);
        #(dc_period_ns / 4.0);
        filler_burst_left = 1;
        wait (filler_burst_left == 0);
        @(posedge dc_clk);
        $display("%t one sample %0.2f core_clk cycles after the end of the clear", $realtime,
                 ($realtime - clear_end) / core_period_ns);

        // The stream waits for the end of the clear, because every sample until then would find the FIFO full
        do reg_read(REG_STATUS, status); while (status[0] != 1'b1);
        sample_limit = sample_count;
        reg_expect(REG_DROPS, expected_drops + 1, "DROPS after the burst and the late sample");
        reg_expect(REG_CONTROL, 32'h1, "CONTROL after the burst");
    endtask

    task automatic wait_outputs();
        int unsigned waited;
        wait_samples(sample_count);
        waited = 0;
        while (segment_received < segment_frames * BINS) begin
            @(posedge core_clk);
            waited++;
            if (waited > DRAIN_TIMEOUT_CYCLES) begin
                for (int b = 0; b < BINS; b++)
                    if (received[b] < segment_frames)
                        $display("bin %0d: %0d of %0d outputs", b, received[b], segment_frames);
                fail($sformatf("%0d of %0d outputs missing after the last sample", segment_frames * BINS - segment_received,
                               segment_frames * BINS));
            end
        end

        // Anything more would be a duplicate or an extra frame
        repeat (1000) @(posedge core_clk);
    endtask

    task automatic final_checks();
        logic [31:0] frames_expected;
        logic [15:0] address;
        if (segment_a_samples != NONE) frames_expected = (sample_count - segment_a_samples - expected_drops) / FRAME_SAMPLES;
        else frames_expected = model_frames;
        reg_expect(REG_SKIPS, expected_skips, "SKIPS at the end");
        reg_expect(REG_DROPS, expected_drops + (test_name == "overflow" ? 1 : 0), "DROPS at the end");
        reg_expect(REG_FRAMES, frames_expected, "FRAMES at the end");
        reg_expect(REG_STATUS, 32'h3, "STATUS at the end");
        reg_expect(REG_ID, ID_VALUE, "ID at the end");
        for (int p = 0; p < 4; p++)
            reg_expect(partition_address(p, PART_PSTATUS), {16'(segment_frames), 16'h0001},
                       $sformatf("PSTATUS of partition %0d at the end", p));

        // Partition state after the last channel: references, notch words, powers and weights
        partition_wait_bounded = 1'b1;
        for (int i = 0; i < readback_count; i++) begin
            address = readback_mem[i][47:32];
            reg_expect(address, readback_mem[i][31:0], $sformatf("partition %0d word at offset %h at the end",
                                                                  address[13:12], address[11:0]));
        end
        if (mismatches != 0) fail($sformatf("%0d outputs differ from the model", mismatches));
    endtask

    // With the enable cleared, a frame's worth of samples is discarded and nothing comes out
    task automatic disabled_tail();
        logic [31:0] frames_before;
        reg_read(REG_FRAMES, frames_before);
        reg_write(REG_CONTROL, 32'h0);
        reg_expect(REG_CONTROL, 32'h0, "CONTROL after clearing the enable");
        reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the enable");
        filler_on = 1'b1;
        repeat ((FRAME_SAMPLES + 8) * 16) @(posedge dc_clk);
        filler_on = 1'b0;
        repeat (4 * 16) @(posedge dc_clk);
        repeat (1000) @(posedge core_clk);
        reg_expect(REG_FRAMES, frames_before, "FRAMES after samples with the enable cleared");
        reg_expect(REG_DROPS, 32'h0, "DROPS after samples with the enable cleared");
    endtask

    // Core resets cut into single partition accesses

    // Register path against a core reset, from the interface specification (Register port, Core reset against an
    // access). Edges count from edge 0, the first core_clk edge after the rg_clk edge that takes the request.
    localparam int CUT_ACK_EDGE [4] = '{7, 6, 6, 7};
    localparam int CUT_DONE_EDGE [4] = '{11, 9, 9, 11};
    localparam int CUT_WORD_WRITE_EDGES [2] = '{1, 2};
    localparam int CUT_WORD_READ_EDGES [2] = '{3, 4};
    localparam int CUT_TOP_RESET_EDGE = 4;
    localparam int CUT_RETAKE_EDGE = 2;
    localparam int CUT_PORT_EDGES = 2;

    // The long hold lets every delivered acknowledge arrive while core_rst_n is still low. The short one is the
    // specified minimum, after which a delivered acknowledge can come after the top's logic is out of reset.
    localparam int CUT_HOLD_CYCLES = 24;
    localparam int CUT_SHORT_HOLD_CYCLES = 5;
    localparam logic [31:0] CUT_PCTRL = 32'h0001_0C07;
    localparam logic [31:0] CUT_PCTRL_BEFORE = 32'h0000_0A03;
    localparam logic [11:0] CUT_WORD = PART_WEIGHT + 12'h002;
    localparam logic [31:0] CUT_WORD_VALUE = 32'hC3A5_5A0C;

    // Two instants that the rule compares must lie further apart than this, or the run cannot tell their order
    localparam real CUT_MIN_GAP_NS = 0.02;

    typedef enum int {CUT_PCTRL_WRITE, CUT_PCTRL_READ, CUT_WORD_WRITE, CUT_WORD_READ} cut_kind_t;

    realtime cut_core_edge = 0.0;
    realtime cut_ack_rise = 0.0;
    realtime cut_closest = 0.0;
    int unsigned cut_counts [4];

    always @(posedge core_clk) cut_core_edge = $realtime;
    always @(posedge rg_ack) cut_ack_rise = $realtime;

    // core_rst_n changes this long after a core_clk edge, whole picoseconds so that the rule can place it exactly
    function automatic realtime cut_reset_delay();
        return real'($rtoi(core_period_ns / 3.0 * 1000.0)) / 1000.0;
    endfunction

    function automatic string cut_name(input cut_kind_t kind);
        case (kind)
            CUT_PCTRL_WRITE: return "PCTRL write";
            CUT_PCTRL_READ:  return "PCTRL read";
            CUT_WORD_WRITE:  return "SRAM word write";
            default:         return "SRAM word read";
        endcase
    endfunction

    function automatic string cut_meaning(input byte outcome);
        case (outcome)
            "B":     return "an acknowledge delivered before the reset";
            "R":     return "an acknowledge delivered while the reset is low";
            "L":     return "an acknowledge delivered after the release";
            default: return "an access carried out again after the release";
        endcase
    endfunction

    function automatic realtime cut_gap(input realtime first, input realtime second);
        return first > second ? first - second : second - first;
    endfunction

    function automatic void cut_compare(input realtime first, input realtime second);
        if (cut_gap(first, second) < cut_closest) cut_closest = cut_gap(first, second);
    endfunction

    // The port sees the done flag at the first rg_clk edge after core_clk edge `done` and raises rg_ack
    // CUT_PORT_EDGES rg_clk edges later. Returns that rise, and the edge that saw the flag in `seen`.
    function automatic realtime cut_port_ack(input realtime launch, input realtime edge_0, input int done,
                                             output realtime seen);
        realtime flag;
        flag = edge_0 + done * core_period_ns;
        seen = launch + ($floor((flag - launch) / rg_period_ns) + 1) * rg_period_ns;
        cut_compare(seen, flag);
        return seen + CUT_PORT_EDGES * rg_period_ns;
    endfunction

    // The rule for one access. A partition works through the edge before core_rst_n falls, the top's logic
    // through edge offset + CUT_TOP_RESET_EDGE. The acknowledge is delivered when it has left the partition and
    // the done flag has risen by then; rg_ack then rises at the rg_clk edge that it would without the reset, and the
    // bridge never takes the access again. Otherwise the access is abandoned, and the bridge takes the held request
    // again as a new access whose edge 0 is the CUT_RETAKE_EDGE-th edge after core_rst_n rises. `extra` is the SRAM
    // word's edges beyond a PCTRL access, and a negative offset is an access without a reset.
    task automatic cut_plan(input int unsigned partition, input bit word, input int extra, input int offset,
                            input int hold, input realtime launch, input realtime edge_0, output bit delivered,
                            output realtime ack, output byte outcome);
        realtime seen;
        realtime fall;
        realtime released;
        realtime retake;

        ack = cut_port_ack(launch, edge_0, CUT_DONE_EDGE[partition] + extra, seen);
        delivered = 1'b1;
        outcome = "B";
        if (offset < 0) return;

        fall = edge_0 + offset * core_period_ns + cut_reset_delay();
        released = fall + hold * core_period_ns;
        retake = edge_0 + (offset + hold + CUT_RETAKE_EDGE) * core_period_ns;
        delivered = offset >= CUT_ACK_EDGE[partition] + extra + 1
                    && CUT_DONE_EDGE[partition] + extra <= offset + CUT_TOP_RESET_EDGE;
        if (!delivered && word) begin
            // Carried out again, an SRAM word waits for the clear, so its acknowledge is only known to follow the release
            ack = released;
            outcome = "A";
            return;
        end else if (!delivered) begin
            ack = cut_port_ack(launch, retake, CUT_DONE_EDGE[partition] + extra, seen);
        end
        cut_compare(ack, fall);
        cut_compare(ack, released);
        if (!delivered) outcome = "A";
        else if (ack < fall) outcome = "B";
        else if (ack < released) outcome = "R";
        else outcome = "L";
    endtask

    // An idle partition grants an SRAM word one or two edges after its request, which the port cannot see, so
    // there are two plans for a word and one for PCTRL
    function automatic int cut_extra(input cut_kind_t kind, input int plan);
        case (kind)
            CUT_WORD_WRITE: return CUT_WORD_WRITE_EDGES[plan];
            CUT_WORD_READ:  return CUT_WORD_READ_EDGES[plan];
            default:        return 0;
        endcase
    endfunction

    // The request is taken at the first rg_clk edge that comes 0.2 band to 0.2 band + 0.2 of a cycle before the next
    // core_clk edge, and with which no two instants that the rule compares come closer than CUT_MIN_GAP_NS. The five
    // bands are the five phases of rg_clk against core_clk.
    task automatic cut_request(input int unsigned partition, input cut_kind_t kind, input int offset, input int hold,
                               input int band, input logic [15:0] address, input bit write, input logic [31:0] wdata,
                               output realtime launch, output realtime edge_0);
        bit delivered;
        realtime ack;
        byte outcome;
        bit usable;

        do begin
            @(negedge rg_clk);
            launch = $realtime + rg_period_ns / 2.0;
            edge_0 = cut_core_edge;
            while (edge_0 <= launch) edge_0 += core_period_ns;
            cut_closest = core_period_ns;
            cut_compare(launch, edge_0);
            cut_compare(launch, edge_0 - core_period_ns);
            for (int plan = 0; plan < 2; plan++)
                cut_plan(partition, kind inside {CUT_WORD_WRITE, CUT_WORD_READ}, cut_extra(kind, plan), offset, hold,
                         launch, edge_0, delivered, ack, outcome);
            usable = edge_0 - launch >= 0.2 * band * core_period_ns && edge_0 - launch < 0.2 * (band + 1) * core_period_ns
                     && cut_closest >= CUT_MIN_GAP_NS;
        end while (!usable);
        rg_write = write;
        rg_addr = address;
        rg_wdata = wdata;
        rg_req = 1'b1;
        @(posedge rg_clk);
    endtask

    // One access with core_rst_n falling `offset` core_clk edges after edge 0 and held `hold` cycles, or none for a
    // negative offset. The outcome is B, R or L for an acknowledge delivered before, during or after the reset, and A
    // for one carried out again after it.
    task automatic cut_access(input int unsigned partition, input cut_kind_t kind, input int offset, input int hold,
                              input int band, output int unsigned ack_edges, output byte outcome);
        logic [15:0] address;
        logic [31:0] written;
        logic [31:0] rdata;
        logic [31:0] expected;
        realtime launch;
        realtime edge_0;
        realtime fall;
        realtime released;
        realtime ack;
        bit word;
        bit read;
        bit delivered;
        bit matched;
        int unsigned waited;
        string where;
        string seen;

        word = kind inside {CUT_WORD_WRITE, CUT_WORD_READ};
        read = kind inside {CUT_PCTRL_READ, CUT_WORD_READ};
        address = partition_address(partition, word ? CUT_WORD : PART_PCTRL);
        written = word ? CUT_WORD_VALUE ^ 32'(partition) : read ? CUT_PCTRL_BEFORE : CUT_PCTRL;
        if (word) begin
            waited = 0;
            do begin
                reg_read(partition_address(partition, PART_PSTATUS), rdata);
                waited++;
                if (waited > 100) fail($sformatf("partition %0d never showed its SRAMs cleared", partition));
            end while (rdata[0] !== 1'b1);
        end
        if (read) reg_write(address, written);

        cut_request(partition, kind, offset, hold, band, address, !read, read ? 32'h0 : written, launch, edge_0);
        @(posedge core_clk);
        if (cut_gap($realtime, edge_0) > 0.001) fail($sformatf("core_clk edge 0 came at %0.3f ns, not at %0.3f ns",
                                                                $realtime, edge_0));
        fall = 0.0;
        released = 0.0;
        fork
            if (offset >= 0) begin
                repeat (offset) @(posedge core_clk);
                #(cut_reset_delay());
                core_rst_n = 1'b0;
                fall = $realtime;
                repeat (hold) @(posedge core_clk);
                #(cut_reset_delay());
                core_rst_n = 1'b1;
                released = $realtime;
            end
            begin
                waited = 0;
                do begin
                    @(negedge rg_clk);
                    waited++;
                    if (waited > RG_TIMEOUT_CYCLES)
                        fail($sformatf("%s of register %h cut by a core reset not acknowledged in %0d rg_clk cycles",
                                       cut_name(kind), address, RG_TIMEOUT_CYCLES));
                end while (rg_ack !== 1'b1);
                rdata = rg_rdata;
                rg_req = 1'b0;
                do @(negedge rg_clk); while (rg_ack !== 1'b0);
            end
        join
        ack_edges = $rtoi((cut_ack_rise - edge_0) / core_period_ns) + 1;

        if (offset < 0) where = $sformatf("partition %0d %s without a reset", partition, cut_name(kind));
        else where = $sformatf("partition %0d %s with core_rst_n falling at offset %0d, held %0d cycles", partition,
                               cut_name(kind), offset, hold);
        if (offset < 0 || cut_ack_rise < fall) seen = "before the reset";
        else if (cut_ack_rise < released) seen = "while the reset was low";
        else seen = "after the release";

        matched = 1'b0;
        for (int plan = 0; plan < 2 && !matched; plan++) begin
            cut_plan(partition, word, cut_extra(kind, plan), offset, hold, launch, edge_0, delivered, ack, outcome);
            if (word && !delivered) matched = cut_ack_rise > released;
            else matched = cut_gap(cut_ack_rise, ack) < 0.001;
        end
        if (!matched) fail($sformatf("%s: rg_ack rose at %0.3f ns, %s, where the rule gives %s (%s) with rg_ack %s %0.3f ns",
                                     where, cut_ack_rise, seen, cut_meaning(outcome), string'(outcome),
                                     word && !delivered ? string'("after") : string'("at"), ack));

        // A delivered access was made before the partition reset, which undoes a write. An abandoned one is made
        // once after the release, after the clear for an SRAM word. The read-back is the host's next request, raised
        // in the rg_clk cycle that sees rg_ack low.
        if (read) begin
            expected = delivered ? written : word ? 32'h0 : PCTRL_RESET;
            if (rdata !== expected) fail($sformatf("%s (%s) returned %h, expected %h", where, string'(outcome), rdata,
                                                   expected));
            if (offset >= 0)
                reg_expect(address, word ? 32'h0 : PCTRL_RESET, {where, " (", string'(outcome), "), after the reset"});
        end else begin
            if (!delivered || offset < 0) expected = written;
            else expected = word ? 32'h0 : PCTRL_RESET;
            reg_expect(address, expected, {where, " (", string'(outcome), ")"});
        end
        if (word && offset >= 0)
            reg_expect(partition_address(partition, PART_PSTATUS), 32'h0000_0001, {where, ", PSTATUS after the clear"});
    endtask

    task automatic cut_sweep(input int unsigned partition, input cut_kind_t kind, input int hold, input int band);
        int unsigned span;
        int unsigned edges;
        byte outcome;
        string line;

        cut_access(partition, kind, -1, hold, band, span, outcome);
        line = "";
        for (int offset = 0; offset <= int'(span); offset++) begin
            cut_access(partition, kind, offset, hold, band, edges, outcome);
            line = {line, string'(outcome)};
            cut_counts[outcome == "B" ? 0 : outcome == "R" ? 1 : outcome == "L" ? 2 : 3]++;
        end
        $display("%t partition %0d %s, band %0d, held %0d, acknowledged at edge %0d uncut, offsets 0 to %0d: %s",
                 $realtime, partition, cut_name(kind), band, hold, span, span, line);
    endtask

    // A core reset held for a few edges, with the host's next request raised as soon as the handshake allows.
    // Two instants that the search compares must lie at least this far apart in core_clk cycles.
    localparam real CUT_NEXT_MARGIN = 0.1;
    localparam int CUT_NEXT_HOLD = 8;
    localparam logic [31:0] CUT_NEXT_VALUE = 32'hA58B_EFCB;
    localparam logic [31:0] CUT_SCRATCH_VALUE = 32'h35A6_0893;

    // The host's side of one cut access: it lowers rg_req in the rg_clk cycle that sees rg_ack high and returns in
    // the one that sees rg_ack low, with core_rst_n falling a third of a cycle after edge `offset` and rising a third
    // of a cycle after edge offset + hold
    task automatic cut_hold_request(input int offset, input int hold, input string what, output logic [31:0] rdata);
        int unsigned waited;
        fork
            begin
                repeat (offset) @(posedge core_clk);
                #(cut_reset_delay());
                core_rst_n = 1'b0;
                repeat (hold) @(posedge core_clk);
                #(cut_reset_delay());
                core_rst_n = 1'b1;
            end
            begin
                waited = 0;
                do begin
                    @(negedge rg_clk);
                    waited++;
                    if (waited > RG_TIMEOUT_CYCLES) fail({what, " not acknowledged"});
                end while (rg_ack !== 1'b1);
                rdata = rg_rdata;
                rg_req = 1'b0;
                do @(negedge rg_clk); while (rg_ack !== 1'b0);
            end
        join
    endtask

    // A delivered read of partition 3's PCTRL whose rg_ack rises less than two core_clk cycles after edge r + 4,
    // where the top's logic takes requests again after a core reset of CUT_NEXT_HOLD edges, and at once the host's
    // next request, a write of SCRATCH, then a read of it. The write has taken effect when it is acknowledged.
    task automatic cut_then_next_request();
        realtime launch;
        realtime edge_0;
        realtime seen;
        realtime ack;
        realtime top_back;
        realtime acked;
        logic [31:0] rdata;
        int offset;
        string what;

        reg_write(partition_address(3, PART_PCTRL), CUT_PCTRL_BEFORE);
        offset = -1;
        while (offset < 0) begin
            @(negedge rg_clk);
            launch = $realtime + rg_period_ns / 2.0;
            edge_0 = cut_core_edge;
            while (edge_0 <= launch) edge_0 += core_period_ns;
            if (edge_0 - launch < CUT_NEXT_MARGIN * core_period_ns
                || edge_0 - launch > (1.0 - CUT_NEXT_MARGIN) * core_period_ns) continue;
            ack = cut_port_ack(launch, edge_0, CUT_DONE_EDGE[3], seen);
            for (int k = CUT_ACK_EDGE[3] + 1; k < 40 && offset < 0; k++) begin
                top_back = edge_0 + (k + CUT_NEXT_HOLD + CUT_TOP_RESET_EDGE) * core_period_ns;
                if (seen < edge_0 + (k + CUT_TOP_RESET_EDGE - CUT_NEXT_MARGIN) * core_period_ns
                    && ack > top_back + CUT_NEXT_MARGIN * core_period_ns
                    && ack < top_back + (2.0 - CUT_NEXT_MARGIN) * core_period_ns)
                    offset = k;
            end
        end
        rg_write = 1'b0;
        rg_addr = partition_address(3, PART_PCTRL);
        rg_wdata = 32'h0;
        rg_req = 1'b1;
        @(posedge rg_clk);
        @(posedge core_clk);
        if (cut_gap($realtime, edge_0) > 0.001) fail($sformatf("core_clk edge 0 came at %0.3f ns, not at %0.3f ns",
                                                                $realtime, edge_0));
        what = $sformatf("partition 3 PCTRL read with core_rst_n falling at offset %0d, held %0d cycles", offset,
                         CUT_NEXT_HOLD);
        cut_hold_request(offset, CUT_NEXT_HOLD, what, rdata);
        acked = cut_ack_rise;
        reg_write(REG_SCRATCH, CUT_NEXT_VALUE);
        if (cut_gap(acked, ack) > 0.001)
            fail($sformatf("%s: rg_ack rose at %0.3f ns, not at %0.3f ns as without the reset", what, acked, ack));
        if (rdata !== CUT_PCTRL_BEFORE) fail($sformatf("%s returned %h, expected %h", what, rdata, CUT_PCTRL_BEFORE));
        reg_expect(REG_SCRATCH, CUT_NEXT_VALUE, {"SCRATCH written by the request raised at once after the ", what});
        reg_expect(partition_address(3, PART_PCTRL), PCTRL_RESET, {"partition 3 PCTRL after the ", what});
        $display("%t %s: rg_ack %0.1f core_clk cycles after edge r + 4, next request's write taken", $realtime, what,
                 (ack - edge_0) / core_period_ns - real'(offset + CUT_NEXT_HOLD + CUT_TOP_RESET_EDGE));
    endtask

    // A read of SCRATCH with core_rst_n falling after edge `offset` and held `hold` edges returns the value from
    // before the reset, which then clears it
    task automatic cut_scratch_read(input int offset, input int hold);
        realtime launch;
        realtime edge_0;
        logic [31:0] value;
        logic [31:0] rdata;
        string what;

        value = CUT_SCRATCH_VALUE ^ 32'(offset << 8 | hold);
        reg_write(REG_SCRATCH, value);
        do begin
            @(negedge rg_clk);
            launch = $realtime + rg_period_ns / 2.0;
            edge_0 = cut_core_edge;
            while (edge_0 <= launch) edge_0 += core_period_ns;
        end while (edge_0 - launch < CUT_NEXT_MARGIN * core_period_ns
                   || edge_0 - launch > (1.0 - CUT_NEXT_MARGIN) * core_period_ns);
        rg_write = 1'b0;
        rg_addr = REG_SCRATCH;
        rg_wdata = 32'h0;
        rg_req = 1'b1;
        @(posedge rg_clk);
        @(posedge core_clk);
        if (cut_gap($realtime, edge_0) > 0.001) fail($sformatf("core_clk edge 0 came at %0.3f ns, not at %0.3f ns",
                                                                $realtime, edge_0));
        what = $sformatf("SCRATCH read with core_rst_n falling at offset %0d, held %0d cycles", offset, hold);
        cut_hold_request(offset, hold, what, rdata);
        if (rdata !== value) fail($sformatf("%s returned %h, expected %h from before the reset", what, rdata, value));
        reg_expect(REG_SCRATCH, 32'h0, {"SCRATCH after the ", what});
    endtask

    task automatic reset_access_sweep();
        partition_wait_bounded = 1'b0;
        cut_counts = '{0, 0, 0, 0};
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < 4; k++) cut_sweep(p, cut_kind_t'(k), CUT_HOLD_CYCLES, 0);
        for (int p = 0; p < 4; p++) begin
            cut_sweep(p, CUT_PCTRL_WRITE, CUT_SHORT_HOLD_CYCLES, 0);
            cut_sweep(p, CUT_PCTRL_READ, CUT_SHORT_HOLD_CYCLES, 0);
        end
        for (int band = 1; band < 5; band++)
            for (int p = 0; p < 4; p++) cut_sweep(p, CUT_PCTRL_WRITE, CUT_HOLD_CYCLES, band);
        $display("%0d cut accesses: %0d delivered before the reset, %0d during it, %0d after it, %0d carried out again",
                 cut_counts[0] + cut_counts[1] + cut_counts[2] + cut_counts[3], cut_counts[0], cut_counts[1],
                 cut_counts[2], cut_counts[3]);
        for (int i = 0; i < 4; i++)
            if (cut_counts[i] == 0) fail("a reset sweep outcome never occurred");
        cut_then_next_request();
        for (int offset = 1; offset <= 5; offset++)
            for (int hold = CUT_SHORT_HOLD_CYCLES; hold <= CUT_SHORT_HOLD_CYCLES + 1; hold++) cut_scratch_read(offset, hold);
    endtask

    // Watchdog for the whole run: coefficients, samples at the line rate, the last frames' readout and the reset sweeps
    initial begin : watchdog
        wait (sample_count != 0);
        #(2.0e6 + real'(sample_count) * 16.0 * dc_period_ns * 1.2 + (test_name == "reset_core" ? 3.0e6 : 0.0));
        fail($sformatf("watchdog: %0d of %0d samples in and %0d outputs out when time ran out", sample_next, sample_count,
                       total_received));
    end

    initial begin : main
        int unsigned interval;
        for (int b = 0; b < BINS; b++) begin
            received[b] = 0;
            unchecked[b] = 1'b0;
        end
        load_case();
        if (held_ready_case) ready_mode = READY_HELD;
        else if (!(test_name inside {"workload", "notch_shift"})) ready_mode = READY_STALLS;
        dm_ready = ready_mode != READY_HELD;
        start_segment(0, segment_a_samples != NONE ? segment_a_frames : frame_count);

        power_on_reset();
        load_coefficients();
        wait_history_cleared();
        apply_setup();
        enable_and_stream(segment_a_samples != NONE ? segment_a_samples : sample_count);
        rg_linger = 1'b1;

        case (test_name)
            "registers":  registers_in_traffic();
            "tones":      tones_in_traffic();
            "reset_dc":   dc_reset_in_traffic();
            "reset_rg":   rg_reset_in_traffic();
            "reset_core": core_reset_in_traffic();
            "overflow":   overflow_in_traffic();
            "notch_shift": pctrl_in_traffic();
            default: ;
        endcase

        wait_outputs();
        final_checks();

        if (test_name == "tones") disabled_tail();
        // The sign-off takes twelve runs at most, so the access sweep follows the core reset run
        if (test_name == "reset_core") reset_access_sweep();

        if (test_name == "workload") begin
            if (interval_count == 0) fail("no partition 0 output spacing measured");
            interval = (interval_sum + interval_count / 2) / interval_count;
            $display("FIGURE channel_interval_cycles %0d", interval);
            if (interval > 64) fail($sformatf("partition 0 outputs %0d cycles apart on average, more than 64", interval));
        end
        $display("%0d outputs received, %0d compared with the model", total_received, total_compared);
        if (finished) wait (1'b0);
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
    end
endmodule
