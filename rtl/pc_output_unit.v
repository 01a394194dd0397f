// Doppler output unit

module pc_output_unit (
    input  wire         clk,
    input  wire         run,
    input  wire         scan_en,
    input  wire         beat_load,
    input  wire [1:0]   next_beat_index,
    input  wire         sum_valid,
    input  wire [1:0]   scale,
    input  wire [247:0] group_values,
    output wire [35:0]  channel
);

    // Gate each stage on its own activity
    wire sum_clk;
    wire round_clk;

    pc_clock_gate u_sum_gate (
        .clk(clk),
        .enable(run & beat_load),
        .scan_en(scan_en),
        .gated_clk(sum_clk)
    );

    pc_clock_gate u_round_gate (
        .clk(clk),
        .enable(run & sum_valid),
        .scan_en(scan_en),
        .gated_clk(round_clk)
    );

    // Decode the next beat into this unit's own selects.
    // The real and imaginary selects sit behind gates of their own and the second swap is held inverted,
    // so synthesis keeps every copy apart and no select drives more than two 31-bit operands.
    wire real_select_clk;
    wire imag_select_clk;

    pc_clock_gate u_real_select_gate (
        .clk(clk),
        .enable(run & beat_load),
        .scan_en(scan_en),
        .gated_clk(real_select_clk)
    );

    pc_clock_gate u_imag_select_gate (
        .clk(clk),
        .enable(run & beat_load),
        .scan_en(scan_en),
        .gated_clk(imag_select_clk)
    );

    reg swap_real;
    reg swap_imag;
    reg straight_real;
    reg straight_imag;
    reg [2:0] negate_real;
    reg [2:0] negate_imag;

    always @(posedge real_select_clk) begin
        swap_real <= next_beat_index[0];
        straight_real <= ~next_beat_index[0];
        negate_real <= {^next_beat_index, next_beat_index[0], next_beat_index[1]};
    end

    always @(posedge imag_select_clk) begin
        swap_imag <= next_beat_index[0];
        straight_imag <= ~next_beat_index[0];
        negate_imag <= {next_beat_index[1], next_beat_index[0], ^next_beat_index};
    end

    // Unpack the column of the bank
    wire signed [30:0] group0_real = group_values[30:0];
    wire signed [30:0] group0_imag = group_values[61:31];
    wire signed [30:0] group1_real = group_values[92:62];
    wire signed [30:0] group1_imag = group_values[123:93];
    wire signed [30:0] group2_real = group_values[154:124];
    wire signed [30:0] group2_imag = group_values[185:155];
    wire signed [30:0] group3_real = group_values[216:186];
    wire signed [30:0] group3_imag = group_values[247:217];

    // Turn groups 1 to 3 by (-j) to the power of j times the beat
    wire [30:0] term1_real = (swap_real ? group1_imag : group1_real) ^ {31{negate_real[0]}};
    wire [30:0] term2_real = group2_real ^ {31{negate_real[1]}};
    wire [30:0] term3_real = (straight_real ? group3_real : group3_imag) ^ {31{negate_real[2]}};
    wire [30:0] term1_imag = (swap_imag ? group1_real : group1_imag) ^ {31{negate_imag[0]}};
    wire [30:0] term2_imag = group2_imag ^ {31{negate_imag[1]}};
    wire [30:0] term3_imag = (straight_imag ? group3_imag : group3_real) ^ {31{negate_imag[2]}};

    // Sum the four groups in one carry-save tree; the carries complete the negations
    wire signed [32:0] channel_sum_real = group0_real + $signed(term1_real) + $signed(term2_real)
        + $signed(term3_real) + $signed({1'b0, negate_real[0]}) + $signed({1'b0, negate_real[1]})
        + $signed({1'b0, negate_real[2]});
    wire signed [32:0] channel_sum_imag = group0_imag + $signed(term1_imag) + $signed(term2_imag)
        + $signed(term3_imag) + $signed({1'b0, negate_imag[0]}) + $signed({1'b0, negate_imag[1]})
        + $signed({1'b0, negate_imag[2]});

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
