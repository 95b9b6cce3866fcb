module ray_queue (
    input         clk,
    input         reset,
    input         push,
    input  [19:0] push_offset,
    input         pop,
    output [19:0] head_offset,
    output        empty,
    output        full
);

    reg [19:0] entry [0:15];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  count;
    reg        full_flag;

    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= push_offset;
    end

    // full is raised one entry early so that it never waits for the pop
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            full_flag <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            count <= count + {4'd0, push} - {4'd0, pop};
            full_flag <= count[4] | (push & (&count[3:0]));
        end
    end

    assign head_offset = entry[read_pointer];
    assign empty = count == 5'd0;
    assign full = full_flag;

endmodule
