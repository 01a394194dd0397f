// Workload activity dump

`timescale 1ns/1ps

module power_dump;

    iliamna_pc_tb bench ();

    // Dump the block's nets, not the cells' insides
    initial begin
        string path;
        if (!$value$plusargs("vcd=%s", path)) path = "workload.vcd";
        $dumpfile(path);
        $dumpvars(1, bench.dut);
    end

endmodule
