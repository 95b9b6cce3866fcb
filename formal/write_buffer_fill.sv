module write_buffer_fill (
    input                  clk,
    input                  reset,
    input                  beat_valid,
    input          [127:0] beat_data,
    input            [5:0] beat_pair,
    input                  beat_last,
    input                  beat_band_first,
    input                  band_start,
    input           [27:0] need,
    input            [1:0] need_valid,
    input            [1:0] lane_finished,
    input            [7:0] write_take
);

    localparam DEPTH = 46;

    wire [4*DEPTH-1:0] buffer_valid;

    // functional mode: scan_en low. buffer_valid is an internal register made visible for the proof.
    ring_writer writer (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pair(beat_pair),
        .beat_last(beat_last),
        .beat_band_first(beat_band_first),
        .band_start(band_start),
        .need(need),
        .need_valid(need_valid),
        .lane_finished(lane_finished),
        .write_take(write_take),
        .buffer_valid(buffer_valid)
    );

    // one step is half a clock period
    (* gclk *) wire step;
    reg clk_before = 1'b0;
    reg started = 1'b0;

    always @(posedge step)
        clk_before <= clk;

    always @*
        assume(clk != clk_before);

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume(reset);

    // the valid entries of each buffer form a run from entry 0
    genvar buffer;
    genvar entry;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : fill
            for (entry = 0; entry < DEPTH - 1; entry = entry + 1) begin : order
`ifdef REVERSED
                // wrong on purpose: one queued word already breaks it, which the proof must find
                always @*
                    if (started)
                        assert(!buffer_valid[buffer*DEPTH+entry] || buffer_valid[buffer*DEPTH+entry+1]);
`else
                always @*
                    if (started)
                        assert(!buffer_valid[buffer*DEPTH+entry+1] || buffer_valid[buffer*DEPTH+entry]);
`endif
            end
        end
    endgenerate

endmodule
