// Reset X-propagation harness

`timescale 1ns/1ps

module reset_x_tb;

    parameter real PERIOD_NS = 7.5;
    parameter integer RESET_CYCLES = 4;
    parameter integer IDLE_CYCLES = 40;
    parameter integer BEATS = 8;
    parameter integer BEAT_CYCLES = 4;
    parameter integer DRAIN_CYCLES = 80;

    `include "dut_harness.vh"

    wire [4:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, stat_overflow, stat_cfg_error};

    integer cycle;
    integer samples;
    integer unknown;
    integer valid_cycles;
    integer transfers;
    reg     checking;

    // Clock from the start, with every register unknown
    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // Sample the control outputs in the middle and at the end of every cycle
    task sample_outputs;
        input [8*8-1:0] where;
        begin
            if (checking) begin
                samples = samples + 1;
                if (^control === 1'bx) begin
                    unknown = unknown + 1;
                    if (unknown <= 10)
                        $display("reset_x_tb: cycle %0d %0s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b stat_overflow %b stat_cfg_error %b",
                                 cycle, where, s_axis_tready, m_axis_tvalid, m_axis_tlast, stat_overflow, stat_cfg_error);
                end
            end
        end
    endtask

    always @(negedge clk) sample_outputs("middle");

    always @(posedge clk) begin
        #(PERIOD_NS / 2.0 - 0.01);
        sample_outputs("end");
    end

    // Count the result beats
    always @(posedge clk) begin
        if (checking && m_axis_tvalid === 1'b1) begin
            valid_cycles = valid_cycles + 1;
            if (m_axis_tready === 1'b1) transfers = transfers + 1;
        end
    end

    // Present one sample beat, wait for its handshake, and keep the sender's spacing
    task send_beat;
        input [23:0] data;
        input        last;
        begin
            @(negedge clk);
            s_axis_tdata = data;
            s_axis_tlast = last;
            s_axis_tvalid = 1'b1;
            @(posedge clk);
            while (s_axis_tready !== 1'b1) @(posedge clk);
            cycle = cycle + 1;
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            s_axis_tlast = 1'b0;
            repeat (BEAT_CYCLES - 1) begin
                @(posedge clk);
                cycle = cycle + 1;
            end
        end
    endtask

    integer index;

    initial begin
        cycle = 0;
        samples = 0;
        unknown = 0;
        valid_cycles = 0;
        transfers = 0;
        checking = 1'b0;
        drive_idle_inputs;

        // Apply reset for its minimum length with the clock running
        #(PERIOD_NS * 1.25);
        rst_n = 1'b0;
        #0.001;
        checking = 1'b1;
        $display("reset_x_tb: rst_n low at %0.3f ns for %0d cycles", $realtime, RESET_CYCLES);
        repeat (RESET_CYCLES) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset_x_tb: rst_n released at %0.3f ns", $realtime);

        // Idle inputs
        repeat (IDLE_CYCLES) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        $display("reset_x_tb: %0d idle cycles done, sending %0d beats %0d cycles apart",
                 IDLE_CYCLES, BEATS, BEAT_CYCLES);

        // A few sample beats, the last with TLAST, while the detector toggles its ready
        for (index = 0; index < BEATS; index = index + 1) begin
            send_beat({12'(-100 * index), 12'(37 * index + 5)}, index == BEATS - 1);
        end
        repeat (DRAIN_CYCLES) begin
            @(negedge clk);
            m_axis_tready = (cycle % 3) != 1;
            @(posedge clk);
            cycle = cycle + 1;
        end
        m_axis_tready = 1'b1;
        repeat (20) begin
            @(posedge clk);
            cycle = cycle + 1;
        end

        $display("reset_x_tb: %0d samples of the control outputs after reset, %0d with X or Z", samples, unknown);
        $display("reset_x_tb: %0d cycles with m_axis_tvalid high, %0d beats taken", valid_cycles, transfers);
        if (unknown != 0) begin
            $display("reset_x_tb: FAIL");
        end else if (transfers == 0) begin
            $display("reset_x_tb: no result beat left the design, so the outputs were never exercised");
            $display("reset_x_tb: FAIL");
        end else begin
            $display("reset_x_tb: PASS");
        end
        $finish;
    end

endmodule
