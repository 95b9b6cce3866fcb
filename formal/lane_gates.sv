module lane_gates (
    input         clk,
    input         reset,
    input  [11:0] fan_views,
    input  [11:0] parallel_views,
    input  [24:0] start,
    input  [15:0] step,
    input  [15:0] ratio,
    input  [18:0] centre,
    input  [20:0] dmin,
    input  [20:0] dmax,
    input  [19:0] band_base,
    input         band_start,
    input         push,
    input  [19:0] push_offset,
    input  [13:0] committed_next,
    input         grant,
    input [255:0] slot_words,
    input         m_axis_tready
);

`ifdef THREE_LANES
    localparam LANES = 3;
`else
    localparam LANES = 2;
`endif

    // ports of both copies
    wire                 before_queue_full, after_queue_full;
    wire                 before_finished, after_finished;
    wire          [13:0] before_need, after_need;
    wire                 before_need_valid, after_need_valid;
    wire                 before_request_valid, after_request_valid;
    wire   [4*LANES-1:0] before_request, after_request;
    wire [4*LANES*9-1:0] before_request_address, after_request_address;
    wire                 before_credit_available, after_credit_available;
    wire   [2*LANES-1:0] before_crossbar_select, after_crossbar_select;
    wire                 before_crossbar_view_swap, after_crossbar_view_swap;
    wire                 before_crossbar_channel_swap, after_crossbar_channel_swap;
    wire          [63:0] before_m_axis_tdata, after_m_axis_tdata;
    wire          [18:0] before_m_axis_tuser, after_m_axis_tuser;
    wire                 before_m_axis_tvalid, after_m_axis_tvalid;
    wire                 before_m_axis_tlast, after_m_axis_tlast;

    // registers of both copies, made visible for the proof
    wire                 before_issue_valid, after_issue_valid;
    wire          [19:0] before_issue_offset, after_issue_offset;
    wire           [6:0] before_issue_ray, after_issue_ray;
    wire                 before_stage1_valid, after_stage1_valid;
    wire          [20:0] before_stage1_shift, after_stage1_shift;
    wire          [20:0] before_stage1_channel, after_stage1_channel;
    wire           [6:0] before_stage1_ray, after_stage1_ray;
    wire                 before_stage2_valid, after_stage2_valid;
    wire                 before_stage3_valid, after_stage3_valid;
    wire   [2*LANES-1:0] before_stage3_select, after_stage3_select;
    wire                 before_stage3_view_swap, after_stage3_view_swap;
    wire                 before_stage3_channel_swap, after_stage3_channel_swap;
    wire          [15:0] before_stage3_source, after_stage3_source;
    wire          [11:0] before_stage3_view_weight, after_stage3_view_weight;
    wire          [11:0] before_stage3_channel_weight, after_stage3_channel_weight;
    wire          [18:0] before_stage3_user, after_stage3_user;
    wire                 before_stage4_valid, after_stage4_valid;
    wire   [2*LANES-1:0] before_stage4_select, after_stage4_select;
    wire                 before_stage4_view_swap, after_stage4_view_swap;
    wire                 before_stage4_channel_swap, after_stage4_channel_swap;
    wire          [15:0] before_stage4_source, after_stage4_source;
    wire          [11:0] before_stage4_view_weight, after_stage4_view_weight;
    wire          [11:0] before_stage4_channel_weight, after_stage4_channel_weight;
    wire          [18:0] before_stage4_user, after_stage4_user;
    wire                 before_stage5_valid, after_stage5_valid;
    wire          [11:0] before_stage5_channel_weight, after_stage5_channel_weight;
    wire          [11:0] before_stage5_view_weight, after_stage5_view_weight;
    wire          [18:0] before_stage5_user, after_stage5_user;
    wire                 before_stage6_valid, after_stage6_valid;
    wire          [63:0] before_stage6_lower_view, after_stage6_lower_view;
    wire          [63:0] before_stage6_upper_view, after_stage6_upper_view;
    wire          [11:0] before_stage6_view_weight, after_stage6_view_weight;
    wire          [18:0] before_stage6_user, after_stage6_user;
    wire          [16:0] before_lower_difference_0, after_lower_difference_0;
    wire          [16:0] before_lower_difference_1, after_lower_difference_1;
    wire          [16:0] before_lower_difference_2, after_lower_difference_2;
    wire          [16:0] before_lower_difference_3, after_lower_difference_3;
    wire          [16:0] before_upper_difference_0, after_upper_difference_0;
    wire          [16:0] before_upper_difference_1, after_upper_difference_1;
    wire          [16:0] before_upper_difference_2, after_upper_difference_2;
    wire          [16:0] before_upper_difference_3, after_upper_difference_3;
    wire           [3:0] before_queue_write_pointer, after_queue_write_pointer;
    wire           [3:0] before_queue_read_pointer, after_queue_read_pointer;
    wire           [4:0] before_queue_count, after_queue_count;
    wire                 before_queue_full_flag, after_queue_full_flag;
    wire          [19:0] before_queue_entry_0, after_queue_entry_0;
    wire          [19:0] before_queue_entry_1, after_queue_entry_1;
    wire          [19:0] before_queue_entry_2, after_queue_entry_2;
    wire          [19:0] before_queue_entry_3, after_queue_entry_3;
    wire          [19:0] before_queue_entry_4, after_queue_entry_4;
    wire          [19:0] before_queue_entry_5, after_queue_entry_5;
    wire          [19:0] before_queue_entry_6, after_queue_entry_6;
    wire          [19:0] before_queue_entry_7, after_queue_entry_7;
    wire          [19:0] before_queue_entry_8, after_queue_entry_8;
    wire          [19:0] before_queue_entry_9, after_queue_entry_9;
    wire          [19:0] before_queue_entry_10, after_queue_entry_10;
    wire          [19:0] before_queue_entry_11, after_queue_entry_11;
    wire          [19:0] before_queue_entry_12, after_queue_entry_12;
    wire          [19:0] before_queue_entry_13, after_queue_entry_13;
    wire          [19:0] before_queue_entry_14, after_queue_entry_14;
    wire          [19:0] before_queue_entry_15, after_queue_entry_15;
    wire           [6:0] before_view_pop_count, after_view_pop_count;
    wire                 before_view_next_valid, after_view_next_valid;
    wire          [11:0] before_view_next_index, after_view_next_index;
    wire                 before_view_next_phase, after_view_next_phase;
    wire          [24:0] before_view_next_base, after_view_next_base;
    wire           [1:0] before_view_compute_step, after_view_compute_step;
    wire                 before_view_next_computed, after_view_next_computed;
    wire          [14:0] before_view_next_low, after_view_next_low;
    wire          [14:0] before_view_next_high, after_view_next_high;
    wire          [13:0] before_view_next_need, after_view_next_need;
    wire                 before_view_next_empty, after_view_next_empty;
    wire                 before_view_ready_flag, after_view_ready_flag;
    wire                 before_view_finished_flag, after_view_finished_flag;
    wire          [13:0] before_view_need_view, after_view_need_view;
    wire                 before_view_need_flag, after_view_need_flag;
    wire          [25:0] before_view_stage1_view_base, after_view_stage1_view_base;
    wire          [14:0] before_view_stage1_low_limit, after_view_stage1_low_limit;
    wire          [14:0] before_view_stage1_low_limit_next, after_view_stage1_low_limit_next;
    wire          [14:0] before_view_stage1_high_limit, after_view_stage1_high_limit;
    wire          [14:0] before_view_stage1_high_limit_next, after_view_stage1_high_limit_next;
    wire          [11:0] before_view_stage1_view_index, after_view_stage1_view_index;
    wire          [13:0] before_view_stage1_view_need, after_view_stage1_view_need;
    wire   [4*LANES-1:0] before_address_stage2_request, after_address_stage2_request;
    wire           [2:0] before_address_stage2_group_row_0, after_address_stage2_group_row_0;
    wire           [2:0] before_address_stage2_group_row_1, after_address_stage2_group_row_1;
    wire           [2:0] before_address_stage2_group_row_2, after_address_stage2_group_row_2;
    wire           [2:0] before_address_stage2_group_row_3, after_address_stage2_group_row_3;
`ifdef THREE_LANES
    wire           [2:0] before_address_stage2_group_row_4, after_address_stage2_group_row_4;
    wire           [2:0] before_address_stage2_group_row_5, after_address_stage2_group_row_5;
`endif
    wire           [5:0] before_address_stage2_even_index, after_address_stage2_even_index;
    wire           [5:0] before_address_stage2_odd_index, after_address_stage2_odd_index;
    wire   [2*LANES-1:0] before_address_stage2_select, after_address_stage2_select;
    wire                 before_address_stage2_view_swap, after_address_stage2_view_swap;
    wire                 before_address_stage2_channel_swap, after_address_stage2_channel_swap;
    wire          [15:0] before_address_stage2_source, after_address_stage2_source;
    wire          [11:0] before_address_stage2_view_weight, after_address_stage2_view_weight;
    wire          [11:0] before_address_stage2_channel_weight, after_address_stage2_channel_weight;
    wire          [18:0] before_address_stage2_user, after_address_stage2_user;
    wire          [13:0] before_address_stage2_need, after_address_stage2_need;
    wire          [13:0] before_address_held_view, after_address_held_view;
    wire          [13:0] before_address_held_view_next, after_address_held_view_next;
    wire          [13:0] before_address_held_view_previous, after_address_held_view_previous;
    wire           [8:0] before_address_held_channel, after_address_held_channel;
    wire           [8:0] before_address_held_channel_next, after_address_held_channel_next;
    wire           [8:0] before_address_held_channel_previous, after_address_held_channel_previous;
    wire          [63:0] before_held_stage5_word_0, after_held_stage5_word_0;
    wire          [63:0] before_held_stage5_word_1, after_held_stage5_word_1;
    wire          [63:0] before_held_stage5_word_2, after_held_stage5_word_2;
    wire          [63:0] before_held_stage5_word_3, after_held_stage5_word_3;
    wire          [63:0] before_output_stage7_head_data, after_output_stage7_head_data;
    wire          [18:0] before_output_stage7_head_user, after_output_stage7_head_user;
    wire                 before_output_stage7_head_last, after_output_stage7_head_last;
    wire                 before_output_stage7_head_valid, after_output_stage7_head_valid;
    wire          [63:0] before_output_stage7_entry_data_0, after_output_stage7_entry_data_0;
    wire          [18:0] before_output_stage7_entry_user_0, after_output_stage7_entry_user_0;
    wire                 before_output_stage7_entry_last_0, after_output_stage7_entry_last_0;
    wire          [63:0] before_output_stage7_entry_data_1, after_output_stage7_entry_data_1;
    wire          [18:0] before_output_stage7_entry_user_1, after_output_stage7_entry_user_1;
    wire                 before_output_stage7_entry_last_1, after_output_stage7_entry_last_1;
    wire          [63:0] before_output_stage7_entry_data_2, after_output_stage7_entry_data_2;
    wire          [18:0] before_output_stage7_entry_user_2, after_output_stage7_entry_user_2;
    wire                 before_output_stage7_entry_last_2, after_output_stage7_entry_last_2;
    wire          [63:0] before_output_stage7_entry_data_3, after_output_stage7_entry_data_3;
    wire          [18:0] before_output_stage7_entry_user_3, after_output_stage7_entry_user_3;
    wire                 before_output_stage7_entry_last_3, after_output_stage7_entry_last_3;
    wire          [63:0] before_output_stage7_entry_data_4, after_output_stage7_entry_data_4;
    wire          [18:0] before_output_stage7_entry_user_4, after_output_stage7_entry_user_4;
    wire                 before_output_stage7_entry_last_4, after_output_stage7_entry_last_4;
    wire           [2:0] before_output_write_pointer, after_output_write_pointer;
    wire           [2:0] before_output_read_pointer, after_output_read_pointer;
    wire           [2:0] before_output_waiting, after_output_waiting;
    wire           [2:0] before_output_credits, after_output_credits;
    wire                 before_output_credit_flag, after_output_credit_flag;

    // release 1.2
    lane_1_2 before (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .fan_views(fan_views),
        .parallel_views(parallel_views),
        .start(start),
        .step(step),
        .ratio(ratio),
        .centre(centre),
        .dmin(dmin),
        .dmax(dmax),
        .band_base(band_base),
        .band_start(band_start),
        .push(push),
        .push_offset(push_offset),
        .committed_next(committed_next),
        .grant(grant),
        .slot_words(slot_words),
        .m_axis_tready(m_axis_tready),
        .queue_full(before_queue_full),
        .finished(before_finished),
        .need(before_need),
        .need_valid(before_need_valid),
        .request_valid(before_request_valid),
        .request(before_request),
        .request_address(before_request_address),
        .credit_available(before_credit_available),
        .crossbar_select(before_crossbar_select),
        .crossbar_view_swap(before_crossbar_view_swap),
        .crossbar_channel_swap(before_crossbar_channel_swap),
        .m_axis_tdata(before_m_axis_tdata),
        .m_axis_tuser(before_m_axis_tuser),
        .m_axis_tvalid(before_m_axis_tvalid),
        .m_axis_tlast(before_m_axis_tlast),
        .issue_valid(before_issue_valid),
        .issue_offset(before_issue_offset),
        .issue_ray(before_issue_ray),
        .stage1_valid(before_stage1_valid),
        .stage1_shift(before_stage1_shift),
        .stage1_channel(before_stage1_channel),
        .stage1_ray(before_stage1_ray),
        .stage2_valid(before_stage2_valid),
        .stage3_valid(before_stage3_valid),
        .stage3_select(before_stage3_select),
        .stage3_view_swap(before_stage3_view_swap),
        .stage3_channel_swap(before_stage3_channel_swap),
        .stage3_source(before_stage3_source),
        .stage3_view_weight(before_stage3_view_weight),
        .stage3_channel_weight(before_stage3_channel_weight),
        .stage3_user(before_stage3_user),
        .stage4_valid(before_stage4_valid),
        .stage4_select(before_stage4_select),
        .stage4_view_swap(before_stage4_view_swap),
        .stage4_channel_swap(before_stage4_channel_swap),
        .stage4_source(before_stage4_source),
        .stage4_view_weight(before_stage4_view_weight),
        .stage4_channel_weight(before_stage4_channel_weight),
        .stage4_user(before_stage4_user),
        .stage5_valid(before_stage5_valid),
        .stage5_channel_weight(before_stage5_channel_weight),
        .stage5_view_weight(before_stage5_view_weight),
        .stage5_user(before_stage5_user),
        .stage6_valid(before_stage6_valid),
        .stage6_lower_view(before_stage6_lower_view),
        .stage6_upper_view(before_stage6_upper_view),
        .stage6_view_weight(before_stage6_view_weight),
        .stage6_user(before_stage6_user),
        .\stage5_lower_channel_step.difference[0] (before_lower_difference_0),
        .\stage5_lower_channel_step.difference[1] (before_lower_difference_1),
        .\stage5_lower_channel_step.difference[2] (before_lower_difference_2),
        .\stage5_lower_channel_step.difference[3] (before_lower_difference_3),
        .\stage5_upper_channel_step.difference[0] (before_upper_difference_0),
        .\stage5_upper_channel_step.difference[1] (before_upper_difference_1),
        .\stage5_upper_channel_step.difference[2] (before_upper_difference_2),
        .\stage5_upper_channel_step.difference[3] (before_upper_difference_3),
        .\u_queue.write_pointer (before_queue_write_pointer),
        .\u_queue.read_pointer (before_queue_read_pointer),
        .\u_queue.count (before_queue_count),
        .\u_queue.full_flag (before_queue_full_flag),
        .\u_queue.entry[0] (before_queue_entry_0),
        .\u_queue.entry[1] (before_queue_entry_1),
        .\u_queue.entry[2] (before_queue_entry_2),
        .\u_queue.entry[3] (before_queue_entry_3),
        .\u_queue.entry[4] (before_queue_entry_4),
        .\u_queue.entry[5] (before_queue_entry_5),
        .\u_queue.entry[6] (before_queue_entry_6),
        .\u_queue.entry[7] (before_queue_entry_7),
        .\u_queue.entry[8] (before_queue_entry_8),
        .\u_queue.entry[9] (before_queue_entry_9),
        .\u_queue.entry[10] (before_queue_entry_10),
        .\u_queue.entry[11] (before_queue_entry_11),
        .\u_queue.entry[12] (before_queue_entry_12),
        .\u_queue.entry[13] (before_queue_entry_13),
        .\u_queue.entry[14] (before_queue_entry_14),
        .\u_queue.entry[15] (before_queue_entry_15),
        .\u_view.pop_count (before_view_pop_count),
        .\u_view.next_valid (before_view_next_valid),
        .\u_view.next_index (before_view_next_index),
        .\u_view.next_phase (before_view_next_phase),
        .\u_view.next_base (before_view_next_base),
        .\u_view.compute_step (before_view_compute_step),
        .\u_view.next_computed (before_view_next_computed),
        .\u_view.next_low (before_view_next_low),
        .\u_view.next_high (before_view_next_high),
        .\u_view.next_need (before_view_next_need),
        .\u_view.next_empty (before_view_next_empty),
        .\u_view.ready_flag (before_view_ready_flag),
        .\u_view.finished_flag (before_view_finished_flag),
        .\u_view.need_view (before_view_need_view),
        .\u_view.need_flag (before_view_need_flag),
        .\u_view.stage1_view_base (before_view_stage1_view_base),
        .\u_view.stage1_low_limit (before_view_stage1_low_limit),
        .\u_view.stage1_low_limit_next (before_view_stage1_low_limit_next),
        .\u_view.stage1_high_limit (before_view_stage1_high_limit),
        .\u_view.stage1_high_limit_next (before_view_stage1_high_limit_next),
        .\u_view.stage1_view_index (before_view_stage1_view_index),
        .\u_view.stage1_view_need (before_view_stage1_view_need),
        .\u_address.stage2_request (before_address_stage2_request),
        .\u_address.stage2_group_row[0] (before_address_stage2_group_row_0),
        .\u_address.stage2_group_row[1] (before_address_stage2_group_row_1),
        .\u_address.stage2_group_row[2] (before_address_stage2_group_row_2),
        .\u_address.stage2_group_row[3] (before_address_stage2_group_row_3),
`ifdef THREE_LANES
        .\u_address.stage2_group_row[4] (before_address_stage2_group_row_4),
        .\u_address.stage2_group_row[5] (before_address_stage2_group_row_5),
`endif
        .\u_address.stage2_even_index (before_address_stage2_even_index),
        .\u_address.stage2_odd_index (before_address_stage2_odd_index),
        .\u_address.stage2_select (before_address_stage2_select),
        .\u_address.stage2_view_swap (before_address_stage2_view_swap),
        .\u_address.stage2_channel_swap (before_address_stage2_channel_swap),
        .\u_address.stage2_source (before_address_stage2_source),
        .\u_address.stage2_view_weight (before_address_stage2_view_weight),
        .\u_address.stage2_channel_weight (before_address_stage2_channel_weight),
        .\u_address.stage2_user (before_address_stage2_user),
        .\u_address.stage2_need (before_address_stage2_need),
        .\u_address.held_view (before_address_held_view),
        .\u_address.held_view_next (before_address_held_view_next),
        .\u_address.held_view_previous (before_address_held_view_previous),
        .\u_address.held_channel (before_address_held_channel),
        .\u_address.held_channel_next (before_address_held_channel_next),
        .\u_address.held_channel_previous (before_address_held_channel_previous),
        .\u_held.stage5_word[0] (before_held_stage5_word_0),
        .\u_held.stage5_word[1] (before_held_stage5_word_1),
        .\u_held.stage5_word[2] (before_held_stage5_word_2),
        .\u_held.stage5_word[3] (before_held_stage5_word_3),
        .\u_output.stage7_head_data (before_output_stage7_head_data),
        .\u_output.stage7_head_user (before_output_stage7_head_user),
        .\u_output.stage7_head_last (before_output_stage7_head_last),
        .\u_output.stage7_head_valid (before_output_stage7_head_valid),
        .\u_output.stage7_entry_data[0] (before_output_stage7_entry_data_0),
        .\u_output.stage7_entry_user[0] (before_output_stage7_entry_user_0),
        .\u_output.stage7_entry_last[0] (before_output_stage7_entry_last_0),
        .\u_output.stage7_entry_data[1] (before_output_stage7_entry_data_1),
        .\u_output.stage7_entry_user[1] (before_output_stage7_entry_user_1),
        .\u_output.stage7_entry_last[1] (before_output_stage7_entry_last_1),
        .\u_output.stage7_entry_data[2] (before_output_stage7_entry_data_2),
        .\u_output.stage7_entry_user[2] (before_output_stage7_entry_user_2),
        .\u_output.stage7_entry_last[2] (before_output_stage7_entry_last_2),
        .\u_output.stage7_entry_data[3] (before_output_stage7_entry_data_3),
        .\u_output.stage7_entry_user[3] (before_output_stage7_entry_user_3),
        .\u_output.stage7_entry_last[3] (before_output_stage7_entry_last_3),
        .\u_output.stage7_entry_data[4] (before_output_stage7_entry_data_4),
        .\u_output.stage7_entry_user[4] (before_output_stage7_entry_user_4),
        .\u_output.stage7_entry_last[4] (before_output_stage7_entry_last_4),
        .\u_output.write_pointer (before_output_write_pointer),
        .\u_output.read_pointer (before_output_read_pointer),
        .\u_output.waiting (before_output_waiting),
        .\u_output.credits (before_output_credits),
        .\u_output.credit_flag (before_output_credit_flag)
    );

    // Gated version in functional mode. Its logic reads the release copy's registers (the inputs
    // ending in .i), and its own registers must equal them at every step, so the two copies share
    // their multipliers and the solver compares only the loads. A difference in any load or port
    // still fails the lemma or the claim in the first step in which it shows.
`ifdef CHANGED
    // wrong on purpose: the gated copy starts the band one step off
    wire [24:0] after_start = start ^ 25'd1;
`else
    wire [24:0] after_start = start;
`endif

    lane after (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .fan_views(fan_views),
        .parallel_views(parallel_views),
        .start(after_start),
        .step(step),
        .ratio(ratio),
        .centre(centre),
        .dmin(dmin),
        .dmax(dmax),
        .band_base(band_base),
        .band_start(band_start),
        .push(push),
        .push_offset(push_offset),
        .committed_next(committed_next),
        .grant(grant),
        .slot_words(slot_words),
        .m_axis_tready(m_axis_tready),
        .queue_full(after_queue_full),
        .finished(after_finished),
        .need(after_need),
        .need_valid(after_need_valid),
        .request_valid(after_request_valid),
        .request(after_request),
        .request_address(after_request_address),
        .credit_available(after_credit_available),
        .crossbar_select(after_crossbar_select),
        .crossbar_view_swap(after_crossbar_view_swap),
        .crossbar_channel_swap(after_crossbar_channel_swap),
        .m_axis_tdata(after_m_axis_tdata),
        .m_axis_tuser(after_m_axis_tuser),
        .m_axis_tvalid(after_m_axis_tvalid),
        .m_axis_tlast(after_m_axis_tlast),
        .issue_valid(after_issue_valid),
        .\issue_valid.i (before_issue_valid),
        .issue_offset(after_issue_offset),
        .\issue_offset.i (before_issue_offset),
        .issue_ray(after_issue_ray),
        .\issue_ray.i (before_issue_ray),
        .stage1_valid(after_stage1_valid),
        .\stage1_valid.i (before_stage1_valid),
        .stage1_shift(after_stage1_shift),
        .\stage1_shift.i (before_stage1_shift),
        .stage1_channel(after_stage1_channel),
        .\stage1_channel.i (before_stage1_channel),
        .stage1_ray(after_stage1_ray),
        .\stage1_ray.i (before_stage1_ray),
        .stage2_valid(after_stage2_valid),
        .\stage2_valid.i (before_stage2_valid),
        .stage3_valid(after_stage3_valid),
        .\stage3_valid.i (before_stage3_valid),
        .stage3_select(after_stage3_select),
        .\stage3_select.i (before_stage3_select),
        .stage3_view_swap(after_stage3_view_swap),
        .\stage3_view_swap.i (before_stage3_view_swap),
        .stage3_channel_swap(after_stage3_channel_swap),
        .\stage3_channel_swap.i (before_stage3_channel_swap),
        .stage3_source(after_stage3_source),
        .\stage3_source.i (before_stage3_source),
        .stage3_view_weight(after_stage3_view_weight),
        .\stage3_view_weight.i (before_stage3_view_weight),
        .stage3_channel_weight(after_stage3_channel_weight),
        .\stage3_channel_weight.i (before_stage3_channel_weight),
        .stage3_user(after_stage3_user),
        .\stage3_user.i (before_stage3_user),
        .stage4_valid(after_stage4_valid),
        .\stage4_valid.i (before_stage4_valid),
        .stage4_select(after_stage4_select),
        .\stage4_select.i (before_stage4_select),
        .stage4_view_swap(after_stage4_view_swap),
        .\stage4_view_swap.i (before_stage4_view_swap),
        .stage4_channel_swap(after_stage4_channel_swap),
        .\stage4_channel_swap.i (before_stage4_channel_swap),
        .stage4_source(after_stage4_source),
        .\stage4_source.i (before_stage4_source),
        .stage4_view_weight(after_stage4_view_weight),
        .\stage4_view_weight.i (before_stage4_view_weight),
        .stage4_channel_weight(after_stage4_channel_weight),
        .\stage4_channel_weight.i (before_stage4_channel_weight),
        .stage4_user(after_stage4_user),
        .\stage4_user.i (before_stage4_user),
        .stage5_valid(after_stage5_valid),
        .\stage5_valid.i (before_stage5_valid),
        .stage5_channel_weight(after_stage5_channel_weight),
        .\stage5_channel_weight.i (before_stage5_channel_weight),
        .stage5_view_weight(after_stage5_view_weight),
        .\stage5_view_weight.i (before_stage5_view_weight),
        .stage5_user(after_stage5_user),
        .\stage5_user.i (before_stage5_user),
        .stage6_valid(after_stage6_valid),
        .\stage6_valid.i (before_stage6_valid),
        .stage6_lower_view(after_stage6_lower_view),
        .\stage6_lower_view.i (before_stage6_lower_view),
        .stage6_upper_view(after_stage6_upper_view),
        .\stage6_upper_view.i (before_stage6_upper_view),
        .stage6_view_weight(after_stage6_view_weight),
        .\stage6_view_weight.i (before_stage6_view_weight),
        .stage6_user(after_stage6_user),
        .\stage6_user.i (before_stage6_user),
        .\stage5_lower_channel_step.difference[0] (after_lower_difference_0),
        .\stage5_lower_channel_step.difference[0].i (before_lower_difference_0),
        .\stage5_lower_channel_step.difference[1] (after_lower_difference_1),
        .\stage5_lower_channel_step.difference[1].i (before_lower_difference_1),
        .\stage5_lower_channel_step.difference[2] (after_lower_difference_2),
        .\stage5_lower_channel_step.difference[2].i (before_lower_difference_2),
        .\stage5_lower_channel_step.difference[3] (after_lower_difference_3),
        .\stage5_lower_channel_step.difference[3].i (before_lower_difference_3),
        .\stage5_upper_channel_step.difference[0] (after_upper_difference_0),
        .\stage5_upper_channel_step.difference[0].i (before_upper_difference_0),
        .\stage5_upper_channel_step.difference[1] (after_upper_difference_1),
        .\stage5_upper_channel_step.difference[1].i (before_upper_difference_1),
        .\stage5_upper_channel_step.difference[2] (after_upper_difference_2),
        .\stage5_upper_channel_step.difference[2].i (before_upper_difference_2),
        .\stage5_upper_channel_step.difference[3] (after_upper_difference_3),
        .\stage5_upper_channel_step.difference[3].i (before_upper_difference_3),
        .\u_queue.write_pointer (after_queue_write_pointer),
        .\u_queue.write_pointer.i (before_queue_write_pointer),
        .\u_queue.read_pointer (after_queue_read_pointer),
        .\u_queue.read_pointer.i (before_queue_read_pointer),
        .\u_queue.count (after_queue_count),
        .\u_queue.count.i (before_queue_count),
        .\u_queue.full_flag (after_queue_full_flag),
        .\u_queue.full_flag.i (before_queue_full_flag),
        .\u_queue.entries[0].entry (after_queue_entry_0),
        .\u_queue.entries[0].entry.i (before_queue_entry_0),
        .\u_queue.entries[1].entry (after_queue_entry_1),
        .\u_queue.entries[1].entry.i (before_queue_entry_1),
        .\u_queue.entries[2].entry (after_queue_entry_2),
        .\u_queue.entries[2].entry.i (before_queue_entry_2),
        .\u_queue.entries[3].entry (after_queue_entry_3),
        .\u_queue.entries[3].entry.i (before_queue_entry_3),
        .\u_queue.entries[4].entry (after_queue_entry_4),
        .\u_queue.entries[4].entry.i (before_queue_entry_4),
        .\u_queue.entries[5].entry (after_queue_entry_5),
        .\u_queue.entries[5].entry.i (before_queue_entry_5),
        .\u_queue.entries[6].entry (after_queue_entry_6),
        .\u_queue.entries[6].entry.i (before_queue_entry_6),
        .\u_queue.entries[7].entry (after_queue_entry_7),
        .\u_queue.entries[7].entry.i (before_queue_entry_7),
        .\u_queue.entries[8].entry (after_queue_entry_8),
        .\u_queue.entries[8].entry.i (before_queue_entry_8),
        .\u_queue.entries[9].entry (after_queue_entry_9),
        .\u_queue.entries[9].entry.i (before_queue_entry_9),
        .\u_queue.entries[10].entry (after_queue_entry_10),
        .\u_queue.entries[10].entry.i (before_queue_entry_10),
        .\u_queue.entries[11].entry (after_queue_entry_11),
        .\u_queue.entries[11].entry.i (before_queue_entry_11),
        .\u_queue.entries[12].entry (after_queue_entry_12),
        .\u_queue.entries[12].entry.i (before_queue_entry_12),
        .\u_queue.entries[13].entry (after_queue_entry_13),
        .\u_queue.entries[13].entry.i (before_queue_entry_13),
        .\u_queue.entries[14].entry (after_queue_entry_14),
        .\u_queue.entries[14].entry.i (before_queue_entry_14),
        .\u_queue.entries[15].entry (after_queue_entry_15),
        .\u_queue.entries[15].entry.i (before_queue_entry_15),
        .\u_view.pop_count (after_view_pop_count),
        .\u_view.pop_count.i (before_view_pop_count),
        .\u_view.next_valid (after_view_next_valid),
        .\u_view.next_valid.i (before_view_next_valid),
        .\u_view.next_index (after_view_next_index),
        .\u_view.next_index.i (before_view_next_index),
        .\u_view.next_phase (after_view_next_phase),
        .\u_view.next_phase.i (before_view_next_phase),
        .\u_view.next_base (after_view_next_base),
        .\u_view.next_base.i (before_view_next_base),
        .\u_view.compute_step (after_view_compute_step),
        .\u_view.compute_step.i (before_view_compute_step),
        .\u_view.next_computed (after_view_next_computed),
        .\u_view.next_computed.i (before_view_next_computed),
        .\u_view.next_low (after_view_next_low),
        .\u_view.next_low.i (before_view_next_low),
        .\u_view.next_high (after_view_next_high),
        .\u_view.next_high.i (before_view_next_high),
        .\u_view.next_need (after_view_next_need),
        .\u_view.next_need.i (before_view_next_need),
        .\u_view.next_empty (after_view_next_empty),
        .\u_view.next_empty.i (before_view_next_empty),
        .\u_view.ready_flag (after_view_ready_flag),
        .\u_view.ready_flag.i (before_view_ready_flag),
        .\u_view.finished_flag (after_view_finished_flag),
        .\u_view.finished_flag.i (before_view_finished_flag),
        .\u_view.need_view (after_view_need_view),
        .\u_view.need_view.i (before_view_need_view),
        .\u_view.need_flag (after_view_need_flag),
        .\u_view.need_flag.i (before_view_need_flag),
        .\u_view.stage1_view_base (after_view_stage1_view_base),
        .\u_view.stage1_view_base.i (before_view_stage1_view_base),
        .\u_view.stage1_low_limit (after_view_stage1_low_limit),
        .\u_view.stage1_low_limit.i (before_view_stage1_low_limit),
        .\u_view.stage1_low_limit_next (after_view_stage1_low_limit_next),
        .\u_view.stage1_low_limit_next.i (before_view_stage1_low_limit_next),
        .\u_view.stage1_high_limit (after_view_stage1_high_limit),
        .\u_view.stage1_high_limit.i (before_view_stage1_high_limit),
        .\u_view.stage1_high_limit_next (after_view_stage1_high_limit_next),
        .\u_view.stage1_high_limit_next.i (before_view_stage1_high_limit_next),
        .\u_view.stage1_view_index (after_view_stage1_view_index),
        .\u_view.stage1_view_index.i (before_view_stage1_view_index),
        .\u_view.stage1_view_need (after_view_stage1_view_need),
        .\u_view.stage1_view_need.i (before_view_stage1_view_need),
        .\u_address.stage2_request (after_address_stage2_request),
        .\u_address.stage2_request.i (before_address_stage2_request),
        .\u_address.stage2_group_row[0] (after_address_stage2_group_row_0),
        .\u_address.stage2_group_row[0].i (before_address_stage2_group_row_0),
        .\u_address.stage2_group_row[1] (after_address_stage2_group_row_1),
        .\u_address.stage2_group_row[1].i (before_address_stage2_group_row_1),
        .\u_address.stage2_group_row[2] (after_address_stage2_group_row_2),
        .\u_address.stage2_group_row[2].i (before_address_stage2_group_row_2),
        .\u_address.stage2_group_row[3] (after_address_stage2_group_row_3),
        .\u_address.stage2_group_row[3].i (before_address_stage2_group_row_3),
`ifdef THREE_LANES
        .\u_address.stage2_group_row[4] (after_address_stage2_group_row_4),
        .\u_address.stage2_group_row[4].i (before_address_stage2_group_row_4),
        .\u_address.stage2_group_row[5] (after_address_stage2_group_row_5),
        .\u_address.stage2_group_row[5].i (before_address_stage2_group_row_5),
`endif
        .\u_address.stage2_even_index (after_address_stage2_even_index),
        .\u_address.stage2_even_index.i (before_address_stage2_even_index),
        .\u_address.stage2_odd_index (after_address_stage2_odd_index),
        .\u_address.stage2_odd_index.i (before_address_stage2_odd_index),
        .\u_address.stage2_select (after_address_stage2_select),
        .\u_address.stage2_select.i (before_address_stage2_select),
        .\u_address.stage2_view_swap (after_address_stage2_view_swap),
        .\u_address.stage2_view_swap.i (before_address_stage2_view_swap),
        .\u_address.stage2_channel_swap (after_address_stage2_channel_swap),
        .\u_address.stage2_channel_swap.i (before_address_stage2_channel_swap),
        .\u_address.stage2_source (after_address_stage2_source),
        .\u_address.stage2_source.i (before_address_stage2_source),
        .\u_address.stage2_view_weight (after_address_stage2_view_weight),
        .\u_address.stage2_view_weight.i (before_address_stage2_view_weight),
        .\u_address.stage2_channel_weight (after_address_stage2_channel_weight),
        .\u_address.stage2_channel_weight.i (before_address_stage2_channel_weight),
        .\u_address.stage2_user (after_address_stage2_user),
        .\u_address.stage2_user.i (before_address_stage2_user),
        .\u_address.stage2_need (after_address_stage2_need),
        .\u_address.stage2_need.i (before_address_stage2_need),
        .\u_address.held_view (after_address_held_view),
        .\u_address.held_view.i (before_address_held_view),
        .\u_address.held_view_next (after_address_held_view_next),
        .\u_address.held_view_next.i (before_address_held_view_next),
        .\u_address.held_view_previous (after_address_held_view_previous),
        .\u_address.held_view_previous.i (before_address_held_view_previous),
        .\u_address.held_channel (after_address_held_channel),
        .\u_address.held_channel.i (before_address_held_channel),
        .\u_address.held_channel_next (after_address_held_channel_next),
        .\u_address.held_channel_next.i (before_address_held_channel_next),
        .\u_address.held_channel_previous (after_address_held_channel_previous),
        .\u_address.held_channel_previous.i (before_address_held_channel_previous),
        .\u_held.stage5_word[0] (after_held_stage5_word_0),
        .\u_held.stage5_word[0].i (before_held_stage5_word_0),
        .\u_held.stage5_word[1] (after_held_stage5_word_1),
        .\u_held.stage5_word[1].i (before_held_stage5_word_1),
        .\u_held.stage5_word[2] (after_held_stage5_word_2),
        .\u_held.stage5_word[2].i (before_held_stage5_word_2),
        .\u_held.stage5_word[3] (after_held_stage5_word_3),
        .\u_held.stage5_word[3].i (before_held_stage5_word_3),
        .\u_output.stage7_head_data (after_output_stage7_head_data),
        .\u_output.stage7_head_data.i (before_output_stage7_head_data),
        .\u_output.stage7_head_user (after_output_stage7_head_user),
        .\u_output.stage7_head_user.i (before_output_stage7_head_user),
        .\u_output.stage7_head_last (after_output_stage7_head_last),
        .\u_output.stage7_head_last.i (before_output_stage7_head_last),
        .\u_output.stage7_head_valid (after_output_stage7_head_valid),
        .\u_output.stage7_head_valid.i (before_output_stage7_head_valid),
        .\u_output.entries[0].stage7_entry_data (after_output_stage7_entry_data_0),
        .\u_output.entries[0].stage7_entry_data.i (before_output_stage7_entry_data_0),
        .\u_output.entries[0].stage7_entry_user (after_output_stage7_entry_user_0),
        .\u_output.entries[0].stage7_entry_user.i (before_output_stage7_entry_user_0),
        .\u_output.entries[0].stage7_entry_last (after_output_stage7_entry_last_0),
        .\u_output.entries[0].stage7_entry_last.i (before_output_stage7_entry_last_0),
        .\u_output.entries[1].stage7_entry_data (after_output_stage7_entry_data_1),
        .\u_output.entries[1].stage7_entry_data.i (before_output_stage7_entry_data_1),
        .\u_output.entries[1].stage7_entry_user (after_output_stage7_entry_user_1),
        .\u_output.entries[1].stage7_entry_user.i (before_output_stage7_entry_user_1),
        .\u_output.entries[1].stage7_entry_last (after_output_stage7_entry_last_1),
        .\u_output.entries[1].stage7_entry_last.i (before_output_stage7_entry_last_1),
        .\u_output.entries[2].stage7_entry_data (after_output_stage7_entry_data_2),
        .\u_output.entries[2].stage7_entry_data.i (before_output_stage7_entry_data_2),
        .\u_output.entries[2].stage7_entry_user (after_output_stage7_entry_user_2),
        .\u_output.entries[2].stage7_entry_user.i (before_output_stage7_entry_user_2),
        .\u_output.entries[2].stage7_entry_last (after_output_stage7_entry_last_2),
        .\u_output.entries[2].stage7_entry_last.i (before_output_stage7_entry_last_2),
        .\u_output.entries[3].stage7_entry_data (after_output_stage7_entry_data_3),
        .\u_output.entries[3].stage7_entry_data.i (before_output_stage7_entry_data_3),
        .\u_output.entries[3].stage7_entry_user (after_output_stage7_entry_user_3),
        .\u_output.entries[3].stage7_entry_user.i (before_output_stage7_entry_user_3),
        .\u_output.entries[3].stage7_entry_last (after_output_stage7_entry_last_3),
        .\u_output.entries[3].stage7_entry_last.i (before_output_stage7_entry_last_3),
        .\u_output.entries[4].stage7_entry_data (after_output_stage7_entry_data_4),
        .\u_output.entries[4].stage7_entry_data.i (before_output_stage7_entry_data_4),
        .\u_output.entries[4].stage7_entry_user (after_output_stage7_entry_user_4),
        .\u_output.entries[4].stage7_entry_user.i (before_output_stage7_entry_user_4),
        .\u_output.entries[4].stage7_entry_last (after_output_stage7_entry_last_4),
        .\u_output.entries[4].stage7_entry_last.i (before_output_stage7_entry_last_4),
        .\u_output.write_pointer (after_output_write_pointer),
        .\u_output.write_pointer.i (before_output_write_pointer),
        .\u_output.read_pointer (after_output_read_pointer),
        .\u_output.read_pointer.i (before_output_read_pointer),
        .\u_output.waiting (after_output_waiting),
        .\u_output.waiting.i (before_output_waiting),
        .\u_output.credits (after_output_credits),
        .\u_output.credits.i (before_output_credits),
        .\u_output.credit_flag (after_output_credit_flag),
        .\u_output.credit_flag.i (before_output_credit_flag)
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
    wire same_registers = before_issue_valid == after_issue_valid
        && before_issue_offset == after_issue_offset && before_issue_ray == after_issue_ray
        && before_stage1_valid == after_stage1_valid && before_stage1_shift == after_stage1_shift
        && before_stage1_channel == after_stage1_channel && before_stage1_ray == after_stage1_ray
        && before_stage2_valid == after_stage2_valid && before_stage3_valid == after_stage3_valid
        && before_stage3_select == after_stage3_select && before_stage3_view_swap == after_stage3_view_swap
        && before_stage3_channel_swap == after_stage3_channel_swap
        && before_stage3_source == after_stage3_source
        && before_stage3_view_weight == after_stage3_view_weight
        && before_stage3_channel_weight == after_stage3_channel_weight
        && before_stage3_user == after_stage3_user && before_stage4_valid == after_stage4_valid
        && before_stage4_select == after_stage4_select && before_stage4_view_swap == after_stage4_view_swap
        && before_stage4_channel_swap == after_stage4_channel_swap
        && before_stage4_source == after_stage4_source
        && before_stage4_view_weight == after_stage4_view_weight
        && before_stage4_channel_weight == after_stage4_channel_weight
        && before_stage4_user == after_stage4_user && before_stage5_valid == after_stage5_valid
        && before_stage5_channel_weight == after_stage5_channel_weight
        && before_stage5_view_weight == after_stage5_view_weight && before_stage5_user == after_stage5_user
        && before_stage6_valid == after_stage6_valid && before_stage6_lower_view == after_stage6_lower_view
        && before_stage6_upper_view == after_stage6_upper_view
        && before_stage6_view_weight == after_stage6_view_weight && before_stage6_user == after_stage6_user
        && before_lower_difference_0 == after_lower_difference_0
        && before_lower_difference_1 == after_lower_difference_1
        && before_lower_difference_2 == after_lower_difference_2
        && before_lower_difference_3 == after_lower_difference_3
        && before_upper_difference_0 == after_upper_difference_0
        && before_upper_difference_1 == after_upper_difference_1
        && before_upper_difference_2 == after_upper_difference_2
        && before_upper_difference_3 == after_upper_difference_3
        && before_queue_write_pointer == after_queue_write_pointer
        && before_queue_read_pointer == after_queue_read_pointer && before_queue_count == after_queue_count
        && before_queue_full_flag == after_queue_full_flag && before_queue_entry_0 == after_queue_entry_0
        && before_queue_entry_1 == after_queue_entry_1 && before_queue_entry_2 == after_queue_entry_2
        && before_queue_entry_3 == after_queue_entry_3 && before_queue_entry_4 == after_queue_entry_4
        && before_queue_entry_5 == after_queue_entry_5 && before_queue_entry_6 == after_queue_entry_6
        && before_queue_entry_7 == after_queue_entry_7 && before_queue_entry_8 == after_queue_entry_8
        && before_queue_entry_9 == after_queue_entry_9 && before_queue_entry_10 == after_queue_entry_10
        && before_queue_entry_11 == after_queue_entry_11 && before_queue_entry_12 == after_queue_entry_12
        && before_queue_entry_13 == after_queue_entry_13 && before_queue_entry_14 == after_queue_entry_14
        && before_queue_entry_15 == after_queue_entry_15 && before_view_pop_count == after_view_pop_count
        && before_view_next_valid == after_view_next_valid
        && before_view_next_index == after_view_next_index
        && before_view_next_phase == after_view_next_phase && before_view_next_base == after_view_next_base
        && before_view_compute_step == after_view_compute_step
        && before_view_next_computed == after_view_next_computed
        && before_view_next_low == after_view_next_low && before_view_next_high == after_view_next_high
        && before_view_next_need == after_view_next_need && before_view_next_empty == after_view_next_empty
        && before_view_ready_flag == after_view_ready_flag
        && before_view_finished_flag == after_view_finished_flag
        && before_view_need_view == after_view_need_view && before_view_need_flag == after_view_need_flag
        && before_view_stage1_view_base == after_view_stage1_view_base
        && before_view_stage1_low_limit == after_view_stage1_low_limit
        && before_view_stage1_low_limit_next == after_view_stage1_low_limit_next
        && before_view_stage1_high_limit == after_view_stage1_high_limit
        && before_view_stage1_high_limit_next == after_view_stage1_high_limit_next
        && before_view_stage1_view_index == after_view_stage1_view_index
        && before_view_stage1_view_need == after_view_stage1_view_need
        && before_address_stage2_request == after_address_stage2_request
        && before_address_stage2_group_row_0 == after_address_stage2_group_row_0
        && before_address_stage2_group_row_1 == after_address_stage2_group_row_1
        && before_address_stage2_group_row_2 == after_address_stage2_group_row_2
        && before_address_stage2_group_row_3 == after_address_stage2_group_row_3
        && before_address_stage2_even_index == after_address_stage2_even_index
        && before_address_stage2_odd_index == after_address_stage2_odd_index
        && before_address_stage2_select == after_address_stage2_select
        && before_address_stage2_view_swap == after_address_stage2_view_swap
        && before_address_stage2_channel_swap == after_address_stage2_channel_swap
        && before_address_stage2_source == after_address_stage2_source
        && before_address_stage2_view_weight == after_address_stage2_view_weight
        && before_address_stage2_channel_weight == after_address_stage2_channel_weight
        && before_address_stage2_user == after_address_stage2_user
        && before_address_stage2_need == after_address_stage2_need
        && before_address_held_view == after_address_held_view
        && before_address_held_view_next == after_address_held_view_next
        && before_address_held_view_previous == after_address_held_view_previous
        && before_address_held_channel == after_address_held_channel
        && before_address_held_channel_next == after_address_held_channel_next
        && before_address_held_channel_previous == after_address_held_channel_previous
        && before_held_stage5_word_0 == after_held_stage5_word_0
        && before_held_stage5_word_1 == after_held_stage5_word_1
        && before_held_stage5_word_2 == after_held_stage5_word_2
        && before_held_stage5_word_3 == after_held_stage5_word_3
        && before_output_stage7_head_data == after_output_stage7_head_data
        && before_output_stage7_head_user == after_output_stage7_head_user
        && before_output_stage7_head_last == after_output_stage7_head_last
        && before_output_stage7_head_valid == after_output_stage7_head_valid
        && before_output_stage7_entry_data_0 == after_output_stage7_entry_data_0
        && before_output_stage7_entry_user_0 == after_output_stage7_entry_user_0
        && before_output_stage7_entry_last_0 == after_output_stage7_entry_last_0
        && before_output_stage7_entry_data_1 == after_output_stage7_entry_data_1
        && before_output_stage7_entry_user_1 == after_output_stage7_entry_user_1
        && before_output_stage7_entry_last_1 == after_output_stage7_entry_last_1
        && before_output_stage7_entry_data_2 == after_output_stage7_entry_data_2
        && before_output_stage7_entry_user_2 == after_output_stage7_entry_user_2
        && before_output_stage7_entry_last_2 == after_output_stage7_entry_last_2
        && before_output_stage7_entry_data_3 == after_output_stage7_entry_data_3
        && before_output_stage7_entry_user_3 == after_output_stage7_entry_user_3
        && before_output_stage7_entry_last_3 == after_output_stage7_entry_last_3
        && before_output_stage7_entry_data_4 == after_output_stage7_entry_data_4
        && before_output_stage7_entry_user_4 == after_output_stage7_entry_user_4
        && before_output_stage7_entry_last_4 == after_output_stage7_entry_last_4
        && before_output_write_pointer == after_output_write_pointer
        && before_output_read_pointer == after_output_read_pointer
        && before_output_waiting == after_output_waiting && before_output_credits == after_output_credits
        && before_output_credit_flag == after_output_credit_flag;

    wire same_rows;

`ifdef THREE_LANES
    assign same_rows = before_address_stage2_group_row_4 == after_address_stage2_group_row_4
        && before_address_stage2_group_row_5 == after_address_stage2_group_row_5;
`else
    assign same_rows = 1'b1;
`endif

    wire same_state = same_registers && same_rows;

    always @*
        if (!started)
            assume(reset && same_state);

    // the claim, and the equal registers as its lemma
    always @* begin
        assert(after_queue_full == before_queue_full);
        assert(after_finished == before_finished);
        assert(after_need == before_need);
        assert(after_need_valid == before_need_valid);
        assert(after_request_valid == before_request_valid);
        assert(after_request == before_request);
        assert(after_request_address == before_request_address);
        assert(after_credit_available == before_credit_available);
        assert(after_crossbar_select == before_crossbar_select);
        assert(after_crossbar_view_swap == before_crossbar_view_swap);
        assert(after_crossbar_channel_swap == before_crossbar_channel_swap);
        assert(after_m_axis_tdata == before_m_axis_tdata);
        assert(after_m_axis_tuser == before_m_axis_tuser);
        assert(after_m_axis_tvalid == before_m_axis_tvalid);
        assert(after_m_axis_tlast == before_m_axis_tlast);
        assert(same_state);
    end

endmodule
