module output_queue (
    input         clk,
    input         reset,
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

    reg [63:0] stage7_head_data;
    reg [18:0] stage7_head_user;
    reg        stage7_head_last;
    reg        stage7_head_valid;
    reg [63:0] stage7_entry_data [0:DEPTH-2];
    reg [18:0] stage7_entry_user [0:DEPTH-2];
    reg        stage7_entry_last [0:DEPTH-2];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  waiting;
    reg [2:0]  credits;
    reg        credit_flag;

    wire       transfer;
    wire       head_free;
    wire       to_head;
    wire       to_entry;
    wire       from_entry;
    wire [2:0] credits_kept;

    assign transfer = stage7_head_valid & ready;
    assign head_free = ~stage7_head_valid | ready;
    assign from_entry = head_free & (waiting != 3'd0);
    assign to_head = head_free & (waiting == 3'd0) & write;
    assign to_entry = write & ~to_head;

    // the head register drives the port and counts as one of the entries
    always @(posedge clk) begin
        if (head_free) begin
            if (waiting != 3'd0) begin
                stage7_head_data <= stage7_entry_data[read_pointer];
                stage7_head_user <= stage7_entry_user[read_pointer];
                stage7_head_last <= stage7_entry_last[read_pointer];
            end else begin
                stage7_head_data <= write_data;
                stage7_head_user <= write_user;
                stage7_head_last <= write_last;
            end
        end
    end

    always @(posedge clk) begin
        if (to_entry) begin
            stage7_entry_data[write_pointer] <= write_data;
            stage7_entry_user[write_pointer] <= write_user;
            stage7_entry_last[write_pointer] <= write_last;
        end
    end

    // pointers and valid
    always @(posedge clk) begin
        if (reset) begin
            stage7_head_valid <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            waiting <= 3'd0;
        end else begin
            if (head_free)
                stage7_head_valid <= to_head | from_entry;
            if (to_entry)
                write_pointer <= write_pointer == DEPTH - 2 ? 3'd0 : write_pointer + 3'd1;
            if (from_entry)
                read_pointer <= read_pointer == DEPTH - 2 ? 3'd0 : read_pointer + 3'd1;
            waiting <= waiting + {2'd0, to_entry} - {2'd0, from_entry};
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
