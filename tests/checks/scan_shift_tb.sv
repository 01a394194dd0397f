// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 200000;

    `include "dut_harness.vh"

    real period_ns;
    int length [CHAINS];
    int invert [CHAINS];
    int cycles;
    int longest;
    int checked [CHAINS];
    int errors [CHAINS];
    bit sent [CHAINS][];
    int unsigned state;

    function automatic bit next_bit();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state[7];
    endfunction

    // Read the chain lengths and polarities
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 40.0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string key;
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain])) begin
                $display("scan_shift_tb: no length for chain %0d", chain);
                $display("scan_shift_tb: FAIL");
                $finish;
            end
            key = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(key, invert[chain])) invert[chain] = 0;
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = longest + 256;
        if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain] = new[cycles + 1];
            checked[chain] = 0;
            errors[chain] = 0;
        end
        state = 32'h2545f491;
        $display("scan_shift_tb: shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, period_ns, longest);
    end

    // Clock at the shift rate
    initial begin
        clk = 1'b0;
        drive_idle_inputs;
        m_axis_tready = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(period_ns / 2.0);
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Sample the outputs, then drive the next inputs, on every falling edge
    initial begin
        int edges;
        edges = 0;
        @(posedge clk);
        forever begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                source = edges - length[chain];
                if (source >= 0) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (sent[chain][source] ^ invert[chain][0])) begin
                        if (errors[chain] < 5)
                            $display("scan_shift_tb: chain %0d, cycle %0d: scan_out %b, expected %b", chain, edges,
                                     scan_out[chain], sent[chain][source] ^ invert[chain][0]);
                        errors[chain]++;
                    end
                end
            end
            if (edges == cycles) break;
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][edges] = next_bit();
                scan_in[chain] = sent[chain][edges];
            end
            @(posedge clk);
            edges++;
        end

        // Report each chain
        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("scan_shift_tb: chain %0d: %0d flip-flops, %0d bits compared, %0d wrong",
                         chain, length[chain], checked[chain], errors[chain]);
                if (errors[chain] != 0 || checked[chain] < 64) failed++;
            end
            if (failed != 0) $display("scan_shift_tb: FAIL");
            else $display("scan_shift_tb: PASS");
        end
        $finish;
    end

endmodule
