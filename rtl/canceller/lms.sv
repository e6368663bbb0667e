// NLMS canceller of one channel, with the reference and weight SRAMs
//
// Every accepted bin is stored as a reference with the frame's sign. For a channel we
// read the eight references and weights twice, once for the filter and once for the
// update, and feed them to the lanes straight from the read registers. Between the two
// passes we form the error e and the normalized step e_s. The new weights are written
// back one tap every two cycles.
module lms (
    input  logic               clk,
    input  logic               scan_en,

    // job
    input  logic               channel_active,
    input  logic [5:0]         channel,
    input  logic [6:0]         position,
    input  logic [1:0]         slot,
    input  logic               parity,
    input  logic [4:0]         mu_shift,
    input  logic               freeze,
    input  logic [31:0]        window_hi,
    input  logic [31:0]        y,
    input  logic               exclude_lo,
    input  logic               exclude_hi,
    input  logic [15:0]        power_lo,
    input  logic [15:0]        power_hi,

    // schedule
    input  logic               ref_store,
    input  logic               ref_read,
    input  logic [2:0]         ref_tap,
    input  logic               weight_read,
    input  logic               weight_write,
    input  logic [2:0]         weight_tap,
    input  logic               take_estimate,
    input  logic               make_step,
    input  logic               take_step,
    input  logic               take_update,
    input  logic signed [39:0] lane_re,
    input  logic signed [39:0] lane_im,

    // clear and register slot
    input  logic               clearing,
    input  logic [8:0]         clear_addr,
    input  logic               cr_ref_access,
    input  logic               cr_weight_access,
    input  logic               cr_write,
    input  logic [8:0]         cr_addr,
    input  logic [63:0]        cr_wdata,
    input  logic [63:0]        cr_wmask,
    output logic [31:0]        ref_rdata,
    output logic [63:0]        weight_rdata,

    // to the lanes and the output buffer
    output logic [17:0]        wf_re,
    output logic [17:0]        wf_im,
    output logic [15:0]        r_re,
    output logic [15:0]        r_im,
    output logic [31:0]        e,
    output logic [16:0]        g,
    output logic [17:0]        es_re,
    output logic [17:0]        es_im
);

    logic        work_clk;
    logic        read_high;
    logic        read_pending;
    logic        ref_high;
    logic [5:0]  shift;
    logic [31:0] new_re;
    logic [31:0] new_im;

    logic [16:0] power_ref;
    logic [16:0] power_sum;
    logic [4:0]  lead;
    logic [2:0]  fraction;

    logic        ref_en;
    logic        ref_we;
    logic [8:0]  ref_addr;
    logic [31:0] ref_wdata;
    logic [31:0] ref_wmask;
    logic [6:0]  ref_position;
    logic        weight_en;
    logic        weight_we;
    logic [8:0]  weight_addr;
    logic [63:0] weight_wdata;
    logic [63:0] weight_wmask;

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

    function automatic logic [31:0] sat32(input logic signed [39:0] value);
        if (value > 40'sd2147483647) return 32'h7FFFFFFF;
        if (value < -40'sd2147483648) return 32'h80000000;
        return value[31:0];
    endfunction

    function automatic logic [15:0] negate16(input logic signed [15:0] value);
        return value == -16'sd32768 ? 16'h7FFF : 16'(-value);
    endfunction

    function automatic logic [16:0] reciprocal(input logic [2:0] index);
        case (index)
            3'd0: return 17'd61681;
            3'd1: return 17'd55188;
            3'd2: return 17'd49932;
            3'd3: return 17'd45590;
            3'd4: return 17'd41943;
            3'd5: return 17'd38836;
            3'd6: return 17'd36158;
            default: return 17'd33825;
        endcase
    endfunction

    clock_gate u_gate (
        .clk        (clk),
        .enable     (channel_active),
        .test_enable(scan_en),
        .gated_clk  (work_clk)
    );

    // side of the reference in the read register, for the exclude bits
    always_ff @(posedge work_clk) begin
        read_pending <= ref_read;
        read_high <= ref_tap[2];
        if (read_pending) begin
            ref_high <= read_high;
        end
    end

    assign r_re = (ref_high ? exclude_hi : exclude_lo) ? 16'd0 : ref_rdata[31:16];
    assign r_im = (ref_high ? exclude_hi : exclude_lo) ? 16'd0 : ref_rdata[15:0];
    assign wf_re = weight_rdata[63:46];
    assign wf_im = weight_rdata[31:14];

    // step size from the reference power, whose sum is registered to shorten the path to g
    assign power_sum = (exclude_lo ? 17'd0 : 17'(power_lo)) + (exclude_hi ? 17'd0 : 17'(power_hi)) + 17'd1;

    always_ff @(posedge work_clk) begin
        power_ref <= power_sum;
    end

    always_comb begin
        lead = '0;
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
            if (power_ref[bit_index]) begin
                lead = 5'(bit_index);
            end
        end
    end

    assign fraction = 3'(({power_ref, 3'b000}) >> lead);

    always_ff @(posedge work_clk) begin
        if (take_estimate) begin
            e[31:16] <= sat16(40'($signed(y[31:16])) - 40'($signed(sat16(lane_re >>> 16))));
            e[15:0] <= sat16(40'($signed(y[15:0])) - 40'($signed(sat16(lane_im >>> 16))));
        end
        if (make_step) begin
            g <= reciprocal(fraction);
            shift <= 6'(lead) + 6'(mu_shift);
        end
        if (take_step) begin
            es_re <= sat18(lane_re >>> shift);
            es_im <= sat18(lane_im >>> shift);
        end
        if (take_update) begin
            new_re <= sat32(40'($signed(weight_rdata[63:32])) + (lane_re >>> 1));
            new_im <= sat32(40'($signed(weight_rdata[31:0])) + (lane_im >>> 1));
        end
    end

    // reference SRAM: new bin, reads of both neighbours, clear, register slot
    assign ref_position = ref_tap[2] ? position : position - 7'd2;

    always_comb begin
        ref_en = ref_store || ref_read;
        ref_we = ref_store;
        ref_addr = ref_store ? {position, slot} : {ref_position, slot - ref_tap[1:0]};
        ref_wdata = parity ? {negate16(window_hi[31:16]), negate16(window_hi[15:0])} : window_hi;
        ref_wmask = {32{1'b1}};
        if (clearing) begin
            ref_en = 1'b1;
            ref_we = 1'b1;
            ref_addr = clear_addr;
            ref_wdata = '0;
        end else if (cr_ref_access) begin
            ref_en = 1'b1;
            ref_we = cr_write;
            ref_addr = cr_addr;
            ref_wdata = cr_wdata[31:0];
        end
    end

    sram_1p_512x32 u_references (
        .clk  (clk),
        .en   (ref_en),
        .we   (ref_we),
        .addr (ref_addr),
        .wdata(ref_wdata),
        .wmask(ref_wmask),
        .rdata(ref_rdata)
    );

    // weight SRAM; a frozen partition skips the write-back
    always_comb begin
        weight_en = weight_read || (weight_write && !freeze);
        weight_we = weight_write;
        weight_addr = {channel, weight_tap};
        weight_wdata = {new_re, new_im};
        weight_wmask = {64{1'b1}};
        if (clearing) begin
            weight_en = 1'b1;
            weight_we = 1'b1;
            weight_addr = clear_addr;
            weight_wdata = '0;
        end else if (cr_weight_access) begin
            weight_en = 1'b1;
            weight_we = cr_write;
            weight_addr = cr_addr;
            weight_wdata = cr_wdata;
            weight_wmask = cr_wmask;
        end
    end

    sram_1p_512x64 u_weights (
        .clk  (clk),
        .en   (weight_en),
        .we   (weight_we),
        .addr (weight_addr),
        .wdata(weight_wdata),
        .wmask(weight_wmask),
        .rdata(weight_rdata)
    );

endmodule
