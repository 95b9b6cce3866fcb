module ray_queue (
    input         clk,
    input         reset,
    input         scan_en,
    input         push,
    input  [19:0] push_offset,
    input         pop,
    output [19:0] head_offset,
    output        empty,
    output        full
);

    wire [19:0] offset [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  count;
    reg         full_flag;

    genvar      slot;

    // entries
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : entries
            localparam [3:0] SLOT = slot;

            wire        entry_clk;
            reg  [19:0] entry;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & (write_pointer == SLOT)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_offset;
            end

            assign offset[slot] = entry;
        end
    endgenerate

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

    assign head_offset = offset[read_pointer];
    assign empty = count == 5'd0;
    assign full = full_flag;

endmodule
