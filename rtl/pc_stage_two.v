// Stage two and Doppler output

module pc_stage_two (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         run,
    input  wire         scan_en,
    input  wire [1:0]   scale,
    input  wire         group_valid,
    input  wire [1:0]   group_index,
    input  wire [135:0] group_data,
    input  wire         group_last,
    output wire         beat_valid,
    output wire [143:0] beat_data,
    output wire         beat_last,
    output wire         back_busy
);

    // Beat 0 leaves eight running cycles after group 0 arrives, eleven with two lanes.
    // Every register below advances only while run is high.

    reg        butterfly_valid;
    reg [1:0]  butterfly_index;
    reg        butterfly_last;
    reg        product_valid;
    reg [1:0]  product_index;
    reg        product_last;
    reg        collecting;
    reg        bank_last;
    reg        beat_active;
    reg [1:0]  beat_index;
    reg        sum_valid;
    reg        sum_last;
    reg        output_valid;
    reg        output_last;

    wire bank_load = product_valid & (product_index == 2'd3);
    wire final_beat = beat_index == 2'd3;
    wire beat_load = bank_load | beat_active;
    wire [1:0] next_beat_index = bank_load ? 2'd0 : beat_index + {1'b0, beat_active};

    // Gate the tags and each data stage
    wire control_clk;
    wire butterfly_clk;
    wire product_clk;
    wire bank_clk;

    pc_clock_gate u_control_gate (
        .clk(clk),
        .enable(run),
        .scan_en(scan_en),
        .gated_clk(control_clk)
    );

    pc_clock_gate u_butterfly_gate (
        .clk(clk),
        .enable(run & group_valid),
        .scan_en(scan_en),
        .gated_clk(butterfly_clk)
    );

    pc_clock_gate u_product_gate (
        .clk(clk),
        .enable(run & butterfly_valid),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    pc_clock_gate u_bank_gate (
        .clk(clk),
        .enable(run & bank_load),
        .scan_en(scan_en),
        .gated_clk(bank_clk)
    );

    // Track the slot through the stages
    always @(posedge control_clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            butterfly_valid <= 1'b0;
            butterfly_index <= 2'd0;
            butterfly_last <= 1'b0;
            product_valid <= 1'b0;
            product_index <= 2'd0;
            product_last <= 1'b0;
            collecting <= 1'b0;
            bank_last <= 1'b0;
            beat_active <= 1'b0;
            beat_index <= 2'd0;
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            output_valid <= 1'b0;
            output_last <= 1'b0;
        end else begin
            butterfly_valid <= group_valid;
            butterfly_index <= group_index;
            butterfly_last <= group_last;
            product_valid <= butterfly_valid;
            product_index <= butterfly_index;
            product_last <= butterfly_last;
            collecting <= product_valid ? ~bank_load : collecting;
            bank_last <= bank_load ? product_last : bank_last;
            beat_active <= bank_load | (beat_active & ~final_beat);
            beat_index <= next_beat_index;
            sum_valid <= beat_active;
            sum_last <= beat_active & final_beat & bank_last;
            output_valid <= sum_valid;
            output_last <= sum_last;
        end
    end

    // Unpack the four branches of the group
    wire signed [16:0] branch0_real = group_data[16:0];
    wire signed [16:0] branch0_imag = group_data[33:17];
    wire signed [16:0] branch1_real = group_data[50:34];
    wire signed [16:0] branch1_imag = group_data[67:51];
    wire signed [16:0] branch2_real = group_data[84:68];
    wire signed [16:0] branch2_imag = group_data[101:85];
    wire signed [16:0] branch3_real = group_data[118:102];
    wire signed [16:0] branch3_imag = group_data[135:119];

    // Add and subtract branch pairs 0, 2 and 1, 3
    wire signed [17:0] even_sum_real = branch0_real + branch2_real;
    wire signed [17:0] even_sum_imag = branch0_imag + branch2_imag;
    wire signed [17:0] even_difference_real = branch0_real - branch2_real;
    wire signed [17:0] even_difference_imag = branch0_imag - branch2_imag;
    wire signed [17:0] odd_sum_real = branch1_real + branch3_real;
    wire signed [17:0] odd_sum_imag = branch1_imag + branch3_imag;
    wire signed [17:0] odd_difference_real = branch1_real - branch3_real;
    wire signed [17:0] odd_difference_imag = branch1_imag - branch3_imag;

    // Finish the radix-4 butterfly; odd differences turn by -j and +j
    reg signed [18:0] first_pass_real_0;
    reg signed [18:0] first_pass_imag_0;
    reg signed [18:0] first_pass_real_1;
    reg signed [18:0] first_pass_imag_1;
    reg signed [18:0] first_pass_real_2;
    reg signed [18:0] first_pass_imag_2;
    reg signed [18:0] first_pass_real_3;
    reg signed [18:0] first_pass_imag_3;

    always @(posedge butterfly_clk) begin
        first_pass_real_0 <= even_sum_real + odd_sum_real;
        first_pass_imag_0 <= even_sum_imag + odd_sum_imag;
        first_pass_real_1 <= even_difference_real + odd_difference_imag;
        first_pass_imag_1 <= even_difference_imag - odd_difference_real;
        first_pass_real_2 <= even_sum_real - odd_sum_real;
        first_pass_imag_2 <= even_sum_imag - odd_sum_imag;
        first_pass_real_3 <= even_difference_real - odd_difference_imag;
        first_pass_imag_3 <= even_difference_imag + odd_difference_real;
    end

    // Apply W16 to the power j * p; output 0 only waits beside the multipliers
    reg signed [18:0] first_pass_delayed_real;
    reg signed [18:0] first_pass_delayed_imag;

    always @(posedge product_clk) begin
        first_pass_delayed_real <= first_pass_real_0;
        first_pass_delayed_imag <= first_pass_imag_0;
    end

    wire signed [30:0] twiddled_real_1;
    wire signed [30:0] twiddled_imag_1;
    wire signed [30:0] twiddled_real_2;
    wire signed [30:0] twiddled_imag_2;
    wire signed [30:0] twiddled_real_3;
    wire signed [30:0] twiddled_imag_3;

    pc_stage_two_twiddle_multiplier #(
        .POWER(1)
    ) u_multiplier_1 (
        .select_clk(butterfly_clk),
        .product_clk(product_clk),
        .group_index(group_index),
        .value_real(first_pass_real_1),
        .value_imag(first_pass_imag_1),
        .product_real(twiddled_real_1),
        .product_imag(twiddled_imag_1)
    );

    pc_stage_two_twiddle_multiplier #(
        .POWER(2)
    ) u_multiplier_2 (
        .select_clk(butterfly_clk),
        .product_clk(product_clk),
        .group_index(group_index),
        .value_real(first_pass_real_2),
        .value_imag(first_pass_imag_2),
        .product_real(twiddled_real_2),
        .product_imag(twiddled_imag_2)
    );

    pc_stage_two_twiddle_multiplier #(
        .POWER(3)
    ) u_multiplier_3 (
        .select_clk(butterfly_clk),
        .product_clk(product_clk),
        .group_index(group_index),
        .value_real(first_pass_real_3),
        .value_imag(first_pass_imag_3),
        .product_real(twiddled_real_3),
        .product_imag(twiddled_imag_3)
    );

    wire [92:0] twiddled_real = {twiddled_real_3, twiddled_real_2, twiddled_real_1};
    wire [92:0] twiddled_imag = {twiddled_imag_3, twiddled_imag_2, twiddled_imag_1};

    // Collect groups 0 to 2, then load the bank as group 3 lands.
    // A value whose twiddle is trivial has eleven zero fraction bits, which are not stored.
    wire [2:0] collect_clk;
    wire [991:0] bank_values;

    genvar group;
    genvar power;

    generate
        for (group = 0; group < 3; group = group + 1) begin : g_collect_gate
            pc_clock_gate u_collect_gate (
                .clk(clk),
                .enable(run & product_valid & (product_index == group)),
                .scan_en(scan_en),
                .gated_clk(collect_clk[group])
            );
        end

        for (group = 0; group < 4; group = group + 1) begin : g_group
            for (power = 0; power < 4; power = power + 1) begin : g_power
                localparam COARSE = (group * power) % 4 == 0;
                localparam LOW = COARSE ? 11 : 0;

                wire [30:LOW] incoming_real;
                wire [30:LOW] incoming_imag;
                wire [30:LOW] bank_input_real;
                wire [30:LOW] bank_input_imag;
                reg [30:LOW] bank_real;
                reg [30:LOW] bank_imag;

                // Take output 0 at the 2^11 scale without its zero bits
                if (power == 0) begin : g_unrotated
                    assign incoming_real = {first_pass_delayed_real[18], first_pass_delayed_real};
                    assign incoming_imag = {first_pass_delayed_imag[18], first_pass_delayed_imag};
                end else begin : g_rotated
                    assign incoming_real = twiddled_real[31 * power - 1 : 31 * power - 31 + LOW];
                    assign incoming_imag = twiddled_imag[31 * power - 1 : 31 * power - 31 + LOW];
                end

                if (group < 3) begin : g_collect
                    reg [30:LOW] collected_real;
                    reg [30:LOW] collected_imag;

                    always @(posedge collect_clk[group]) begin
                        collected_real <= incoming_real;
                        collected_imag <= incoming_imag;
                    end

                    assign bank_input_real = collected_real;
                    assign bank_input_imag = collected_imag;
                end else begin : g_direct
                    assign bank_input_real = incoming_real;
                    assign bank_input_imag = incoming_imag;
                end

                always @(posedge bank_clk) begin
                    bank_real <= bank_input_real;
                    bank_imag <= bank_input_imag;
                end

                // Restore the dropped zero bits for the output units
                if (COARSE) begin : g_coarse
                    assign bank_values[62 * (4 * group + power) +: 62] = {bank_imag, 11'b0, bank_real, 11'b0};
                end else begin : g_fine
                    assign bank_values[62 * (4 * group + power) +: 62] = {bank_imag, bank_real};
                end
            end
        end
    endgenerate

    // Form beat b, channels 4b to 4b + 3, one channel per unit
    genvar unit;

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
            wire [247:0] column = {
                bank_values[62 * (12 + unit) +: 62],
                bank_values[62 * (8 + unit) +: 62],
                bank_values[62 * (4 + unit) +: 62],
                bank_values[62 * unit +: 62]
            };

            pc_output_unit u_output_unit (
                .clk(clk),
                .run(run),
                .scan_en(scan_en),
                .beat_load(beat_load),
                .next_beat_index(next_beat_index),
                .sum_valid(sum_valid),
                .scale(scale),
                .group_values(column),
                .channel(beat_data[36 * unit +: 36])
            );
        end
    endgenerate

    assign beat_valid = output_valid;
    assign beat_last = output_last;
    assign back_busy = butterfly_valid | product_valid | collecting | beat_active | sum_valid | output_valid;

endmodule
