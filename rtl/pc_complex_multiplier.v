// Pipelined complex multiplier

module pc_complex_multiplier #(
    parameter OPERAND_WIDTH = 16,
    parameter COEFFICIENT_WIDTH = 12
) (
    input  wire                                       clk_first,
    input  wire                                       clk_second,
    input  wire [OPERAND_WIDTH-1:0]                   operand_i,
    input  wire [OPERAND_WIDTH-1:0]                   operand_q,
    input  wire [COEFFICIENT_WIDTH-1:0]               coefficient_i,
    input  wire [COEFFICIENT_WIDTH-1:0]               coefficient_q,
    input  wire                                       bypass,
    input  wire [1:0]                                 bypass_rotation,
    output reg  [OPERAND_WIDTH+COEFFICIENT_WIDTH:0]   product_i,
    output reg  [OPERAND_WIDTH+COEFFICIENT_WIDTH:0]   product_q
);

    localparam LOW_WIDTH = COEFFICIENT_WIDTH / 2;
    localparam HIGH_WIDTH = COEFFICIENT_WIDTH - LOW_WIDTH;
    localparam PARTIAL_WIDTH = OPERAND_WIDTH + HIGH_WIDTH;
    localparam PRODUCT_WIDTH = OPERAND_WIDTH + COEFFICIENT_WIDTH + 1;

    // Split each coefficient into an unsigned low half and a signed high half
    wire signed [OPERAND_WIDTH-1:0] x_i = operand_i;
    wire signed [OPERAND_WIDTH-1:0] x_q = operand_q;
    wire signed [LOW_WIDTH:0] w_i_low = {1'b0, coefficient_i[LOW_WIDTH-1:0]};
    wire signed [LOW_WIDTH:0] w_q_low = {1'b0, coefficient_q[LOW_WIDTH-1:0]};
    wire signed [HIGH_WIDTH-1:0] w_i_high = coefficient_i[COEFFICIENT_WIDTH-1:LOW_WIDTH];
    wire signed [HIGH_WIDTH-1:0] w_q_high = coefficient_q[COEFFICIENT_WIDTH-1:LOW_WIDTH];

    // Form the eight partial products
    wire signed [PARTIAL_WIDTH-1:0] ii_low = x_i * w_i_low;
    wire signed [PARTIAL_WIDTH-1:0] ii_high = x_i * w_i_high;
    wire signed [PARTIAL_WIDTH-1:0] qq_low = x_q * w_q_low;
    wire signed [PARTIAL_WIDTH-1:0] qq_high = x_q * w_q_high;
    wire signed [PARTIAL_WIDTH-1:0] iq_low = x_i * w_q_low;
    wire signed [PARTIAL_WIDTH-1:0] iq_high = x_i * w_q_high;
    wire signed [PARTIAL_WIDTH-1:0] qi_low = x_q * w_i_low;
    wire signed [PARTIAL_WIDTH-1:0] qi_high = x_q * w_i_high;

    // Rotate the operand by a power of -j for the bypass
    wire signed [OPERAND_WIDTH:0] wide_i = x_i;
    wire signed [OPERAND_WIDTH:0] wide_q = x_q;
    reg signed [OPERAND_WIDTH:0] rotated_i;
    reg signed [OPERAND_WIDTH:0] rotated_q;

    always @(*) begin
        case (bypass_rotation)
            2'd0: begin
                rotated_i = wide_i;
                rotated_q = wide_q;
            end
            2'd1: begin
                rotated_i = wide_q;
                rotated_q = -wide_i;
            end
            2'd2: begin
                rotated_i = -wide_i;
                rotated_q = -wide_q;
            end
            default: begin
                rotated_i = -wide_q;
                rotated_q = wide_i;
            end
        endcase
    end

    // Place the rotated operand in the high partial products, scaled to one
    // unit of the coefficient, so the second stage needs no extra input.
    wire signed [PARTIAL_WIDTH-1:0] bypass_i = {rotated_i, {(HIGH_WIDTH-1){1'b0}}};
    wire signed [PARTIAL_WIDTH-1:0] bypass_q = {rotated_q, {(HIGH_WIDTH-1){1'b0}}};

    // Register the partial products
    reg signed [PARTIAL_WIDTH-1:0] ii_low_r;
    reg signed [PARTIAL_WIDTH-1:0] ii_high_r;
    reg signed [PARTIAL_WIDTH-1:0] qq_low_r;
    reg signed [PARTIAL_WIDTH-1:0] qq_high_r;
    reg signed [PARTIAL_WIDTH-1:0] iq_low_r;
    reg signed [PARTIAL_WIDTH-1:0] iq_high_r;
    reg signed [PARTIAL_WIDTH-1:0] qi_low_r;
    reg signed [PARTIAL_WIDTH-1:0] qi_high_r;

    always @(posedge clk_first) begin
        ii_low_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : ii_low;
        ii_high_r <= bypass ? bypass_i : ii_high;
        qq_low_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : qq_low;
        qq_high_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : qq_high;
        iq_low_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : iq_low;
        iq_high_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : iq_high;
        qi_low_r <= bypass ? {PARTIAL_WIDTH{1'b0}} : qi_low;
        qi_high_r <= bypass ? bypass_q : qi_high;
    end

    // Sum the partial products
    wire signed [PRODUCT_WIDTH-1:0] sum_i = ii_low_r + (ii_high_r <<< LOW_WIDTH) - qq_low_r - (qq_high_r <<< LOW_WIDTH);
    wire signed [PRODUCT_WIDTH-1:0] sum_q = iq_low_r + (iq_high_r <<< LOW_WIDTH) + qi_low_r + (qi_high_r <<< LOW_WIDTH);

    always @(posedge clk_second) begin
        product_i <= sum_i;
        product_q <= sum_q;
    end

endmodule
