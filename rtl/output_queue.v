module output_queue (
    input         clk,
    input         reset,
    input         scan_en,
    input         credit_take,
    input         write,
    input  [63:0] write_data,
    input  [18:0] write_user,
    input         write_last,
    input         ready,
    output        credit_available,
    output [63:0] data,
    output [18:0] user,
    output        last,
    output        valid
);

    localparam DEPTH = 6;
    localparam [2:0] LAST_ENTRY = DEPTH - 2;

    reg [63:0] stage7_head_data;
    reg [18:0] stage7_head_user;
    reg        stage7_head_last;
    reg        stage7_head_valid;
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  waiting;
    reg [2:0]  credits;
    reg        credit_flag;

    reg [63:0] oldest_data;
    reg [18:0] oldest_user;
    reg        oldest_last;

    wire       transfer;
    wire       stored;
    wire       head_free;
    wire       store;
    wire       take;
    wire [2:0] credits_kept;
    wire       head_clk;
    wire [63:0] entry_data [0:DEPTH-2];
    wire [18:0] entry_user [0:DEPTH-2];
    wire        entry_last [0:DEPTH-2];

    integer    index;
    genvar     slot;

    // The head drives the port and counts as one of the entries. A beat goes to the entries
    // unless the whole queue is empty, so TREADY only enables the head and steps the read pointer.
    assign transfer = stage7_head_valid & ready;
    assign stored = waiting != 3'd0;
    assign head_free = ~stage7_head_valid | ready;
    assign store = write & (stage7_head_valid | stored);
    assign take = head_free & (stored | store);

    // oldest entry
    always @* begin
        oldest_data = entry_data[0];
        oldest_user = entry_user[0];
        oldest_last = entry_last[0];
        for (index = 1; index < DEPTH - 1; index = index + 1) begin
            if (read_pointer == index[2:0]) begin
                oldest_data = entry_data[index];
                oldest_user = entry_user[index];
                oldest_last = entry_last[index];
            end
        end
    end

    // With no entry waiting the head loads the beat straight from the write, also one that is
    // stored and taken in the same cycle. The gate opens whenever the head is free, with or
    // without a beat in stage 6, because a beat can wait in the entries.
    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_free),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        stage7_head_data <= stored ? oldest_data : write_data;
        stage7_head_user <= stored ? oldest_user : write_user;
    end

    // TLAST is a control output: it is cleared by reset and loaded only with a beat, because the
    // stage registers behind it hold unknown data until the first ray passes
    always @(posedge clk) begin
        if (reset)
            stage7_head_last <= 1'b0;
        else if (head_free)
            stage7_head_last <= stored ? oldest_last : write & write_last;
    end

    // entries
    generate
        for (slot = 0; slot < DEPTH - 1; slot = slot + 1) begin : entries
            localparam [2:0] SLOT = slot;

            wire       entry_clk;
            reg [63:0] stage7_entry_data;
            reg [18:0] stage7_entry_user;
            reg        stage7_entry_last;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(store & (write_pointer == SLOT)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                stage7_entry_data <= write_data;
                stage7_entry_user <= write_user;
                stage7_entry_last <= write_last;
            end

            assign entry_data[slot] = stage7_entry_data;
            assign entry_user[slot] = stage7_entry_user;
            assign entry_last[slot] = stage7_entry_last;
        end
    endgenerate

    // pointers and valid
    always @(posedge clk) begin
        if (reset) begin
            stage7_head_valid <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            waiting <= 3'd0;
        end else begin
            if (head_free)
                stage7_head_valid <= stored | write;
            if (store)
                write_pointer <= write_pointer == LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
            if (take)
                read_pointer <= read_pointer == LAST_ENTRY ? 3'd0 : read_pointer + 3'd1;
            waiting <= waiting + {2'd0, store} - {2'd0, take};
        end
    end

    // credits, a returned one counts from the next cycle
    assign credits_kept = credits + {2'd0, transfer};

    always @(posedge clk) begin
        if (reset) begin
            credits <= DEPTH;
            credit_flag <= 1'b1;
        end else begin
            credits <= credits_kept - {2'd0, credit_take};
            credit_flag <= credit_take ? credits_kept != 3'd1 : credits_kept != 3'd0;
        end
    end

    assign credit_available = credit_flag;
    assign data = stage7_head_data;
    assign user = stage7_head_user;
    assign last = stage7_head_last;
    assign valid = stage7_head_valid;

endmodule
