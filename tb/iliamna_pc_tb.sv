// Iliamna-PC testbench

`timescale 1ns/1ps

module iliamna_pc_tb;

    localparam int SLOT_CYCLES = 4;

    `include "iliamna_pc_bench.svh"

    iliamna_pc dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .stat_overflow(stat_overflow),
        .stat_cfg_error(stat_cfg_error),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
