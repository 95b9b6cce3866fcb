module ring_writer #(
    parameter LANES = 2,
    parameter WRITE_DEPTH = 46,
    parameter WRITE_HIGH = 44,
    parameter WRITE_LOW = 34,
    parameter SETTLE = 2
) (
    input                        clk,
    input                        reset,
    input                        scan_en,

    input                        beat_valid,
    input      [127:0]           beat_data,
    input      [5:0]             beat_pair,
    input                        beat_last,
    input                        beat_band_first,
    output                       writer_ready,
    output                       input_hold,
    output reg                   start_ok,
    output                       band_hold,

    output                       switch_pending,
    output reg [19:0]            pending_base,
    input                        band_start,

    input      [LANES*14-1:0]    need,
    input      [LANES-1:0]       need_valid,
    input      [LANES-1:0]       lane_finished,
    output reg [13:0]            committed_next,

    output     [4*LANES-1:0]     write_ready,
    output     [4*LANES*9-1:0]   write_address,
    output     [4*LANES*64-1:0]  write_data,
    output reg                   write_priority,
    input      [4*LANES-1:0]     write_take
);

    localparam BANKS = 4 * LANES;
    localparam GROUPS = 2 * LANES;
    localparam RING = 16 * LANES;
    localparam DEPTH = WRITE_DEPTH;
    localparam COUNT_BITS = $clog2(WRITE_DEPTH + 1);
    localparam STORE = WRITE_DEPTH - 1;
    localparam POINTER_BITS = $clog2(STORE);
    localparam [POINTER_BITS-1:0] LAST_ENTRY = STORE - 1;
    localparam integer GROUP_LIMIT = GROUPS - 1;
    localparam [13:0] RING_VIEWS = RING[13:0];
    localparam [13:0] HALF_RANGE = 14'd8192;
    localparam [5:0] SLOT_GROUPS = GROUPS[5:0];
    localparam [2:0] LAST_GROUP = GROUP_LIMIT[2:0];

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PENDING = 2'd1;
    localparam [1:0] SETTLING = 2'd2;

    // view being received and its slot
    reg  [13:0]            view_count;
    reg  [2:0]             view_row;
    reg  [2:0]             view_group;
    reg  [13:0]            view_count_next;
    reg  [2:0]             view_row_next;
    reg  [2:0]             view_group_next;
    wire [5:0]             view_slot;

    // beat taken in the previous cycle
    reg                    incoming_valid;
    reg  [127:0]           incoming_data;
    reg  [8:0]             incoming_address;
    reg  [2:0]             incoming_group;

    // commit
    reg  [2:0]             commit_row;
    reg  [2:0]             commit_group;
    wire                   commit;
    wire                   incoming_match;
    wire [3:0]             head_match;

    // band change
    reg  [1:0]             band_state;
    reg  [13:0]            guard;
    reg                    guard_valid;
    reg  [3:0]             settle_count;
    wire                   settled;

    // write buffers, four of them: bit 0 channel parity, bit 1 view parity
    reg  [4*DEPTH-1:0]     buffer_valid;
    reg  [4*DEPTH-1:0]     valid_next;
    reg  [3:0]             high_next;
    reg  [3:0]             above_low_next;
    wire                   priority_next;
    wire [4*64-1:0]        head_data;
    wire [4*9-1:0]         head_address;
    wire [4*2-1:0]         head_index;
    wire [3:0]             pop;
    wire [3:0]             push;
    wire [3:0]             direct;

    // per bank
    wire [BANKS-1:0]       bank_pop;
    wire [BANKS-1:0]       bank_push;
    wire [BANKS-1:0]       bank_direct;
    wire [7:0]             head_index_next;

    // slot check
    reg  [13:0]            occupant_now;
    reg  [13:0]            occupant_next;
    wire [LANES-1:0]       block_now;
    wire [LANES-1:0]       block_next;

    integer                number;

    // view number and slot. The slot counter runs modulo RING on its own, because
    // 16384 is not a multiple of 48.
    always @* begin
        view_count_next = view_count;
        view_row_next = view_row;
        view_group_next = view_group;
        if (beat_valid && beat_last) begin
            view_count_next = view_count + 14'd1;
            if (view_group == LAST_GROUP) begin
                view_row_next = view_row + 3'd1;
                view_group_next = 3'd0;
            end else begin
                view_group_next = view_group + 3'd1;
            end
        end
    end

    assign view_slot = {3'd0, view_row} * SLOT_GROUPS + {3'd0, view_group};

    always @(posedge clk) begin
        if (reset) begin
            view_count <= 14'd0;
            view_row <= 3'd0;
            view_group <= 3'd0;
        end else begin
            view_count <= view_count_next;
            view_row <= view_row_next;
            view_group <= view_group_next;
        end
    end

    // incoming word pair
    always @(posedge clk) begin
        if (reset)
            incoming_valid <= 1'b0;
        else
            incoming_valid <= beat_valid;
    end

    always @(posedge clk) begin
        incoming_data <= beat_data;
        incoming_address <= {view_row, beat_pair};
        incoming_group <= view_group;
    end

    // bank candidates
    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : bank_write
            localparam BUFFER = bank % 4;
            localparam integer BANK_INDEX = bank / 4;
            localparam integer BANK_GROUP = bank / 2;
            localparam [1:0] INDEX = BANK_INDEX[1:0];
            localparam [2:0] GROUP = BANK_GROUP[2:0];
            localparam PARITY = bank % 2;
            localparam HEAD = BUFFER * DEPTH;

            reg [COUNT_BITS-1:0] pending;
            reg                  empty;
            reg                  empty_next;
            reg                  head_here;
            reg                  incoming_here;

            // candidates are kept as registers so that only the take waits for the lanes
            assign write_ready[bank] = head_here || incoming_here;
            assign write_address[9*bank +: 9] = head_here ? head_address[9*BUFFER +: 9] : incoming_address;
            assign write_data[64*bank +: 64] = head_here ? head_data[64*BUFFER +: 64] : incoming_data[64*PARITY +: 64];

            assign bank_pop[bank] = head_here && write_take[bank];
            assign bank_direct[bank] = incoming_here && write_take[bank];
            assign bank_push[bank] = push[BUFFER] && incoming_group == GROUP;

            // words queued for this bank
            always @* begin
                empty_next = empty;
                if (bank_push[bank] && !bank_pop[bank])
                    empty_next = 1'b0;
                if (bank_pop[bank] && !bank_push[bank])
                    empty_next = pending == {{(COUNT_BITS-1){1'b0}}, 1'b1};
            end

            always @(posedge clk) begin
                if (reset) begin
                    pending <= {COUNT_BITS{1'b0}};
                    empty <= 1'b1;
                    head_here <= 1'b0;
                    incoming_here <= 1'b0;
                end else begin
                    if (bank_push[bank] && !bank_pop[bank])
                        pending <= pending + 1'b1;
                    if (bank_pop[bank] && !bank_push[bank])
                        pending <= pending - 1'b1;
                    empty <= empty_next;
                    head_here <= valid_next[HEAD] && head_index_next[2*BUFFER +: 2] == INDEX;
                    incoming_here <= beat_valid && view_group == GROUP && empty_next;
                end
            end
        end
    endgenerate

    // write buffers
    genvar buffer;
    genvar member;
    genvar entry;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : write_buffer
            localparam PARITY = buffer % 2;
            localparam integer BUFFER_VIEW = buffer / 2;
            localparam [0:0] VIEW_PARITY = BUFFER_VIEW[0];
            localparam BASE = buffer * DEPTH;

            wire [DEPTH-1:0]        valid;
            wire [BANKS/4-1:0]      bank_pops;
            wire [BANKS/4-1:0]      bank_directs;
            wire                    head_load;
            wire                    head_from_store;
            wire                    store;
            wire                    advance;
            wire                    head_clk;
            wire [63:0]             word_data;
            wire [8:0]              word_address;
            wire [1:0]              word_index;
            wire [63:0]             next_data;
            wire [8:0]              next_address;
            wire [1:0]              next_index;
            reg  [63:0]             front_data;
            reg  [8:0]              front_address;
            reg  [1:0]              front_index;
            reg  [POINTER_BITS-1:0] read_at;
            reg  [POINTER_BITS-1:0] write_at;
            wire [74:0]             ring [0:STORE-1];
            wire [74:0]             oldest;

            assign valid = buffer_valid[BASE +: DEPTH];

            for (member = 0; member < BANKS / 4; member = member + 1) begin : bank_of_buffer
                assign bank_pops[member] = bank_pop[4*member+buffer];
                assign bank_directs[member] = bank_direct[4*member+buffer];
            end

            assign pop[buffer] = |bank_pops;
            assign direct[buffer] = |bank_directs;
            assign push[buffer] = incoming_valid && incoming_group[0] == VIEW_PARITY && !direct[buffer];

            // The ring's entries take their data pins straight from the incoming word, so the word is held
            // at zero outside this buffer's view parity to keep those pins still for the other buffer.
            assign word_data = incoming_data[64*PARITY +: 64] & {64{incoming_valid && incoming_group[0] == VIEW_PARITY}};
            assign word_address = incoming_address;
            assign word_index = incoming_group[2:1];

            // Entry 0 is a register of its own, which the write ports read. Its source is picked by
            // entry 1 alone and not by the pop, to keep the ring's read multiplexer off the grant path.
            assign head_load = pop[buffer] ? valid[0] : (push[buffer] && !valid[0]);
            assign head_from_store = valid[0] && valid[1];
            assign oldest = ring[read_at];
            assign next_data = head_from_store ? oldest[63:0] : word_data;
            assign next_address = head_from_store ? oldest[72:64] : word_address;
            assign next_index = head_from_store ? oldest[74:73] : word_index;

            // index of the head after this cycle
            assign head_index_next[2*buffer +: 2] = head_load ? next_index : front_index;

            clock_gate u_head_gate (
                .clk(clk),
                .enable(reset || head_load),
                .test_enable(scan_en),
                .gated_clk(head_clk)
            );

            always @(posedge head_clk) begin
                front_data <= next_data;
                front_address <= next_address;
                front_index <= next_index;
            end

            assign head_data[64*buffer +: 64] = front_data;
            assign head_address[9*buffer +: 9] = front_address;
            assign head_index[2*buffer +: 2] = front_index;

            // Entries 1 and up lie in a ring that starts at read_at. A push into a full buffer without a
            // pop is dropped and leaves the ring as it was.
            assign store = push[buffer] && valid[0] && (pop[buffer] ? valid[1] : !valid[DEPTH-1]);
            assign advance = pop[buffer] && valid[1];

            always @(posedge clk) begin
                if (reset) begin
                    read_at <= {POINTER_BITS{1'b0}};
                    write_at <= {POINTER_BITS{1'b0}};
                end else begin
                    if (advance)
                        read_at <= read_at == LAST_ENTRY ? {POINTER_BITS{1'b0}} : read_at + 1'b1;
                    if (store)
                        write_at <= write_at == LAST_ENTRY ? {POINTER_BITS{1'b0}} : write_at + 1'b1;
                end
            end

            // storage, each word written once
            for (entry = 0; entry < STORE; entry = entry + 1) begin : slot
                localparam [POINTER_BITS-1:0] POSITION = entry;

                wire       entry_clk;
                reg [63:0] data;
                reg [8:0]  address;
                reg [1:0]  index;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(reset || (store && write_at == POSITION)),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    data <= word_data;
                    address <= word_address;
                    index <= word_index;
                end

                assign ring[entry] = {index, address, data};
            end
        end
    endgenerate

    // fill levels and one high-water priority for all four buffers
    always @* begin
        for (number = 0; number < 4; number = number + 1) begin
            valid_next[number*DEPTH +: DEPTH] = buffer_valid[number*DEPTH +: DEPTH];
            if (pop[number] && !push[number])
                valid_next[number*DEPTH +: DEPTH] = buffer_valid[number*DEPTH +: DEPTH] >> 1;
            if (push[number] && !pop[number])
                valid_next[number*DEPTH +: DEPTH] = {buffer_valid[number*DEPTH +: DEPTH-1], 1'b1};
            high_next[number] = valid_next[number*DEPTH+WRITE_HIGH-1];
            above_low_next[number] = valid_next[number*DEPTH+WRITE_LOW];
        end
    end

    assign priority_next = (|high_next) || (write_priority && (|above_low_next));

    // the input port closes for the whole priority window, so it takes the state before its register
    assign input_hold = priority_next;

    // Outside priority every buffer holds fewer than WRITE_HIGH words, which leaves room for the beat
    // in the incoming register and one more as long as WRITE_HIGH stays below WRITE_DEPTH.
    assign writer_ready = !write_priority;

    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= {4*DEPTH{1'b0}};
            write_priority <= 1'b0;
        end else begin
            buffer_valid <= valid_next;
            write_priority <= priority_next;
        end
    end

    // commit in view order once the view's last word has left the writer
    assign incoming_match = incoming_valid && incoming_address[8:6] == commit_row && incoming_group == commit_group;

    genvar head;
    generate
        for (head = 0; head < 4; head = head + 1) begin : head_check
            localparam integer HEAD_VIEW = head / 2;
            localparam [0:0] VIEW_PARITY = HEAD_VIEW[0];

            assign head_match[head] = buffer_valid[head*DEPTH]
                && head_address[9*head+6 +: 3] == commit_row
                && {head_index[2*head +: 2], VIEW_PARITY} == commit_group;
        end
    endgenerate

    assign commit = (view_count != committed_next) && !incoming_match && !(|head_match);

    always @(posedge clk) begin
        if (reset) begin
            committed_next <= 14'd0;
            commit_row <= 3'd0;
            commit_group <= 3'd0;
        end else if (commit) begin
            committed_next <= committed_next + 14'd1;
            if (commit_group == LAST_GROUP) begin
                commit_row <= commit_row + 3'd1;
                commit_group <= 3'd0;
            end else begin
                commit_group <= commit_group + 3'd1;
            end
        end
    end

    // band change: the first beat of a band sets the guard, which stands for the
    // lanes without a need until they have switched and published their own
    assign band_hold = band_state != IDLE;
    assign switch_pending = band_state == PENDING;
    assign settled = settle_count == SETTLE;

    always @(posedge clk) begin
        if (reset) begin
            band_state <= IDLE;
            guard <= 14'd0;
            guard_valid <= 1'b0;
            pending_base <= 20'd0;
            settle_count <= 4'd0;
        end else begin
            case (band_state)
                IDLE: begin
                    if (beat_valid && beat_band_first) begin
                        band_state <= PENDING;
                        guard <= view_count;
                        guard_valid <= 1'b1;
                        pending_base <= {view_slot, view_count};
                    end
                end
                PENDING: begin
                    settle_count <= 4'd0;
                    if (band_start)
                        band_state <= SETTLING;
                end
                default: begin
                    if (!settled) begin
                        settle_count <= settle_count + 4'd1;
                    end else if (&(need_valid | lane_finished)) begin
                        band_state <= IDLE;
                        guard_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // slot check for the view that the next first beat starts. The slot of view n last held
    // view n - RING, and the occupants of the current and the following view are registered,
    // so a last beat only selects the result.
    always @(posedge clk) begin
        if (reset) begin
            occupant_now <= 14'd0 - RING_VIEWS;
            occupant_next <= 14'd1 - RING_VIEWS;
        end else if (beat_valid && beat_last) begin
            occupant_now <= occupant_next;
            occupant_next <= occupant_next + 14'd1;
        end
    end

    // a slot is free when its occupant lies before every need, that is when the
    // distance from the need to the occupant is 8192 or more modulo 16384
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : slot_check
            wire [13:0] constraint_view;
            wire [13:0] distance_now;
            wire [13:0] distance_next;
            wire        active;

            assign constraint_view = need_valid[lane] ? need[14*lane +: 14] : guard;
            assign active = need_valid[lane] || guard_valid;
            assign distance_now = occupant_now - constraint_view;
            assign distance_next = occupant_next - constraint_view;
            assign block_now[lane] = active && distance_now < HALF_RANGE;
            assign block_next[lane] = active && distance_next < HALF_RANGE;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            start_ok <= 1'b0;
        else if (beat_valid && beat_last)
            start_ok <= !(|block_next);
        else
            start_ok <= !(|block_now);
    end

endmodule
