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

    // Exponent of W16 for the incoming group
    wire [3:0] next_exponent = POWER * group_index;

    // Look up the non-trivial twiddles
    reg signed [11:0] next_twiddle_real;
    reg signed [11:0] next_twiddle_imag;

    always @(*) begin
        case (next_exponent)
            4'd1: next_twiddle_real = 12'sd1892;
            4'd2: next_twiddle_real = 12'sd1448;
            4'd3: next_twiddle_real = 12'sd784;
            4'd6: next_twiddle_real = -12'sd1448;
            4'd9: next_twiddle_real = -12'sd1892;
            default: next_twiddle_real = 12'sd0;
        endcase
    end

    always @(*) begin
        case (next_exponent)
            4'd1: next_twiddle_imag = -12'sd784;
            4'd2: next_twiddle_imag = -12'sd1448;
            4'd3: next_twiddle_imag = -12'sd1892;
            4'd6: next_twiddle_imag = -12'sd1448;
            4'd9: next_twiddle_imag = 12'sd784;
            default: next_twiddle_imag = 12'sd0;
        endcase
    end

    // Register the selection beside the butterfly, so that no decoding precedes the multiply
    reg signed [11:0] twiddle_real;
    reg signed [11:0] twiddle_imag;
    reg [3:0] exponent;

    always @(posedge select_clk) begin
        twiddle_real <= next_twiddle_real;
        twiddle_imag <= next_twiddle_imag;
        exponent <= next_exponent;
    end

    wire trivial = exponent[1:0] == 2'b00;

    // Rotate by a power of -j for the trivial twiddles
    wire signed [19:0] wide_real = {value_real[18], value_real};
    wire signed [19:0] wide_imag = {value_imag[18], value_imag};
    reg signed [19:0] rotated_real;
    reg signed [19:0] rotated_imag;

    always @(*) begin
        case (exponent[3:2])
            2'd0: rotated_real = wide_real;
            2'd1: rotated_real = wide_imag;
            2'd2: rotated_real = -wide_real;
            default: rotated_real = -wide_imag;
        endcase
    end

    always @(*) begin
        case (exponent[3:2])
            2'd0: rotated_imag = wide_imag;
            2'd1: rotated_imag = -wide_real;
            2'd2: rotated_imag = -wide_imag;
            default: rotated_imag = wide_real;
        endcase
    end

    // Form the four partial products
    wire signed [30:0] real_by_cos = value_real * twiddle_real;
    wire signed [30:0] imag_by_sin = value_imag * twiddle_imag;
    wire signed [30:0] real_by_sin = value_real * twiddle_imag;
    wire signed [30:0] imag_by_cos = value_imag * twiddle_real;

    // Register the products; a trivial twiddle reads as zero, so its cross terms vanish
    reg signed [30:0] direct_real;
    reg signed [30:0] cross_real;
    reg signed [30:0] direct_imag;
    reg signed [30:0] cross_imag;

    always @(posedge product_clk) begin
        direct_real <= trivial ? {rotated_real, 11'b0} : real_by_cos;
        cross_real <= imag_by_sin;
        direct_imag <= trivial ? {rotated_imag, 11'b0} : real_by_sin;
        cross_imag <= imag_by_cos;
    end

    // Sum the products at full precision
    assign product_real = direct_real - cross_real;
    assign product_imag = direct_imag + cross_imag;

endmodule
