// Signed saturation

module pc_saturate #(
    parameter IN_WIDTH = 18,
    parameter OUT_WIDTH = 17
) (
    input  wire [IN_WIDTH-1:0]  value,
    output wire [OUT_WIDTH-1:0] saturated
);

    // Compare the dropped bits with the new sign bit
    wire sign = value[IN_WIDTH-1];
    wire [IN_WIDTH-OUT_WIDTH:0] top = value[IN_WIDTH-1:OUT_WIDTH-1];
    wire in_range = (top == {(IN_WIDTH-OUT_WIDTH+1){1'b0}}) | (top == {(IN_WIDTH-OUT_WIDTH+1){1'b1}});

    // Clamp to the most positive or most negative value
    wire [OUT_WIDTH-1:0] limit = {sign, {(OUT_WIDTH-1){~sign}}};
    assign saturated = in_range ? value[OUT_WIDTH-1:0] : limit;

endmodule
