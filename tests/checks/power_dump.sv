// Workload activity dump

`timescale 1ns/1ps

module power_dump;

    // BENCH_TOP is the design's testbench, defined by the compile
    `BENCH_TOP bench ();

    // Dump the block's nets, not the cells' insides
    initial begin
        string path;
        if (!$value$plusargs("vcd=%s", path)) path = "workload.vcd";
        $dumpfile(path);
        $dumpvars(1, bench.dut);
    end

endmodule
