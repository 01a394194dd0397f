// Iliamna-PC testbench body

    localparam int MAX_IN = 4096;
    localparam int MAX_OUT = 8192;
    localparam int MAX_SLOTS = 64;
    localparam int QUEUE_SIZE = 64;
    localparam int FIFO_DEPTH = 16;
    localparam int BEATS = 4;
    localparam int STATUS_DELAY = 1;
    localparam int SYNC_CYCLES = 2;
    localparam int QUIET_CYCLES = 40;
    localparam int MAX_ERRORS = 10;
    localparam int NEVER = -1000000;
    localparam int LATENCY_LIMIT = 28;

    // Each slot length has its own vectors
    localparam string CASE_FOLDER = SLOT_CYCLES == 4 ? "tests/cases/" : "tests/cases/lanes2/";

    // Flag expectation phases
    localparam int FLAG_CLEAR = 0;
    localparam int FLAG_DUE = 1;

    // Ready patterns
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_BURSTS = 2;
    localparam int READY_AFTER_VALID = 3;

    logic clk;
    logic rst_n;
    logic [23:0] s_axis_tdata;
    logic s_axis_tvalid;
    logic s_axis_tuser;
    logic s_axis_tlast;
    wire s_axis_tready;
    wire stat_overflow;
    wire stat_cfg_error;
    wire [143:0] m_axis_tdata;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    logic m_axis_tready;
    logic test_mode;
    logic scan_en;
    logic [7:0] scan_in;
    wire [7:0] scan_out;

    // Run options
    string test_name;
    real period_ns;
    int seed;
    int ready_pattern;
    int ready_percent;

    // Case contents
    int in_count;
    int in_gap [MAX_IN];
    bit in_user [MAX_IN];
    bit in_last [MAX_IN];
    logic [23:0] in_data [MAX_IN];
    int out_count;
    bit out_last [MAX_OUT];
    logic [143:0] out_data [MAX_OUT];

    // Events keyed by input beat
    int stall_offset [MAX_IN];
    int stall_length [MAX_IN];
    bit stall_window [MAX_IN];
    int reset_offset [MAX_IN];
    int reset_length [MAX_IN];
    bit reset_test [MAX_IN];
    bit drop_beat [MAX_IN];
    bit cfg_beat [MAX_IN];
    bit idle_beat [MAX_IN];
    int load_first;
    int load_last;
    int gap_total;
    int stall_total;

    // Progress
    int cycle;
    int errors;
    bit finished;
    int input_next;
    int gap_left;
    bit presenting;
    bit hold_input;
    int reset_from;
    int reset_to;
    bit reset_in_test;
    int release_cycles;
    int stall_from;
    int stall_to;
    bit stall_measured;
    int reset_cycles;
    int since_release;
    int accepted;
    int fifo_peak;
    int output_next;
    int last_progress;
    int quiet;

    // Ready generator
    int unsigned random_state;
    int burst_left;
    bit burst_level;

    // Freeze tracking
    bit waiting_before;
    bit valid_before;
    logic [143:0] data_before;
    bit last_before;
    int last_transfer;

    // Predicted FIFO contents (samples not yet in a slot)
    int queue_beat [QUEUE_SIZE];
    int queue_handshake [QUEUE_SIZE];
    int queue_head;
    int queue_tail;

    // Slots in flight
    int slot_beat [MAX_SLOTS];
    int slot_start [MAX_SLOTS];
    int slot_handshake [MAX_SLOTS];
    int slot_runs [MAX_SLOTS];
    int slot_sent [MAX_SLOTS];
    int slot_ready [MAX_SLOTS][BEATS];
    int slot_head;
    int slot_tail;
    int runs_since_start;
    bit started_now;

    // Latency learned from the first vector
    bit learned;
    int beat_delay [BEATS];
    int latency;

    // Status expectations
    int overflow_phase;
    int overflow_due;
    bit overflow_seen;
    int cfg_phase;
    int cfg_due;
    bit cfg_seen;

    // Workload figures
    real load_start_ns;
    real load_end_ns;
    real stall_start_ns;
    real stall_end_ns;
    int vector_count;
    real vector_time [MAX_OUT / BEATS];

    task automatic report_error(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
        if (errors >= MAX_ERRORS) begin
            $display("stopping after %0d errors", errors);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic abort(input string text);
        $display("ERROR: %s", text);
        $display("BENCH FAIL");
        $finish;
        wait (0);
    endtask

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic string channel_text(input logic [143:0] word, input int channel);
        logic signed [17:0] real_part;
        logic signed [17:0] imag_part;
        real_part = word[36 * channel +: 18];
        imag_part = word[36 * channel + 18 +: 18];
        return $sformatf("(%0d, %0d)", real_part, imag_part);
    endfunction

    // Read the input beats
    task automatic read_inputs(input string path);
        int file;
        int fields;
        int gap;
        int user;
        int last;
        logic [23:0] data;
        string line;
        file = $fopen(path, "r");
        if (file == 0) abort({"cannot open ", path});
        in_count = 0;
        gap_total = 0;
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
            fields = $sscanf(line, "%d %d %d %h", gap, user, last, data);
            if (fields != 4) abort({"bad line in ", path, ": ", line});
            if (in_count >= MAX_IN) abort({"too many beats in ", path});
            in_gap[in_count] = gap;
            in_user[in_count] = user[0];
            in_last[in_count] = last[0];
            in_data[in_count] = data;
            gap_total += gap;
            in_count++;
        end
        $fclose(file);
        if (in_count == 0) abort({"no beats in ", path});
    endtask

    // Read the expected output beats
    task automatic read_outputs(input string path);
        int file;
        int fields;
        int last;
        logic [143:0] data;
        string line;
        file = $fopen(path, "r");
        if (file == 0) abort({"cannot open ", path});
        out_count = 0;
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
            fields = $sscanf(line, "%d %h", last, data);
            if (fields != 2) abort({"bad line in ", path, ": ", line});
            if (out_count >= MAX_OUT) abort({"too many beats in ", path});
            out_last[out_count] = last[0];
            out_data[out_count] = data;
            out_count++;
        end
        $fclose(file);
        if (out_count % BEATS != 0) abort({"partial vector in ", path});
    endtask

    // Read the events: stalls, resets, dropped samples and markers, configuration errors, load window, idle gaps
    task automatic read_events(input string path);
        int file;
        int fields;
        int first;
        int second;
        int third;
        string kind;
        string line;
        file = $fopen(path, "r");
        if (file == 0) abort({"cannot open ", path});
        stall_total = 0;
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
            kind = "";
            void'($sscanf(line, "%s", kind));
            if (kind == "stall" || kind == "reset") fields = $sscanf(line, "%s %d %d %d", kind, first, second, third);
            else if (kind == "cfg_error" || kind == "drop" || kind == "idle") fields = $sscanf(line, "%s %d", kind, first);
            else if (kind == "load") fields = $sscanf(line, "%s %d %d", kind, first, second);
            else fields = 0;
            if (fields < 2 || first < 0 || first >= in_count) abort({"bad line in ", path, ": ", line});
            if (kind == "stall" && fields == 4 && second >= 1) begin
                stall_offset[first] = second;
                stall_length[first] = third;
                stall_window[first] = (line.len() > 7 && line.substr(line.len() - 7, line.len() - 2) == "window");
                stall_total += third;
            end else if (kind == "reset" && fields == 4 && second >= 1 && first + 1 < in_count) begin
                reset_offset[first] = second;
                reset_length[first] = third;
                reset_test[first] = (line.len() > 5 && line.substr(line.len() - 5, line.len() - 2) == "test");
                stall_total += second + third;
            end else if (kind == "drop" && fields == 2 && (in_user[first] == 0 || in_last[first] == 1)) begin
                drop_beat[first] = 1;
            end else if (kind == "cfg_error" && fields == 2) begin
                cfg_beat[first] = 1;
            end else if (kind == "idle" && fields == 2 && first > 0) begin
                idle_beat[first] = 1;
            end else if (kind == "load" && fields == 3 && second > first && second < in_count) begin
                load_first = first;
                load_last = second;
            end else begin
                abort({"bad line in ", path, ": ", line});
            end
        end
        $fclose(file);
    endtask

    // Set up the run
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        for (int beat = 0; beat < MAX_IN; beat++) begin
            stall_offset[beat] = 0;
            stall_length[beat] = 0;
            stall_window[beat] = 0;
            reset_offset[beat] = 0;
            reset_length[beat] = 0;
            reset_test[beat] = 0;
            drop_beat[beat] = 0;
            cfg_beat[beat] = 0;
            idle_beat[beat] = 0;
        end
        load_first = -1;
        load_last = -1;
        read_inputs({CASE_FOLDER, test_name, "_in.txt"});
        read_outputs({CASE_FOLDER, test_name, "_out.txt"});
        read_events({CASE_FOLDER, test_name, "_events.txt"});

        ready_percent = 100;
        if (test_name == "backpressure") begin
            case (seed % 3)
                1: begin ready_pattern = READY_RANDOM; ready_percent = 70; end
                2: ready_pattern = READY_BURSTS;
                default: begin ready_pattern = READY_RANDOM; ready_percent = 50; end
            endcase
        end else if (test_name == "wait_valid") begin
            ready_pattern = READY_AFTER_VALID;
        end else begin
            ready_pattern = READY_HIGH;
        end
        if (test_name == "workload" && (load_first < 0 || stall_total == 0)) abort("the workload case has no load or stall window");

        $display("test %s, seed %0d, period %0.3f ns: %0d input beats, %0d output beats",
                 test_name, seed, period_ns, in_count, out_count);
    end

    // Clock and watchdog
    initial begin
        clk = 1'b0;
        #0.001;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        int limit;
        #0.002;
        limit = 4000 + 2 * (gap_total + in_count) + 2 * out_count + 2 * stall_total;
        #(period_ns * limit);
        abort($sformatf("watchdog: the run did not end within %0d cycles", limit));
    end

    // Start state, then the first reset from a real falling edge
    initial begin
        cycle = 0;
        errors = 0;
        finished = 0;
        random_state = 32'h9e3779b9;
        rst_n = 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = 24'd0;
        m_axis_tready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        input_next = 0;
        presenting = 0;
        hold_input = 0;
        reset_from = 1;
        reset_to = 8;
        reset_in_test = 0;
        release_cycles = SYNC_CYCLES;
        stall_from = NEVER;
        stall_to = NEVER;
        stall_measured = 0;
        reset_cycles = 0;
        since_release = 0;
        accepted = 0;
        fifo_peak = 0;
        output_next = 0;
        last_progress = 0;
        quiet = 0;
        burst_left = 0;
        burst_level = 1;
        waiting_before = 0;
        valid_before = 0;
        data_before = '0;
        last_before = 0;
        last_transfer = NEVER;
        queue_head = 0;
        queue_tail = 0;
        slot_head = 0;
        slot_tail = 0;
        runs_since_start = SLOT_CYCLES;
        learned = 0;
        latency = 0;
        overflow_phase = FLAG_CLEAR;
        overflow_due = 0;
        overflow_seen = 0;
        cfg_phase = FLAG_CLEAR;
        cfg_due = 0;
        cfg_seen = 0;
        load_start_ns = 0.0;
        load_end_ns = 0.0;
        stall_start_ns = 0.0;
        stall_end_ns = 0.0;
        vector_count = 0;
        #0.003;
        random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
        if (random_state == 0) random_state = 1;
        gap_left = in_gap[0];
        #(period_ns / 4.0);
        rst_n = 1'b0;
    end

    // Drive the inputs for the next cycle, half a cycle ahead of its sampling edge
    always @(negedge clk) begin
        int upcoming;
        bit in_reset;
        upcoming = cycle + 1;
        in_reset = (upcoming >= reset_from && upcoming <= reset_to);
        rst_n = !in_reset;

        // Test mode around a test-mode reset, dropped only once the synchronizer has released too
        test_mode = reset_in_test && upcoming >= reset_from - 1 && upcoming <= reset_to + SYNC_CYCLES + 2;

        // Input stream
        if (hold_input && upcoming > reset_to) hold_input = 0;
        if (in_reset || hold_input || input_next >= in_count) begin
            s_axis_tvalid = 1'b0;
        end else if (!presenting && gap_left > 0) begin
            gap_left--;
            s_axis_tvalid = 1'b0;
        end else begin
            presenting = 1;
            s_axis_tvalid = 1'b1;
            s_axis_tuser = in_user[input_next];
            s_axis_tlast = in_last[input_next];
            s_axis_tdata = in_data[input_next];
        end
        if (!s_axis_tvalid) begin
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            s_axis_tdata = 24'd0;
        end

        // Output ready
        if (upcoming >= stall_from && upcoming <= stall_to) begin
            m_axis_tready = 1'b0;
        end else if (!learned) begin
            m_axis_tready = 1'b1;
        end else begin
            case (ready_pattern)
                READY_RANDOM: m_axis_tready = (next_random() % 100) < ready_percent;
                READY_BURSTS: begin
                    if (burst_left == 0) begin
                        burst_level = !burst_level;
                        burst_left = burst_level ? 1 + next_random() % 12 : 1 + next_random() % 6;
                    end
                    burst_left--;
                    m_axis_tready = burst_level;
                end
                READY_AFTER_VALID: m_axis_tready = valid_before;
                default: m_axis_tready = 1'b1;
            endcase
        end
    end

    // Start slots by the rule: one cycle after the handshake, SLOT_CYCLES running cycles after the previous start
    task automatic start_slots(input bit running);
        started_now = 0;
        if (!running || runs_since_start < SLOT_CYCLES) return;
        if (queue_head == queue_tail) return;
        if (queue_handshake[queue_head % QUEUE_SIZE] > cycle - 1) return;
        if (slot_tail - slot_head >= MAX_SLOTS) abort("too many slots in flight");
        slot_beat[slot_tail % MAX_SLOTS] = queue_beat[queue_head % QUEUE_SIZE];
        slot_handshake[slot_tail % MAX_SLOTS] = queue_handshake[queue_head % QUEUE_SIZE];
        slot_start[slot_tail % MAX_SLOTS] = cycle;
        slot_runs[slot_tail % MAX_SLOTS] = 0;
        slot_sent[slot_tail % MAX_SLOTS] = 0;
        for (int beat = 0; beat < BEATS; beat++) slot_ready[slot_tail % MAX_SLOTS][beat] = NEVER;
        slot_tail++;
        queue_head++;
        runs_since_start = 0;
        started_now = 1;
    endtask

    // Mark the beats whose running-cycle delay has elapsed
    task automatic mark_ready();
        if (!learned) return;
        for (int slot = slot_head; slot < slot_tail; slot++) begin
            for (int beat = 0; beat < BEATS; beat++) begin
                if (slot_ready[slot % MAX_SLOTS][beat] == NEVER && slot_runs[slot % MAX_SLOTS] == beat_delay[beat])
                    slot_ready[slot % MAX_SLOTS][beat] = cycle;
            end
        end
    endtask

    // Compare one transferred beat with the model
    task automatic compare_beat();
        logic [143:0] expected;
        if (output_next >= out_count) begin
            report_error("output beat beyond the expected vectors");
            return;
        end
        expected = out_data[output_next];
        if (m_axis_tdata !== expected || m_axis_tlast !== out_last[output_next]) begin
            report_error($sformatf("vector %0d beat %0d differs from the model (TLAST %0b, expected %0b)",
                                   output_next / BEATS, output_next % BEATS, m_axis_tlast, out_last[output_next]));
            for (int channel = 0; channel < 4; channel++) begin
                if (m_axis_tdata[36 * channel +: 36] !== expected[36 * channel +: 36])
                    $display("  channel %0d: got %s, expected %s", 4 * (output_next % BEATS) + channel,
                             channel_text(m_axis_tdata, channel), channel_text(expected, channel));
            end
        end
        if (output_next % BEATS == 0) begin
            vector_time[vector_count] = $realtime;
            vector_count++;
        end
        output_next++;
        last_progress = cycle;
    endtask

    // Check the output stream against the slot rule and the latency
    task automatic check_output();
        int slot;
        int beat;
        int due;
        slot = slot_head % MAX_SLOTS;
        if (m_axis_tvalid && waiting_before) begin
            if (m_axis_tdata !== data_before || m_axis_tlast !== last_before)
                report_error("m_axis_tdata or m_axis_tlast changed while the beat waited for TREADY");
        end else if (m_axis_tvalid) begin
            if (slot_head == slot_tail) begin
                report_error("a beat appeared with no slot started for it");
            end else begin
                beat = slot_sent[slot];
                if (!learned) begin
                    beat_delay[beat] = slot_runs[slot];
                    slot_ready[slot][beat] = cycle;
                    if (beat == 0) begin
                        latency = cycle - slot_handshake[slot];
                        $display("FIGURE latency_cycles %0d", latency);
                        if (latency > LATENCY_LIMIT)
                            report_error($sformatf("latency of %0d cycles, above the limit of %0d", latency, LATENCY_LIMIT));
                    end
                    if (beat > 0 && beat_delay[beat] != beat_delay[beat - 1] + 1)
                        report_error($sformatf("beat %0d of the first vector does not follow beat %0d in the next running cycle", beat, beat - 1));
                    if (beat == BEATS - 1) begin
                        learned = 1;
                        $display("cycle %0d: learned the beat delays %0d %0d %0d %0d running cycles after the slot start",
                                 cycle, beat_delay[0], beat_delay[1], beat_delay[2], beat_delay[3]);
                    end
                end else if (slot_ready[slot][beat] == NEVER) begin
                    report_error($sformatf("beat %0d of the sample handshaken in cycle %0d came early (slot start %0d, %0d running cycles, rule %0d)",
                                           beat, slot_handshake[slot], slot_start[slot], slot_runs[slot], beat_delay[beat]));
                end else begin
                    due = slot_ready[slot][beat] > last_transfer + 1 ? slot_ready[slot][beat] : last_transfer + 1;
                    if (cycle != due)
                        report_error($sformatf("beat %0d of the sample handshaken in cycle %0d came in cycle %0d, the rule gives %0d",
                                               beat, slot_handshake[slot], cycle, due));
                end
            end
        end else begin
            if (waiting_before) report_error("m_axis_tvalid fell before the beat was taken");
            if (learned && slot_head != slot_tail) begin
                beat = slot_sent[slot];
                if (slot_ready[slot][beat] != NEVER) begin
                    due = slot_ready[slot][beat] > last_transfer + 1 ? slot_ready[slot][beat] : last_transfer + 1;
                    if (cycle == due)
                        report_error($sformatf("beat %0d of the sample handshaken in cycle %0d is late: due in cycle %0d",
                                               beat, slot_handshake[slot], due));
                end
            end
        end

        // Transfer
        if (m_axis_tvalid && m_axis_tready) begin
            compare_beat();
            last_transfer = cycle;
            if (slot_head != slot_tail) begin
                slot_sent[slot]++;
                if (slot_sent[slot] == BEATS) slot_head++;
            end
        end
        waiting_before = m_axis_tvalid && !m_axis_tready;
        valid_before = m_axis_tvalid;
        data_before = m_axis_tdata;
        last_before = m_axis_tlast;
    endtask

    // Check a sticky status flag: low until the cycle after its cause, then high until reset
    task automatic check_flag(input string name, input logic value, input int phase, input int due, inout bit seen);
        if (value !== 1'b0 && value !== 1'b1) report_error({name, " is unknown"});
        if (seen && value !== 1'b1) report_error({name, " fell without a reset"});
        if (value === 1'b1) seen = 1;
        if (value === 1'b1 && (phase == FLAG_CLEAR || cycle < due)) report_error({name, " set with no cause"});
        if (phase == FLAG_DUE && cycle >= due && value !== 1'b1) report_error({name, " not set in the cycle after its cause"});
    endtask

    // Take an input beat
    task automatic take_input();
        int queued;
        int beat;
        beat = input_next;
        if (beat == load_first) load_start_ns = $realtime;
        if (beat == load_last) load_end_ns = $realtime;

        // Check that a window after an idle gap finds the block empty and running
        if (idle_beat[beat] && (queue_tail - queue_head + started_now != 0 || slot_head != slot_tail || waiting_before))
            report_error($sformatf("input beat %0d ends an idle gap with the block busy: %0d samples in the FIFO, %0d slots in flight, result beat waiting %0b",
                                   beat, queue_tail - queue_head + started_now, slot_tail - slot_head, waiting_before));

        // Queue a sample for its slot, or drop it on a full FIFO
        // The occupancy at the start of the cycle decides, so a slot starting now still counts
        if (!in_user[beat]) begin
            queued = queue_tail - queue_head + started_now;
            if (drop_beat[beat]) begin
                if (queued != FIFO_DEPTH)
                    report_error($sformatf("input beat %0d is listed as dropped, but the rule leaves %0d samples in the FIFO", beat, queued));
            end else begin
                if (queued >= FIFO_DEPTH)
                    report_error($sformatf("input beat %0d meets a full FIFO by the rule, and the case does not drop it", beat));
                queue_beat[queue_tail % QUEUE_SIZE] = beat;
                queue_handshake[queue_tail % QUEUE_SIZE] = cycle;
                queue_tail++;
                accepted++;
                if (queue_tail - queue_head > fifo_peak) fifo_peak = queue_tail - queue_head;
            end
        end else if (drop_beat[beat]) begin
            // A drop listed on the last beat of a packet is its commit marker, which needs a FIFO full of samples
            queued = queue_tail - queue_head + started_now;
            if (queued != FIFO_DEPTH)
                report_error($sformatf("the commit marker of beat %0d is listed as dropped, but the rule leaves %0d samples in the FIFO", beat, queued));
        end

        // Status causes
        if (drop_beat[beat] && overflow_phase == FLAG_CLEAR) begin
            overflow_phase = FLAG_DUE;
            overflow_due = cycle + STATUS_DELAY;
        end
        if (cfg_beat[beat] && cfg_phase == FLAG_CLEAR) begin
            cfg_phase = FLAG_DUE;
            cfg_due = cycle + STATUS_DELAY;
        end

        // Stall and reset windows that start from this beat
        if (stall_length[beat] > 0) begin
            stall_from = cycle + stall_offset[beat];
            stall_to = stall_from + stall_length[beat] - 1;
            stall_measured = stall_window[beat];
        end
        if (reset_length[beat] > 0) begin
            reset_from = cycle + reset_offset[beat];
            reset_to = reset_from + reset_length[beat] - 1;
            hold_input = 1;
            reset_in_test = reset_test[beat];
            release_cycles = reset_in_test ? 0 : SYNC_CYCLES;
            if (reset_in_test)
                $display("cycle %0d: reset for %0d cycles from cycle %0d in test mode", cycle, reset_length[beat], reset_from);
            else
                $display("cycle %0d: reset for %0d cycles from cycle %0d", cycle, reset_length[beat], reset_from);
        end

        // Next beat
        presenting = 0;
        input_next++;
        if (input_next < in_count) gap_left = hold_input ? 0 : in_gap[input_next];
        last_progress = cycle;
    endtask

    // Forget the traffic that a reset cut off
    task automatic clear_state();
        queue_head = queue_tail;
        slot_head = slot_tail;
        runs_since_start = SLOT_CYCLES;
        waiting_before = 0;
        valid_before = 0;
        last_transfer = NEVER;
        if (output_next > BEATS * accepted) report_error("more beats left than samples went in");
        output_next = BEATS * accepted;
        overflow_phase = FLAG_CLEAR;
        overflow_seen = 0;
        cfg_phase = FLAG_CLEAR;
        cfg_seen = 0;
        since_release = 0;
        last_progress = cycle;
    endtask

    // Monitor on every rising edge
    always @(posedge clk) begin
        bit running;
        if (!finished) begin
        cycle++;

        if (!rst_n) begin
            // Reset: nothing is accepted or offered
            reset_cycles++;
            if (s_axis_tready !== 1'b0) report_error("s_axis_tready is not low in reset");
            if (m_axis_tvalid !== 1'b0) report_error("m_axis_tvalid is not low in reset");
            if (stat_overflow !== 1'b0 || stat_cfg_error !== 1'b0) report_error("a status flag is not low in reset");
            clear_state();
        end else begin
            if (reset_cycles > 0) begin
                if (reset_cycles < 4) report_error("reset shorter than its minimum length");
                $display("cycle %0d: reset released after %0d cycles", cycle, reset_cycles);
                reset_cycles = 0;
            end
            since_release++;

            // Input ready stays low for the synchronizer cycles, then high until the next reset.
            // Test mode bypasses the synchronizer, so ready rises in the first cycle after the release.
            if (since_release <= release_cycles && s_axis_tready !== 1'b0)
                report_error("s_axis_tready high before the reset synchronizer released");
            if (since_release > release_cycles && s_axis_tready !== 1'b1) begin
                if (release_cycles == 0) report_error("s_axis_tready low after a reset in test mode");
                else report_error("s_axis_tready low outside reset");
            end
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) report_error("m_axis_tvalid is unknown");

            // A cycle after a waiting beat is frozen
            running = !waiting_before;
            if (!running && stall_measured && cycle > stall_from && cycle <= stall_to + 1) begin
                if (stall_start_ns == 0.0) stall_start_ns = $realtime - period_ns;
                stall_end_ns = $realtime;
            end
            if (!running && !learned && slot_head != slot_tail) report_error("the pipeline froze before the first vector left");

            start_slots(running);
            mark_ready();
            check_output();

            check_flag("stat_overflow", stat_overflow, overflow_phase, overflow_due, overflow_seen);
            check_flag("stat_cfg_error", stat_cfg_error, cfg_phase, cfg_due, cfg_seen);

            if (s_axis_tvalid && s_axis_tready === 1'b1) take_input();

            // Count running cycles of every slot in flight
            if (running) begin
                for (int slot = slot_head; slot < slot_tail; slot++) slot_runs[slot % MAX_SLOTS]++;
                runs_since_start++;
            end

            // Progress and the end of the run
            if (cycle % 1000 == 0) $display("cycle %0d: %0d of %0d input beats, %0d of %0d output beats",
                                             cycle, input_next, in_count, output_next, out_count);
            if (cycle - last_progress > 2000) abort("no progress for 2000 cycles");
            if (input_next >= in_count && output_next >= out_count && cycle > reset_to + 1 && last_transfer < cycle) begin
                if (m_axis_tvalid) report_error("output beat beyond the expected vectors");
                quiet++;
                if (quiet >= QUIET_CYCLES) finish_run();
            end
        end
        end
    end

    // Final checks and figures
    task automatic finish_run();
        real span;
        real rate;
        real slot_rate;
        int first_vector;
        int last_vector;
        finished = 1;
        if (!learned) report_error("no vector left the design, so its latency is unknown");
        if (test_name == "workload") begin
            first_vector = -1;
            last_vector = -1;
            for (int vector = 0; vector < vector_count; vector++) begin
                if (vector_time[vector] >= load_start_ns && vector_time[vector] <= load_end_ns) begin
                    if (first_vector < 0) first_vector = vector;
                    last_vector = vector;
                end
            end
            if (last_vector - first_vector < 16) begin
                report_error("too few vectors in the load window");
            end else begin
                span = vector_time[last_vector] - vector_time[first_vector];
                rate = 1000.0 * (last_vector - first_vector) / span;
                $display("FIGURE msps %0.3f", rate);

                // The load window runs at full rate, so it must carry one vector per slot
                slot_rate = 1000.0 / (SLOT_CYCLES * period_ns);
                if (rate < 0.999 * slot_rate)
                    report_error($sformatf("%0.3f MSa/s in the load window, below one vector per slot (%0.3f MSa/s)", rate, slot_rate));
            end
            if (stall_end_ns <= stall_start_ns) report_error("the stalled window never froze the pipeline");
            $display("FIGURE load_start_ns %0.3f", load_start_ns);
            $display("FIGURE load_end_ns %0.3f", load_end_ns);
            $display("FIGURE stall_start_ns %0.3f", stall_start_ns);
            $display("FIGURE stall_end_ns %0.3f", stall_end_ns);
        end
        $display("cycle %0d: FIFO peak of %0d samples by the rule", cycle, fifo_peak);
        $display("cycle %0d: %0d input beats, %0d output beats, %0d errors", cycle, input_next, output_next, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endtask
