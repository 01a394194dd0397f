// Clock gate cell models

// Yosys builds the other cell models from the kit's Liberty, which has no function for the
// integrated clock gates. These follow the cells' datasheet: a latch open while CLK is low,
// and GCLK = CLK and the latched enable.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
