// Stage-two twiddle multiplier

module pc_stage_two_twiddle_multiplier #(
    parameter POWER = 1
) (
    input  wire               select_clk,
    input  wire               product_clk,
    input  wire        [1:0]  group_index,
    input  wire signed [18:0] value_real,
    input  wire signed [18:0] value_imag,
    output wire signed [30:0] product_real,
    output wire signed [30:0] product_imag
);

    // Only the exponents 0, 2, 4 and 6 occur at power two
    localparam ODD_TWIDDLES = POWER != 2;

    // Look up the twiddle (cos, -sin) of the incoming group; trivial ones read as 2048
    wire [3:0] next_exponent = POWER * group_index;
    reg signed [12:0] next_cosine;
    reg signed [12:0] next_sine;

    always @(*) begin
        case (next_exponent)
            4'd0: begin next_cosine = 13'sd2048; next_sine = 13'sd0; end
            4'd1: begin next_cosine = 13'sd1892; next_sine = -13'sd784; end
            4'd2: begin next_cosine = 13'sd1448; next_sine = -13'sd1448; end
            4'd3: begin next_cosine = 13'sd784; next_sine = -13'sd1892; end
            4'd4: begin next_cosine = 13'sd0; next_sine = -13'sd2048; end
            4'd6: begin next_cosine = -13'sd1448; next_sine = -13'sd1448; end
            4'd8: begin next_cosine = -13'sd2048; next_sine = 13'sd0; end
            4'd9: begin next_cosine = -13'sd1892; next_sine = 13'sd784; end
            4'd12: begin next_cosine = 13'sd0; next_sine = 13'sd2048; end
            default: begin next_cosine = 13'sd0; next_sine = 13'sd0; end
        endcase
    end

    // Register the magnitudes as one-hot selects and the signs of the four terms
    wire [3:0] next_cosine_select = {
        next_cosine == 13'sd2048 || next_cosine == -13'sd2048,
        next_cosine == 13'sd1892 || next_cosine == -13'sd1892,
        next_cosine == 13'sd1448 || next_cosine == -13'sd1448,
        next_cosine == 13'sd784 || next_cosine == -13'sd784
    };
    wire [3:0] next_sine_select = {
        next_sine == 13'sd2048 || next_sine == -13'sd2048,
        next_sine == 13'sd1892 || next_sine == -13'sd1892,
        next_sine == 13'sd1448 || next_sine == -13'sd1448,
        next_sine == 13'sd784 || next_sine == -13'sd784
    };

    reg [3:0] cosine_select;
    reg [3:0] sine_select;
    reg [3:0] select_negate;
    reg [2:0] product_negate;
    reg product_keep;

    always @(posedge select_clk) begin
        cosine_select <= next_cosine_select;
        sine_select <= next_sine_select;
        select_negate <= {next_cosine < 0, next_sine < 0, next_sine > 0, next_cosine < 0};
    end

    // Form the constant multiples of each input with shifts and adds
    wire signed [29:0] wide_real = value_real;
    wire signed [29:0] wide_imag = value_imag;
    wire signed [29:0] real_by_784;
    wire signed [29:0] real_by_1448;
    wire signed [29:0] real_by_1892;
    wire signed [29:0] imag_by_784;
    wire signed [29:0] imag_by_1448;
    wire signed [29:0] imag_by_1892;

    assign real_by_1448 = (wide_real <<< 11) - (wide_real <<< 9) - (wide_real <<< 6) - (wide_real <<< 4) - (wide_real <<< 3);
    assign imag_by_1448 = (wide_imag <<< 11) - (wide_imag <<< 9) - (wide_imag <<< 6) - (wide_imag <<< 4) - (wide_imag <<< 3);

    generate
        if (ODD_TWIDDLES) begin : g_odd
            assign real_by_784 = (wide_real <<< 10) - (wide_real <<< 8) + (wide_real <<< 4);
            assign real_by_1892 = (wide_real <<< 11) - (wide_real <<< 7) - (wide_real <<< 5) + (wide_real <<< 2);
            assign imag_by_784 = (wide_imag <<< 10) - (wide_imag <<< 8) + (wide_imag <<< 4);
            assign imag_by_1892 = (wide_imag <<< 11) - (wide_imag <<< 7) - (wide_imag <<< 5) + (wide_imag <<< 2);
        end else begin : g_even
            assign real_by_784 = 30'sd0;
            assign real_by_1892 = 30'sd0;
            assign imag_by_784 = 30'sd0;
            assign imag_by_1892 = 30'sd0;
        end
    endgenerate

    // Pick the multiple for each term; every multiple has two zero low bits
    function [27:0] pick;
        input [3:0] select;
        input [29:0] by_784;
        input [29:0] by_1448;
        input [29:0] by_1892;
        input [29:0] by_2048;
        begin
            pick = ({28{select[0]}} & by_784[29:2]) | ({28{select[1]}} & by_1448[29:2])
                | ({28{select[2]}} & by_1892[29:2]) | ({28{select[3]}} & by_2048[29:2]);
        end
    endfunction

    reg signed [27:0] real_by_cosine;
    reg signed [27:0] imag_by_sine;
    reg signed [27:0] real_by_sine;
    reg signed [27:0] imag_by_cosine;

    always @(posedge product_clk) begin
        real_by_cosine <= pick(cosine_select, real_by_784, real_by_1448, real_by_1892, wide_real <<< 11);
        imag_by_sine <= pick(sine_select, imag_by_784, imag_by_1448, imag_by_1892, wide_imag <<< 11);
        real_by_sine <= pick(sine_select, real_by_784, real_by_1448, real_by_1892, wide_real <<< 11);
        imag_by_cosine <= pick(cosine_select, imag_by_784, imag_by_1448, imag_by_1892, wide_imag <<< 11);
        product_negate <= select_negate[2:0];
        product_keep <= ~select_negate[3];
    end

    // Add the signed terms; a negation is an inversion plus a carry in.
    // The sign of the fourth term is held inverted so that it stays a flop of its own and does not share
    // the fan-out of the first term's equal sign.
    wire signed [28:0] sum_real = $signed(real_by_cosine ^ {28{product_negate[0]}})
        + $signed(imag_by_sine ^ {28{product_negate[1]}})
        + $signed({28'd0, product_negate[0]}) + $signed({28'd0, product_negate[1]});
    wire signed [28:0] sum_imag = $signed(real_by_sine ^ {28{product_negate[2]}})
        + $signed(imag_by_cosine ^ {28{~product_keep}})
        + $signed({28'd0, product_negate[2]}) + $signed({28'd0, ~product_keep});

    assign product_real = {sum_real, 2'b00};
    assign product_imag = {sum_imag, 2'b00};

endmodule
