// Output buffer of two results behind the channel port flops
//
// The head entry is the port flops themselves. ch_ready is only seen through its pin
// flop, one cycle late, so we offer a result for one cycle and look at the pin flop in
// the next before we offer again. room tells the sequencer that a new channel's result
// will find a free entry.
module ch_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        check_rst_n,

    output logic        ch_valid,
    input  logic        ch_ready,
    output logic [31:0] ch_data,
    output logic [5:0]  ch_index,

    input  logic        push,
    input  logic [31:0] push_data,
    input  logic [5:0]  push_index,
    output logic        room
);

    logic        ready_pin;
    logic        offered;
    logic        taken;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic [31:0] spare_data;
    logic [5:0]  spare_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_pin <= 1'b0;
            offered <= 1'b0;
        end else begin
            ready_pin <= ch_ready;
            offered <= ch_valid;
        end
    end

    assign taken = offered && ready_pin;

    always_comb begin
        count_next = count;
        if (push && !taken) begin
            count_next = count + 2'd1;
        end else if (taken && !push) begin
            count_next = count - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            ch_valid <= 1'b0;
        end else begin
            count <= count_next;
            ch_valid <= !ch_valid && count_next != 2'd0;
        end
    end

    // head and spare entries
    always_ff @(posedge clk) begin
        if (taken) begin
            if (count == 2'd2) begin
                ch_data <= spare_data;
                ch_index <= spare_index;
            end else begin
                ch_data <= push_data;
                ch_index <= push_index;
            end
        end else if (push && count == 2'd0) begin
            ch_data <= push_data;
            ch_index <= push_index;
        end
        if (push && (count == 2'd2 || (count == 2'd1 && !taken))) begin
            spare_data <= push_data;
            spare_index <= push_index;
        end
    end

    assign room = count != 2'd2;

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) push |-> room)
        else $error("result pushed into a full output buffer");

endmodule
