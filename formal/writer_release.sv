module writer_release #(
`ifdef THREE_LANES
    parameter LANES = 3,
`else
    parameter LANES = 2,
`endif
    parameter DEPTH = 46
) (
    input                 clk,
    input                 reset,
    input                 beat_valid,
    input [127:0]         beat_data,
    input [5:0]           beat_pair,
    input                 beat_last,
    input                 beat_band_first,
    input                 band_start,
    input [LANES*14-1:0]  need,
    input [LANES-1:0]     need_valid,
    input [LANES-1:0]     lane_finished,
    input [4*LANES-1:0]   write_take
);

    localparam BANKS = 4 * LANES;
    localparam STORE = DEPTH - 1;
    localparam POINTER_BITS = $clog2(STORE);
    localparam COUNT_BITS = $clog2(DEPTH + 1);

    // ports, release 1.2 at index 0 and the current writer at index 1
    wire [1:0]                       writer_ready;
    wire [1:0]                       input_hold;
    wire [1:0]                       start_ok;
    wire [1:0]                       band_hold;
    wire [1:0]                       switch_pending;
    wire [1:0][19:0]                 pending_base;
    wire [1:0][13:0]                 committed_next;
    wire [1:0][BANKS-1:0]            write_ready;
    wire [1:0][BANKS*9-1:0]          write_address;
    wire [1:0][BANKS*64-1:0]         write_data;
    wire [1:0]                       write_priority;

    // registers outside the write buffers
    wire [1:0][13:0]                 view_count;
    wire [1:0][2:0]                  view_row;
    wire [1:0][2:0]                  view_group;
    wire [1:0]                       incoming_valid;
    wire [1:0][127:0]                incoming_data;
    wire [1:0][8:0]                  incoming_address;
    wire [1:0][2:0]                  incoming_group;
    wire [1:0][2:0]                  commit_row;
    wire [1:0][2:0]                  commit_group;
    wire [1:0][1:0]                  band_state;
    wire [1:0][13:0]                 guard;
    wire [1:0]                       guard_valid;
    wire [1:0][3:0]                  settle_count;
    wire [1:0][13:0]                 occupant_now;
    wire [1:0][13:0]                 occupant_next;
    wire [1:0][4*DEPTH-1:0]          buffer_valid;
    wire [1:0][BANKS*COUNT_BITS-1:0] pending;
    wire [1:0][BANKS-1:0]            empty;
    wire [1:0][BANKS-1:0]            head_here;
    wire [1:0][BANKS-1:0]            incoming_here;

    // write buffer contents
    wire [4*DEPTH*64-1:0]            entry_data;
    wire [4*DEPTH*9-1:0]             entry_address;
    wire [4*DEPTH*2-1:0]             entry_index;
    wire [4*64-1:0]                  head_data;
    wire [4*9-1:0]                   head_address;
    wire [4*2-1:0]                   head_index;
    wire [3:0][STORE*75-1:0]         ring;
    wire [3:0][POINTER_BITS-1:0]     read_at;
    wire [3:0][POINTER_BITS-1:0]     write_at;

    // functional mode: scan_en low. The ports after write_take are internal signals made visible for the proof.
    ring_writer_1_2 release_writer (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pair(beat_pair),
        .beat_last(beat_last),
        .beat_band_first(beat_band_first),
        .writer_ready(writer_ready[0]),
        .input_hold(input_hold[0]),
        .start_ok(start_ok[0]),
        .band_hold(band_hold[0]),
        .switch_pending(switch_pending[0]),
        .pending_base(pending_base[0]),
        .band_start(band_start),
        .need(need),
        .need_valid(need_valid),
        .lane_finished(lane_finished),
        .committed_next(committed_next[0]),
        .write_ready(write_ready[0]),
        .write_address(write_address[0]),
        .write_data(write_data[0]),
        .write_priority(write_priority[0]),
        .write_take(write_take),
        .view_count(view_count[0]),
        .view_row(view_row[0]),
        .view_group(view_group[0]),
        .incoming_valid(incoming_valid[0]),
        .incoming_data(incoming_data[0]),
        .incoming_address(incoming_address[0]),
        .incoming_group(incoming_group[0]),
        .commit_row(commit_row[0]),
        .commit_group(commit_group[0]),
        .band_state(band_state[0]),
        .guard(guard[0]),
        .guard_valid(guard_valid[0]),
        .settle_count(settle_count[0]),
        .occupant_now(occupant_now[0]),
        .occupant_next(occupant_next[0]),
        .buffer_valid(buffer_valid[0]),
        .\bank_write[0].pending (pending[0][COUNT_BITS*0 +: COUNT_BITS]),
        .\bank_write[1].pending (pending[0][COUNT_BITS*1 +: COUNT_BITS]),
        .\bank_write[2].pending (pending[0][COUNT_BITS*2 +: COUNT_BITS]),
        .\bank_write[3].pending (pending[0][COUNT_BITS*3 +: COUNT_BITS]),
        .\bank_write[4].pending (pending[0][COUNT_BITS*4 +: COUNT_BITS]),
        .\bank_write[5].pending (pending[0][COUNT_BITS*5 +: COUNT_BITS]),
        .\bank_write[6].pending (pending[0][COUNT_BITS*6 +: COUNT_BITS]),
        .\bank_write[7].pending (pending[0][COUNT_BITS*7 +: COUNT_BITS]),
        .\bank_write[0].empty (empty[0][0]),
        .\bank_write[1].empty (empty[0][1]),
        .\bank_write[2].empty (empty[0][2]),
        .\bank_write[3].empty (empty[0][3]),
        .\bank_write[4].empty (empty[0][4]),
        .\bank_write[5].empty (empty[0][5]),
        .\bank_write[6].empty (empty[0][6]),
        .\bank_write[7].empty (empty[0][7]),
        .\bank_write[0].head_here (head_here[0][0]),
        .\bank_write[1].head_here (head_here[0][1]),
        .\bank_write[2].head_here (head_here[0][2]),
        .\bank_write[3].head_here (head_here[0][3]),
        .\bank_write[4].head_here (head_here[0][4]),
        .\bank_write[5].head_here (head_here[0][5]),
        .\bank_write[6].head_here (head_here[0][6]),
        .\bank_write[7].head_here (head_here[0][7]),
        .\bank_write[0].incoming_here (incoming_here[0][0]),
        .\bank_write[1].incoming_here (incoming_here[0][1]),
        .\bank_write[2].incoming_here (incoming_here[0][2]),
        .\bank_write[3].incoming_here (incoming_here[0][3]),
        .\bank_write[4].incoming_here (incoming_here[0][4]),
        .\bank_write[5].incoming_here (incoming_here[0][5]),
        .\bank_write[6].incoming_here (incoming_here[0][6]),
        .\bank_write[7].incoming_here (incoming_here[0][7]),
`ifdef THREE_LANES
        .\bank_write[8].pending (pending[0][COUNT_BITS*8 +: COUNT_BITS]),
        .\bank_write[9].pending (pending[0][COUNT_BITS*9 +: COUNT_BITS]),
        .\bank_write[10].pending (pending[0][COUNT_BITS*10 +: COUNT_BITS]),
        .\bank_write[11].pending (pending[0][COUNT_BITS*11 +: COUNT_BITS]),
        .\bank_write[8].empty (empty[0][8]),
        .\bank_write[9].empty (empty[0][9]),
        .\bank_write[10].empty (empty[0][10]),
        .\bank_write[11].empty (empty[0][11]),
        .\bank_write[8].head_here (head_here[0][8]),
        .\bank_write[9].head_here (head_here[0][9]),
        .\bank_write[10].head_here (head_here[0][10]),
        .\bank_write[11].head_here (head_here[0][11]),
        .\bank_write[8].incoming_here (incoming_here[0][8]),
        .\bank_write[9].incoming_here (incoming_here[0][9]),
        .\bank_write[10].incoming_here (incoming_here[0][10]),
        .\bank_write[11].incoming_here (incoming_here[0][11]),
`endif
        .entry_data(entry_data),
        .entry_address(entry_address),
        .entry_index(entry_index)
    );

    ring_writer current_writer (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pair(beat_pair),
        .beat_last(beat_last),
        .beat_band_first(beat_band_first),
        .writer_ready(writer_ready[1]),
        .input_hold(input_hold[1]),
        .start_ok(start_ok[1]),
        .band_hold(band_hold[1]),
        .switch_pending(switch_pending[1]),
        .pending_base(pending_base[1]),
        .band_start(band_start),
        .need(need),
        .need_valid(need_valid),
        .lane_finished(lane_finished),
        .committed_next(committed_next[1]),
        .write_ready(write_ready[1]),
        .write_address(write_address[1]),
        .write_data(write_data[1]),
        .write_priority(write_priority[1]),
        .write_take(write_take),
        .view_count(view_count[1]),
        .view_row(view_row[1]),
        .view_group(view_group[1]),
        .incoming_valid(incoming_valid[1]),
        .incoming_data(incoming_data[1]),
        .incoming_address(incoming_address[1]),
        .incoming_group(incoming_group[1]),
        .commit_row(commit_row[1]),
        .commit_group(commit_group[1]),
        .band_state(band_state[1]),
        .guard(guard[1]),
        .guard_valid(guard_valid[1]),
        .settle_count(settle_count[1]),
        .occupant_now(occupant_now[1]),
        .occupant_next(occupant_next[1]),
        .buffer_valid(buffer_valid[1]),
        .\bank_write[0].pending (pending[1][COUNT_BITS*0 +: COUNT_BITS]),
        .\bank_write[1].pending (pending[1][COUNT_BITS*1 +: COUNT_BITS]),
        .\bank_write[2].pending (pending[1][COUNT_BITS*2 +: COUNT_BITS]),
        .\bank_write[3].pending (pending[1][COUNT_BITS*3 +: COUNT_BITS]),
        .\bank_write[4].pending (pending[1][COUNT_BITS*4 +: COUNT_BITS]),
        .\bank_write[5].pending (pending[1][COUNT_BITS*5 +: COUNT_BITS]),
        .\bank_write[6].pending (pending[1][COUNT_BITS*6 +: COUNT_BITS]),
        .\bank_write[7].pending (pending[1][COUNT_BITS*7 +: COUNT_BITS]),
        .\bank_write[0].empty (empty[1][0]),
        .\bank_write[1].empty (empty[1][1]),
        .\bank_write[2].empty (empty[1][2]),
        .\bank_write[3].empty (empty[1][3]),
        .\bank_write[4].empty (empty[1][4]),
        .\bank_write[5].empty (empty[1][5]),
        .\bank_write[6].empty (empty[1][6]),
        .\bank_write[7].empty (empty[1][7]),
        .\bank_write[0].head_here (head_here[1][0]),
        .\bank_write[1].head_here (head_here[1][1]),
        .\bank_write[2].head_here (head_here[1][2]),
        .\bank_write[3].head_here (head_here[1][3]),
        .\bank_write[4].head_here (head_here[1][4]),
        .\bank_write[5].head_here (head_here[1][5]),
        .\bank_write[6].head_here (head_here[1][6]),
        .\bank_write[7].head_here (head_here[1][7]),
        .\bank_write[0].incoming_here (incoming_here[1][0]),
        .\bank_write[1].incoming_here (incoming_here[1][1]),
        .\bank_write[2].incoming_here (incoming_here[1][2]),
        .\bank_write[3].incoming_here (incoming_here[1][3]),
        .\bank_write[4].incoming_here (incoming_here[1][4]),
        .\bank_write[5].incoming_here (incoming_here[1][5]),
        .\bank_write[6].incoming_here (incoming_here[1][6]),
        .\bank_write[7].incoming_here (incoming_here[1][7]),
`ifdef THREE_LANES
        .\bank_write[8].pending (pending[1][COUNT_BITS*8 +: COUNT_BITS]),
        .\bank_write[9].pending (pending[1][COUNT_BITS*9 +: COUNT_BITS]),
        .\bank_write[10].pending (pending[1][COUNT_BITS*10 +: COUNT_BITS]),
        .\bank_write[11].pending (pending[1][COUNT_BITS*11 +: COUNT_BITS]),
        .\bank_write[8].empty (empty[1][8]),
        .\bank_write[9].empty (empty[1][9]),
        .\bank_write[10].empty (empty[1][10]),
        .\bank_write[11].empty (empty[1][11]),
        .\bank_write[8].head_here (head_here[1][8]),
        .\bank_write[9].head_here (head_here[1][9]),
        .\bank_write[10].head_here (head_here[1][10]),
        .\bank_write[11].head_here (head_here[1][11]),
        .\bank_write[8].incoming_here (incoming_here[1][8]),
        .\bank_write[9].incoming_here (incoming_here[1][9]),
        .\bank_write[10].incoming_here (incoming_here[1][10]),
        .\bank_write[11].incoming_here (incoming_here[1][11]),
`endif
        .head_data(head_data),
        .head_address(head_address),
        .head_index(head_index),
        .\write_buffer[0].ring (ring[0]),
        .\write_buffer[1].ring (ring[1]),
        .\write_buffer[2].ring (ring[2]),
        .\write_buffer[3].ring (ring[3]),
        .\write_buffer[0].read_at (read_at[0]),
        .\write_buffer[1].read_at (read_at[1]),
        .\write_buffer[2].read_at (read_at[2]),
        .\write_buffer[3].read_at (read_at[3]),
        .\write_buffer[0].write_at (write_at[0]),
        .\write_buffer[1].write_at (write_at[1]),
        .\write_buffer[2].write_at (write_at[2]),
        .\write_buffer[3].write_at (write_at[3])
    );

    // one step is half a clock period
    (* gclk *) wire step;
    reg clk_before = 1'b0;
    reg [1:0] cycles = 2'd0;
    wire started;

    always @(posedge step)
        clk_before <= clk;

    always @*
        assume(clk != clk_before);

    always @(posedge clk)
        if (!started)
            cycles <= cycles + 2'd1;

    // Reset is held for two cycles. After one, incoming_address still holds the view row from before
    // the reset, which is free in both writers.
    assign started = cycles == 2'd2;

    always @*
        if (!started)
            assume(reset);

    // the claim: every port as in release 1.2
    always @*
        if (started) begin
            assert(writer_ready[0] == writer_ready[1]);
            assert(input_hold[0] == input_hold[1]);
            assert(start_ok[0] == start_ok[1]);
            assert(band_hold[0] == band_hold[1]);
            assert(switch_pending[0] == switch_pending[1]);
            assert(pending_base[0] == pending_base[1]);
            assert(committed_next[0] == committed_next[1]);
            assert(write_ready[0] == write_ready[1]);
            assert(write_address[0] == write_address[1]);
            assert(write_data[0] == write_data[1]);
            assert(write_priority[0] == write_priority[1]);
        end

    // lemmas: the registers outside the write buffers are equal
    always @*
        if (started) begin
            assert(view_count[0] == view_count[1]);
            assert(view_row[0] == view_row[1]);
            assert(view_group[0] == view_group[1]);
            assert(incoming_valid[0] == incoming_valid[1]);
            assert(incoming_data[0] == incoming_data[1]);
            assert(incoming_address[0] == incoming_address[1]);
            assert(incoming_group[0] == incoming_group[1]);
            assert(commit_row[0] == commit_row[1]);
            assert(commit_group[0] == commit_group[1]);
            assert(band_state[0] == band_state[1]);
            assert(guard[0] == guard[1]);
            assert(guard_valid[0] == guard_valid[1]);
            assert(settle_count[0] == settle_count[1]);
            assert(occupant_now[0] == occupant_now[1]);
            assert(occupant_next[0] == occupant_next[1]);
            assert(buffer_valid[0] == buffer_valid[1]);
            assert(pending[0] == pending[1]);
            assert(empty[0] == empty[1]);
            assert(head_here[0] == head_here[1]);
            assert(incoming_here[0] == incoming_here[1]);
        end

    // a bank offers its buffer's head only while the head is valid
    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : offer
            always @*
                if (started)
                    assert(!head_here[0][bank] || buffer_valid[0][(bank%4)*DEPTH]);
        end
    endgenerate

    // lemmas on each buffer: the valid entries are a run from entry 0, entry 0 is the head register,
    // entry n lies n - 1 places after the read pointer, and the write pointer is one place past the last
    genvar buffer;
    genvar entry;
    genvar slot;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : mapping
            wire [DEPTH-1:0] valid;

            assign valid = buffer_valid[0][buffer*DEPTH +: DEPTH];

            always @*
                if (started) begin
                    assert(read_at[buffer] < STORE);
                    assert(write_at[buffer] < STORE);
                    if (!valid[0] || valid[DEPTH-1])
                        assert(write_at[buffer] == read_at[buffer]);
                    if (valid[0]) begin
                        assert(head_data[64*buffer +: 64] == entry_data[64*buffer*DEPTH +: 64]);
                        assert(head_address[9*buffer +: 9] == entry_address[9*buffer*DEPTH +: 9]);
                        assert(head_index[2*buffer +: 2] == entry_index[2*buffer*DEPTH +: 2]);
                    end
                end

            for (entry = 1; entry < DEPTH; entry = entry + 1) begin : stored
                wire [POINTER_BITS:0]   sum;
                wire [POINTER_BITS-1:0] place;
                wire [74:0]             expected;
                wire [STORE-1:0]        agree;

                assign sum = read_at[buffer] + entry - 1;
                assign place = sum >= STORE ? sum - STORE : sum;
                assign expected = {entry_index[2*(buffer*DEPTH+entry) +: 2], entry_address[9*(buffer*DEPTH+entry) +: 9],
                                   entry_data[64*(buffer*DEPTH+entry) +: 64]};

                // Every slot is compared on its own, which solved far faster than a variable index into the
                // ring. The elaboration packs slot 0 into the top bits of the ring.
                for (slot = 0; slot < STORE; slot = slot + 1) begin : position
                    assign agree[slot] = place != slot || ring[buffer][75*(STORE-1-slot) +: 75] == expected;
                end

                always @*
                    if (started) begin
                        assert(!valid[entry] || valid[entry-1]);
                        if (valid[entry-1] && !valid[entry])
                            assert(write_at[buffer] == place);
                        if (valid[entry])
                            assert(&agree);
                    end
            end
        end
    endgenerate

endmodule
