// One MAC lane: operand select, signed 18x18 multiply in two stages, then add and round into 40 bits
module mac_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [30:0]        control,
    input  logic [16*18-1:0]   sources_a,
    input  logic [11*18-1:0]   sources_b,
    output logic signed [39:0] accumulator
);

    logic signed [17:0] select_a;
    logic signed [17:0] select_b;
    logic signed [17:0] operand_a;
    logic signed [17:0] operand_b;
    logic [2:0]         flags_0;
    logic               valid_0;
    logic signed [26:0] partial_low;
    logic signed [26:0] partial_high;
    logic signed [35:0] product;
    logic [2:0]         flags_1;
    logic [1:0]         flags_2;
    logic               valid_1;
    logic               valid_2;
    logic signed [39:0] base;

    // operand select, one-hot
    always_comb begin
        select_a = '0;
        select_b = '0;
        for (int i = 0; i < 16; i++) begin
            if (control[i]) begin
                select_a = select_a | sources_a[i*18 +: 18];
            end
        end
        for (int i = 0; i < 11; i++) begin
            if (control[16 + i]) begin
                select_b = select_b | sources_b[i*18 +: 18];
            end
        end
    end

    always_ff @(posedge clk) begin
        operand_a <= select_a;
        operand_b <= select_b;
    end

    // stage 1: partial products on the two halves of b
    always_ff @(posedge clk) begin
        partial_low <= 27'(operand_a * $signed({1'b0, operand_b[8:0]}));
        partial_high <= 27'(operand_a * $signed(operand_b[17:9]));
    end

    // stage 2: full product, negated here to keep the accumulator a plain add
    always_ff @(posedge clk) begin
        if (flags_1[1]) begin
            product <= -((36'(partial_high) <<< 9) + 36'(partial_low));
        end else begin
            product <= (36'(partial_high) <<< 9) + 36'(partial_low);
        end
    end

    // stage 3: accumulate, with the rounding constant loaded at the first product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            flags_0 <= '0;
            flags_1 <= '0;
            flags_2 <= '0;
        end else begin
            valid_0 <= control[30];
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            flags_0 <= control[29:27];
            flags_1 <= flags_0;
            flags_2 <= {flags_1[2], flags_1[0]};
        end
    end

    assign base = flags_2[1] ? (flags_2[0] ? 40'sd32768 : 40'sd0) : accumulator;

    always_ff @(posedge clk) begin
        if (valid_2) begin
            accumulator <= base + 40'(product);
        end
    end

endmodule
