// Output scaling and rounding

module pc_stage_two_round (
    input  wire signed [32:0] value,
    input  wire        [1:0]  scale,
    output wire signed [17:0] result
);

    // Scale by the configured power of two
    wire [35:0] scaled = {{3{value[32]}}, value} << scale;

    // Round half to even, dropping 14 bits
    wire [21:0] quotient = scaled[35:14];
    wire round_up = scaled[13] & ((|scaled[12:0]) | scaled[14]);
    wire [22:0] rounded = {quotient[21], quotient} + {22'd0, round_up};

    // Saturate to 18 bits
    wire too_high = ~rounded[22] & (|rounded[21:17]);
    wire too_low = rounded[22] & ~(&rounded[21:17]);
    assign result = too_high ? 18'h1FFFF : too_low ? 18'h20000 : rounded[17:0];

endmodule
