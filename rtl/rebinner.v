module rebinner #(
    parameter LANES = 2
) (
    input                   clk,
    input                   rst_n,

    input  [127:0]          s_axis_tdata,
    input                   s_axis_tvalid,
    output                  s_axis_tready,
    input                   s_axis_tlast,
    input                   s_axis_tuser,

    output [64*LANES-1:0]   m_axis_tdata,
    output [19*LANES-1:0]   m_axis_tuser,
    output [LANES-1:0]      m_axis_tvalid,
    input  [LANES-1:0]      m_axis_tready,
    output [LANES-1:0]      m_axis_tlast,

    input                   scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]           scan_out
);

    localparam BANKS = 4 * LANES;
    localparam UNITS = 5 + LANES + BANKS;

    localparam STREAM_RESET = 0;
    localparam GEOMETRY_RESET = 1;
    localparam WRITER_RESET = 2;
    localparam ARBITER_RESET = 3;
    localparam GENERATOR_RESET = 4;
    localparam LANE_RESET = 5;
    localparam BANK_RESET = 5 + LANES;

    // reset
    wire [UNITS-1:0]         unit_reset;
    wire                     port_enable;

    // input side
    wire                     stream_ready;
    wire                     config_write;
    wire [7:0]               config_address;
    wire [35:0]              config_value;
    wire [11:0]              shadow_fan_views;
    wire                     writer_ready;
    wire                     input_hold;
    wire                     start_ok;
    wire                     band_hold;
    wire                     beat_valid;
    wire [127:0]             beat_data;
    wire [5:0]               beat_pair;
    wire                     beat_last;
    wire                     beat_band_first;

    // band control
    wire                     switch_pending;
    wire [19:0]              pending_base;
    wire                     band_start;
    wire                     generator_idle;
    wire [13:0]              committed_next;

    // active geometry
    wire [11:0]              fan_views;
    wire [11:0]              parallel_views;
    wire [24:0]              start;
    wire [15:0]              step;
    wire [15:0]              ratio;
    wire [18:0]              centre;
    wire [32*20-1:0]         knot_value;
    wire [32*16-1:0]         knot_slope;
    wire [20:0]              dmin;
    wire [20:0]              dmax;
    // band view 0 as its ring slot (bits 19:14) and global view number (bits 13:0)
    wire [19:0]              band_base;

    // rays
    wire [LANES-1:0]         push;
    wire [19:0]              push_offset;
    wire [LANES-1:0]         queue_full;

    // lanes
    wire [LANES-1:0]         finished;
    wire [LANES*14-1:0]      need;
    wire [LANES-1:0]         need_valid;
    wire [LANES-1:0]         request_valid;
    wire [LANES*BANKS-1:0]   request;
    wire [LANES*BANKS*9-1:0] request_address;
    wire [LANES-1:0]         credit_available;
    wire [LANES-1:0]         grant;
    wire [LANES*2*LANES-1:0] crossbar_select;
    wire [LANES-1:0]         crossbar_view_swap;
    wire [LANES-1:0]         crossbar_channel_swap;
    wire [LANES*256-1:0]     slot_words;
    wire [LANES-1:0]         lane_tvalid;
    wire [LANES-1:0]         lane_tready;

    // banks
    wire [BANKS-1:0]         write_ready;
    wire [BANKS*9-1:0]       write_address;
    wire [BANKS*64-1:0]      write_data;
    wire                     write_priority;
    wire [BANKS-1:0]         write_take;
    wire [BANKS-1:0]         memory_enable;
    wire [BANKS-1:0]         write_enable;
    wire [BANKS-1:0]         read_enable;
    wire [BANKS*9-1:0]       bank_address;
    wire [BANKS*64-1:0]      bank_write_data;
    wire [BANKS*64-1:0]      bank_words;

    reset_tree #(
        .UNITS(UNITS)
    ) u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .unit_reset(unit_reset),
        .port_enable(port_enable)
    );

    // ports closed during reset
    assign s_axis_tready = stream_ready && port_enable;
    assign m_axis_tvalid = lane_tvalid & {LANES{port_enable}};
    assign lane_tready = m_axis_tready & {LANES{port_enable}};

    assign scan_out = 16'd0;

    stream_in u_stream (
        .clk(clk),
        .reset(unit_reset[STREAM_RESET]),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tready(stream_ready),
        .config_write(config_write),
        .config_address(config_address),
        .config_value(config_value),
        .shadow_fan_views(shadow_fan_views),
        .writer_ready(writer_ready),
        .input_hold(input_hold),
        .start_ok(start_ok),
        .band_hold(band_hold),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pair(beat_pair),
        .beat_last(beat_last),
        .beat_band_first(beat_band_first)
    );

    geometry_regs #(
        .LANES(LANES)
    ) u_geometry (
        .clk(clk),
        .reset(unit_reset[GEOMETRY_RESET]),
        .scan_en(scan_en),
        .config_write(config_write),
        .config_address(config_address),
        .config_value(config_value),
        .shadow_fan_views(shadow_fan_views),
        .switch_pending(switch_pending),
        .pending_base(pending_base),
        .lane_finished(finished),
        .generator_idle(generator_idle),
        .band_start(band_start),
        .fan_views(fan_views),
        .parallel_views(parallel_views),
        .start(start),
        .step(step),
        .ratio(ratio),
        .centre(centre),
        .value(knot_value),
        .slope(knot_slope),
        .dmin(dmin),
        .dmax(dmax),
        .band_base(band_base)
    );

    ring_writer #(
        .LANES(LANES)
    ) u_writer (
        .clk(clk),
        .reset(unit_reset[WRITER_RESET]),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pair(beat_pair),
        .beat_last(beat_last),
        .beat_band_first(beat_band_first),
        .writer_ready(writer_ready),
        .input_hold(input_hold),
        .start_ok(start_ok),
        .band_hold(band_hold),
        .switch_pending(switch_pending),
        .pending_base(pending_base),
        .band_start(band_start),
        .need(need),
        .need_valid(need_valid),
        .lane_finished(finished),
        .committed_next(committed_next),
        .write_ready(write_ready),
        .write_address(write_address),
        .write_data(write_data),
        .write_priority(write_priority),
        .write_take(write_take)
    );

    bank_arbiter #(
        .LANES(LANES)
    ) u_arbiter (
        .clk(clk),
        .reset(unit_reset[ARBITER_RESET]),
        .request_valid(request_valid),
        .request(request),
        .request_address(request_address),
        .credit_available(credit_available),
        .grant(grant),
        .write_ready(write_ready),
        .write_address(write_address),
        .write_data(write_data),
        .write_priority(write_priority),
        .write_take(write_take),
        .memory_enable(memory_enable),
        .write_enable(write_enable),
        .read_enable(read_enable),
        .bank_address(bank_address),
        .bank_write_data(bank_write_data)
    );

    offset_generator #(
        .LANES(LANES)
    ) u_generator (
        .clk(clk),
        .reset(unit_reset[GENERATOR_RESET]),
        .band_start(band_start),
        .parallel_views(parallel_views),
        .value(knot_value),
        .slope(knot_slope),
        .queue_full(queue_full),
        .push(push),
        .push_offset(push_offset),
        .generator_idle(generator_idle)
    );

    read_crossbar #(
        .LANES(LANES)
    ) u_crossbar (
        .bank_words(bank_words),
        .select(crossbar_select),
        .view_swap(crossbar_view_swap),
        .channel_swap(crossbar_channel_swap),
        .slot_words(slot_words)
    );

    // lanes
    lane #(
        .LANES(LANES),
        .LANE_INDEX(0)
    ) u_lane_0 (
        .clk(clk),
        .reset(unit_reset[LANE_RESET]),
        .scan_en(scan_en),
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
        .push(push[0]),
        .push_offset(push_offset),
        .queue_full(queue_full[0]),
        .finished(finished[0]),
        .committed_next(committed_next),
        .need(need[13:0]),
        .need_valid(need_valid[0]),
        .request_valid(request_valid[0]),
        .request(request[BANKS-1:0]),
        .request_address(request_address[BANKS*9-1:0]),
        .credit_available(credit_available[0]),
        .grant(grant[0]),
        .crossbar_select(crossbar_select[2*LANES-1:0]),
        .crossbar_view_swap(crossbar_view_swap[0]),
        .crossbar_channel_swap(crossbar_channel_swap[0]),
        .slot_words(slot_words[255:0]),
        .m_axis_tready(lane_tready[0]),
        .m_axis_tdata(m_axis_tdata[63:0]),
        .m_axis_tuser(m_axis_tuser[18:0]),
        .m_axis_tvalid(lane_tvalid[0]),
        .m_axis_tlast(m_axis_tlast[0])
    );

    lane #(
        .LANES(LANES),
        .LANE_INDEX(1)
    ) u_lane_1 (
        .clk(clk),
        .reset(unit_reset[LANE_RESET+1]),
        .scan_en(scan_en),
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
        .push(push[1]),
        .push_offset(push_offset),
        .queue_full(queue_full[1]),
        .finished(finished[1]),
        .committed_next(committed_next),
        .need(need[27:14]),
        .need_valid(need_valid[1]),
        .request_valid(request_valid[1]),
        .request(request[2*BANKS-1:BANKS]),
        .request_address(request_address[2*BANKS*9-1:BANKS*9]),
        .credit_available(credit_available[1]),
        .grant(grant[1]),
        .crossbar_select(crossbar_select[4*LANES-1:2*LANES]),
        .crossbar_view_swap(crossbar_view_swap[1]),
        .crossbar_channel_swap(crossbar_channel_swap[1]),
        .slot_words(slot_words[511:256]),
        .m_axis_tready(lane_tready[1]),
        .m_axis_tdata(m_axis_tdata[127:64]),
        .m_axis_tuser(m_axis_tuser[37:19]),
        .m_axis_tvalid(lane_tvalid[1]),
        .m_axis_tlast(m_axis_tlast[1])
    );

    // banks, k = 2 x view group + channel parity
    ring_bank u_bank_0 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[0]),
        .write_enable(write_enable[0]),
        .read_enable(read_enable[0]),
        .address(bank_address[8:0]),
        .write_data(bank_write_data[63:0]),
        .read_word(bank_words[63:0])
    );

    ring_bank u_bank_1 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+1]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[1]),
        .write_enable(write_enable[1]),
        .read_enable(read_enable[1]),
        .address(bank_address[17:9]),
        .write_data(bank_write_data[127:64]),
        .read_word(bank_words[127:64])
    );

    ring_bank u_bank_2 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+2]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[2]),
        .write_enable(write_enable[2]),
        .read_enable(read_enable[2]),
        .address(bank_address[26:18]),
        .write_data(bank_write_data[191:128]),
        .read_word(bank_words[191:128])
    );

    ring_bank u_bank_3 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+3]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[3]),
        .write_enable(write_enable[3]),
        .read_enable(read_enable[3]),
        .address(bank_address[35:27]),
        .write_data(bank_write_data[255:192]),
        .read_word(bank_words[255:192])
    );

    ring_bank u_bank_4 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+4]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[4]),
        .write_enable(write_enable[4]),
        .read_enable(read_enable[4]),
        .address(bank_address[44:36]),
        .write_data(bank_write_data[319:256]),
        .read_word(bank_words[319:256])
    );

    ring_bank u_bank_5 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+5]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[5]),
        .write_enable(write_enable[5]),
        .read_enable(read_enable[5]),
        .address(bank_address[53:45]),
        .write_data(bank_write_data[383:320]),
        .read_word(bank_words[383:320])
    );

    ring_bank u_bank_6 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+6]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[6]),
        .write_enable(write_enable[6]),
        .read_enable(read_enable[6]),
        .address(bank_address[62:54]),
        .write_data(bank_write_data[447:384]),
        .read_word(bank_words[447:384])
    );

    ring_bank u_bank_7 (
        .clk(clk),
        .reset(unit_reset[BANK_RESET+7]),
        .scan_en(scan_en),
        .memory_enable(memory_enable[7]),
        .write_enable(write_enable[7]),
        .read_enable(read_enable[7]),
        .address(bank_address[71:63]),
        .write_data(bank_write_data[511:448]),
        .read_word(bank_words[511:448])
    );

    // third lane and its view groups 4 and 5
    generate
        if (LANES == 3) begin : lane_2
            lane #(
                .LANES(LANES),
                .LANE_INDEX(2)
            ) u_lane_2 (
                .clk(clk),
                .reset(unit_reset[LANE_RESET+2]),
                .scan_en(scan_en),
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
                .push(push[2]),
                .push_offset(push_offset),
                .queue_full(queue_full[2]),
                .finished(finished[2]),
                .committed_next(committed_next),
                .need(need[41:28]),
                .need_valid(need_valid[2]),
                .request_valid(request_valid[2]),
                .request(request[3*BANKS-1:2*BANKS]),
                .request_address(request_address[3*BANKS*9-1:2*BANKS*9]),
                .credit_available(credit_available[2]),
                .grant(grant[2]),
                .crossbar_select(crossbar_select[6*LANES-1:4*LANES]),
                .crossbar_view_swap(crossbar_view_swap[2]),
                .crossbar_channel_swap(crossbar_channel_swap[2]),
                .slot_words(slot_words[767:512]),
                .m_axis_tready(lane_tready[2]),
                .m_axis_tdata(m_axis_tdata[191:128]),
                .m_axis_tuser(m_axis_tuser[56:38]),
                .m_axis_tvalid(lane_tvalid[2]),
                .m_axis_tlast(m_axis_tlast[2])
            );

            ring_bank u_bank_8 (
                .clk(clk),
                .reset(unit_reset[BANK_RESET+8]),
                .scan_en(scan_en),
                .memory_enable(memory_enable[8]),
                .write_enable(write_enable[8]),
                .read_enable(read_enable[8]),
                .address(bank_address[80:72]),
                .write_data(bank_write_data[575:512]),
                .read_word(bank_words[575:512])
            );

            ring_bank u_bank_9 (
                .clk(clk),
                .reset(unit_reset[BANK_RESET+9]),
                .scan_en(scan_en),
                .memory_enable(memory_enable[9]),
                .write_enable(write_enable[9]),
                .read_enable(read_enable[9]),
                .address(bank_address[89:81]),
                .write_data(bank_write_data[639:576]),
                .read_word(bank_words[639:576])
            );

            ring_bank u_bank_10 (
                .clk(clk),
                .reset(unit_reset[BANK_RESET+10]),
                .scan_en(scan_en),
                .memory_enable(memory_enable[10]),
                .write_enable(write_enable[10]),
                .read_enable(read_enable[10]),
                .address(bank_address[98:90]),
                .write_data(bank_write_data[703:640]),
                .read_word(bank_words[703:640])
            );

            ring_bank u_bank_11 (
                .clk(clk),
                .reset(unit_reset[BANK_RESET+11]),
                .scan_en(scan_en),
                .memory_enable(memory_enable[11]),
                .write_enable(write_enable[11]),
                .read_enable(read_enable[11]),
                .address(bank_address[107:99]),
                .write_data(bank_write_data[767:704]),
                .read_word(bank_words[767:704])
            );
        end
    endgenerate

endmodule
