// Stage one, first radix-4 pass

module pc_stage_one (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         run,
    input  wire         scan_en,
    input  wire         taps_valid,
    input  wire [1:0]   taps_group,
    input  wire [95:0]  taps,
    input  wire [7:0]   taps_count,
    input  wire [7:0]   taps_history,
    input  wire         taps_last,
    output reg  [511:0] operand_data,
    output wire         operand_load,
    output wire [7:0]   operand_count,
    output wire [7:0]   operand_history,
    output wire         operand_last,
    output wire         busy
);

    // Pipeline tags
    reg butterfly_valid;
    reg multiply_valid;
    reg round_valid;

    // Clock gates, one for each stage
    wire clk_butterfly;
    wire clk_multiply;
    wire clk_round;
    wire clk_operand;

    pc_clock_gate u_gate_butterfly (
        .clk(clk),
        .enable(run & (taps_valid | butterfly_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_butterfly)
    );

    pc_clock_gate u_gate_multiply (
        .clk(clk),
        .enable(run & (butterfly_valid | multiply_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_multiply)
    );

    pc_clock_gate u_gate_round (
        .clk(clk),
        .enable(run & (multiply_valid | round_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_round)
    );

    // Split the taps into signed parts
    wire signed [14:0] tap_i [0:3];
    wire signed [14:0] tap_q [0:3];

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_tap
            assign tap_i[q] = {{3{taps[24*q+11]}}, taps[24*q+11:24*q]};
            assign tap_q[q] = {{3{taps[24*q+23]}}, taps[24*q+23:24*q+12]};
        end
    endgenerate

    // Butterfly over the four taps of the group
    wire signed [14:0] sum_i [0:3];
    wire signed [14:0] sum_q [0:3];

    assign sum_i[0] = tap_i[0] + tap_i[1] + tap_i[2] + tap_i[3];
    assign sum_q[0] = tap_q[0] + tap_q[1] + tap_q[2] + tap_q[3];
    assign sum_i[1] = tap_i[0] + tap_q[1] - tap_i[2] - tap_q[3];
    assign sum_q[1] = tap_q[0] - tap_i[1] - tap_q[2] + tap_i[3];
    assign sum_i[2] = tap_i[0] - tap_i[1] + tap_i[2] - tap_i[3];
    assign sum_q[2] = tap_q[0] - tap_q[1] + tap_q[2] - tap_q[3];
    assign sum_i[3] = tap_i[0] - tap_q[1] - tap_i[2] + tap_q[3];
    assign sum_q[3] = tap_q[0] + tap_i[1] - tap_q[2] - tap_i[3];

    // Register the butterfly outputs
    reg [14:0] butterfly_i [0:3];
    reg [14:0] butterfly_q [0:3];
    reg [1:0] butterfly_group;
    reg [7:0] butterfly_count;
    reg [7:0] butterfly_history;
    reg butterfly_last;
    integer p;

    always @(posedge clk_butterfly) begin
        for (p = 0; p < 4; p = p + 1) begin
            butterfly_i[p] <= sum_i[p];
            butterfly_q[p] <= sum_q[p];
        end
    end

    always @(posedge clk_butterfly or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            butterfly_valid <= 1'b0;
            butterfly_group <= 2'd0;
            butterfly_count <= 8'd0;
            butterfly_history <= 8'd0;
            butterfly_last <= 1'b0;
        end else begin
            butterfly_valid <= taps_valid;
            butterfly_group <= taps_group;
            butterfly_count <= taps_count;
            butterfly_history <= taps_history;
            butterfly_last <= taps_last;
        end
    end

    // Twiddle multipliers for outputs 1 to 3, exponent group * output
    wire [26:0] product_i [1:3];
    wire [26:0] product_q [1:3];

    genvar output_index;
    generate
        for (output_index = 1; output_index < 4; output_index = output_index + 1) begin : g_twiddle
            wire [3:0] exponent = butterfly_group * output_index;

            pc_twiddle_multiplier #(
                .OPERAND_WIDTH(15)
            ) u_multiplier (
                .clk_first(clk_multiply),
                .clk_second(clk_round),
                .operand_i(butterfly_i[output_index]),
                .operand_q(butterfly_q[output_index]),
                .exponent(exponent),
                .product_i(product_i[output_index]),
                .product_q(product_q[output_index])
            );
        end
    endgenerate

    // Carry output 0 and the tags alongside the multipliers
    reg [14:0] multiply_zero_i;
    reg [14:0] multiply_zero_q;
    reg [1:0] multiply_group;
    reg [7:0] multiply_count;
    reg [7:0] multiply_history;
    reg multiply_last;

    always @(posedge clk_multiply) begin
        multiply_zero_i <= butterfly_i[0];
        multiply_zero_q <= butterfly_q[0];
    end

    always @(posedge clk_multiply or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            multiply_valid <= 1'b0;
            multiply_group <= 2'd0;
            multiply_count <= 8'd0;
            multiply_history <= 8'd0;
            multiply_last <= 1'b0;
        end else begin
            multiply_valid <= butterfly_valid;
            multiply_group <= butterfly_group;
            multiply_count <= butterfly_count;
            multiply_history <= butterfly_history;
            multiply_last <= butterfly_last;
        end
    end

    reg [14:0] round_zero_i;
    reg [14:0] round_zero_q;
    reg [1:0] round_group;
    reg [7:0] round_count;
    reg [7:0] round_history;
    reg round_last;

    always @(posedge clk_round) begin
        round_zero_i <= multiply_zero_i;
        round_zero_q <= multiply_zero_q;
    end

    always @(posedge clk_round or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            round_valid <= 1'b0;
            round_group <= 2'd0;
            round_count <= 8'd0;
            round_history <= 8'd0;
            round_last <= 1'b0;
        end else begin
            round_valid <= multiply_valid;
            round_group <= multiply_group;
            round_count <= multiply_count;
            round_history <= multiply_history;
            round_last <= multiply_last;
        end
    end

    // Round the products to 16 bits; output 0 carries an exact factor of two.
    // The dropped top bits are sign copies for every legal input.
    wire [127:0] group_values;

    assign group_values[15:0] = {round_zero_i, 1'b0};
    assign group_values[31:16] = {round_zero_q, 1'b0};

    generate
        for (output_index = 1; output_index < 4; output_index = output_index + 1) begin : g_round
            wire [17:0] rounded_i;
            wire [17:0] rounded_q;

            pc_round_half_even #(
                .IN_WIDTH(27),
                .SHIFT(10)
            ) u_round_i (
                .value(product_i[output_index]),
                .rounded(rounded_i)
            );

            pc_round_half_even #(
                .IN_WIDTH(27),
                .SHIFT(10)
            ) u_round_q (
                .value(product_q[output_index]),
                .rounded(rounded_q)
            );

            assign group_values[32*output_index+15:32*output_index] = rounded_i[15:0];
            assign group_values[32*output_index+31:32*output_index+16] = rounded_q[15:0];
        end
    endgenerate

    // Collect groups 0 to 2, then load all four at once
    wire [383:0] collected;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : g_collect
            wire clk_collect;
            reg [127:0] values;

            pc_clock_gate u_gate_collect (
                .clk(clk),
                .enable(run & round_valid & (round_group == group)),
                .scan_en(scan_en),
                .gated_clk(clk_collect)
            );

            always @(posedge clk_collect) begin
                values <= group_values;
            end

            assign collected[128*group+127:128*group] = values;
        end
    endgenerate

    assign operand_load = round_valid & (round_group == 2'd3);

    pc_clock_gate u_gate_operand (
        .clk(clk),
        .enable(run & operand_load),
        .scan_en(scan_en),
        .gated_clk(clk_operand)
    );

    always @(posedge clk_operand) begin
        operand_data <= {group_values, collected};
    end

    assign operand_count = round_count;
    assign operand_history = round_history;
    assign operand_last = round_last;
    assign busy = butterfly_valid | multiply_valid | round_valid;

endmodule
