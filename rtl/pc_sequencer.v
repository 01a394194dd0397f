// Slot sequencer

module pc_sequencer #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        run,
    input  wire [25:0] head_entry,
    input  wire        fifo_empty,
    input  wire        front_busy,
    input  wire        back_busy,
    output wire        fifo_read,
    output wire        commit,
    output wire        slot_start,
    output wire [23:0] slot_sample,
    output wire [7:0]  slot_count,
    output wire [7:0]  slot_history,
    output wire        slot_last
);

    localparam SLOT_LAST = 16 / LANES - 1;

    reg [2:0] slot_wait;
    reg [7:0] sample_count;
    reg [7:0] history;

    // Decode the head of the FIFO
    wire head_sample = ~fifo_empty & ~head_entry[25];
    wire head_marker = ~fifo_empty & head_entry[25];

    // Start a slot once the previous one has had its running cycles. A sample written into an empty
    // FIFO at the end of cycle H starts its slot in cycle H+1.
    assign slot_start = head_sample & (slot_wait == 3'd0) & run;

    // Commit in a running cycle into an empty pipeline, while the marker holds back every later sample. Like a slot
    // start it waits out a freeze, so the history, the FIFO's read side and the active configuration hold then.
    assign commit = head_marker & ~front_busy & ~back_busy & run;

    assign fifo_read = slot_start | commit;

    assign slot_sample = head_entry[23:0];
    assign slot_last = head_entry[24];
    assign slot_count = sample_count;
    assign slot_history = history;

    // Count the running cycles of the current slot
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            slot_wait <= 3'd0;
        end else if (slot_start) begin
            slot_wait <= SLOT_LAST[2:0];
        end else if (run & (slot_wait != 3'd0)) begin
            slot_wait <= slot_wait - 3'd1;
        end
    end

    // Number the samples modulo 256
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            sample_count <= 8'd0;
        end else if (slot_start) begin
            sample_count <= sample_count + 8'd1;
        end
    end

    // Count the history since the last clear, saturating at 255
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            history <= 8'd0;
        end else if (commit) begin
            history <= 8'd0;
        end else if (slot_start) begin
            if (slot_last) begin
                history <= 8'd0;
            end else if (history != 8'd255) begin
                history <= history + 8'd1;
            end
        end
    end

endmodule
