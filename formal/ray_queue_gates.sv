module ray_queue_gates (
    input        clk,
    input        reset,
    input        push,
    input [19:0] push_offset,
    input        pop
);

    // release 1.2, with its registers made visible for the proof
    wire [19:0] before_head_offset;
    wire        before_empty;
    wire        before_full;
    wire [19:0] before_entry [0:15];
    wire  [3:0] before_write_pointer;
    wire  [3:0] before_read_pointer;
    wire  [4:0] before_count;
    wire        before_full_flag;

    ray_queue_1_2 before (
        .clk(clk),
        .reset(reset),
        .push(push),
        .push_offset(push_offset),
        .pop(pop),
        .head_offset(before_head_offset),
        .empty(before_empty),
        .full(before_full),
        .\entry[0] (before_entry[0]),
        .\entry[1] (before_entry[1]),
        .\entry[2] (before_entry[2]),
        .\entry[3] (before_entry[3]),
        .\entry[4] (before_entry[4]),
        .\entry[5] (before_entry[5]),
        .\entry[6] (before_entry[6]),
        .\entry[7] (before_entry[7]),
        .\entry[8] (before_entry[8]),
        .\entry[9] (before_entry[9]),
        .\entry[10] (before_entry[10]),
        .\entry[11] (before_entry[11]),
        .\entry[12] (before_entry[12]),
        .\entry[13] (before_entry[13]),
        .\entry[14] (before_entry[14]),
        .\entry[15] (before_entry[15]),
        .write_pointer(before_write_pointer),
        .read_pointer(before_read_pointer),
        .count(before_count),
        .full_flag(before_full_flag)
    );

    // gated version in functional mode
    wire [19:0] after_head_offset;
    wire        after_empty;
    wire        after_full;
    wire [19:0] after_entry [0:15];
    wire  [3:0] after_write_pointer;
    wire  [3:0] after_read_pointer;
    wire  [4:0] after_count;
    wire        after_full_flag;

`ifdef CHANGED
    // wrong on purpose: the gated copy takes another offset
    wire [19:0] after_push_offset = push_offset ^ 20'd1;
`else
    wire [19:0] after_push_offset = push_offset;
`endif

    ray_queue after (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .push(push),
        .push_offset(after_push_offset),
        .pop(pop),
        .head_offset(after_head_offset),
        .empty(after_empty),
        .full(after_full),
        .\entries[0].entry (after_entry[0]),
        .\entries[1].entry (after_entry[1]),
        .\entries[2].entry (after_entry[2]),
        .\entries[3].entry (after_entry[3]),
        .\entries[4].entry (after_entry[4]),
        .\entries[5].entry (after_entry[5]),
        .\entries[6].entry (after_entry[6]),
        .\entries[7].entry (after_entry[7]),
        .\entries[8].entry (after_entry[8]),
        .\entries[9].entry (after_entry[9]),
        .\entries[10].entry (after_entry[10]),
        .\entries[11].entry (after_entry[11]),
        .\entries[12].entry (after_entry[12]),
        .\entries[13].entry (after_entry[13]),
        .\entries[14].entry (after_entry[14]),
        .\entries[15].entry (after_entry[15]),
        .write_pointer(after_write_pointer),
        .read_pointer(after_read_pointer),
        .count(after_count),
        .full_flag(after_full_flag)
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

    // both copies power up in the same state, and the first edge resets them
    reg same_state;
    integer index;

    always @* begin
        same_state = before_write_pointer == after_write_pointer && before_read_pointer == after_read_pointer
            && before_count == after_count && before_full_flag == after_full_flag;
        for (index = 0; index < 16; index = index + 1)
            same_state = same_state && before_entry[index] == after_entry[index];
    end

    always @*
        if (!started)
            assume(reset && same_state);

    // the claim, and the equal registers as its lemma
    always @* begin
        assert(after_head_offset == before_head_offset);
        assert(after_empty == before_empty);
        assert(after_full == before_full);
`ifndef CHANGED
        assert(same_state);
`endif
    end

endmodule
