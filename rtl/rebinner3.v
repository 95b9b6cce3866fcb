module rebinner3 (
    input          clk,
    input          rst_n,

    input  [127:0] s_axis_tdata,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          s_axis_tlast,
    input          s_axis_tuser,

    output [191:0] m_axis_tdata,
    output [56:0]  m_axis_tuser,
    output [2:0]   m_axis_tvalid,
    input  [2:0]   m_axis_tready,
    output [2:0]   m_axis_tlast,

    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    rebinner #(
        .LANES(3)
    ) u_core (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast(m_axis_tlast),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
