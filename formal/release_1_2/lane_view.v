module lane_view #(
    parameter LANES = 2,
    parameter LANE_INDEX = 0
) (
    input             clk,
    input             front_clk,
    input             reset,
    input      [11:0] fan_views,
    input      [11:0] parallel_views,
    input      [24:0] start,
    input      [15:0] step,
    input      [20:0] dmin,
    input      [20:0] dmax,
    input      [13:0] base_number,
    input      [5:0]  base_slot,
    input             band_start,
    input      [13:0] committed_next,
    input             advance,
    input             pop,
    input             queue_empty,
    input             issue_valid,
    input      [6:0]  issue_ray,
    input             stage1_valid,
    input             stage2_valid,
    input      [13:0] stage2_need,
    output     [6:0]  ray_count,
    output            view_ready,
    output reg [25:0] stage1_view_base,
    output reg [14:0] stage1_low_limit,
    output reg [14:0] stage1_low_limit_next,
    output reg [14:0] stage1_high_limit,
    output reg [14:0] stage1_high_limit_next,
    output reg [11:0] stage1_view_index,
    output reg [13:0] stage1_view_need,
    output            finished,
    output     [13:0] need,
    output            need_valid
);

    localparam integer FIRST_COUNT = 2 * LANE_INDEX;
    localparam integer STRIDE_COUNT = 2 * LANES - 1;
    localparam [11:0] FIRST_VIEW = FIRST_COUNT[11:0];
    localparam [11:0] BLOCK_STRIDE = STRIDE_COUNT[11:0];

    reg  [6:0]  pop_count;
    reg         next_valid;
    reg  [11:0] next_index;
    reg         next_phase;
    reg  [24:0] next_base;
    reg  [1:0]  compute_step;
    reg         next_computed;
    reg  [14:0] next_low;
    reg  [14:0] next_high;
    reg  [13:0] next_need;
    reg         next_empty;
    reg         ready_flag;
    reg         finished_flag;
    reg  [13:0] need_view;
    reg         need_flag;

    wire        take_ready;
    wire        take;
    wire [11:0] index_stride;
    wire [12:0] index_after;
    wire [24:0] base_stride;
    wire [24:0] first_base;
    wire        low_borrow;
    wire        high_borrow;
    wire [14:0] low_unclamped;
    wire [14:0] high_unclamped;
    wire [14:0] last_view;
    wire [14:0] base_integer;
    wire [25:0] slot_offset;
    wire [14:0] low_limit;
    wire [14:0] high_limit;
    wire [11:0] need_low;
    wire [13:0] commit_offset;
    wire        high_committed;
    wire        idle;

    // ray 0 of the next view moves from the issue register into stage 1
    assign take_ready = issue_valid & (issue_ray == 7'd0);
    assign take = advance & take_ready;

    // view sequence 2l, 2l+1, 2l+2*LANES, 2l+2*LANES+1, ...
    assign index_stride = next_phase ? BLOCK_STRIDE : 12'd1;
    assign index_after = {1'b0, next_index} + {1'b0, index_stride};
    assign base_stride = next_phase ? {9'd0, step} * {13'd0, BLOCK_STRIDE} : {9'd0, step};
    assign first_base = start + {9'd0, step} * {13'd0, FIRST_VIEW};

    always @(posedge clk) begin
        if (reset) begin
            pop_count <= 7'd0;
            next_valid <= 1'b0;
            next_index <= 12'd0;
            next_phase <= 1'b0;
        end else if (band_start) begin
            pop_count <= 7'd0;
            next_valid <= FIRST_VIEW < parallel_views;
            next_index <= FIRST_VIEW;
            next_phase <= 1'b0;
        end else begin
            if (pop)
                pop_count <= pop_count + 7'd1;
            if (take) begin
                next_valid <= index_after < {1'b0, parallel_views};
                next_index <= index_after[11:0];
                next_phase <= ~next_phase;
            end
        end
    end

    // base and view context follow the stage 1 clock to keep them off the stall net
    always @(posedge front_clk) begin
        if (band_start)
            next_base <= first_base;
        else if (take_ready)
            next_base <= next_base + base_stride;
    end

    // window of the next view, two cycles after it is known
    assign low_borrow = next_base[11:0] < dmax[11:0];
    assign high_borrow = next_base[11:0] < dmin[11:0];
    assign low_unclamped = {{2{next_base[24]}}, next_base[24:12]} - {{6{dmax[20]}}, dmax[20:12]} - {14'd0, low_borrow};
    assign high_unclamped = {{2{next_base[24]}}, next_base[24:12]} - {{6{dmin[20]}}, dmin[20:12]} - {14'd0, high_borrow} + 15'd1;
    assign last_view = {3'd0, fan_views} - 15'd1;

    // a view past the band's end needs nothing beyond the next band's view 0
    assign need_low = next_low > {3'd0, fan_views} ? fan_views : next_low[11:0];

    always @(posedge clk) begin
        if (compute_step == 2'd1) begin
            next_low <= low_unclamped[14] ? 15'd0 : low_unclamped;
            next_high <= $signed(high_unclamped) > $signed(last_view) ? last_view : high_unclamped;
        end
        if (compute_step == 2'd2) begin
            next_need <= base_number + {2'd0, need_low};
            next_empty <= $signed(next_low) > $signed(next_high);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            compute_step <= 2'd0;
            next_computed <= 1'b0;
        end else if (band_start | take) begin
            compute_step <= 2'd1;
            next_computed <= 1'b0;
        end else if (compute_step == 2'd1) begin
            compute_step <= 2'd2;
        end else if (compute_step == 2'd2) begin
            compute_step <= 2'd0;
            next_computed <= next_valid;
        end
    end

    // ray 0 waits for the last view of the window to commit. The commit pointer is taken
    // relative to the band, where a negative offset means that no view of the band is in yet.
    assign commit_offset = committed_next - base_number;
    assign high_committed = ~commit_offset[13] & (next_high[13:0] < commit_offset);

    always @(posedge clk) begin
        if (reset | band_start | take)
            ready_flag <= 1'b0;
        else
            ready_flag <= next_computed & (next_empty | high_committed);
    end

    // The base moves up by the slot position of band view 1, so that the integer part of the position
    // in stage 2 is the slot position of view i + 1. The window turns into limits on the view shift,
    // which stage 2 compares without waiting for the position: view i is at or above lo when the
    // shift is at most {low_limit, base fraction}, and at or below hi when it is above {high_limit,
    // base fraction}.
    assign base_integer = {{2{next_base[24]}}, next_base[24:12]};
    assign slot_offset = {8'd0, base_slot + 6'd1, 12'd0};
    assign low_limit = base_integer - next_low;
    assign high_limit = base_integer - next_high - 15'd1;

    always @(posedge front_clk) begin
        if (take_ready) begin
            stage1_view_base <= {next_base[24], next_base} + slot_offset;
            stage1_low_limit <= low_limit;
            stage1_low_limit_next <= low_limit + 15'd1;
            stage1_high_limit <= high_limit;
            stage1_high_limit_next <= high_limit + 15'd1;
            stage1_view_index <= next_index;
            stage1_view_need <= next_need;
        end
    end

    // band progress and the oldest view still read
    assign idle = ~next_valid & (pop_count == 7'd0) & queue_empty & ~issue_valid & ~stage1_valid & ~stage2_valid;

    always @(posedge clk) begin
        if (reset) begin
            finished_flag <= 1'b1;
            need_flag <= 1'b0;
            need_view <= 14'd0;
        end else if (band_start) begin
            finished_flag <= FIRST_VIEW >= parallel_views;
            need_flag <= FIRST_VIEW < parallel_views;
            need_view <= base_number;
        end else begin
            finished_flag <= idle;
            need_flag <= ~idle;
            if (stage2_valid)
                need_view <= stage2_need;
            else if (stage1_valid | (issue_valid & ~take_ready))
                need_view <= stage1_view_need;
            else if (issue_valid)
                need_view <= next_need;
            else if (pop_count != 7'd0)
                need_view <= stage1_view_need;
            else if (next_computed)
                need_view <= next_need;
        end
    end

    assign ray_count = pop_count;
    assign view_ready = ready_flag;
    assign finished = finished_flag;
    assign need = need_view;
    assign need_valid = need_flag;

endmodule
