module lane_address #(
    parameter LANES = 2
) (
    input                      clk,
    input                      reset,
    input                      stage1_valid,
    input      [20:0]          stage1_shift,
    input      [20:0]          stage1_channel,
    input      [6:0]           stage1_ray,
    input      [25:0]          stage1_view_base,
    input      [14:0]          stage1_low_limit,
    input      [14:0]          stage1_low_limit_next,
    input      [14:0]          stage1_high_limit,
    input      [14:0]          stage1_high_limit_next,
    input      [11:0]          stage1_view_index,
    input      [13:0]          stage1_view_need,
    output reg [4*LANES-1:0]   stage2_request,
    output     [4*LANES*9-1:0] request_address,
    output reg [2*LANES-1:0]   stage2_select,
    output reg                 stage2_view_swap,
    output reg                 stage2_channel_swap,
    output reg [15:0]          stage2_source,
    output reg [11:0]          stage2_view_weight,
    output reg [11:0]          stage2_channel_weight,
    output reg [18:0]          stage2_user,
    output reg [13:0]          stage2_need
);

    localparam BANKS = 4 * LANES;
    localparam GROUPS = 2 * LANES;
    localparam integer GROUP_LIMIT = GROUPS - 1;
    localparam [2:0] LAST_GROUP = GROUP_LIMIT[2:0];

    reg  [2:0]  stage2_group_row [0:GROUPS-1];
    reg  [5:0]  stage2_even_index;
    reg  [5:0]  stage2_odd_index;
    reg  [13:0] held_view;
    reg  [13:0] held_view_next;
    reg  [13:0] held_view_previous;
    reg  [8:0]  held_channel;
    reg  [8:0]  held_channel_next;
    reg  [8:0]  held_channel_previous;

    wire [25:0] position;
    wire [13:0] view;
    wire [8:0]  channel;
    wire [26:0] shift_wide;
    wire [11:0] base_fraction;
    wire [3:0]  present;
    wire [12:0] slot_position;
    wire [2:0]  group_lower;
    wire [2:0]  group_upper;
    wire [2:0]  row_lower;
    wire [2:0]  row_upper;
    wire        view_same;
    wire        view_up;
    wire        view_down;
    wire        channel_same;
    wire        channel_up;
    wire        channel_down;
    wire [1:0]  view_held;
    wire [1:0]  view_held_slot;
    wire [1:0]  channel_held;
    wire [1:0]  channel_held_slot;
    wire [3:0]  held;
    wire [3:0]  read;
    wire [15:0] source;
    wire [BANKS-1:0] request;
    wire [GROUPS-1:0] lower_group_hot;
    wire [GROUPS-1:0] upper_group_hot;
    wire [2*LANES-1:0] select;

    // Position and channel position. The base carries the slot offset of the band, so the integer part
    // of the position is the slot position of view i + 1. The held words compare it in place of the
    // view number, because every ray of a view has the same offset.
    assign position = stage1_view_base - {{5{stage1_shift[20]}}, stage1_shift};
    assign view = position[25:12];
    assign channel = stage1_channel[20:12];

    // zero rule: window and channel range
    assign shift_wide = {{6{stage1_shift[20]}}, stage1_shift};
    assign base_fraction = stage1_view_base[11:0];
    assign present[0] = ($signed(shift_wide) <= $signed({stage1_low_limit, base_fraction}))
        & ($signed(shift_wide) > $signed({stage1_high_limit, base_fraction}));
    assign present[1] = ($signed(shift_wide) <= $signed({stage1_low_limit_next, base_fraction}))
        & ($signed(shift_wide) > $signed({stage1_high_limit_next, base_fraction}));
    assign present[2] = channel[8:7] == 2'b00;
    assign present[3] = ((channel[8:7] == 2'b00) & (channel[6:0] != 7'h7f)) | (&channel);

    // ring slots of views i + 1 and i. A ray that reads a word has i + 1 in 0 to 4095, so the
    // slot position of i + 1 stays below 8192, and the slot of i is the one before it.
    assign slot_position = position[24:12];

    ring_slot #(.LANES(LANES)) u_slot (
        .position(slot_position),
        .group(group_upper),
        .row(row_upper)
    );

    assign group_lower = group_upper == 3'd0 ? LAST_GROUP : group_upper - 3'd1;
    assign row_lower = group_upper == 3'd0 ? row_upper - 3'd1 : row_upper;

    // words that the previous ray holds
    assign view_same = view == held_view;
    assign view_up = view == held_view_next;
    assign view_down = view == held_view_previous;
    assign channel_same = channel == held_channel;
    assign channel_up = channel == held_channel_next;
    assign channel_down = channel == held_channel_previous;

    assign view_held[0] = view_same | view_up;
    assign view_held[1] = view_down | view_same;
    assign view_held_slot[0] = view_up;
    assign view_held_slot[1] = view_same;
    assign channel_held[0] = channel_same | channel_up;
    assign channel_held[1] = channel_down | channel_same;
    assign channel_held_slot[0] = channel_up;
    assign channel_held_slot[1] = channel_same;

    genvar word;
    genvar bank;
    genvar group;

    generate
        for (word = 0; word < 4; word = word + 1) begin : words
            assign held[word] = (stage1_ray != 7'd0) & view_held[word / 2] & channel_held[word % 2];
            assign read[word] = present[word / 2] & present[2 + word % 2] & ~held[word];
            assign source[4*word +: 4] = {read[word], present[word / 2] & present[2 + word % 2] & held[word],
                view_held_slot[word / 2], channel_held_slot[word % 2]};
        end

        // bank 2g + parity
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
            if (bank % 2 == 0) begin : even
                assign request[bank] = lower_group_hot[bank / 2] & (channel[0] ? read[1] : read[0])
                    | upper_group_hot[bank / 2] & (channel[0] ? read[3] : read[2]);
            end else begin : odd
                assign request[bank] = lower_group_hot[bank / 2] & (channel[0] ? read[0] : read[1])
                    | upper_group_hot[bank / 2] & (channel[0] ? read[2] : read[3]);
            end
            assign request_address[9*bank +: 9] = {stage2_group_row[bank / 2], bank % 2 == 0 ? stage2_even_index : stage2_odd_index};
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            assign lower_group_hot[group] = group_lower == group;
            assign upper_group_hot[group] = group_upper == group;
        end

        // crossbar slot of each view parity, one-hot on the group pair
        for (group = 0; group < LANES; group = group + 1) begin : pairs
            assign select[group] = group_lower[0] ? upper_group_hot[2*group] : lower_group_hot[2*group];
            assign select[LANES + group] = group_lower[0] ? lower_group_hot[2*group+1] : upper_group_hot[2*group+1];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            stage2_request <= {BANKS{1'b0}};
        else
            stage2_request <= request & {BANKS{stage1_valid}};
    end

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < GROUPS; index = index + 1)
            stage2_group_row[index] <= lower_group_hot[index] ? row_lower : row_upper;
        stage2_even_index <= channel[6:1] + {5'd0, channel[0]};
        stage2_odd_index <= channel[6:1];
        stage2_select <= select;
        stage2_view_swap <= group_lower[0];
        stage2_channel_swap <= channel[0];
        stage2_source <= source;
        stage2_view_weight <= position[11:0];
        stage2_channel_weight <= stage1_channel[11:0];
        stage2_user <= {stage1_view_index, stage1_ray};
        stage2_need <= stage1_view_need;
    end

    always @(posedge clk) begin
        if (stage1_valid) begin
            held_view <= view;
            held_view_next <= view + 14'd1;
            held_view_previous <= view - 14'd1;
            held_channel <= channel;
            held_channel_next <= channel + 9'd1;
            held_channel_previous <= channel - 9'd1;
        end
    end

endmodule
