module offset_generator #(
    parameter LANES = 2
) (
    input                  clk,
    input                  reset,

    input                  band_start,
    input      [11:0]      parallel_views,
    input      [32*20-1:0] value,
    input      [32*16-1:0] slope,

    input      [LANES-1:0] queue_full,
    output     [LANES-1:0] push,
    output reg [19:0]      push_offset,
    output reg             generator_idle
);

    localparam integer STEP = 2 * LANES - 1;
    localparam [12:0] BLOCK_STEP = STEP[12:0];

    reg              running;
    reg  [6:0]       ray;
    reg  [LANES-1:0] lane_active;
    reg  [12:0]      next_view_base;
    reg  [LANES-1:0] next_active;
    reg  [19:0]      value_ahead;
    reg  [15:0]      slope_ahead;
    reg  [15:0]      slope_now;

    wire             advance;
    wire             pass_end;
    wire [4:0]       next_knot;
    wire             knot_end;
    wire [LANES-1:0] first_active;
    wire [LANES-1:0] following_active;

    // lanes with a view in the first pass and in the pass after the current one
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : view_check
            localparam [12:0] LANE_OFFSET = 2 * lane;

            assign first_active[lane] = LANE_OFFSET < {1'b0, parallel_views};
            assign following_active[lane] = next_view_base + LANE_OFFSET < {1'b0, parallel_views};
        end
    endgenerate

    // knot stepping; the next knot's value and slope are fetched while the current
    // knot runs, and the knot after the last one is knot 0 of the next pass
    assign next_knot = ray[6:2] + 5'd1;
    assign knot_end = ray[1:0] == 2'd3;

    always @(posedge clk) begin
        value_ahead <= value[20*next_knot +: 20];
        slope_ahead <= slope[16*next_knot +: 16];
    end

    // the queues raise full one entry early, so the push can follow it in the same cycle
    assign advance = running && !(|(lane_active & queue_full));
    assign pass_end = advance && (ray == 7'd127);
    assign push = advance ? lane_active : {LANES{1'b0}};

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            generator_idle <= 1'b1;
            ray <= 7'd0;
            lane_active <= {LANES{1'b0}};
            next_view_base <= 13'd0;
            next_active <= {LANES{1'b0}};
        end else begin
            next_active <= following_active;
            if (band_start) begin
                running <= first_active[0];
                generator_idle <= !first_active[0];
                ray <= 7'd0;
                lane_active <= first_active;
                next_view_base <= 13'd1;
            end else if (advance) begin
                ray <= ray + 7'd1;
                if (pass_end) begin
                    running <= next_active[0];
                    generator_idle <= !next_active[0];
                    lane_active <= next_active;
                    if (next_view_base[0])
                        next_view_base <= next_view_base + BLOCK_STEP;
                    else
                        next_view_base <= next_view_base + 13'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (band_start) begin
            push_offset <= value[19:0];
            slope_now <= slope[15:0];
        end else if (advance && knot_end) begin
            push_offset <= value_ahead;
            slope_now <= slope_ahead;
        end else if (advance) begin
            push_offset <= push_offset + {{4{slope_now[15]}}, slope_now};
        end
    end

endmodule
