// Stall response harness

`timescale 1ns/1ps

module stall_response_tb;

    // WATCHED, MEMORIES, PHASE_BITS and the watch assignments come from the netlist
    `include "stall_watch.svh"

    `include "dut_harness.vh"

    localparam int LEAST_PER_CYCLE = 5;

    wire [WATCHED-1:0] watched;
    wire [2*MEMORIES-1:0] memory_enables;
    wire [PHASE_BITS-1:0] slot_wait;
    wire [4:0] fifo_write_pointer;
    wire [4:0] fifo_read_pointer;
    wire [15:0] fifo_markers;
    `include "stall_watch_assign.svh"

    real period_ns;
    int cycles;
    int sweep_cycles;
    int seed;
    int slot_cycles;
    int stall_cycle;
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
        if (!$value$plusargs("sweep=%d", sweep_cycles)) sweep_cycles = 2000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall_cycle=%d", stall_cycle)) stall_cycle = -1;
        if (!$value$plusargs("slot=%d", slot_cycles)) begin
            $display("stall_response_tb: no +slot, the design's slot length in cycles");
            $display("stall_response_tb: FAIL");
            $finish;
        end
        if (slot_cycles < 2 || slot_cycles > 2 ** PHASE_BITS || stall_cycle >= slot_cycles) begin
            $display("stall_response_tb: slot of %0d cycles, %0d bits of slot wait count, stall cycle %0d",
                     slot_cycles, PHASE_BITS, stall_cycle);
            $display("stall_response_tb: FAIL");
            $finish;
        end
        state = 32'h6a09e667 ^ (seed * 32'h01000193);
        $display("stall_response_tb: %0d registers and %0d memories watched, %0d cycles, seed %0d, slot of %0d cycles",
                 WATCHED, MEMORIES, cycles, seed, slot_cycles);
        $display("stall_response_tb: then a sweep of %0d cycles with short freezes aimed at each slot cycle in turn",
                 sweep_cycles);
        if (stall_cycle >= 0)
            $display("stall_response_tb: m_axis_tready low only where a freeze would begin in slot cycle %0d",
                     stall_cycle);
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
    int target_phase;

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

    // Slot cycle state, with index slot_cycles for idle
    int phase;
    int previous_phase;
    bit frozen_before;
    int phase_errors;
    int freezes [];
    int releases [];

    // Slot cycle of the current cycle. The sequencer's wait count gives cycles 1 to SLOT-1; at zero, a sample at
    // the head of the FIFO starts its slot in this cycle, or in the first running one, and no sample means idle.
    function automatic int slot_phase();
        if ($isunknown({slot_wait, fifo_write_pointer, fifo_read_pointer})) return -1;
        if (int'(slot_wait) >= slot_cycles) return -1;
        if (slot_wait != 0) return slot_cycles - int'(slot_wait);
        if (fifo_write_pointer != fifo_read_pointer && fifo_markers[fifo_read_pointer[3:0]] === 1'b0) return 0;
        return slot_cycles;
    endfunction

    // Slot cycle that follows a running cycle, with the last cycle and idle taken as cycle 0
    function automatic int next_phase(input int current);
        return current < slot_cycles - 1 ? current + 1 : 0;
    endfunction

    function automatic string phase_name(input int index);
        return index == slot_cycles ? "idle" : $sformatf("%0d", index);
    endfunction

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
        target_phase = 0;
        ready_level = 1;
        check_next = 0;
        waited = 0;
        frozen_cycles = 0;
        running_cycles = 0;
        register_errors = 0;
        memory_errors = 0;
        toggled = '0;
        phase_errors = 0;
        frozen_before = 0;
        freezes = new[slot_cycles + 1];
        releases = new[slot_cycles + 1];

        // Reset for six cycles
        #(period_ns * 0.25);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        previous = watched;
        previous_phase = slot_phase();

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

            // Follow the slot: a running cycle moves to the next slot cycle, a frozen one holds it
            phase = slot_phase();
            if (!phase_follows(previous_phase, phase, frozen_before)) begin
                phase_errors++;
                if (phase_errors <= 10)
                    $display("stall_response_tb: cycle %0d: slot cycle %s after %s in a %s cycle (slot wait %0d)",
                             cycle, phase >= 0 ? phase_name(phase) : "unknown", phase_name(previous_phase),
                             frozen_before ? "frozen" : "running", slot_wait);
            end

            // Count freezes and releases by the slot cycle in which they begin
            if (phase >= 0) begin
                if (frozen_now && !frozen_before) freezes[phase]++;
                if (!frozen_now && frozen_before) releases[phase]++;
            end
            if (frozen_now && !frozen_before) target_phase = (target_phase + 1) % slot_cycles;
            frozen_before = frozen_now;
            if (phase >= 0) previous_phase = phase;
            if (cycle % 1000 == 0) report_slot_counts($sformatf("cycle %0d: ", cycle));

            // Detector ready: random with long low bursts, then short drops aimed at each slot cycle in turn
            if (cycle == cycles)
                $display("stall_response_tb: cycle %0d: sweeping short freezes over the slot cycles", cycle);
            if (ready_hold > 0) begin
                ready_hold--;
            end else if (cycle < cycles) begin
                case (next_random() % 8)
                    0: begin ready_level = 0; ready_hold = 8 + next_random() % 24; end
                    1, 2: begin ready_level = 1; ready_hold = 10 + next_random() % 30; end
                    default: begin ready_level = (next_random() % 100) < 65; ready_hold = 0; end
                endcase
            end else begin
                ready_level = 1;
                if (!frozen_now && m_axis_tvalid && next_phase(phase) == target_phase) begin
                    ready_level = 0;
                    ready_hold = next_random() % 3;
                end
            end
            m_axis_tready = ready_level;
            if (stall_cycle >= 0 && !frozen_now && next_phase(phase) != stall_cycle) m_axis_tready = 1'b1;
            waited = m_axis_tvalid && !m_axis_tready;

            // Input beats: samples one slot and up to five more cycles apart, one configuration packet in the middle
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            if (cycle >= cycles + sweep_cycles) break;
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
        $display("stall_response_tb: %0d cycles in which the slot cycle did not follow the sequencer", phase_errors);
        $display("stall_response_tb: slot cycle  freezes  releases");
        for (int index = 0; index <= slot_cycles; index++)
            $display("stall_response_tb: %10s %8d %9d", phase_name(index), freezes[index], releases[index]);
        if (register_errors != 0 || memory_errors != 0 || phase_errors != 0) begin
            $display("stall_response_tb: FAIL");
        end else if (frozen_cycles < 100 || $countones(toggled) == 0) begin
            $display("stall_response_tb: too little traffic to judge the freeze");
            $display("stall_response_tb: FAIL");
        end else if (!slot_covered()) begin
            $display("stall_response_tb: a slot cycle has fewer than %0d freezes or releases", LEAST_PER_CYCLE);
            $display("stall_response_tb: FAIL");
        end else begin
            $display("stall_response_tb: registers checked %0d, frozen cycles checked %0d", WATCHED, frozen_cycles);
            $display("stall_response_tb: at least %0d freezes and %0d releases in each of the %0d slot cycles",
                     least_count(freezes), least_count(releases), slot_cycles);
            $display("stall_response_tb: PASS");
        end
        $finish;
    end

    // Check the slot cycle against the one before
    function automatic bit phase_follows(input int earlier, input int current, input bit was_frozen);
        if (current < 0) return 0;
        if (was_frozen) return current == earlier || (earlier == slot_cycles && current == 0);
        if (earlier < slot_cycles - 1) return current == earlier + 1;
        return current == 0 || current == slot_cycles;
    endfunction

    function automatic int least_count(input int counts []);
        int least;
        least = counts[0];
        for (int index = 1; index < slot_cycles; index++)
            if (counts[index] < least) least = counts[index];
        return least;
    endfunction

    function automatic bit slot_covered();
        return least_count(freezes) >= LEAST_PER_CYCLE && least_count(releases) >= LEAST_PER_CYCLE;
    endfunction

    // Print the counts so far
    task automatic report_slot_counts(input string label);
        string freeze_list;
        string release_list;
        freeze_list = "";
        release_list = "";
        for (int index = 0; index <= slot_cycles; index++) begin
            freeze_list = {freeze_list, $sformatf(" %0d", freezes[index])};
            release_list = {release_list, $sformatf(" %0d", releases[index])};
        end
        $display("stall_response_tb: %sfreezes by slot cycle%s, releases%s (last entry idle)", label, freeze_list,
                 release_list);
    endtask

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
