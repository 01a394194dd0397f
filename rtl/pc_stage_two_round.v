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

    // Saturate to 18 bits from the quotient alone, so the increment runs in parallel.
    // Rounding up the largest value in range would wrap, so it keeps that value.
    wire too_high = ~quotient[21] & (|quotient[20:17]);
    wire too_low = quotient[21] & ~(&quotient[20:17]);
    wire at_top = quotient[17:0] == 18'h1FFFF;
    wire [17:0] incremented = quotient[17:0] + {17'd0, round_up & ~at_top};
    assign result = too_high ? 18'h1FFFF : too_low ? 18'h20000 : incremented;

endmodule
