// Iliamna-PC pulse compressor

module iliamna_pc #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [23:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,
    output wire         stat_overflow,
    output wire         stat_cfg_error,
    output wire [143:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Reset
    wire rst_n_sync;

    pc_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_sync(rst_n_sync)
    );

    // Accept input beats whenever the logic is out of reset
    assign s_axis_tready = rst_n_sync;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // Configuration
    wire         fifo_write;
    wire         fifo_full;
    wire         commit;
    wire         code_type;
    wire [1:0]   scale;
    wire [383:0] ramp_table;

    pc_config u_config (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .fifo_full(fifo_full),
        .commit(commit),
        .fifo_write(fifo_write),
        .stat_cfg_error(stat_cfg_error),
        .code_type(code_type),
        .scale(scale),
        .ramp_table(ramp_table)
    );

    // Input FIFO, entries hold {marker, last, sample}
    wire        fifo_read;
    wire        fifo_empty;
    wire [25:0] head_entry;

    pc_input_fifo u_input_fifo (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .scan_en(scan_en),
        .write_request(fifo_write),
        .write_entry({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
        .read_request(fifo_read),
        .head_entry(head_entry),
        .empty(fifo_empty),
        .full(fifo_full),
        .stat_overflow(stat_overflow)
    );

    // Slot sequencer
    wire        run;
    wire        front_busy;
    wire        back_busy;
    wire        slot_start;
    wire [23:0] slot_sample;
    wire [7:0]  slot_count;
    wire [7:0]  slot_history;
    wire        slot_last;

    pc_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .run(run),
        .head_entry(head_entry),
        .fifo_empty(fifo_empty),
        .front_busy(front_busy),
        .back_busy(back_busy),
        .fifo_read(fifo_read),
        .commit(commit),
        .slot_start(slot_start),
        .slot_sample(slot_sample),
        .slot_count(slot_count),
        .slot_history(slot_history),
        .slot_last(slot_last)
    );

    // Delay line, stage one and bin lanes
    wire         group_valid;
    wire [1:0]   group_index;
    wire [135:0] group_data;
    wire         group_last;

    pc_front #(
        .LANES(LANES)
    ) u_front (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .run(run),
        .scan_en(scan_en),
        .slot_start(slot_start),
        .slot_sample(slot_sample),
        .slot_count(slot_count),
        .slot_history(slot_history),
        .slot_last(slot_last),
        .code_type(code_type),
        .ramp_table(ramp_table),
        .group_valid(group_valid),
        .group_index(group_index),
        .group_data(group_data),
        .group_last(group_last),
        .front_busy(front_busy)
    );

    // Stage two and output units
    wire         beat_valid;
    wire [143:0] beat_data;
    wire         beat_last;

    pc_stage_two u_stage_two (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .run(run),
        .scan_en(scan_en),
        .scale(scale),
        .group_valid(group_valid),
        .group_index(group_index),
        .group_data(group_data),
        .group_last(group_last),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_last(beat_last),
        .back_busy(back_busy)
    );

    // Output register, skid register and stall flop
    pc_output_stage u_output_stage (
        .clk(clk),
        .rst_n_sync(rst_n_sync),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_last(beat_last),
        .m_axis_tready(m_axis_tready),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .run(run)
    );

endmodule
