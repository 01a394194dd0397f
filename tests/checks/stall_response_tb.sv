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
    wire skid_valid;
    `include "stall_watch_assign.svh"

    real period_ns;
    int cycles;
    int sweep_cycles;
    int seed;
    int slot_cycles;
    int stall_cycle;
    int rounds;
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
        if (!$value$plusargs("rounds=%d", rounds)) rounds = 15;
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
        $display("stall_response_tb: then %0d rounds of samples with a configuration packet behind them", rounds);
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

    // Commit phase state: samples and a packet per round, then m_axis_tready dropped as the last vector leaves
    int round;
    int round_stage;
    int round_start;
    int round_samples;
    int samples_left;
    int round_beats;
    int placement;
    int drop_beat;
    int drop_length;
    bit ready_pattern [$];
    int second_packet_delay;
    int quiet_cycles;
    int round_hit_before;
    int round_hits;
    int second_packets;
    bit round_stuck;
    int config_variant;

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

    // Beat accounting: four result beats per slot, so the pipeline is empty when every beat of the started slots
    // has reached the output or skid register
    logic [PHASE_BITS-1:0] previous_wait;
    int slots_started;
    int beats_taken;
    int beats_inside;
    bit marker_at_head;
    bit case_in_freeze;
    int marker_frozen_cycles;
    int marker_empty_cycles;
    int marker_empty_freezes;
    int accounting_errors;
    bit failed;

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

    // Configuration packet: variant 0 is P4 with scale 1, others vary the code type, scale and ramp
    function automatic logic [23:0] config_word(input int beat, input int variant);
        if (beat == 0) return variant == 0 ? 24'h000003 : 24'(variant % 8);
        return {12'(beat * 97 - 700 + variant * 13), 12'(1500 - beat * 61 - variant * 29)};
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
        config_variant = 0;
        round = 0;
        round_stage = 0;
        round_start = 0;
        round_samples = 0;
        samples_left = 0;
        round_beats = 0;
        placement = 0;
        second_packet_delay = -1;
        quiet_cycles = 0;
        round_hits = 0;
        second_packets = 0;
        round_stuck = 0;
        slots_started = 0;
        beats_taken = 0;
        case_in_freeze = 0;
        marker_frozen_cycles = 0;
        marker_empty_cycles = 0;
        marker_empty_freezes = 0;
        accounting_errors = 0;

        // Reset for six cycles
        #(period_ns * 0.25);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        previous = watched;
        previous_phase = slot_phase();
        previous_wait = slot_wait;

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

            // Count slot starts, and the beats still inside the pipeline
            if (slot_wait == PHASE_BITS'(slot_cycles - 1) && previous_wait == '0) slots_started++;
            previous_wait = slot_wait;
            beats_inside = 4 * slots_started - beats_taken - int'(m_axis_tvalid) - int'(skid_valid === 1'b1);
            if (beats_inside < 0 || $isunknown({m_axis_tvalid, skid_valid})) begin
                accounting_errors++;
                if (accounting_errors <= 10)
                    $display("stall_response_tb: cycle %0d: %0d slots started and %0d beats taken, output valid %b, skid valid %b",
                             cycle, slots_started, beats_taken, m_axis_tvalid, skid_valid);
            end

            // Count commit markers at the FIFO head in frozen cycles, and those that meet an empty pipeline
            marker_at_head = fifo_write_pointer != fifo_read_pointer && fifo_markers[fifo_read_pointer[3:0]] === 1'b1;
            if (frozen_now && !frozen_before) case_in_freeze = 0;
            if (frozen_now && marker_at_head) begin
                marker_frozen_cycles++;
                if (beats_inside == 0) begin
                    marker_empty_cycles++;
                    if (!case_in_freeze) marker_empty_freezes++;
                    case_in_freeze = 1;
                end
            end
            frozen_before = frozen_now;
            if (phase >= 0) previous_phase = phase;
            if (cycle % 1000 == 0) report_slot_counts($sformatf("cycle %0d: ", cycle));

            // Detector ready: random with long low bursts, then short drops aimed at each slot cycle in turn, then
            // drops placed on the last vector of each commit round
            if (cycle == cycles)
                $display("stall_response_tb: cycle %0d: sweeping short freezes over the slot cycles", cycle);
            if (cycle == cycles + sweep_cycles)
                $display("stall_response_tb: cycle %0d: commit rounds, m_axis_tready dropped as the last vector leaves",
                         cycle);
            if (cycle >= cycles + sweep_cycles) begin
                start_drop();
                ready_level = 1;
                if (ready_pattern.size() > 0) ready_level = ready_pattern.pop_front();
            end else if (ready_hold > 0) begin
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
            if (m_axis_tvalid && m_axis_tready) begin
                beats_taken++;
                round_beats++;
            end

            // Input beats: samples one slot and up to five more cycles apart, one configuration packet in the middle
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            if (cycle >= cycles + sweep_cycles) begin
                if (!commit_round()) break;
                continue;
            end
            if (config_beat < 0 && cycle == cycles / 2) config_beat = 0;
            if (config_beat >= 0 && s_axis_tready) begin
                s_axis_tvalid = 1'b1;
                s_axis_tuser = 1'b1;
                s_axis_tdata = config_word(config_beat, config_variant);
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
        $display("stall_response_tb: %0d commit rounds, %0d with a second packet sent into the freeze, %0d with a marker at the head of an empty pipeline while frozen",
                 round, second_packets, round_hits);
        $display("stall_response_tb: %0d frozen cycles with a commit marker at the FIFO head, %0d of them with the pipeline empty",
                 marker_frozen_cycles, marker_empty_cycles);
        $display("stall_response_tb: %0d freezes in which a commit marker at the FIFO head met an empty pipeline",
                 marker_empty_freezes);
        $display("stall_response_tb: slot cycle  freezes  releases");
        for (int index = 0; index <= slot_cycles; index++)
            $display("stall_response_tb: %10s %8d %9d", phase_name(index), freezes[index], releases[index]);
        // Judge the freeze, then the traffic and its coverage, naming every miss
        failed = register_errors != 0 || memory_errors != 0 || phase_errors != 0;
        if (accounting_errors != 0 || beats_inside != 0 || round_stuck || round < rounds) begin
            $display("stall_response_tb: %0d beats left inside, %0d beat accounting errors, %0d of %0d commit rounds done",
                     beats_inside, accounting_errors, round, rounds);
            failed = 1;
        end
        if (frozen_cycles < 100 || $countones(toggled) == 0) begin
            $display("stall_response_tb: too little traffic to judge the freeze");
            failed = 1;
        end
        if (!slot_covered()) begin
            $display("stall_response_tb: a slot cycle has fewer than %0d freezes or releases", LEAST_PER_CYCLE);
            failed = 1;
        end
        if (marker_empty_freezes == 0) begin
            $display("stall_response_tb: no commit marker reached the FIFO head with the pipeline empty in a frozen cycle");
            failed = 1;
        end
        if (failed) begin
            $display("stall_response_tb: FAIL");
        end else begin
            $display("stall_response_tb: registers checked %0d, frozen cycles checked %0d", WATCHED, frozen_cycles);
            $display("stall_response_tb: at least %0d freezes and %0d releases in each of the %0d slot cycles",
                     least_count(freezes), least_count(releases), slot_cycles);
            $display("stall_response_tb: %0d freezes with a commit marker at the head of an empty pipeline", marker_empty_freezes);
            $display("stall_response_tb: PASS");
        end
        $finish;
    end

    // Drop m_axis_tready once the round's chosen beat of the last vector is visible. Placements 0 to 2 make the
    // last beat leave stage two into the skid register in the cycle before a freeze, so the pipeline is empty
    // while the block is frozen, and a marker at the FIFO head must wait for a running cycle. Placement 3 freezes
    // on the last beat, after the pipeline has emptied, and 4 freezes with the last vector still inside.
    task automatic start_drop();
        int last_vector;
        if (round_stage != 2 || !m_axis_tvalid) return;
        last_vector = 4 * (round_samples - 1);
        case (placement)
            1: drop_beat = 1;
            3: drop_beat = 3;
            4: drop_beat = 0;
            default: drop_beat = 2;
        endcase
        if (round_beats != last_vector + drop_beat) return;

        // Build the pattern: placement 1 releases for one cycle in between, placement 2 freezes for one cycle only
        ready_pattern = {};
        if (placement == 1) ready_pattern = {0, 1};
        if (placement == 2) ready_pattern.push_back(0);
        else repeat (2 + next_random() % 19) ready_pattern.push_back(0);
        drop_length = ready_pattern.size();
        round_hit_before = marker_empty_freezes;
        round_stage = 3;
    endtask

    // Drive the input of a commit round: wait for an idle block, send one to five samples one slot apart with a
    // packet from the next cycle, and in odd rounds a second packet from two cycles into the freeze, as a sender
    // would that ignores the idle gap. Returns 0 when every round is done.
    function automatic bit commit_round();
        bit idle;
        string outcome;
        idle = fifo_write_pointer == fifo_read_pointer && slot_wait == '0 && beats_inside == 0 && !m_axis_tvalid
               && config_beat < 0 && second_packet_delay < 0 && ready_pattern.size() == 0;
        quiet_cycles = idle ? quiet_cycles + 1 : 0;

        // Check the round's length
        if (round_stage != 0 && cycle - round_start > 600) begin
            $display("stall_response_tb: cycle %0d: round %0d did not finish", cycle, round);
            round_stuck = 1;
            return 0;
        end

        // Send a packet in progress
        if (config_beat >= 0) begin
            s_axis_tvalid = 1'b1;
            s_axis_tuser = 1'b1;
            s_axis_tdata = config_word(config_beat, config_variant);
            s_axis_tlast = config_beat == 16;
            config_beat = config_beat == 16 ? -1 : config_beat + 1;
            return 1;
        end

        case (round_stage)
            // Start a round once the block has been idle for a while
            0: begin
                if (round >= rounds) return quiet_cycles < 8;
                if (quiet_cycles >= 8 + next_random() % 8) begin
                    round_samples = 1 + next_random() % 5;
                    samples_left = round_samples;
                    round_beats = 0;
                    placement = round % 5;
                    round_start = cycle;
                    gap_left = 0;
                    round_stage = 1;
                end
            end

            // Send the samples one slot apart, then the packet right behind the last
            1: begin
                if (gap_left > 0) begin
                    gap_left--;
                end else begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata = next_random();
                    samples_left--;
                    gap_left = slot_cycles - 1;
                    if (samples_left == 0) begin
                        config_variant = 1 + round;
                        config_beat = 0;
                        round_stage = 2;
                    end
                end
            end

            // Send the second packet, and close the round once the block is idle
            3: begin
                if (round % 2 == 1 && second_packet_delay == -1 && frozen_now) second_packet_delay = 2;
                if (second_packet_delay > 0) second_packet_delay--;
                if (second_packet_delay == 0) begin
                    config_variant = 101 + round;
                    config_beat = 0;
                    second_packet_delay = -2;
                    second_packets++;
                end else if (idle) begin
                    outcome = "no marker met an empty pipeline while frozen";
                    if (marker_empty_freezes > round_hit_before) begin
                        outcome = "a marker met an empty pipeline while frozen";
                        round_hits++;
                    end
                    if (second_packet_delay == -2) outcome = {"second packet sent, ", outcome};
                    $display("stall_response_tb: cycle %0d: round %0d of %0d samples, m_axis_tready low from beat %0d of the last vector for a pattern of %0d cycles, %s",
                             cycle, round, round_samples, drop_beat, drop_length, outcome);
                    second_packet_delay = -1;
                    round++;
                    round_stage = 0;
                    quiet_cycles = 0;
                end
            end
            default: ;
        endcase
        return 1;
    endfunction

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

    // Name the registers that moved, by group, with the first bit of each
    task automatic report_changes();
        int bits [string];
        string first [string];
        string group;
        for (int index = 0; index < WATCHED; index++) begin
            if (watched[index] !== held_value[index]) begin
                group = watch_group(index);
                if (!bits.exists(group)) begin
                    bits[group] = 0;
                    first[group] = watch_name(index);
                end
                bits[group]++;
            end
        end
        foreach (bits[group])
            $display("stall_response_tb: cycle %0d: %s changed while frozen, %0d bits (%s)", cycle, group, bits[group],
                     first[group]);
    endtask

endmodule
