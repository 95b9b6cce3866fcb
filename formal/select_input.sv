module select_input (
    input         clk,
    input         reset,
    input [127:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    input         s_axis_tuser,
    input  [11:0] shadow_fan_views,
    input         writer_ready,
    input         input_hold,
    input         start_ok,
    input         band_hold
);

    // release 1.4, with its registers made visible for the proof
    wire         before_tready;
    wire         before_config_write;
    wire   [7:0] before_config_address;
    wire  [35:0] before_config_value;
    wire         before_beat_valid;
    wire [127:0] before_beat_data;
    wire   [5:0] before_beat_pair;
    wire         before_beat_last;
    wire         before_beat_band_first;
    wire [127:0] before_front_data;
    wire         before_front_last;
    wire         before_front_user;
    wire         before_front_valid;
    wire [127:0] before_skid_data;
    wire         before_skid_last;
    wire         before_skid_user;
    wire         before_skid_valid;
    wire   [5:0] before_pair_index;
    wire  [11:0] before_band_views;
    wire  [11:0] before_views_in_band;
    wire         before_band_active;

    stream_in_1_4 before (
        .clk(clk),
        .reset(reset),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tready(before_tready),
        .config_write(before_config_write),
        .config_address(before_config_address),
        .config_value(before_config_value),
        .shadow_fan_views(shadow_fan_views),
        .writer_ready(writer_ready),
        .input_hold(input_hold),
        .start_ok(start_ok),
        .band_hold(band_hold),
        .beat_valid(before_beat_valid),
        .beat_data(before_beat_data),
        .beat_pair(before_beat_pair),
        .beat_last(before_beat_last),
        .beat_band_first(before_beat_band_first),
        .front_data(before_front_data),
        .front_last(before_front_last),
        .front_user(before_front_user),
        .front_valid(before_front_valid),
        .skid_data(before_skid_data),
        .skid_last(before_skid_last),
        .skid_user(before_skid_user),
        .skid_valid(before_skid_valid),
        .pair_index(before_pair_index),
        .band_views(before_band_views),
        .views_in_band(before_views_in_band),
        .band_active(before_band_active)
    );

    // the copy with the unit select
    wire         after_tready;
    wire         after_config_write;
    wire   [7:0] after_config_address;
    wire  [35:0] after_config_value;
    wire         after_beat_valid;
    wire [127:0] after_beat_data;
    wire   [5:0] after_beat_pair;
    wire         after_beat_last;
    wire         after_beat_band_first;
    wire [127:0] after_front_data;
    wire         after_front_last;
    wire         after_front_user;
    wire         after_front_valid;
    wire [127:0] after_skid_data;
    wire         after_skid_last;
    wire         after_skid_user;
    wire         after_skid_valid;
    wire   [5:0] after_pair_index;
    wire  [11:0] after_band_views;
    wire  [11:0] after_views_in_band;
    wire         after_band_active;

    stream_in after (
        .clk(clk),
        .reset(reset),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tready(after_tready),
        .config_write(after_config_write),
        .config_address(after_config_address),
        .config_value(after_config_value),
        .shadow_fan_views(shadow_fan_views),
        .writer_ready(writer_ready),
        .input_hold(input_hold),
        .start_ok(start_ok),
        .band_hold(band_hold),
        .beat_valid(after_beat_valid),
        .beat_data(after_beat_data),
        .beat_pair(after_beat_pair),
        .beat_last(after_beat_last),
        .beat_band_first(after_beat_band_first),
        .front_data(after_front_data),
        .front_last(after_front_last),
        .front_user(after_front_user),
        .front_valid(after_front_valid),
        .skid_data(after_skid_data),
        .skid_last(after_skid_last),
        .skid_user(after_skid_user),
        .skid_valid(after_skid_valid),
        .pair_index(after_pair_index),
        .band_views(after_band_views),
        .views_in_band(after_views_in_band),
        .band_active(after_band_active)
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
    wire same_state = before_tready == after_tready
        && before_front_data == after_front_data && before_front_last == after_front_last
        && before_front_user == after_front_user && before_front_valid == after_front_valid
        && before_skid_data == after_skid_data && before_skid_last == after_skid_last
        && before_skid_user == after_skid_user && before_skid_valid == after_skid_valid
        && before_pair_index == after_pair_index && before_band_views == after_band_views
        && before_views_in_band == after_views_in_band && before_band_active == after_band_active;

    always @*
        if (!started)
            assume(reset && same_state);

`ifndef FOREIGN
    // The select is read only where the beat is valid, so the data of idle cycles may hold anything.
    always @*
        if (s_axis_tvalid)
            assume(s_axis_tdata[63:56] == 8'h00);
`endif

    // The claim holds from the first edge, which resets both copies. Before it, a front register
    // that powers up valid may hold a beat of any select.
    always @* begin
        if (started) begin
            assert(after_tready == before_tready);
`ifdef ANY_SELECT
            assert(after_config_write == (before_config_write && before_front_data[63:56] == 8'h00));
`else
            // Beats of other units break this claim on purpose in the foreign task, as the copy with
            // the select must drop a configuration write that release 1.4 makes.
            assert(after_config_write == before_config_write);
`endif
            assert(after_config_address == before_config_address);
            assert(after_config_value == before_config_value);
            assert(after_beat_valid == before_beat_valid);
            assert(after_beat_data == before_beat_data);
            assert(after_beat_pair == before_beat_pair);
            assert(after_beat_last == before_beat_last);
            assert(after_beat_band_first == before_beat_band_first);
        end
    end

    // lemmas
    always @* begin
        assert(same_state);
`ifndef FOREIGN
        if (started && after_front_valid)
            assert(after_front_data[63:56] == 8'h00);
        if (started && after_skid_valid)
            assert(after_skid_data[63:56] == 8'h00);
`endif
    end

endmodule
