// Bin lane

module pc_bin_lane #(
    parameter LANES = 4,
    parameter LANE = 0
) (
    input  wire                    clk,
    input  wire                    rst_n_sync,
    input  wire                    run,
    input  wire                    scan_en,
    input  wire                    code_type,
    input  wire [24*(16/LANES)-1:0] ramp_entries,
    input  wire [511:0]            operand_data,
    input  wire                    operand_load,
    input  wire [7:0]              operand_count,
    input  wire [7:0]              operand_history,
    input  wire                    operand_last,
    output reg                     lane_valid,
    output reg  [2:0]              lane_index,
    output reg  [33:0]             lane_data,
    output reg                     lane_last,
    output wire                    busy
);

    localparam SLOT = 16 / LANES;
    localparam SLOT_BITS = (LANES == 4) ? 2 : 3;
    localparam FIRST_BRANCH = SLOT * LANE;

    // Pipeline tags
    reg issue_active;
    reg [SLOT_BITS-1:0] issue_next;
    reg sum_valid;
    reg select_valid;
    reg ramp_valid;
    reg write_valid;
    reg partial_valid;
    reg product_valid;

    // Clock gates, one for each stage
    wire clk_control;
    wire clk_slot;
    wire clk_sum;
    wire clk_pins;
    wire clk_select;
    wire clk_ramp;
    wire clk_partial;
    wire clk_product;
    wire clk_output;
    wire issue_valid = operand_load | issue_active;
    reg issue_read;

    pc_clock_gate u_gate_control (
        .clk(clk),
        .enable(run),
        .scan_en(scan_en),
        .gated_clk(clk_control)
    );

    pc_clock_gate u_gate_slot (
        .clk(clk),
        .enable(run & operand_load),
        .scan_en(scan_en),
        .gated_clk(clk_slot)
    );

    pc_clock_gate u_gate_sum (
        .clk(clk),
        .enable(run & (issue_valid | sum_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_sum)
    );

    pc_clock_gate u_gate_pins (
        .clk(clk),
        .enable(run & issue_read),
        .scan_en(scan_en),
        .gated_clk(clk_pins)
    );

    pc_clock_gate u_gate_select (
        .clk(clk),
        .enable(run & (sum_valid | select_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_select)
    );

    pc_clock_gate u_gate_ramp (
        .clk(clk),
        .enable(run & (select_valid | ramp_valid | write_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_ramp)
    );

    pc_clock_gate u_gate_partial (
        .clk(clk),
        .enable(run & (ramp_valid | partial_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_partial)
    );

    pc_clock_gate u_gate_product (
        .clk(clk),
        .enable(run & (partial_valid | product_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_product)
    );

    pc_clock_gate u_gate_output (
        .clk(clk),
        .enable(run & (product_valid | lane_valid)),
        .scan_en(scan_en),
        .gated_clk(clk_output)
    );

    // Hold the slot's tags for the rest of its cycles
    reg [7:0] held_count;
    reg [7:0] held_history;
    reg held_last;

    always @(posedge clk_slot or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            held_count <= 8'd0;
            held_history <= 8'd0;
            held_last <= 1'b0;
        end else begin
            held_count <= operand_count;
            held_history <= operand_history;
            held_last <= operand_last;
        end
    end

    wire [7:0] current_count = operand_load ? operand_count : held_count;
    wire [7:0] current_history = operand_load ? operand_history : held_history;
    wire current_last = operand_load ? operand_last : held_last;

    // Step through the lane's branches; two lanes interleave k and k + 4
    wire [SLOT_BITS-1:0] issue_index = operand_load ? {SLOT_BITS{1'b0}} : issue_next;
    wire [SLOT_BITS-1:0] issue_offset;

    generate
        if (LANES == 4) begin : g_order_four
            assign issue_offset = issue_index;
        end else begin : g_order_two
            assign issue_offset = {issue_index[0], issue_index[2:1]};
        end
    endgenerate

    wire [3:0] issue_branch = FIRST_BRANCH + issue_offset;
    wire issue_delayed = issue_branch != 4'd0;

    always @(posedge clk_control or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            issue_active <= 1'b0;
            issue_next <= {SLOT_BITS{1'b0}};
        end else begin
            issue_active <= issue_valid & (issue_index != SLOT - 1);
            issue_next <= issue_index + 1'b1;
        end
    end

    // Read the delayed bin two cycles ahead of its use
    wire [3:0] read_row = current_count[3:0] - issue_branch;
    wire [7:0] read_address = {{(4-SLOT_BITS){1'b0}}, issue_offset, read_row};
    wire read_enable = issue_valid & issue_delayed & run;

    // Write the rounded bin of every delayed branch
    reg [7:0] write_address;
    reg [31:0] write_data;
    wire write_enable = write_valid & run;
    wire [31:0] read_data;

    pc_sram_2p u_corner_turn (
        .clk(clk),
        .scan_en(scan_en),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data)
    );

    // Choose the stage-one bin for this branch and code a cycle ahead of the sum
    wire [3:0] issue_bin = code_type ? issue_branch + 4'd9 : issue_branch + 4'd1;

    // Sum stage tags
    reg [SLOT_BITS-1:0] sum_offset;
    reg [3:0] sum_branch;
    reg [3:0] sum_row;
    reg [7:0] sum_history;
    reg sum_last;

    always @(posedge clk_control or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            issue_read <= 1'b0;
        end else begin
            issue_read <= issue_valid & issue_delayed;
        end
    end

    always @(posedge clk_sum or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            sum_valid <= 1'b0;
            sum_offset <= {SLOT_BITS{1'b0}};
            sum_branch <= 4'd0;
            sum_row <= 4'd0;
            sum_history <= 8'd0;
            sum_last <= 1'b0;
        end else begin
            sum_valid <= issue_valid;
            sum_offset <= issue_offset;
            sum_branch <= issue_branch;
            sum_row <= current_count[3:0];
            sum_history <= current_history;
            sum_last <= current_last;
        end
    end

    // Second pass: rotate column c by (-j)^(c * row) and add.
    // Negation is done by inversion, with the carries added once at the end.
    // Each column decodes its own selects a cycle early and holds them behind a gate of its own, so
    // synthesis keeps the copies apart and the bin select does not fan out to all four columns.
    wire [18:0] term_i [0:3];
    wire [18:0] term_q [0:3];
    wire [2:0] invert_count_i;
    wire [2:0] invert_count_q;
    wire [3:0] invert_i;
    wire [3:0] invert_q;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            wire column_clk;

            pc_clock_gate u_gate_column (
                .clk(clk),
                .enable(run & (issue_valid | sum_valid)),
                .scan_en(scan_en),
                .gated_clk(column_clk)
            );

            // Decode the rotation of this column
            wire [1:0] next_rotation = column * issue_bin[3:2];

            reg [1:0] bin_column;
            reg swap;
            reg column_invert_i;
            reg column_invert_q;

            always @(posedge column_clk or negedge rst_n_sync) begin
                if (!rst_n_sync) begin
                    bin_column <= 2'd0;
                    swap <= 1'b0;
                    column_invert_i <= 1'b0;
                    column_invert_q <= 1'b0;
                end else begin
                    bin_column <= issue_bin[1:0];
                    swap <= next_rotation[0];
                    column_invert_i <= next_rotation[1];
                    column_invert_q <= ^next_rotation;
                end
            end

            wire [4:0] value_index = 4 * column + bin_column;
            wire [31:0] value = operand_data[32*value_index+:32];
            wire [18:0] value_i = {{3{value[15]}}, value[15:0]};
            wire [18:0] value_q = {{3{value[31]}}, value[31:16]};
            wire [18:0] chosen_i = swap ? value_q : value_i;
            wire [18:0] chosen_q = swap ? value_i : value_q;

            assign invert_i[column] = column_invert_i;
            assign invert_q[column] = column_invert_q;
            assign term_i[column] = chosen_i ^ {19{invert_i[column]}};
            assign term_q[column] = chosen_q ^ {19{invert_q[column]}};
        end
    endgenerate

    assign invert_count_i = invert_i[0] + invert_i[1] + invert_i[2] + invert_i[3];
    assign invert_count_q = invert_q[0] + invert_q[1] + invert_q[2] + invert_q[3];

    wire [18:0] bin_sum_i = term_i[0] + term_i[1] + term_i[2] + term_i[3] + invert_count_i;
    wire [18:0] bin_sum_q = term_q[0] + term_q[1] + term_q[2] + term_q[3] + invert_count_q;

    // Select stage tags and data
    reg [18:0] sum_i;
    reg [18:0] sum_q;
    reg [SLOT_BITS-1:0] select_offset;
    reg [3:0] select_branch;
    reg [3:0] select_row;
    reg [7:0] select_history;
    reg select_last;

    always @(posedge clk_select) begin
        sum_i <= bin_sum_i;
        sum_q <= bin_sum_q;
    end

    always @(posedge clk_select or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            select_valid <= 1'b0;
            select_offset <= {SLOT_BITS{1'b0}};
            select_branch <= 4'd0;
            select_row <= 4'd0;
            select_history <= 8'd0;
            select_last <= 1'b0;
        end else begin
            select_valid <= sum_valid;
            select_offset <= sum_offset;
            select_branch <= sum_branch;
            select_row <= sum_row;
            select_history <= sum_history;
            select_last <= sum_last;
        end
    end

    // Capture the delayed bin at the pins
    reg [31:0] pin_data;

    always @(posedge clk_pins) begin
        pin_data <= read_data;
    end

    // Round the bin to 16 bits
    wire [18:0] half_i;
    wire [18:0] half_q;
    wire [15:0] live_i;
    wire [15:0] live_q;

    pc_round_half_even #(
        .IN_WIDTH(19),
        .SHIFT(1)
    ) u_round_i (
        .value(sum_i),
        .rounded(half_i)
    );

    pc_round_half_even #(
        .IN_WIDTH(19),
        .SHIFT(1)
    ) u_round_q (
        .value(sum_q),
        .rounded(half_q)
    );

    pc_saturate #(
        .IN_WIDTH(19),
        .OUT_WIDTH(16)
    ) u_saturate_i (
        .value(half_i),
        .saturated(live_i)
    );

    pc_saturate #(
        .IN_WIDTH(19),
        .OUT_WIDTH(16)
    ) u_saturate_q (
        .value(half_q),
        .saturated(live_q)
    );

    // Branch 0 takes the live bin; the others take the stored one,
    // zeroed when the history is shorter than the delay
    wire [31:0] live_bin = {live_q, live_i};
    wire [31:0] chosen_bin = (select_branch == 4'd0) ? live_bin : pin_data;
    wire [7:0] select_delay = {4'd0, select_branch};
    wire keep = select_delay <= select_history;
    wire [31:0] delayed_bin = chosen_bin & {32{keep}};

    // Register the delayed bin, its ramp entry and the write
    reg [31:0] ramp_operand;
    reg [23:0] ramp_coefficient;
    reg [SLOT_BITS-1:0] ramp_offset;
    reg ramp_last;

    always @(posedge clk_ramp) begin
        ramp_operand <= delayed_bin;
        ramp_coefficient <= ramp_entries[24*select_offset+:24];
        write_data <= live_bin;
        write_address <= {{(4-SLOT_BITS){1'b0}}, select_offset, select_row};
    end

    always @(posedge clk_ramp or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            ramp_valid <= 1'b0;
            write_valid <= 1'b0;
            ramp_offset <= {SLOT_BITS{1'b0}};
            ramp_last <= 1'b0;
        end else begin
            ramp_valid <= select_valid;
            write_valid <= select_valid & (select_branch != 4'd0);
            ramp_offset <= select_offset;
            ramp_last <= select_last;
        end
    end

    // Ramp multiply over two stages
    wire [28:0] ramp_i;
    wire [28:0] ramp_q;

    pc_complex_multiplier #(
        .OPERAND_WIDTH(16),
        .COEFFICIENT_WIDTH(12)
    ) u_ramp (
        .clk_first(clk_partial),
        .clk_second(clk_product),
        .operand_i(ramp_operand[15:0]),
        .operand_q(ramp_operand[31:16]),
        .coefficient_i(ramp_coefficient[11:0]),
        .coefficient_q(ramp_coefficient[23:12]),
        .product_i(ramp_i),
        .product_q(ramp_q)
    );

    reg [SLOT_BITS-1:0] partial_offset;
    reg partial_last;
    reg [SLOT_BITS-1:0] product_offset;
    reg product_last;

    always @(posedge clk_partial or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            partial_valid <= 1'b0;
            partial_offset <= {SLOT_BITS{1'b0}};
            partial_last <= 1'b0;
        end else begin
            partial_valid <= ramp_valid;
            partial_offset <= ramp_offset;
            partial_last <= ramp_last;
        end
    end

    always @(posedge clk_product or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            product_valid <= 1'b0;
            product_offset <= {SLOT_BITS{1'b0}};
            product_last <= 1'b0;
        end else begin
            product_valid <= partial_valid;
            product_offset <= partial_offset;
            product_last <= partial_last;
        end
    end

    // Round the ramp product to 17 bits
    wire [18:0] scaled_i;
    wire [18:0] scaled_q;
    wire [16:0] result_i;
    wire [16:0] result_q;

    pc_round_half_even #(
        .IN_WIDTH(29),
        .SHIFT(11)
    ) u_round_ramp_i (
        .value(ramp_i),
        .rounded(scaled_i)
    );

    pc_round_half_even #(
        .IN_WIDTH(29),
        .SHIFT(11)
    ) u_round_ramp_q (
        .value(ramp_q),
        .rounded(scaled_q)
    );

    pc_saturate #(
        .IN_WIDTH(19),
        .OUT_WIDTH(17)
    ) u_saturate_ramp_i (
        .value(scaled_i),
        .saturated(result_i)
    );

    pc_saturate #(
        .IN_WIDTH(19),
        .OUT_WIDTH(17)
    ) u_saturate_ramp_q (
        .value(scaled_q),
        .saturated(result_q)
    );

    always @(posedge clk_output) begin
        lane_data <= {result_q, result_i};
    end

    always @(posedge clk_output or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            lane_valid <= 1'b0;
            lane_index <= 3'd0;
            lane_last <= 1'b0;
        end else begin
            lane_valid <= product_valid;
            lane_index <= product_offset;
            lane_last <= product_last;
        end
    end

    assign busy = issue_active | sum_valid | select_valid | ramp_valid | write_valid | partial_valid | product_valid | lane_valid;

endmodule
