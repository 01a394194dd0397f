// Twiddle multiplier

module pc_twiddle_multiplier #(
    parameter OPERAND_WIDTH = 15
) (
    input  wire                      clk_first,
    input  wire                      clk_second,
    input  wire [OPERAND_WIDTH-1:0]  operand_i,
    input  wire [OPERAND_WIDTH-1:0]  operand_q,
    input  wire [3:0]                exponent,
    output wire [OPERAND_WIDTH+11:0] product_i,
    output wire [OPERAND_WIDTH+11:0] product_q
);

    // Look up W16 to the exponent at a scale of 2048
    reg [11:0] twiddle_i;
    reg [11:0] twiddle_q;

    always @(*) begin
        case (exponent)
            4'd1: begin
                twiddle_i = 12'd1892;
                twiddle_q = -12'd784;
            end
            4'd2: begin
                twiddle_i = 12'd1448;
                twiddle_q = -12'd1448;
            end
            4'd3: begin
                twiddle_i = 12'd784;
                twiddle_q = -12'd1892;
            end
            4'd5: begin
                twiddle_i = -12'd784;
                twiddle_q = -12'd1892;
            end
            4'd6: begin
                twiddle_i = -12'd1448;
                twiddle_q = -12'd1448;
            end
            4'd7: begin
                twiddle_i = -12'd1892;
                twiddle_q = -12'd784;
            end
            4'd9: begin
                twiddle_i = -12'd1892;
                twiddle_q = 12'd784;
            end
            4'd10: begin
                twiddle_i = -12'd1448;
                twiddle_q = 12'd1448;
            end
            4'd11: begin
                twiddle_i = -12'd784;
                twiddle_q = 12'd1892;
            end
            4'd13: begin
                twiddle_i = 12'd784;
                twiddle_q = 12'd1892;
            end
            4'd14: begin
                twiddle_i = 12'd1448;
                twiddle_q = 12'd1448;
            end
            4'd15: begin
                twiddle_i = 12'd1892;
                twiddle_q = 12'd784;
            end
            default: begin
                twiddle_i = 12'd0;
                twiddle_q = 12'd0;
            end
        endcase
    end

    // Apply multiples of four as a rotation, never as a multiply
    wire trivial = exponent[1:0] == 2'd0;

    // Drop the top product bit, which a twiddle of at most 2048 in each part never needs
    wire [OPERAND_WIDTH+12:0] full_i;
    wire [OPERAND_WIDTH+12:0] full_q;

    pc_complex_multiplier #(
        .OPERAND_WIDTH(OPERAND_WIDTH),
        .COEFFICIENT_WIDTH(12)
    ) u_multiplier (
        .clk_first(clk_first),
        .clk_second(clk_second),
        .operand_i(operand_i),
        .operand_q(operand_q),
        .coefficient_i(twiddle_i),
        .coefficient_q(twiddle_q),
        .bypass(trivial),
        .bypass_rotation(exponent[3:2]),
        .product_i(full_i),
        .product_q(full_q)
    );

    assign product_i = full_i[OPERAND_WIDTH+11:0];
    assign product_q = full_q[OPERAND_WIDTH+11:0];

endmodule
