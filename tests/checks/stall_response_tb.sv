// Stall response harness

`timescale 1ns/1ps

module stall_response_tb;

    // WATCHED, MEMORIES and the watch assignments come from the netlist
    `include "stall_watch.svh"

    `include "dut_harness.vh"

    wire [WATCHED-1:0] watched;
    wire [2*MEMORIES-1:0] memory_enables;
    `include "stall_watch_assign.svh"

    real period_ns;
    int cycles;
    int seed;
    int slot_cycles;
    int unsigned state;

    function automatic int unsigned next_random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("slot=%d", slot_cycles)) begin
            $display("stall_response_tb: no +slot, the design's slot length in cycles");
            $display("stall_response_tb: FAIL");
            $finish;
        end
        state = 32'h6a09e667 ^ (seed * 32'h01000193);
        $display("stall_response_tb: %0d registers and %0d memories watched, %0d cycles, seed %0d, slot of %0d cycles",
                 WATCHED, MEMORIES, cycles, seed, slot_cycles);
    end

    initial begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Traffic state
    int cycle;
    int gap_left;
    int sample_index;
    int config_beat;
    int ready_hold;
    bit ready_level;

    // Check state
    logic [WATCHED-1:0] held_value;
    bit frozen_now;
    bit check_next;
    bit waited;
    int frozen_cycles;
    int running_cycles;
    int register_errors;
    int memory_errors;
    logic [WATCHED-1:0] toggled;
    logic [WATCHED-1:0] previous;

    // Configuration packet: P4, scale 1, then a ramp of unit phasors
    function automatic logic [23:0] config_word(input int beat);
        if (beat == 0) return 24'h000003;
        return {12'(beat * 97 - 700), 12'(1500 - beat * 61)};
    endfunction

    initial begin
        drive_idle_inputs;
        cycle = 0;
        gap_left = 0;
        sample_index = 0;
        config_beat = -1;
        ready_hold = 0;
        ready_level = 1;
        check_next = 0;
        waited = 0;
        frozen_cycles = 0;
        running_cycles = 0;
        register_errors = 0;
        memory_errors = 0;
        toggled = '0;

        // Reset for six cycles
        #(period_ns * 0.25);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        previous = watched;

        forever begin
            @(negedge clk);
            cycle++;

            // Registers must equal their value from the middle of the frozen cycle
            if (check_next) begin
                if (watched !== held_value) begin
                    register_errors++;
                    if (register_errors <= 10) report_changes();
                end
            end
            toggled |= watched ^ previous;
            previous = watched;

            // This cycle is frozen if a beat waited in the previous one
            frozen_now = waited;
            if (frozen_now) begin
                frozen_cycles++;
                if (memory_enables !== '0) begin
                    memory_errors++;
                    if (memory_errors <= 10)
                        $display("stall_response_tb: cycle %0d: SRAM enables %b in a frozen cycle", cycle, memory_enables);
                end
                held_value = watched;
            end else begin
                running_cycles++;
            end
            check_next = frozen_now;

            // Detector ready: random, with long low bursts
            if (ready_hold > 0) begin
                ready_hold--;
            end else begin
                case (next_random() % 8)
                    0: begin ready_level = 0; ready_hold = 8 + next_random() % 24; end
                    1, 2: begin ready_level = 1; ready_hold = 10 + next_random() % 30; end
                    default: begin ready_level = (next_random() % 100) < 65; ready_hold = 0; end
                endcase
            end
            m_axis_tready = ready_level;
            waited = m_axis_tvalid && !m_axis_tready;

            // Input beats: samples one slot and up to five more cycles apart, one configuration packet in the middle
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            if (cycle >= cycles) break;
            if (config_beat < 0 && cycle == cycles / 2) config_beat = 0;
            if (config_beat >= 0 && s_axis_tready) begin
                s_axis_tvalid = 1'b1;
                s_axis_tuser = 1'b1;
                s_axis_tdata = config_word(config_beat);
                s_axis_tlast = config_beat == 16;
                config_beat = config_beat == 16 ? -2 : config_beat + 1;
            end else if (gap_left > 0) begin
                gap_left--;
            end else if (s_axis_tready) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata = next_random();
                s_axis_tlast = (sample_index % 37) == 36;
                sample_index++;
                gap_left = slot_cycles - 1 + next_random() % 6;
            end
        end

        // Summary
        $display("stall_response_tb: %0d samples sent, %0d running and %0d frozen cycles", sample_index, running_cycles, frozen_cycles);
        $display("stall_response_tb: %0d of %0d watched registers changed during the run", $countones(toggled), WATCHED);
        $display("stall_response_tb: %0d frozen cycles with a register change, %0d with an SRAM enable high",
                 register_errors, memory_errors);
        if (register_errors != 0 || memory_errors != 0) begin
            $display("stall_response_tb: FAIL");
        end else if (frozen_cycles < 100 || $countones(toggled) == 0) begin
            $display("stall_response_tb: too little traffic to judge the freeze");
            $display("stall_response_tb: FAIL");
        end else begin
            $display("stall_response_tb: registers checked %0d, frozen cycles checked %0d", WATCHED, frozen_cycles);
            $display("stall_response_tb: PASS");
        end
        $finish;
    end

    // Name the registers that moved
    task automatic report_changes();
        int shown;
        shown = 0;
        for (int index = 0; index < WATCHED; index++) begin
            if (watched[index] !== held_value[index]) begin
                if (shown < 5) $display("stall_response_tb: cycle %0d: %s changed while frozen", cycle, watch_name(index));
                shown++;
            end
        end
        if (shown > 5) $display("stall_response_tb: cycle %0d: %0d registers changed in all", cycle, shown);
    endtask

endmodule
