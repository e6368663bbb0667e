// One MAC lane: signed 18x18 multiply in two stages, then add and round into 40 bits
module mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [30:0]        control,
    input  logic [16*18-1:0]   sources_a,
    input  logic [11*18-1:0]   sources_b,
    output logic signed [39:0] accumulator
);

    logic signed [17:0] operand_a;
    logic signed [17:0] operand_b;
    logic signed [26:0] partial_low;
    logic signed [26:0] partial_high;
    logic signed [35:0] product;
    logic [2:0]         flags_1;
    logic [2:0]         flags_2;
    logic               valid_1;
    logic               valid_2;
    logic signed [39:0] base;

    // operand select, one-hot
    always_comb begin
        operand_a = '0;
        operand_b = '0;
        for (int i = 0; i < 16; i++) begin
            if (control[i]) begin
                operand_a = operand_a | sources_a[i*18 +: 18];
            end
        end
        for (int i = 0; i < 11; i++) begin
            if (control[16 + i]) begin
                operand_b = operand_b | sources_b[i*18 +: 18];
            end
        end
    end

    // stage 1: partial products on the two halves of b
    always_ff @(posedge clk) begin
        partial_low <= 27'(operand_a * $signed({1'b0, operand_b[8:0]}));
        partial_high <= 27'(operand_a * $signed(operand_b[17:9]));
    end

    // stage 2: full product
    always_ff @(posedge clk) begin
        product <= (36'(partial_high) <<< 9) + 36'(partial_low);
    end

    // stage 3: accumulate, with the rounding constant loaded at the first product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            flags_1 <= '0;
            flags_2 <= '0;
        end else begin
            valid_1 <= control[30];
            valid_2 <= valid_1;
            flags_1 <= control[29:27];
            flags_2 <= flags_1;
        end
    end

    assign base = flags_2[2] ? (flags_2[0] ? 40'sd32768 : 40'sd0) : accumulator;

    always_ff @(posedge clk) begin
        if (valid_2) begin
            accumulator <= flags_2[1] ? base - 40'(product) : base + 40'(product);
        end
    end

endmodule
