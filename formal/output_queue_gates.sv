module output_queue_gates (
    input        clk,
    input        reset,
    input        credit_take,
    input        write,
    input [63:0] write_data,
    input [18:0] write_user,
    input        write_last,
    input        ready
);

    // release 1.2, with its registers made visible for the proof
    wire        before_credit_available;
    wire [63:0] before_data;
    wire [18:0] before_user;
    wire        before_last;
    wire        before_valid;
    wire [63:0] before_head_data;
    wire [18:0] before_head_user;
    wire        before_head_last;
    wire        before_head_valid;
    wire [63:0] before_entry_data [0:4];
    wire [18:0] before_entry_user [0:4];
    wire        before_entry_last [0:4];
    wire  [2:0] before_write_pointer;
    wire  [2:0] before_read_pointer;
    wire  [2:0] before_waiting;
    wire  [2:0] before_credits;
    wire        before_credit_flag;

    output_queue_1_2 before (
        .clk(clk),
        .reset(reset),
        .credit_take(credit_take),
        .write(write),
        .write_data(write_data),
        .write_user(write_user),
        .write_last(write_last),
        .ready(ready),
        .credit_available(before_credit_available),
        .data(before_data),
        .user(before_user),
        .last(before_last),
        .valid(before_valid),
        .stage7_head_data(before_head_data),
        .stage7_head_user(before_head_user),
        .stage7_head_last(before_head_last),
        .stage7_head_valid(before_head_valid),
        .\stage7_entry_data[0] (before_entry_data[0]),
        .\stage7_entry_data[1] (before_entry_data[1]),
        .\stage7_entry_data[2] (before_entry_data[2]),
        .\stage7_entry_data[3] (before_entry_data[3]),
        .\stage7_entry_data[4] (before_entry_data[4]),
        .\stage7_entry_user[0] (before_entry_user[0]),
        .\stage7_entry_user[1] (before_entry_user[1]),
        .\stage7_entry_user[2] (before_entry_user[2]),
        .\stage7_entry_user[3] (before_entry_user[3]),
        .\stage7_entry_user[4] (before_entry_user[4]),
        .\stage7_entry_last[0] (before_entry_last[0]),
        .\stage7_entry_last[1] (before_entry_last[1]),
        .\stage7_entry_last[2] (before_entry_last[2]),
        .\stage7_entry_last[3] (before_entry_last[3]),
        .\stage7_entry_last[4] (before_entry_last[4]),
        .write_pointer(before_write_pointer),
        .read_pointer(before_read_pointer),
        .waiting(before_waiting),
        .credits(before_credits),
        .credit_flag(before_credit_flag)
    );

    // gated version in functional mode
    wire        after_credit_available;
    wire [63:0] after_data;
    wire [18:0] after_user;
    wire        after_last;
    wire        after_valid;
    wire [63:0] after_head_data;
    wire [18:0] after_head_user;
    wire        after_head_last;
    wire        after_head_valid;
    wire [63:0] after_entry_data [0:4];
    wire [18:0] after_entry_user [0:4];
    wire        after_entry_last [0:4];
    wire  [2:0] after_write_pointer;
    wire  [2:0] after_read_pointer;
    wire  [2:0] after_waiting;
    wire  [2:0] after_credits;
    wire        after_credit_flag;

`ifdef DELAYED
    // wrong on purpose: the gated copy sees TREADY one cycle late
    reg after_ready = 1'b0;

    always @(posedge clk)
        after_ready <= ready;
`else
    wire after_ready = ready;
`endif

    output_queue after (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .credit_take(credit_take),
        .write(write),
        .write_data(write_data),
        .write_user(write_user),
        .write_last(write_last),
        .ready(after_ready),
        .credit_available(after_credit_available),
        .data(after_data),
        .user(after_user),
        .last(after_last),
        .valid(after_valid),
        .stage7_head_data(after_head_data),
        .stage7_head_user(after_head_user),
        .stage7_head_last(after_head_last),
        .stage7_head_valid(after_head_valid),
        .\entries[0].stage7_entry_data (after_entry_data[0]),
        .\entries[1].stage7_entry_data (after_entry_data[1]),
        .\entries[2].stage7_entry_data (after_entry_data[2]),
        .\entries[3].stage7_entry_data (after_entry_data[3]),
        .\entries[4].stage7_entry_data (after_entry_data[4]),
        .\entries[0].stage7_entry_user (after_entry_user[0]),
        .\entries[1].stage7_entry_user (after_entry_user[1]),
        .\entries[2].stage7_entry_user (after_entry_user[2]),
        .\entries[3].stage7_entry_user (after_entry_user[3]),
        .\entries[4].stage7_entry_user (after_entry_user[4]),
        .\entries[0].stage7_entry_last (after_entry_last[0]),
        .\entries[1].stage7_entry_last (after_entry_last[1]),
        .\entries[2].stage7_entry_last (after_entry_last[2]),
        .\entries[3].stage7_entry_last (after_entry_last[3]),
        .\entries[4].stage7_entry_last (after_entry_last[4]),
        .write_pointer(after_write_pointer),
        .read_pointer(after_read_pointer),
        .waiting(after_waiting),
        .credits(after_credits),
        .credit_flag(after_credit_flag)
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
    wire same_state = before_head_data == after_head_data && before_head_user == after_head_user
        && before_head_last == after_head_last && before_head_valid == after_head_valid
        && before_entry_data[0] == after_entry_data[0] && before_entry_user[0] == after_entry_user[0]
        && before_entry_last[0] == after_entry_last[0]
        && before_entry_data[1] == after_entry_data[1] && before_entry_user[1] == after_entry_user[1]
        && before_entry_last[1] == after_entry_last[1]
        && before_entry_data[2] == after_entry_data[2] && before_entry_user[2] == after_entry_user[2]
        && before_entry_last[2] == after_entry_last[2]
        && before_entry_data[3] == after_entry_data[3] && before_entry_user[3] == after_entry_user[3]
        && before_entry_last[3] == after_entry_last[3]
        && before_entry_data[4] == after_entry_data[4] && before_entry_user[4] == after_entry_user[4]
        && before_entry_last[4] == after_entry_last[4]
        && before_write_pointer == after_write_pointer && before_read_pointer == after_read_pointer
        && before_waiting == after_waiting && before_credits == after_credits
        && before_credit_flag == after_credit_flag;

    always @*
        if (!started)
            assume(reset && same_state);

    // the claim, and the equal registers as its lemma
    always @* begin
        assert(after_credit_available == before_credit_available);
        assert(after_data == before_data);
        assert(after_user == before_user);
        assert(after_last == before_last);
        assert(after_valid == before_valid);
`ifndef DELAYED
        assert(same_state);
`endif
    end

endmodule
