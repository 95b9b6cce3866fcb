module lane #(
    parameter LANES = 2,
    parameter LANE_INDEX = 0
) (
    input                  clk,
    input                  reset,
    input                  scan_en,

    input  [11:0]          fan_views,
    input  [11:0]          parallel_views,
    input  [24:0]          start,
    input  [15:0]          step,
    input  [15:0]          ratio,
    input  [18:0]          centre,
    input  [20:0]          dmin,
    input  [20:0]          dmax,
    input  [19:0]          band_base,
    input                  band_start,

    input                  push,
    input  [19:0]          push_offset,
    output                 queue_full,

    output                 finished,
    input  [13:0]          committed_next,
    output [13:0]          need,
    output                 need_valid,

    output                 request_valid,
    output [4*LANES-1:0]   request,
    output [4*LANES*9-1:0] request_address,
    output                 credit_available,
    input                  grant,

    output [2*LANES-1:0]   crossbar_select,
    output                 crossbar_view_swap,
    output                 crossbar_channel_swap,
    input  [255:0]         slot_words,

    input                  m_axis_tready,
    output [63:0]          m_axis_tdata,
    output [18:0]          m_axis_tuser,
    output                 m_axis_tvalid,
    output                 m_axis_tlast
);

    wire [13:0]        base_number;
    wire [5:0]         base_slot;
    wire               advance;
    wire               pop;
    wire               front_clk;
    wire [19:0]        head_offset;
    wire               queue_empty;
    wire [6:0]         ray_count;
    reg                issue_valid;
    reg  [19:0]        issue_offset;
    reg  [6:0]         issue_ray;
    wire               view_ready;
    wire [25:0]        stage1_view_base;
    wire [14:0]        stage1_low_limit;
    wire [14:0]        stage1_low_limit_next;
    wire [14:0]        stage1_high_limit;
    wire [14:0]        stage1_high_limit_next;
    wire [11:0]        stage1_view_index;
    wire [13:0]        stage1_view_need;
    wire [36:0]        product;
    // the fraction of the rounded product is dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0]        product_rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0]        channel_position;

    reg                stage1_valid;
    reg  [20:0]        stage1_shift;
    reg  [20:0]        stage1_channel;
    reg  [6:0]         stage1_ray;

    reg                stage2_valid;
    wire [4*LANES-1:0] stage2_request;
    wire [2*LANES-1:0] stage2_select;
    wire               stage2_view_swap;
    wire               stage2_channel_swap;
    wire [15:0]        stage2_source;
    wire [11:0]        stage2_view_weight;
    wire [11:0]        stage2_channel_weight;
    wire [18:0]        stage2_user;
    wire [13:0]        stage2_need;

    reg                stage3_valid;
    reg  [2*LANES-1:0] stage3_select;
    reg                stage3_view_swap;
    reg                stage3_channel_swap;
    reg  [15:0]        stage3_source;
    reg  [11:0]        stage3_view_weight;
    reg  [11:0]        stage3_channel_weight;
    reg  [18:0]        stage3_user;

    reg                stage4_valid;
    reg  [2*LANES-1:0] stage4_select;
    reg                stage4_view_swap;
    reg                stage4_channel_swap;
    reg  [15:0]        stage4_source;
    reg  [11:0]        stage4_view_weight;
    reg  [11:0]        stage4_channel_weight;
    reg  [18:0]        stage4_user;

    wire [255:0]       words;
    wire [127:0]       held_first;
    reg                stage5_valid;
    reg  [11:0]        stage5_channel_weight;
    reg  [11:0]        stage5_view_weight;
    reg  [18:0]        stage5_user;

    wire [63:0]        lower_view;
    wire [63:0]        upper_view;
    reg                stage6_valid;
    reg  [63:0]        stage6_lower_view;
    reg  [63:0]        stage6_upper_view;
    reg  [11:0]        stage6_view_weight;
    reg  [18:0]        stage6_user;

    wire [63:0]        result;

    genvar             row;

    // band view 0, its ring slot above its global view number
    assign base_number = band_base[13:0];
    assign base_slot = band_base[19:14];

    // the issue register and stages 1 and 2 move only when stage 2 is empty or granted
    assign advance = ~stage2_valid | grant;
    assign pop = advance & ~queue_empty & ((ray_count != 7'd0) | view_ready);

    clock_gate u_front_gate (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_en),
        .gated_clk(front_clk)
    );

    ray_queue u_queue (
        .clk(clk),
        .reset(reset),
        .push(push),
        .push_offset(push_offset),
        .pop(pop),
        .head_offset(head_offset),
        .empty(queue_empty),
        .full(queue_full)
    );

    lane_view #(
        .LANES(LANES),
        .LANE_INDEX(LANE_INDEX)
    ) u_view (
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
        .ray_count(ray_count),
        .view_ready(view_ready),
        .stage1_view_base(stage1_view_base),
        .stage1_low_limit(stage1_low_limit),
        .stage1_low_limit_next(stage1_low_limit_next),
        .stage1_high_limit(stage1_high_limit),
        .stage1_high_limit_next(stage1_high_limit_next),
        .stage1_view_index(stage1_view_index),
        .stage1_view_need(stage1_view_need),
        .finished(finished),
        .need(need),
        .need_valid(need_valid)
    );

    // issue register at the queue head
    always @(posedge front_clk) begin
        issue_offset <= head_offset;
        issue_ray <= ray_count;
    end

    // stage 1: view shift d = (offset * ratio + 2^15) >> 16
    assign product = $signed(issue_offset) * $signed({1'b0, ratio});
    assign product_rounded = product + 37'h0_0000_8000;
    assign channel_position = {2'b00, centre} + {issue_offset[19], issue_offset};

    always @(posedge front_clk) begin
        stage1_shift <= product_rounded[36:16];
        stage1_channel <= channel_position;
        stage1_ray <= issue_ray;
    end

    // stage 2: position, window, slots and held words
    lane_address #(
        .LANES(LANES)
    ) u_address (
        .clk(front_clk),
        .reset(reset),
        .stage1_valid(stage1_valid),
        .stage1_shift(stage1_shift),
        .stage1_channel(stage1_channel),
        .stage1_ray(stage1_ray),
        .stage1_view_base(stage1_view_base),
        .stage1_low_limit(stage1_low_limit),
        .stage1_low_limit_next(stage1_low_limit_next),
        .stage1_high_limit(stage1_high_limit),
        .stage1_high_limit_next(stage1_high_limit_next),
        .stage1_view_index(stage1_view_index),
        .stage1_view_need(stage1_view_need),
        .stage2_request(stage2_request),
        .request_address(request_address),
        .stage2_select(stage2_select),
        .stage2_view_swap(stage2_view_swap),
        .stage2_channel_swap(stage2_channel_swap),
        .stage2_source(stage2_source),
        .stage2_view_weight(stage2_view_weight),
        .stage2_channel_weight(stage2_channel_weight),
        .stage2_user(stage2_user),
        .stage2_need(stage2_need)
    );

    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else if (advance) begin
            issue_valid <= pop;
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // stage 3: grant and credit
    always @(posedge clk) begin
        if (reset)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid & grant;
    end

    always @(posedge clk) begin
        stage3_select <= stage2_select;
        stage3_view_swap <= stage2_view_swap;
        stage3_channel_swap <= stage2_channel_swap;
        stage3_source <= stage2_source;
        stage3_view_weight <= stage2_view_weight;
        stage3_channel_weight <= stage2_channel_weight;
        stage3_user <= stage2_user;
    end

    // stage 4: bank read into the capture registers
    always @(posedge clk) begin
        if (reset)
            stage4_valid <= 1'b0;
        else
            stage4_valid <= stage3_valid;
    end

    always @(posedge clk) begin
        stage4_select <= stage3_select;
        stage4_view_swap <= stage3_view_swap;
        stage4_channel_swap <= stage3_channel_swap;
        stage4_source <= stage3_source;
        stage4_view_weight <= stage3_view_weight;
        stage4_channel_weight <= stage3_channel_weight;
        stage4_user <= stage3_user;
    end

    // stage 5: word select and channel differences
    held_words u_held (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .stage4_valid(stage4_valid),
        .stage4_source(stage4_source),
        .slot_words(slot_words),
        .words(words),
        .held_first(held_first)
    );

    linear_step stage5_lower_channel_step (
        .clk(clk),
        .first(words[63:0]),
        .second(words[127:64]),
        .first_held(held_first[63:0]),
        .weight_held(stage5_channel_weight),
        .result(lower_view)
    );

    linear_step stage5_upper_channel_step (
        .clk(clk),
        .first(words[191:128]),
        .second(words[255:192]),
        .first_held(held_first[127:64]),
        .weight_held(stage5_channel_weight),
        .result(upper_view)
    );

    always @(posedge clk) begin
        if (reset)
            stage5_valid <= 1'b0;
        else
            stage5_valid <= stage4_valid;
    end

    always @(posedge clk) begin
        stage5_channel_weight <= stage4_channel_weight;
        stage5_view_weight <= stage4_view_weight;
        stage5_user <= stage4_user;
    end

    // stage 6: channel steps
    always @(posedge clk) begin
        if (reset)
            stage6_valid <= 1'b0;
        else
            stage6_valid <= stage5_valid;
    end

    always @(posedge clk) begin
        stage6_lower_view <= lower_view;
        stage6_upper_view <= upper_view;
        stage6_view_weight <= stage5_view_weight;
        stage6_user <= stage5_user;
    end

    // stage 7: view difference and step into the output queue
    generate
        for (row = 0; row < 4; row = row + 1) begin : view_step
            wire signed [16:0] difference;
            // the sign bit of the product and the fraction bits of the sum are not read
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [28:0] weighted;
            wire [27:0]        total;
            /* verilator lint_on UNUSEDSIGNAL */

            assign difference = $signed({1'b0, stage6_upper_view[16*row +: 16]}) - $signed({1'b0, stage6_lower_view[16*row +: 16]});
            assign weighted = $signed({1'b0, stage6_view_weight}) * difference;
            assign total = {stage6_lower_view[16*row +: 16], 12'h800} + weighted[27:0];
            assign result[16*row +: 16] = total[27:12];
        end
    endgenerate

    output_queue u_output (
        .clk(clk),
        .reset(reset),
        .credit_take(stage2_valid & grant),
        .write(stage6_valid),
        .write_data(result),
        .write_user(stage6_user),
        .write_last(&stage6_user[6:0]),
        .ready(m_axis_tready),
        .credit_available(credit_available),
        .data(m_axis_tdata),
        .user(m_axis_tuser),
        .last(m_axis_tlast),
        .valid(m_axis_tvalid)
    );

    assign request_valid = stage2_valid;
    assign request = stage2_request;
    assign crossbar_select = stage4_select;
    assign crossbar_view_swap = stage4_view_swap;
    assign crossbar_channel_swap = stage4_channel_swap;

endmodule
