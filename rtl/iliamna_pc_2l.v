// Iliamna-PC two-lane derivative
//
// The same pulse compressor built with two bin lanes: four SRAMs, one sample and one 16-channel vector every eight
// cycles. The ports are those of the four-lane block.

module iliamna_pc_2l (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [23:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,
    output wire         stat_overflow,
    output wire         stat_cfg_error,
    output wire [143:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    iliamna_pc #(
        .LANES(2)
    ) u_pc (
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
