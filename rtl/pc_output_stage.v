// Output stage and stall flop

module pc_output_stage (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [143:0] beat_data,
    input  wire         beat_last,
    input  wire         m_axis_tready,
    output reg          m_axis_tvalid,
    output reg  [143:0] m_axis_tdata,
    output reg          m_axis_tlast,
    output wire         run
);

    reg          stall;
    reg          skid_valid;
    reg  [143:0] skid_data;
    reg          skid_last;

    // Freeze the pipeline in the cycle after a beat waits
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            stall <= 1'b0;
        end else begin
            stall <= m_axis_tvalid & ~m_axis_tready;
        end
    end

    assign run = ~stall;

    // The freeze lags the waiting beat by one cycle, so one beat can still arrive and goes to the skid
    // register. The skid register fills only in a cycle with m_axis_tvalid high and m_axis_tready low,
    // which is the condition that sets the stall flop, and it stays full only while that condition
    // holds. Every cycle with a full skid register is therefore frozen, no beat arrives in it, and one
    // entry is enough.
    wire beat_in = beat_valid & run;
    wire output_free = ~m_axis_tvalid | m_axis_tready;
    wire output_load = output_free & (skid_valid | beat_in);
    wire skid_load = beat_in & ~output_free;

    // Output register valid and last, visible in the cycle after the beat is taken
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (output_free) begin
            m_axis_tvalid <= skid_valid | beat_in;
            if (skid_valid) begin
                m_axis_tlast <= skid_last;
            end else if (beat_in) begin
                m_axis_tlast <= beat_last;
            end
        end
    end

    // Skid register valid and last
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
            skid_last <= beat_last;
        end else if (output_free) begin
            skid_valid <= 1'b0;
        end
    end

    // Output data on its own gated clock
    wire output_clk;

    pc_clock_gate u_output_gate (
        .clk(clk),
        .enable(output_load),
        .scan_en(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        if (skid_valid) begin
            m_axis_tdata <= skid_data;
        end else begin
            m_axis_tdata <= beat_data;
        end
    end

    // Skid data on its own gated clock
    wire skid_clk;

    pc_clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .scan_en(scan_en),
        .gated_clk(skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= beat_data;
    end

endmodule
