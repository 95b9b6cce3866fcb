module ring_bank (
    input         clk,
    input         reset,
    input         scan_en,
    input         memory_enable,
    input         write_enable,
    input         read_enable,
    input  [8:0]  address,
    input  [63:0] write_data,
    output [63:0] read_word
);

    wire [63:0] sram_word;
    reg         read_pending;
    reg  [63:0] stage4_word;
    wire        capture_clk;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(sram_word),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // capture
    always @(posedge clk) begin
        if (reset)
            read_pending <= 1'b0;
        else
            read_pending <= memory_enable & read_enable;
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_pending | reset),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        stage4_word <= sram_word;
    end

    assign read_word = stage4_word;

endmodule
