module generator_finish (
    input         clk,
    input         rst_n,
    input [127:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    input         s_axis_tuser,
    input   [1:0] m_axis_tready
);

    wire        root_reset;
    wire [14:0] unit_reset;
    wire        generator_idle;
    wire        lane_finished;
    wire        running;
    wire  [6:0] ray;
    wire  [1:0] lane_active;
    wire [12:0] next_view_base;
    wire  [1:0] next_active;
    wire  [4:0] queue_count;
    wire        queue_full;
    wire  [6:0] pop_count;
    wire        next_valid;
    wire [11:0] next_index;
    wire        next_phase;
    wire        issue_valid;
    wire  [6:0] issue_ray;
    wire        stage1_valid;
    wire        stage2_valid;
    wire  [1:0] geometry_state;
    wire        band_start;
    wire [11:0] parallel_views;

    // functional mode: scan_en low. The ports after scan_in are internal signals made visible for the proof.
    rebinner dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .m_axis_tready(m_axis_tready),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .\u_reset.root_reset (root_reset),
        .\u_reset.unit_reset (unit_reset),
        .\u_generator.generator_idle (generator_idle),
        .\u_lane_0.u_view.finished_flag (lane_finished),
        .\u_generator.running (running),
        .\u_generator.ray (ray),
        .\u_generator.lane_active (lane_active),
        .\u_generator.next_view_base (next_view_base),
        .\u_generator.next_active (next_active),
        .\u_lane_0.u_queue.count (queue_count),
        .\u_lane_0.u_queue.full_flag (queue_full),
        .\u_lane_0.u_view.pop_count (pop_count),
        .\u_lane_0.u_view.next_valid (next_valid),
        .\u_lane_0.u_view.next_index (next_index),
        .\u_lane_0.u_view.next_phase (next_phase),
        .\u_lane_0.issue_valid (issue_valid),
        .\u_lane_0.issue_ray (issue_ray),
        .\u_lane_0.stage1_valid (stage1_valid),
        .\u_lane_0.stage2_valid (stage2_valid),
        .\u_geometry.state (geometry_state),
        .\u_geometry.band_start (band_start),
        .\u_geometry.parallel_views (parallel_views)
    );

    // one step is half a clock period
    (* gclk *) wire step;
    reg clk_before = 1'b0;
    reg [2:0] cycles = 3'd0;

    always @(posedge step)
        clk_before <= clk;

    always @*
        assume(clk != clk_before);

    // three edges with rst_n low reach every unit through the reset tree
    always @(posedge clk)
        if (cycles != 3'd4)
            cycles <= cycles + 3'd1;

    always @*
        if (cycles < 3'd3)
            assume(!rst_n);

    always @*
        if (cycles == 3'd2)
            assert(root_reset);

    always @*
        if (cycles == 3'd3)
            assert(root_reset && unit_reset[4] && unit_reset[5]);

    // lane 0 takes views 0, 1, 4, 5, 8, ... and the generator holds lane 0's view of the next pass
    wire [12:0] pass_view = next_view_base[0] ? next_view_base - 13'd1 : next_view_base - 13'd3;
    wire        taken = next_index == next_view_base[11:0];
    wire        ray0_held = issue_valid && issue_ray == 7'd0;
    wire        lane_idle = !next_valid && pop_count == 7'd0 && queue_count == 5'd0
                            && !issue_valid && !stage1_valid && !stage2_valid;
    wire [7:0]  lag_rays = {1'b0, 7'd0 - pop_count} + {1'b0, ray};

    always @* begin
        if (cycles == 3'd4) begin

`ifdef REACH
            // wrong on purpose: the generator does reach ray 20 of a band, which the proof must find
            assert(!(running && ray == 7'd20));
`endif

            // the claim: lane 0 never reports finished while the generator runs
            assert(!lane_finished || generator_idle);

            // lemmas
            assert(unit_reset[4] == unit_reset[5]);
            assert(generator_idle == !running);
            assert(lane_active[0] == running);
            assert(running || ray == 7'd0);
            assert(queue_count <= 5'd16);
            assert(queue_full || queue_count <= 5'd15);
            assert(pop_count + {2'd0, queue_count} == (running ? ray : 7'd0));
            assert(!lane_finished || lane_idle);
            assert(!running || !lane_idle);
            if (geometry_state != 2'd0 || band_start)
                assert(!running && lane_finished && lane_idle);
            if (running && ray != 7'd0)
                assert(next_active[0] == ({1'b0, parallel_views} > next_view_base));
            if (running) begin
                assert({1'b0, parallel_views} > pass_view);
                if (taken) begin
                    assert(next_valid == ({1'b0, parallel_views} > next_view_base));
                    assert(next_phase == next_view_base[0]);
                    assert(!ray0_held);
                    assert(pop_count != 7'd0);
                    assert({2'd0, queue_count} + pop_count == ray && pop_count <= ray);
                end else begin
                    assert(next_index == pass_view[11:0]);
                    assert(next_valid);
                    assert(next_phase == pass_view[0]);
                    if (ray0_held)
                        assert(pop_count == 7'd1 && {2'd0, queue_count} + 7'd1 == ray);
                    else
                        assert({3'd0, queue_count} == lag_rays);
                end
            end
        end
    end

endmodule
