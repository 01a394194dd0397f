// Round half to even

module pc_round_half_even #(
    parameter IN_WIDTH = 29,
    parameter SHIFT = 11
) (
    input  wire [IN_WIDTH-1:0]     value,
    output wire [IN_WIDTH-SHIFT:0] rounded
);

    // Split into the kept part and the dropped fraction
    wire signed [IN_WIDTH-SHIFT-1:0] kept = value[IN_WIDTH-1:SHIFT];
    wire [SHIFT-1:0] fraction = value[SHIFT-1:0];
    wire [SHIFT-1:0] half = {1'b1, {(SHIFT-1){1'b0}}};

    // Round up above one half, and at one half when the kept part is odd
    wire above_half = fraction > half;
    wire at_half = fraction == half;
    wire round_up = above_half | (at_half & kept[0]);

    // Widen by one bit so the largest value cannot wrap
    wire signed [IN_WIDTH-SHIFT:0] kept_wide = kept;
    assign rounded = kept_wide + {{(IN_WIDTH-SHIFT){1'b0}}, round_up};

endmodule
