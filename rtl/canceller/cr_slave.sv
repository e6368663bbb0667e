// Partition registers behind the cr_ port
//
// PCTRL and PSTATUS answer at once. An SRAM word waits for a one-cycle slot that the
// sequencer grants between channels, and a read answers two cycles after its slot.
// After each acknowledge we wait to see cr_req low, so a request is never served twice.
module cr_slave (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cr_req,
    input  logic        cr_write,
    input  logic [11:0] cr_addr,
    input  logic [31:0] cr_wdata,
    output logic        cr_ack,
    output logic [31:0] cr_rdata,

    // partition control and status
    output logic [4:0]  mu_shift,
    output logic [4:0]  notch_shift,
    output logic        freeze,
    input  logic        clearing,
    input  logic [15:0] frames,

    // SRAM slot
    output logic        sram_req,
    input  logic        grant,
    output logic        ref_access,
    output logic        notch_access,
    output logic        weight_access,
    output logic        sram_write,
    output logic [8:0]  sram_addr,
    output logic [63:0] sram_wdata,
    output logic [63:0] sram_wmask,
    input  logic [31:0] ref_rdata,
    input  logic [47:0] notch_rdata,
    input  logic [63:0] weight_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        SLOT,
        READ_1,
        READ_2,
        RELEASE
    } state_t;

    state_t      state;
    logic        req_pin;
    logic        write_pin;
    logic [11:0] addr_pin;
    logic [31:0] wdata_pin;

    logic        is_ref;
    logic        is_notch;
    logic        is_weight;
    logic        half;
    logic [31:0] register_value;
    logic [31:0] sram_value;

    // port flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pin <= 1'b0;
        end else begin
            req_pin <= cr_req;
        end
    end

    always_ff @(posedge clk) begin
        write_pin <= cr_write;
        addr_pin <= cr_addr;
        wdata_pin <= cr_wdata;
    end

    // address decode
    assign is_ref = addr_pin[11:9] == 3'b001;
    assign is_notch = addr_pin[11:9] == 3'b010;
    assign is_weight = addr_pin[11:10] == 2'b10;
    assign half = addr_pin[0];

    always_comb begin
        case (addr_pin)
            12'h000: register_value = {15'd0, freeze, 3'd0, notch_shift, 3'd0, mu_shift};
            12'h001: register_value = {frames, 15'd0, !clearing};
            default: register_value = '0;
        endcase
    end

    // word placement in the addressed SRAM
    assign ref_access = grant && is_ref;
    assign notch_access = grant && is_notch;
    assign weight_access = grant && is_weight;
    assign sram_write = write_pin;
    assign sram_addr = is_ref ? addr_pin[8:0] : is_notch ? {1'b0, addr_pin[8:1]} : addr_pin[9:1];

    always_comb begin
        sram_wdata = {32'd0, wdata_pin};
        sram_wmask = {32'd0, {32{1'b1}}};
        if (is_notch && half) begin
            sram_wdata = {16'd0, wdata_pin[15:0], 32'd0};
            sram_wmask = {16'd0, 16'hFFFF, 32'd0};
        end else if (is_weight && !half) begin
            sram_wdata = {wdata_pin, 32'd0};
            sram_wmask = {{32{1'b1}}, 32'd0};
        end
    end

    always_comb begin
        if (is_ref) begin
            sram_value = ref_rdata;
        end else if (is_notch) begin
            sram_value = half ? {16'd0, notch_rdata[47:32]} : notch_rdata[31:0];
        end else begin
            sram_value = half ? weight_rdata[31:0] : weight_rdata[63:32];
        end
    end

    // request sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cr_ack <= 1'b0;
            mu_shift <= 5'd5;
            notch_shift <= 5'd16;
            freeze <= 1'b0;
        end else begin
            cr_ack <= 1'b0;
            case (state)
                IDLE: begin
                    if (req_pin) begin
                        if (is_ref || is_notch || is_weight) begin
                            state <= SLOT;
                        end else begin
                            if (write_pin && addr_pin == 12'h000) begin
                                mu_shift <= wdata_pin[4:0];
                                notch_shift <= wdata_pin[12:8];
                                freeze <= wdata_pin[16];
                            end
                            cr_ack <= 1'b1;
                            state <= RELEASE;
                        end
                    end
                end
                SLOT: begin
                    if (grant) begin
                        if (write_pin) begin
                            cr_ack <= 1'b1;
                            state <= RELEASE;
                        end else begin
                            state <= READ_1;
                        end
                    end
                end
                READ_1: begin
                    state <= READ_2;
                end
                READ_2: begin
                    cr_ack <= 1'b1;
                    state <= RELEASE;
                end
                default: begin
                    if (!req_pin && !cr_ack) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign sram_req = state == SLOT;

    always_ff @(posedge clk) begin
        if (state == IDLE && req_pin) begin
            cr_rdata <= register_value;
        end else if (state == READ_2) begin
            cr_rdata <= sram_value;
        end
    end

endmodule
