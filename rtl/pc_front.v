// Front datapath

module pc_front #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         run,
    input  wire         scan_en,
    input  wire         slot_start,
    input  wire [23:0]  slot_sample,
    input  wire [7:0]   slot_count,
    input  wire [7:0]   slot_history,
    input  wire         slot_last,
    input  wire         code_type,
    input  wire [383:0] ramp_table,
    output wire         group_valid,
    output wire [1:0]   group_index,
    output wire [135:0] group_data,
    output wire         group_last,
    output wire         front_busy
);

    localparam SLOT = 16 / LANES;

    // Delay line
    wire taps_valid;
    wire [1:0] taps_group;
    wire [95:0] taps;
    wire [7:0] taps_count;
    wire [7:0] taps_history;
    wire taps_last;
    wire delay_line_busy;

    pc_delay_line #(
        .LANES(LANES)
    ) u_delay_line (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .run(run),
        .scan_en(scan_en),
        .slot_start(slot_start),
        .slot_sample(slot_sample),
        .slot_count(slot_count),
        .slot_history(slot_history),
        .slot_last(slot_last),
        .taps_valid(taps_valid),
        .taps_group(taps_group),
        .taps(taps),
        .taps_count(taps_count),
        .taps_history(taps_history),
        .taps_last(taps_last),
        .busy(delay_line_busy)
    );

    // First pass
    wire [511:0] operand_data;
    wire operand_load;
    wire [7:0] operand_count;
    wire [7:0] operand_history;
    wire operand_last;
    wire stage_one_busy;

    pc_stage_one u_stage_one (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .run(run),
        .scan_en(scan_en),
        .taps_valid(taps_valid),
        .taps_group(taps_group),
        .taps(taps),
        .taps_count(taps_count),
        .taps_history(taps_history),
        .taps_last(taps_last),
        .operand_data(operand_data),
        .operand_load(operand_load),
        .operand_count(operand_count),
        .operand_history(operand_history),
        .operand_last(operand_last),
        .busy(stage_one_busy)
    );

    // Bin lanes
    wire [LANES-1:0] lane_valid;
    wire [3*LANES-1:0] lane_index;
    wire [34*LANES-1:0] lane_data;
    wire [LANES-1:0] lane_last;
    wire [LANES-1:0] lane_busy;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            pc_bin_lane #(
                .LANES(LANES),
                .LANE(lane)
            ) u_lane (
                .clk(clk),
                .rst_n_sync(rst_n_sync),
                .run(run),
                .scan_en(scan_en),
                .code_type(code_type),
                .ramp_entries(ramp_table[24*SLOT*lane+24*SLOT-1:24*SLOT*lane]),
                .operand_data(operand_data),
                .operand_load(operand_load),
                .operand_count(operand_count),
                .operand_history(operand_history),
                .operand_last(operand_last),
                .lane_valid(lane_valid[lane]),
                .lane_index(lane_index[3*lane+2:3*lane]),
                .lane_data(lane_data[34*lane+33:34*lane]),
                .lane_last(lane_last[lane]),
                .busy(lane_busy[lane])
            );
        end
    endgenerate

    // Form groups of branches j, j + 4, j + 8 and j + 12.
    // Group 0 leaves 12 running cycles after its slot start with four lanes, and 13 with two.
    generate
        if (LANES == 4) begin : g_group_four
            assign group_valid = lane_valid[0];
            assign group_index = lane_index[1:0];
            assign group_data = lane_data;
            assign group_last = lane_last[0];
            assign front_busy = delay_line_busy | stage_one_busy | (|lane_busy);
        end else begin : g_group_two
            // Hold branches j and j + 8 for one cycle, until j + 4 and j + 12 follow
            wire clk_hold;
            reg [67:0] held_data;
            wire hold_load = lane_valid[0] & ~lane_index[2];

            pc_clock_gate u_gate_hold (
                .clk(clk),
                .enable(run & hold_load),
                .scan_en(scan_en),
                .gated_clk(clk_hold)
            );

            always @(posedge clk_hold) begin
                held_data <= lane_data;
            end

            assign group_valid = lane_valid[0] & lane_index[2];
            assign group_index = lane_index[1:0];
            assign group_data = {lane_data[67:34], held_data[67:34], lane_data[33:0], held_data[33:0]};
            assign group_last = lane_last[0];
            assign front_busy = delay_line_busy | stage_one_busy | (|lane_busy);
        end
    endgenerate

endmodule
