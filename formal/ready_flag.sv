module ready_flag (
    input         clk,
    input         rst_n,
    input [127:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    input         s_axis_tuser,
    input   [2:0] m_axis_tready
);

    wire [19:0] unit_reset;
    wire        generator_idle;
    wire        running;
    wire  [6:0] ray;
    wire  [2:0] lane_active;
    wire [12:0] next_view_base;
    wire  [2:0] next_active;
    wire  [1:0] geometry_state;
    wire        band_start;
    wire [11:0] parallel_views;
    wire  [4:0] queue_count;
    wire        queue_full;
    wire        queue_empty;
    wire        advance;
    wire        issue_valid;
    wire  [6:0] issue_ray;
    wire        stage1_valid;
    wire        stage2_valid;
    wire  [6:0] pop_count;
    wire        next_valid;
    wire [11:0] next_index;
    wire        next_phase;
    wire        next_computed;
    wire        next_empty;
    wire        high_committed;
    wire        view_ready;
    wire        lane_finished;

    // functional mode: scan_en low. The ports after scan_in are internal signals made visible for the proof.
    rebinner3 dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .m_axis_tready(m_axis_tready),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .\u_core.u_reset.unit_reset (unit_reset),
        .\u_core.u_generator.generator_idle (generator_idle),
        .\u_core.u_generator.running (running),
        .\u_core.u_generator.ray (ray),
        .\u_core.u_generator.lane_active (lane_active),
        .\u_core.u_generator.next_view_base (next_view_base),
        .\u_core.u_generator.next_active (next_active),
        .\u_core.u_geometry.state (geometry_state),
        .\u_core.u_geometry.band_start (band_start),
        .\u_core.u_geometry.parallel_views (parallel_views),
        .\u_core.lane_2.u_lane_2.u_queue.count (queue_count),
        .\u_core.lane_2.u_lane_2.u_queue.full_flag (queue_full),
        .\u_core.lane_2.u_lane_2.queue_empty (queue_empty),
        .\u_core.lane_2.u_lane_2.advance (advance),
        .\u_core.lane_2.u_lane_2.issue_valid (issue_valid),
        .\u_core.lane_2.u_lane_2.issue_ray (issue_ray),
        .\u_core.lane_2.u_lane_2.stage1_valid (stage1_valid),
        .\u_core.lane_2.u_lane_2.stage2_valid (stage2_valid),
        .\u_core.lane_2.u_lane_2.u_view.pop_count (pop_count),
        .\u_core.lane_2.u_lane_2.u_view.next_valid (next_valid),
        .\u_core.lane_2.u_lane_2.u_view.next_index (next_index),
        .\u_core.lane_2.u_lane_2.u_view.next_phase (next_phase),
        .\u_core.lane_2.u_lane_2.u_view.next_computed (next_computed),
        .\u_core.lane_2.u_lane_2.u_view.next_empty (next_empty),
        .\u_core.lane_2.u_lane_2.u_view.high_committed (high_committed),
        .\u_core.lane_2.u_lane_2.u_view.ready_flag (view_ready),
        .\u_core.lane_2.u_lane_2.u_view.finished_flag (lane_finished)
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
        if (cycles == 3'd3)
            assert(unit_reset[1] && unit_reset[4] && unit_reset[7]);

    // The mutant's flag makes the same load at every edge, with no clear on reset, band_start or take.
    // Pop is the flag's only reader, so from lane 2's reset on the mutant follows the same trace as long
    // as the two flags agree wherever pop reads them.
    reg mutant_flag;

    always @(posedge clk)
        mutant_flag <= next_computed & (next_empty | high_committed);

    // lane 0 takes views 0, 1, 6, 7, ... and lane 2 the views 4 above them. The generator holds lane 0's
    // view of the next pass.
    wire [12:0] pass_view = next_view_base[0] ? next_view_base - 13'd1 : next_view_base - 13'd5;
    wire [12:0] lane_view = pass_view + 13'd4;
    wire [12:0] next_lane_view = next_view_base + 13'd4;
    wire        pushing = running && lane_active[2];
    wire        taken = next_index == next_lane_view[11:0];
    wire        ray0_held = issue_valid && issue_ray == 7'd0;
    wire        lane_idle = !next_valid && pop_count == 7'd0 && queue_count == 5'd0
                            && !issue_valid && !stage1_valid && !stage2_valid;
    wire [7:0]  lag_rays = {1'b0, 7'd0 - pop_count} + {1'b0, pushing ? ray : 7'd0};
    wire        reads_flag = advance && !queue_empty && pop_count == 7'd0;

    always @* begin
        if (cycles == 3'd4) begin

`ifdef EVERY_POP
            // wrong on purpose: after a take the flags differ while the lane pops ray 1, which the proof
            // must find
            if (advance && !queue_empty)
                assert(view_ready == mutant_flag);
`endif

            // the claim: wherever pop reads the flag, the mutant's flag is the same
            if (reads_flag)
                assert(view_ready == mutant_flag);

            // lemmas
            assert(unit_reset[1] == unit_reset[4] && unit_reset[4] == unit_reset[7]);
            assert(generator_idle == !running);
            assert(lane_active[0] == running);
            assert(!lane_active[2] || running);
            assert(running || ray == 7'd0);
            assert(queue_count <= 5'd16);
            assert(queue_full || queue_count <= 5'd15);
            assert(!next_computed || next_valid);
            assert(pop_count + {2'd0, queue_count} == (pushing ? ray : 7'd0));
            assert(!lane_finished || lane_idle);
            assert(!pushing || !lane_idle);
            if (geometry_state != 2'd0 || band_start)
                assert(!running && lane_finished && lane_idle);
            if (running && ray != 7'd0) begin
                assert(next_active[0] == ({1'b0, parallel_views} > next_view_base));
                assert(next_active[2] == ({1'b0, parallel_views} > next_lane_view));
            end
            if (running) begin
                assert({1'b0, parallel_views} > pass_view);
                assert(lane_active[2] == ({1'b0, parallel_views} > lane_view));
            end
            if (pushing) begin
                if (taken) begin
                    assert(next_valid == ({1'b0, parallel_views} > next_lane_view));
                    assert(next_phase == next_view_base[0]);
                    assert(!ray0_held);
                    assert(pop_count != 7'd0);
                    assert({2'd0, queue_count} + pop_count == ray && pop_count <= ray);
                end else begin
                    assert(next_index == lane_view[11:0]);
                    assert(next_valid);
                    assert(next_phase == pass_view[0]);
                    if (ray0_held)
                        assert(pop_count == 7'd1 && {2'd0, queue_count} + 7'd1 == ray);
                    else
                        assert({3'd0, queue_count} == lag_rays);
                end
            end else begin
                assert(!next_valid);
                assert(!ray0_held);
                assert({3'd0, queue_count} == lag_rays);
            end
        end
    end

endmodule
