// Doppler output unit

module pc_output_unit (
    input  wire         clk,
    input  wire         run,
    input  wire         scan_en,
    input  wire         beat_active,
    input  wire         sum_valid,
    input  wire [1:0]   beat_index,
    input  wire [1:0]   scale,
    input  wire [247:0] group_values,
    output wire [35:0]  channel
);

    // Gate each stage on its own activity
    wire sum_clk;
    wire round_clk;

    pc_clock_gate u_sum_gate (
        .clk(clk),
        .enable(run & beat_active),
        .scan_en(scan_en),
        .gated_clk(sum_clk)
    );

    pc_clock_gate u_round_gate (
        .clk(clk),
        .enable(run & sum_valid),
        .scan_en(scan_en),
        .gated_clk(round_clk)
    );

    // Unpack the column of the bank
    wire signed [30:0] group0_real = group_values[30:0];
    wire signed [30:0] group0_imag = group_values[61:31];
    wire signed [30:0] group1_real = group_values[92:62];
    wire signed [30:0] group1_imag = group_values[123:93];
    wire signed [30:0] group2_real = group_values[154:124];
    wire signed [30:0] group2_imag = group_values[185:155];
    wire signed [30:0] group3_real = group_values[216:186];
    wire signed [30:0] group3_imag = group_values[247:217];

    // Combine groups 0 and 2, then 1 and 3, with the sign that odd beats need
    wire signed [31:0] even_real = beat_index[0] ? group0_real - group2_real : group0_real + group2_real;
    wire signed [31:0] even_imag = beat_index[0] ? group0_imag - group2_imag : group0_imag + group2_imag;
    wire signed [31:0] odd_real = beat_index[0] ? group1_real - group3_real : group1_real + group3_real;
    wire signed [31:0] odd_imag = beat_index[0] ? group1_imag - group3_imag : group1_imag + group3_imag;

    // Rotate the odd pair by (-j) to the power of the beat and add
    wire signed [31:0] odd_pick_real = beat_index[0] ? odd_imag : odd_real;
    wire signed [31:0] odd_pick_imag = beat_index[0] ? odd_real : odd_imag;
    wire negate_real = beat_index[1];
    wire negate_imag = beat_index[1] ^ beat_index[0];
    wire signed [32:0] channel_sum_real = negate_real ? even_real - odd_pick_real : even_real + odd_pick_real;
    wire signed [32:0] channel_sum_imag = negate_imag ? even_imag - odd_pick_imag : even_imag + odd_pick_imag;

    reg signed [32:0] sum_real;
    reg signed [32:0] sum_imag;

    always @(posedge sum_clk) begin
        sum_real <= channel_sum_real;
        sum_imag <= channel_sum_imag;
    end

    // Scale, round and saturate
    wire [17:0] rounded_real;
    wire [17:0] rounded_imag;

    pc_stage_two_round u_round_real (
        .value(sum_real),
        .scale(scale),
        .result(rounded_real)
    );

    pc_stage_two_round u_round_imag (
        .value(sum_imag),
        .scale(scale),
        .result(rounded_imag)
    );

    reg [17:0] channel_real;
    reg [17:0] channel_imag;

    always @(posedge round_clk) begin
        channel_real <= rounded_real;
        channel_imag <= rounded_imag;
    end

    assign channel = {channel_imag, channel_real};

endmodule
