module lane_view_gates (
    input        clk,
    input        reset,
    input [11:0] fan_views,
    input [11:0] parallel_views,
    input [24:0] start,
    input [15:0] step,
    input [20:0] dmin,
    input [20:0] dmax,
    input [13:0] base_number,
    input  [5:0] base_slot,
    input        band_start,
    input [13:0] committed_next,
    input        advance,
    input        pop,
    input        queue_empty,
    input        issue_valid,
    input  [6:0] issue_ray,
    input        stage1_valid,
    input        stage2_valid,
    input [13:0] stage2_need
);

    // release 1.2, with its registers made visible for the proof. Its base and view context run on
    // front_clk, which the lane gates with advance | reset.
    wire   [6:0] before_ray_count;
    wire         before_view_ready;
    wire  [25:0] before_stage1_view_base;
    wire  [14:0] before_stage1_low_limit;
    wire  [14:0] before_stage1_low_limit_next;
    wire  [14:0] before_stage1_high_limit;
    wire  [14:0] before_stage1_high_limit_next;
    wire  [11:0] before_stage1_view_index;
    wire  [13:0] before_stage1_view_need;
    wire         before_finished;
    wire  [13:0] before_need;
    wire         before_need_valid;
    wire   [6:0] before_pop_count;
    wire         before_next_valid;
    wire  [11:0] before_next_index;
    wire         before_next_phase;
    wire  [24:0] before_next_base;
    wire   [1:0] before_compute_step;
    wire         before_next_computed;
    wire  [14:0] before_next_low;
    wire  [14:0] before_next_high;
    wire  [13:0] before_next_need;
    wire         before_next_empty;
    wire         before_ready_flag;
    wire         before_finished_flag;
    wire  [13:0] before_need_view;
    wire         before_need_flag;
    wire         front_clk;

    clock_gate front_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(1'b0),
        .gated_clk(front_clk)
    );

    lane_view_1_2 before (
        .clk(clk),
        .front_clk(front_clk),
        .reset(reset),
        .fan_views(fan_views),
        .parallel_views(parallel_views),
        .start(start),
        .step(step),
        .dmin(dmin),
        .dmax(dmax),
        .base_number(base_number),
        .base_slot(base_slot),
        .band_start(band_start),
        .committed_next(committed_next),
        .advance(advance),
        .pop(pop),
        .queue_empty(queue_empty),
        .issue_valid(issue_valid),
        .issue_ray(issue_ray),
        .stage1_valid(stage1_valid),
        .stage2_valid(stage2_valid),
        .stage2_need(stage2_need),
        .ray_count(before_ray_count),
        .view_ready(before_view_ready),
        .stage1_view_base(before_stage1_view_base),
        .stage1_low_limit(before_stage1_low_limit),
        .stage1_low_limit_next(before_stage1_low_limit_next),
        .stage1_high_limit(before_stage1_high_limit),
        .stage1_high_limit_next(before_stage1_high_limit_next),
        .stage1_view_index(before_stage1_view_index),
        .stage1_view_need(before_stage1_view_need),
        .finished(before_finished),
        .need(before_need),
        .need_valid(before_need_valid),
        .pop_count(before_pop_count),
        .next_valid(before_next_valid),
        .next_index(before_next_index),
        .next_phase(before_next_phase),
        .next_base(before_next_base),
        .compute_step(before_compute_step),
        .next_computed(before_next_computed),
        .next_low(before_next_low),
        .next_high(before_next_high),
        .next_need(before_next_need),
        .next_empty(before_next_empty),
        .ready_flag(before_ready_flag),
        .finished_flag(before_finished_flag),
        .need_view(before_need_view),
        .need_flag(before_need_flag)
    );

    // gated version in functional mode
    wire   [6:0] after_ray_count;
    wire         after_view_ready;
    wire  [25:0] after_stage1_view_base;
    wire  [14:0] after_stage1_low_limit;
    wire  [14:0] after_stage1_low_limit_next;
    wire  [14:0] after_stage1_high_limit;
    wire  [14:0] after_stage1_high_limit_next;
    wire  [11:0] after_stage1_view_index;
    wire  [13:0] after_stage1_view_need;
    wire         after_finished;
    wire  [13:0] after_need;
    wire         after_need_valid;
    wire   [6:0] after_pop_count;
    wire         after_next_valid;
    wire  [11:0] after_next_index;
    wire         after_next_phase;
    wire  [24:0] after_next_base;
    wire   [1:0] after_compute_step;
    wire         after_next_computed;
    wire  [14:0] after_next_low;
    wire  [14:0] after_next_high;
    wire  [13:0] after_next_need;
    wire         after_next_empty;
    wire         after_ready_flag;
    wire         after_finished_flag;
    wire  [13:0] after_need_view;
    wire         after_need_flag;

`ifdef CHANGED
    // wrong on purpose: the gated copy starts the band one step off
    wire [24:0] after_start = start ^ 25'd1;
`else
    wire [24:0] after_start = start;
`endif

    lane_view after (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .fan_views(fan_views),
        .parallel_views(parallel_views),
        .start(after_start),
        .step(step),
        .dmin(dmin),
        .dmax(dmax),
        .base_number(base_number),
        .base_slot(base_slot),
        .band_start(band_start),
        .committed_next(committed_next),
        .advance(advance),
        .pop(pop),
        .queue_empty(queue_empty),
        .issue_valid(issue_valid),
        .issue_ray(issue_ray),
        .stage1_valid(stage1_valid),
        .stage2_valid(stage2_valid),
        .stage2_need(stage2_need),
        .ray_count(after_ray_count),
        .view_ready(after_view_ready),
        .stage1_view_base(after_stage1_view_base),
        .stage1_low_limit(after_stage1_low_limit),
        .stage1_low_limit_next(after_stage1_low_limit_next),
        .stage1_high_limit(after_stage1_high_limit),
        .stage1_high_limit_next(after_stage1_high_limit_next),
        .stage1_view_index(after_stage1_view_index),
        .stage1_view_need(after_stage1_view_need),
        .finished(after_finished),
        .need(after_need),
        .need_valid(after_need_valid),
        .pop_count(after_pop_count),
        .next_valid(after_next_valid),
        .next_index(after_next_index),
        .next_phase(after_next_phase),
        .next_base(after_next_base),
        .compute_step(after_compute_step),
        .next_computed(after_next_computed),
        .next_low(after_next_low),
        .next_high(after_next_high),
        .next_need(after_next_need),
        .next_empty(after_next_empty),
        .ready_flag(after_ready_flag),
        .finished_flag(after_finished_flag),
        .need_view(after_need_view),
        .need_flag(after_need_flag)
    );

    // one step is half a clock period
    (* gclk *) wire tick;
    reg clk_before = 1'b0;
    reg started = 1'b0;

    always @(posedge tick)
        clk_before <= clk;

    always @*
        assume(clk != clk_before);

    always @(posedge clk)
        started <= 1'b1;

    // both copies power up in the same state, and the first edge resets them
    wire same_state = before_pop_count == after_pop_count && before_next_valid == after_next_valid
        && before_next_index == after_next_index && before_next_phase == after_next_phase
        && before_next_base == after_next_base && before_compute_step == after_compute_step
        && before_next_computed == after_next_computed && before_next_low == after_next_low
        && before_next_high == after_next_high && before_next_need == after_next_need
        && before_next_empty == after_next_empty && before_ready_flag == after_ready_flag
        && before_finished_flag == after_finished_flag && before_need_view == after_need_view
        && before_need_flag == after_need_flag && before_stage1_view_base == after_stage1_view_base
        && before_stage1_low_limit == after_stage1_low_limit
        && before_stage1_low_limit_next == after_stage1_low_limit_next
        && before_stage1_high_limit == after_stage1_high_limit
        && before_stage1_high_limit_next == after_stage1_high_limit_next
        && before_stage1_view_index == after_stage1_view_index
        && before_stage1_view_need == after_stage1_view_need;

    always @*
        if (!started)
            assume(reset && same_state);

    // the claim, and the equal registers as its lemma
    always @* begin
        assert(after_ray_count == before_ray_count);
        assert(after_view_ready == before_view_ready);
        assert(after_stage1_view_base == before_stage1_view_base);
        assert(after_stage1_low_limit == before_stage1_low_limit);
        assert(after_stage1_low_limit_next == before_stage1_low_limit_next);
        assert(after_stage1_high_limit == before_stage1_high_limit);
        assert(after_stage1_high_limit_next == before_stage1_high_limit_next);
        assert(after_stage1_view_index == before_stage1_view_index);
        assert(after_stage1_view_need == before_stage1_view_need);
        assert(after_finished == before_finished);
        assert(after_need == before_need);
        assert(after_need_valid == before_need_valid);
`ifndef CHANGED
        assert(same_state);
`endif
    end

endmodule
