// Twiddle multiplier

module pc_twiddle_multiplier #(
    parameter OPERAND_WIDTH = 15
) (
    input  wire                      clk_first,
    input  wire                      clk_second,
    input  wire [OPERAND_WIDTH-1:0]  operand_i,
    input  wire [OPERAND_WIDTH-1:0]  operand_q,
    input  wire [3:0]                exponent,
    output reg  [OPERAND_WIDTH+11:0] product_i,
    output reg  [OPERAND_WIDTH+11:0] product_q
);

    localparam WIDTH = OPERAND_WIDTH + 12;

    // Multiply each part by the four twiddle magnitudes with shifts and adds
    wire signed [WIDTH-1:0] a = {{12{operand_i[OPERAND_WIDTH-1]}}, operand_i};
    wire signed [WIDTH-1:0] b = {{12{operand_q[OPERAND_WIDTH-1]}}, operand_q};

    wire signed [WIDTH-1:0] a_784 = (a <<< 9) + (a <<< 8) + (a <<< 4);
    wire signed [WIDTH-1:0] a_1448 = (a <<< 10) + (a <<< 9) - (a <<< 7) + (a <<< 5) + (a <<< 3);
    wire signed [WIDTH-1:0] a_1892 = (a <<< 11) - (a <<< 7) - (a <<< 5) + (a <<< 2);
    wire signed [WIDTH-1:0] b_784 = (b <<< 9) + (b <<< 8) + (b <<< 4);
    wire signed [WIDTH-1:0] b_1448 = (b <<< 10) + (b <<< 9) - (b <<< 7) + (b <<< 5) + (b <<< 3);
    wire signed [WIDTH-1:0] b_1892 = (b <<< 11) - (b <<< 7) - (b <<< 5) + (b <<< 2);

    // Pick the products for W16^(exponent mod 4), whose result is
    // (a_main + b_cross) + j(b_main - a_cross).
    reg signed [WIDTH-1:0] a_main;
    reg signed [WIDTH-1:0] a_cross;
    reg signed [WIDTH-1:0] b_main;
    reg signed [WIDTH-1:0] b_cross;

    always @(*) begin
        case (exponent[1:0])
            2'd0: begin
                a_main = a <<< 11;
                a_cross = {WIDTH{1'b0}};
                b_main = b <<< 11;
                b_cross = {WIDTH{1'b0}};
            end
            2'd1: begin
                a_main = a_1892;
                a_cross = a_784;
                b_main = b_1892;
                b_cross = b_784;
            end
            2'd2: begin
                a_main = a_1448;
                a_cross = a_1448;
                b_main = b_1448;
                b_cross = b_1448;
            end
            default: begin
                a_main = a_784;
                a_cross = a_1892;
                b_main = b_784;
                b_cross = b_1892;
            end
        endcase
    end

    // Rotate by (-j) to the power exponent / 4 and fold the signs into the
    // two terms of each part. A negated term is inverted here and gets its
    // one in the next stage.
    wire swap = exponent[2];
    wire negate_i_first = exponent[3];
    wire negate_i_second = exponent[3] ^ exponent[2];
    wire negate_q_first = exponent[3] ^ exponent[2];
    wire negate_q_second = ~exponent[3];

    wire [WIDTH-1:0] i_first = swap ? b_main : a_main;
    wire [WIDTH-1:0] i_second = swap ? a_cross : b_cross;
    wire [WIDTH-1:0] q_first = swap ? a_main : b_main;
    wire [WIDTH-1:0] q_second = swap ? b_cross : a_cross;

    reg [WIDTH-1:0] i_first_r;
    reg [WIDTH-1:0] i_second_r;
    reg [WIDTH-1:0] q_first_r;
    reg [WIDTH-1:0] q_second_r;
    reg [1:0] i_ones;
    reg [1:0] q_ones;

    always @(posedge clk_first) begin
        i_first_r <= i_first ^ {WIDTH{negate_i_first}};
        i_second_r <= i_second ^ {WIDTH{negate_i_second}};
        q_first_r <= q_first ^ {WIDTH{negate_q_first}};
        q_second_r <= q_second ^ {WIDTH{negate_q_second}};
        i_ones <= negate_i_first + negate_i_second;
        q_ones <= negate_q_first + negate_q_second;
    end

    // Add the terms
    always @(posedge clk_second) begin
        product_i <= i_first_r + i_second_r + {{(WIDTH-2){1'b0}}, i_ones};
        product_q <= q_first_r + q_second_r + {{(WIDTH-2){1'b0}}, q_ones};
    end

endmodule
