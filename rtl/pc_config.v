// Configuration registers

module pc_config (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         scan_en,
    input  wire [23:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         fifo_full,
    input  wire         commit,
    output wire         fifo_write,
    output reg          stat_cfg_error,
    output reg          code_type,
    output reg  [1:0]   scale,
    output reg  [383:0] ramp_table
);

    // Frank code with no Doppler offset, entry 15 first, {RQ, RI} at a unit phasor of 2047
    localparam [383:0] DEFAULT_RAMP = {
        24'h30f763,
        24'h5a75a7,
        24'h76330f,
        24'h7ff000,
        24'h763cf1,
        24'h5a7a59,
        24'h30f89d,
        24'h000801,
        24'hcf189d,
        24'ha59a59,
        24'h89dcf1,
        24'h801000,
        24'h89d30f,
        24'ha595a7,
        24'hcf1763,
        24'h0007ff
    };

    // Beat position in the packet, 0 outside a packet and 17 past its end
    reg  [4:0] packet_beat;
    reg        packet_ignored;
    reg        commit_pending;

    // Classify the input beat
    wire config_beat = s_axis_tvalid & s_axis_tuser;
    wire sample_beat = s_axis_tvalid & ~s_axis_tuser;
    wire header_beat = config_beat & (packet_beat == 5'd0);
    wire final_beat = config_beat & (packet_beat == 5'd16);
    wire packet_end = config_beat & s_axis_tlast;

    // Packet faults
    wire short_packet = packet_end & (packet_beat < 5'd16);
    wire long_packet = final_beat & ~s_axis_tlast;
    wire interrupted_packet = sample_beat & (packet_beat != 5'd0);
    wire blocked_packet = header_beat & commit_pending;

    // Leave a commit marker in the stream for a complete packet
    wire marker_request = final_beat & s_axis_tlast & ~packet_ignored;
    wire marker_accepted = marker_request & ~fifo_full;

    assign fifo_write = sample_beat | marker_request;

    // Track the packet
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            packet_beat <= 5'd0;
        end else if (sample_beat | packet_end) begin
            packet_beat <= 5'd0;
        end else if (config_beat & (packet_beat != 5'd17)) begin
            packet_beat <= packet_beat + 5'd1;
        end
    end

    // Ignore the whole packet if its header meets a pending commit
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            packet_ignored <= 1'b0;
        end else if (sample_beat | packet_end) begin
            packet_ignored <= 1'b0;
        end else if (header_beat) begin
            packet_ignored <= commit_pending;
        end
    end

    // Hold the shadow registers from the marker until its commit
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            commit_pending <= 1'b0;
        end else if (marker_accepted) begin
            commit_pending <= 1'b1;
        end else if (commit) begin
            commit_pending <= 1'b0;
        end
    end

    // Record a dropped packet until reset
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            stat_cfg_error <= 1'b0;
        end else if (short_packet | long_packet | interrupted_packet | blocked_packet) begin
            stat_cfg_error <= 1'b1;
        end
    end

    // Shadow header
    wire       header_write = header_beat & ~commit_pending;
    wire       header_clk;
    reg        shadow_code_type;
    reg  [1:0] shadow_scale;

    pc_clock_gate u_header_gate (
        .clk(clk),
        .enable(header_write),
        .scan_en(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk) begin
        shadow_code_type <= s_axis_tdata[0];
        shadow_scale <= s_axis_tdata[2:1];
    end

    // Shadow ramp table, one gated entry per beat
    wire [383:0] shadow_ramp;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : ramp_entry
            wire       entry_write = config_beat & ~packet_ignored & (packet_beat == index + 1);
            wire       entry_clk;
            reg [23:0] entry_data;

            pc_clock_gate u_gate (
                .clk(clk),
                .enable(entry_write),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= s_axis_tdata;
            end

            assign shadow_ramp[24 * index +: 24] = entry_data;
        end
    endgenerate

    // Active registers, loaded only at a commit. The gate also opens during reset, because a simulator
    // that starts with the reset already low sees no reset edge and applies it only at a clock edge.
    wire active_enable = commit | ~rst_n_sync;
    wire active_clk;

    pc_clock_gate u_active_gate (
        .clk(clk),
        .enable(active_enable),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    always @(posedge active_clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            code_type <= 1'b0;
            scale <= 2'd0;
            ramp_table <= DEFAULT_RAMP;
        end else begin
            code_type <= shadow_code_type;
            scale <= shadow_scale;
            ramp_table <= shadow_ramp;
        end
    end

endmodule
