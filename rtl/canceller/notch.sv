// Adaptive notch and power estimates of one channel, with the notch state SRAM
//
// The channel's four state words are read at the start of the channel. The lanes
// return a * d, y * conj(d) and the three bin powers, from which we form y, the new
// notch coefficient and the new powers, and write each word back as soon as it is
// final. Word 0 is written with a mask that keeps the channel's control bits.
module notch (
    input  logic               clk,
    input  logic               scan_en,

    // job
    input  logic               channel_active,
    input  logic [5:0]         channel,
    input  logic [4:0]         notch_shift,
    input  logic               freeze,
    input  logic [31:0]        window_own,

    // schedule
    input  logic               notch_read,
    input  logic               notch_write,
    input  logic [1:0]         notch_word,
    input  logic               take_word0,
    input  logic               take_word1,
    input  logic               make_d,
    input  logic               take_power_own,
    input  logic               take_power_lo,
    input  logic               take_power_hi,
    input  logic               take_p_re,
    input  logic               take_p_im,
    input  logic               make_y,
    input  logic               take_a_re,
    input  logic               take_a_im,
    input  logic signed [39:0] side_re,
    input  logic signed [39:0] side_im,

    // clear and register slot
    input  logic               clearing,
    input  logic [7:0]         clear_addr,
    input  logic               cr_access,
    input  logic               cr_write,
    input  logic [7:0]         cr_addr,
    input  logic [47:0]        cr_wdata,
    input  logic [47:0]        cr_wmask,
    output logic [47:0]        rdata,

    // to the lanes and lms
    output logic [17:0]        a_re,
    output logic [17:0]        a_im,
    output logic [17:0]        d_re,
    output logic [17:0]        d_im,
    output logic [31:0]        y,
    output logic               exclude_lo,
    output logic               exclude_hi,
    output logic [15:0]        power_lo,
    output logic [15:0]        power_hi
);

    logic        state_clk;
    logic        bypass;
    logic [31:0] s_prev;
    logic [15:0] power_own;
    logic signed [23:0] p_re;
    logic signed [23:0] p_im;
    logic        keep_a;

    logic        ram_en;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [47:0] ram_wdata;
    logic [47:0] ram_wmask;

    function automatic logic [15:0] sat16(input logic signed [39:0] value);
        if (value > 40'sd32767) return 16'h7FFF;
        if (value < -40'sd32768) return 16'h8000;
        return value[15:0];
    endfunction

    function automatic logic [17:0] sat18(input logic signed [39:0] value);
        if (value > 40'sd131071) return 18'h1FFFF;
        if (value < -40'sd131072) return 18'h20000;
        return value[17:0];
    endfunction

    // d = s_prev - y_prev + (y_prev >>> 4), one component
    function automatic logic [17:0] feedback(input logic signed [15:0] s_old, input logic signed [15:0] y_old);
        logic signed [17:0] sum;
        sum = 18'(s_old) - 18'(y_old) + 18'(y_old >>> 4);
        return sum;
    endfunction

    // P + ((pw(x) - P) >>> 4)
    function automatic logic [15:0] smooth(input logic [15:0] power, input logic signed [39:0] square_sum);
        logic signed [17:0] level;
        logic signed [17:0] difference;
        level = (square_sum >>> 15) > 40'sd65535 ? 18'sd65535 : 18'(square_sum >>> 15);
        difference = level - $signed({2'b00, power});
        return 16'($signed({2'b00, power}) + (difference >>> 4));
    endfunction

    function automatic logic [17:0] adapt(input logic signed [17:0] a, input logic signed [39:0] correlation,
                                          input logic [4:0] shift);
        return sat18(40'(a) + (correlation >>> shift));
    endfunction

    clock_gate u_gate (
        .clk        (clk),
        .enable     (channel_active),
        .test_enable(scan_en),
        .gated_clk  (state_clk)
    );

    // channel state
    always_ff @(posedge state_clk) begin
        if (take_word0) begin
            bypass <= rdata[36];
            exclude_lo <= rdata[37];
            exclude_hi <= rdata[38];
            a_re <= rdata[35:18];
            a_im <= rdata[17:0];
        end
        if (take_word1) begin
            s_prev <= rdata[31:0];
        end
        if (make_d) begin
            d_re <= feedback(s_prev[31:16], rdata[31:16]);
            d_im <= feedback(s_prev[15:0], rdata[15:0]);
        end

        // powers, word 3 held at the read port
        if (take_power_own) begin
            power_own <= smooth(rdata[47:32], side_re);
        end
        if (take_power_lo) begin
            power_lo <= exclude_lo ? rdata[31:16] : smooth(rdata[31:16], side_im);
        end
        if (take_power_hi) begin
            power_hi <= exclude_hi ? rdata[15:0] : smooth(rdata[15:0], side_re);
        end

        // prediction and notch output
        if (take_p_re) begin
            p_re <= 24'(side_re >>> 16);
        end
        if (take_p_im) begin
            p_im <= 24'(side_im >>> 16);
        end
        if (make_y) begin
            y[31:16] <= bypass ? window_own[31:16] : sat16(40'($signed(window_own[31:16])) - 40'(p_re));
            y[15:0] <= bypass ? window_own[15:0] : sat16(40'($signed(window_own[15:0])) - 40'(p_im));
        end

        // adaptation
        if (take_a_re && !keep_a) begin
            a_re <= adapt(a_re, side_re, notch_shift);
        end
        if (take_a_im && !keep_a) begin
            a_im <= adapt(a_im, side_im, notch_shift);
        end
    end

    assign keep_a = bypass || freeze;

    // SRAM port: clear, register slot or schedule
    always_comb begin
        ram_en = notch_read || notch_write;
        ram_we = notch_write;
        ram_addr = {channel, notch_word};
        ram_wmask = {48{1'b1}};
        case (notch_word)
            2'd0: begin
                ram_wdata = {12'd0, a_re, a_im};
                ram_wmask = {12'd0, {36{1'b1}}};
            end
            2'd1: ram_wdata = {16'd0, window_own};
            2'd2: ram_wdata = {16'd0, y};
            default: ram_wdata = {power_own, power_lo, power_hi};
        endcase
        if (clearing) begin
            ram_en = 1'b1;
            ram_we = 1'b1;
            ram_addr = clear_addr;
            ram_wdata = '0;
            ram_wmask = {48{1'b1}};
        end else if (cr_access) begin
            ram_en = 1'b1;
            ram_we = cr_write;
            ram_addr = cr_addr;
            ram_wdata = cr_wdata;
            ram_wmask = cr_wmask;
        end
    end

    sram_1p_256x48 u_state (
        .clk  (clk),
        .en   (ram_en),
        .we   (ram_we),
        .addr (ram_addr),
        .wdata(ram_wdata),
        .wmask(ram_wmask),
        .rdata(rdata)
    );

endmodule
