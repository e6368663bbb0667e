// Channelizer top level: input FIFO, polyphase filter, FFT, bin dealer, four canceller
// partitions, output merger and the register port.
// Long routes between the top's units and the partitions along the north edge go through
// register slices, so that no route between two registers is much longer than 2 mm.
module channelizer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dc_clk,
  input  logic        dc_rst_n,
  input  logic        dc_valid,
  input  logic [15:0] dc_i,
  input  logic [15:0] dc_q,
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_data,
  output logic [7:0]  dm_tag,
  input  logic        rg_clk,
  input  logic        rg_rst_n,
  input  logic        rg_req,
  input  logic        rg_write,
  input  logic [15:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains, 16 to 25, are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [25:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [25:0] scan_out
);

  // Register slices per partition, counted from the floorplan. The partitions sit along the
  // north edge 1.6 mm apart, with the bin port in the west half of their south edge and the
  // channel and register ports in the east half. The dealer sits by the frame buffer east of
  // the middle, the register file near the middle and the merger at the east edge. Every
  // partition port has a slice right under it.
  localparam int LANE_STAGES [4] = '{2, 1, 1, 2};
  localparam int CH_STAGES [4] = '{4, 3, 2, 1};
  localparam int CR_STAGES [4] = '{2, 1, 1, 2};

  // resets
  logic       core_quiet;
  logic       rst_n;
  logic       dc_rst_sync_n;
  logic       rg_rst_sync_n;
  logic [3:0] partition_rst_n;

  core_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .quiet     (core_quiet),
    .rst_n_out (rst_n)
  );

  reset_sync u_dc_reset_sync (
    .clk       (dc_clk),
    .rst_n_in  (dc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dc_rst_sync_n)
  );

  reset_sync u_rg_reset_sync (
    .clk       (rg_clk),
    .rst_n_in  (rg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rg_rst_sync_n)
  );

  // Each partition takes the core reset port through a synchronizer placed near it. The partitions
  // clear their own SRAMs, so their reset may assert at once; test_mode bypasses it for shifting.
  for (genvar p = 0; p < 4; p++) begin : g_partition_reset
    reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (partition_rst_n[p])
    );
  end

  // input FIFO
  logic        enable;
  logic        running;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_pop;
  logic [15:0] drops;

  dc_fifo u_dc_fifo (
    .dc_clk     (dc_clk),
    .dc_rst_n   (dc_rst_sync_n),
    .dc_valid   (dc_valid),
    .dc_data    ({dc_i, dc_q}),
    .core_clk   (core_clk),
    .core_rst_n  (rst_n),
    .check_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .running    (running),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_pop    (smp_pop),
    .drops      (drops)
  );

  // polyphase filter, FFT and dealer
  logic        coef_req;
  logic        coef_write;
  logic [9:0]  coef_index;
  logic [15:0] coef_wdata;
  logic        coef_ack;
  logic [15:0] coef_rdata;
  logic        history_cleared;
  logic [15:0] frames;
  logic [15:0] skips;
  logic [1:0]  half_ready;
  logic [1:0]  half_frame;
  logic        half_free;
  logic        half_free_index;
  logic        transform_start;
  logic        transform_half;
  logic        transform_busy;
  logic        transform_done;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_wdata;
  logic        dealer_prepare;
  logic        dealer_read;
  logic [8:0]  dealer_address;
  logic [31:0] dealer_rdata;

  pfb u_pfb (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .check_rst_n     (core_rst_n),
    .coef_quiet      (core_quiet),
    .enable          (enable),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_pop         (smp_pop),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .history_cleared (history_cleared),
    .frames          (frames),
    .skips           (skips),
    .half_ready      (half_ready),
    .half_frame      (half_frame),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .transform_start (transform_start),
    .transform_half  (transform_half),
    .transform_busy  (transform_busy),
    .transform_done  (transform_done),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_address),
    .buffer_wdata    (buffer_wdata)
  );

  fft u_fft (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .check_rst_n    (core_rst_n),
    .start          (transform_start),
    .start_half     (transform_half),
    .busy           (transform_busy),
    .done           (transform_done),
    .pfb_write      (buffer_write),
    .pfb_address    (buffer_address),
    .pfb_wdata      (buffer_wdata),
    .dealer_prepare (dealer_prepare),
    .dealer_read    (dealer_read),
    .dealer_address (dealer_address),
    .dealer_rdata   (dealer_rdata)
  );

  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][31:0] lane_data;
  logic [3:0][6:0]  lane_pos;
  logic [3:0]       lane_frame;

  bin_dealer u_bin_dealer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .half_ready      (half_ready),
    .half_frame      (half_frame),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .slot_prepare    (dealer_prepare),
    .read            (dealer_read),
    .address         (dealer_address),
    .rdata           (dealer_rdata),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_data       (lane_data),
    .lane_pos        (lane_pos),
    .lane_frame      (lane_frame)
  );

  // register port
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  reg_bridge u_reg_bridge (
    .rg_clk     (rg_clk),
    .rg_rst_n   (rg_rst_sync_n),
    .rg_req     (rg_req),
    .rg_write   (rg_write),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack),
    .rg_rdata   (rg_rdata),
    .core_clk   (core_clk),
    .core_quiet (core_quiet),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  logic [3:0]       part_req_valid;
  logic [3:0]       part_req_ready;
  logic [44:0]      part_req_data;
  logic [3:0]       part_rsp_valid;
  logic [3:0][31:0] part_rsp_data;

  reg_file u_reg_file (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .req             (reg_req),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .ack             (reg_ack),
    .rdata           (reg_rdata),
    .enable          (enable),
    .running         (running),
    .history_cleared (history_cleared),
    .half_ready      (half_ready),
    .frames          (frames),
    .skips           (skips),
    .drops           (drops),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .part_req_valid  (part_req_valid),
    .part_req_ready  (part_req_ready),
    .part_req_data   (part_req_data),
    .part_rsp_valid  (part_rsp_valid),
    .part_rsp_data   (part_rsp_data)
  );

  // partitions and the slices around them
  logic [3:0]       ch_valid;
  logic [3:0]       ch_ready;
  logic [3:0][31:0] ch_data;
  logic [3:0][5:0]  ch_index;

  logic [3:0]       part_bin_valid;
  logic [3:0]       part_bin_ready;
  logic [3:0][39:0] part_bin_word;
  logic [3:0]       part_ch_valid;
  logic [3:0]       part_ch_ready;
  logic [3:0][37:0] part_ch_word;
  logic [3:0]       part_cr_req;
  logic [3:0][44:0] part_cr_word;
  logic [3:0]       part_cr_ack;
  logic [3:0][31:0] part_cr_rdata;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    localparam int LANES = LANE_STAGES[p];
    localparam int CHANNELS = CH_STAGES[p];
    localparam int REQUESTS = CR_STAGES[p];

    // bin lane, dealer to partition
    logic [LANES:0]       bin_valid;
    logic [LANES:0]       bin_ready;
    logic [LANES:0][39:0] bin_word;

    assign bin_valid[0] = lane_valid[p];
    assign lane_ready[p] = bin_ready[0];
    assign bin_word[0] = {lane_frame[p], lane_pos[p], lane_data[p]};

    for (genvar s = 0; s < LANES; s++) begin : g_lane
      reg_slice #(.WIDTH(40)) u_slice (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (bin_valid[s]),
        .in_ready  (bin_ready[s]),
        .in_data   (bin_word[s]),
        .out_valid (bin_valid[s+1]),
        .out_ready (bin_ready[s+1]),
        .out_data  (bin_word[s+1])
      );
    end

    // channel stream, partition to merger
    logic [CHANNELS:0]       out_valid;
    logic [CHANNELS:0]       out_ready;
    logic [CHANNELS:0][37:0] out_word;

    assign ch_valid[p] = out_valid[CHANNELS];
    assign out_ready[CHANNELS] = ch_ready[p];
    assign {ch_index[p], ch_data[p]} = out_word[CHANNELS];

    for (genvar s = 0; s < CHANNELS; s++) begin : g_channel
      reg_slice #(.WIDTH(38)) u_slice (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (out_valid[s]),
        .in_ready  (out_ready[s]),
        .in_data   (out_word[s]),
        .out_valid (out_valid[s+1]),
        .out_ready (out_ready[s+1]),
        .out_data  (out_word[s+1])
      );
    end

    // Register requests travel as one-word transfers. At the partition the slice holds cr_req
    // until cr_ack takes it, which is the port's level protocol, and the one-cycle cr_ack comes
    // back as a transfer that the register file always takes.
    logic [REQUESTS:0]       request_valid;
    logic [REQUESTS:0]       request_ready;
    logic [REQUESTS:0][44:0] request_word;
    logic [REQUESTS:0]       response_valid;
    logic [REQUESTS:0][31:0] response_word;
    // verilator lint_off UNUSEDSIGNAL
    logic [REQUESTS-1:0]     response_ready;
    // verilator lint_on UNUSEDSIGNAL

    assign request_valid[0] = part_req_valid[p];
    assign part_req_ready[p] = request_ready[0];
    assign request_word[0] = part_req_data;
    assign part_rsp_valid[p] = response_valid[REQUESTS];
    assign part_rsp_data[p] = response_word[REQUESTS];

    for (genvar s = 0; s < REQUESTS; s++) begin : g_register
      reg_slice #(.WIDTH(45)) u_request_slice (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (request_valid[s]),
        .in_ready  (request_ready[s]),
        .in_data   (request_word[s]),
        .out_valid (request_valid[s+1]),
        .out_ready (request_ready[s+1]),
        .out_data  (request_word[s+1])
      );

      reg_slice #(.WIDTH(32)) u_response_slice (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (response_valid[s]),
        .in_ready  (response_ready[s]),
        .in_data   (response_word[s]),
        .out_valid (response_valid[s+1]),
        .out_ready (1'b1),
        .out_data  (response_word[s+1])
      );
    end

    assign part_bin_valid[p] = bin_valid[LANES];
    assign bin_ready[LANES] = part_bin_ready[p];
    assign part_bin_word[p] = bin_word[LANES];
    assign out_valid[0] = part_ch_valid[p];
    assign part_ch_ready[p] = out_ready[0];
    assign out_word[0] = part_ch_word[p];
    assign part_cr_req[p] = request_valid[REQUESTS];
    assign part_cr_word[p] = request_word[REQUESTS];
    assign response_valid[0] = part_cr_ack[p];
    assign response_word[0] = part_cr_rdata[p];

    assign request_ready[REQUESTS] = response_valid[0];
  end

  // partitions
  canceller u_canceller_0 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[0]),
    .bin_valid (part_bin_valid[0]),
    .bin_ready (part_bin_ready[0]),
    .bin_data  (part_bin_word[0][31:0]),
    .bin_pos   (part_bin_word[0][38:32]),
    .bin_frame (part_bin_word[0][39]),
    .ch_valid  (part_ch_valid[0]),
    .ch_ready  (part_ch_ready[0]),
    .ch_data   (part_ch_word[0][31:0]),
    .ch_index  (part_ch_word[0][37:32]),
    .cr_req    (part_cr_req[0]),
    .cr_write  (part_cr_word[0][44]),
    .cr_addr   (part_cr_word[0][43:32]),
    .cr_wdata  (part_cr_word[0][31:0]),
    .cr_ack    (part_cr_ack[0]),
    .cr_rdata  (part_cr_rdata[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  canceller u_canceller_1 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[1]),
    .bin_valid (part_bin_valid[1]),
    .bin_ready (part_bin_ready[1]),
    .bin_data  (part_bin_word[1][31:0]),
    .bin_pos   (part_bin_word[1][38:32]),
    .bin_frame (part_bin_word[1][39]),
    .ch_valid  (part_ch_valid[1]),
    .ch_ready  (part_ch_ready[1]),
    .ch_data   (part_ch_word[1][31:0]),
    .ch_index  (part_ch_word[1][37:32]),
    .cr_req    (part_cr_req[1]),
    .cr_write  (part_cr_word[1][44]),
    .cr_addr   (part_cr_word[1][43:32]),
    .cr_wdata  (part_cr_word[1][31:0]),
    .cr_ack    (part_cr_ack[1]),
    .cr_rdata  (part_cr_rdata[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  canceller u_canceller_2 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[2]),
    .bin_valid (part_bin_valid[2]),
    .bin_ready (part_bin_ready[2]),
    .bin_data  (part_bin_word[2][31:0]),
    .bin_pos   (part_bin_word[2][38:32]),
    .bin_frame (part_bin_word[2][39]),
    .ch_valid  (part_ch_valid[2]),
    .ch_ready  (part_ch_ready[2]),
    .ch_data   (part_ch_word[2][31:0]),
    .ch_index  (part_ch_word[2][37:32]),
    .cr_req    (part_cr_req[2]),
    .cr_write  (part_cr_word[2][44]),
    .cr_addr   (part_cr_word[2][43:32]),
    .cr_wdata  (part_cr_word[2][31:0]),
    .cr_ack    (part_cr_ack[2]),
    .cr_rdata  (part_cr_rdata[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  canceller u_canceller_3 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[3]),
    .bin_valid (part_bin_valid[3]),
    .bin_ready (part_bin_ready[3]),
    .bin_data  (part_bin_word[3][31:0]),
    .bin_pos   (part_bin_word[3][38:32]),
    .bin_frame (part_bin_word[3][39]),
    .ch_valid  (part_ch_valid[3]),
    .ch_ready  (part_ch_ready[3]),
    .ch_data   (part_ch_word[3][31:0]),
    .ch_index  (part_ch_word[3][37:32]),
    .cr_req    (part_cr_req[3]),
    .cr_write  (part_cr_word[3][44]),
    .cr_addr   (part_cr_word[3][43:32]),
    .cr_wdata  (part_cr_word[3][31:0]),
    .cr_ack    (part_cr_ack[3]),
    .cr_rdata  (part_cr_rdata[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // output merger
  merger u_merger (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .ch_valid (ch_valid),
    .ch_ready (ch_ready),
    .ch_data  (ch_data),
    .ch_index (ch_index),
    .dm_valid (dm_valid),
    .dm_ready (dm_ready),
    .dm_data  (dm_data),
    .dm_tag   (dm_tag)
  );

  assign scan_out[25:16] = 10'd0;

endmodule
