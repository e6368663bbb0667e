// Bin port flops and the three-bin window of the channel in progress
module bin_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bin_valid,
    output logic        bin_ready,
    input  logic [31:0] bin_data,
    input  logic [6:0]  bin_pos,
    input  logic        bin_frame,

    input  logic        ready_next,
    output logic        accepted,
    output logic [6:0]  pos_pin,
    output logic        frame_pin,
    output logic [31:0] window_lo,
    output logic [31:0] window_own,
    output logic [31:0] window_hi
);

    logic        valid_pin;
    logic        ready_seen;
    logic [31:0] data_pin;
    logic        window_clk;

    // port flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
            bin_ready <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            valid_pin <= bin_valid;
            bin_ready <= ready_next;
            ready_seen <= bin_ready;
        end
    end

    always_ff @(posedge clk) begin
        data_pin <= bin_data;
        pos_pin <= bin_pos;
        frame_pin <= bin_frame;
    end

    assign accepted = valid_pin && ready_seen;

    // window, shifted by each accepted bin
    clock_gate u_window_gate (
        .clk        (clk),
        .enable     (accepted),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_lo <= window_own;
        window_own <= window_hi;
        window_hi <= data_pin;
    end

endmodule
