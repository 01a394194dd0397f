// Design under test of the check harnesses

// Included inside a harness module: a signal for each port of the design, named as the port, and the design
// connected to them. The compile defines DUT_TOP as the design's top module (iliamna_pc or iliamna_pc_2l, which
// share their ports). Each harness drives every input from time 0, the constant ones included, and may start from
// the idle inputs below.

    reg          clk;
    reg          rst_n;
    reg  [23:0]  s_axis_tdata;
    reg          s_axis_tvalid;
    reg          s_axis_tuser;
    reg          s_axis_tlast;
    wire         s_axis_tready;
    wire         stat_overflow;
    wire         stat_cfg_error;
    wire [143:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    reg          m_axis_tready;
    reg          test_mode;
    reg          scan_en;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

    `DUT_TOP dut (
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

    // Idle inputs: reset released, no beat offered, every result beat taken, functional mode
    task drive_idle_inputs;
        begin
            rst_n = 1'b1;
            s_axis_tdata = 24'd0;
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            m_axis_tready = 1'b1;
            test_mode = 1'b0;
            scan_en = 1'b0;
            scan_in = 8'd0;
        end
    endtask
