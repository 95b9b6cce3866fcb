module bank_arbiter #(
    parameter LANES = 2
) (
    input                          clk,
    input                          reset,

    input      [LANES-1:0]         request_valid,
    input      [LANES*4*LANES-1:0] request,
    input      [LANES*4*LANES*9-1:0] request_address,
    input      [LANES-1:0]         credit_available,
    output     [LANES-1:0]         grant,

    input      [4*LANES-1:0]       write_ready,
    input      [4*LANES*9-1:0]     write_address,
    input      [4*LANES*64-1:0]    write_data,
    input                          write_priority,
    output     [4*LANES-1:0]       write_take,

    output     [4*LANES-1:0]       memory_enable,
    output     [4*LANES-1:0]       write_enable,
    output     [4*LANES-1:0]       read_enable,
    output     [4*LANES*9-1:0]     bank_address,
    output     [4*LANES*64-1:0]    bank_write_data
);

    localparam BANKS = 4 * LANES;
    localparam integer LAST = LANES - 1;
    localparam [1:0] LAST_LANE = LAST[1:0];

    reg  [1:0]             first_lane;
    reg  [LANES*LANES-1:0] rotation_grant;
    reg                    blocked;
    reg  [LANES-1:0]       selected_grant;

    wire [BANKS-1:0]       lane_blocking;
    wire [BANKS-1:0]       writer_first;
    wire [LANES-1:0]       eligible;
    wire [LANES*LANES-1:0] conflict;

    integer                order;
    integer                position;
    integer                earlier;
    integer                lane;
    integer                other;
    integer                rotation;

    // rotating order
    always @(posedge clk) begin
        if (reset)
            first_lane <= 2'd0;
        else if (first_lane == LAST_LANE)
            first_lane <= 2'd0;
        else
            first_lane <= first_lane + 2'd1;
    end

    // writer, decided from registered requests only; a lane without credit
    // cannot be granted, so it does not hold the writer off
    genvar bank;
    genvar requester;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : writer_side
            wire [LANES-1:0] asking;

            for (requester = 0; requester < LANES; requester = requester + 1) begin : ask
                assign asking[requester] = request_valid[requester] && credit_available[requester] && request[BANKS*requester+bank];
            end

            assign lane_blocking[bank] = |asking;
        end
    endgenerate

    // in priority every waiting word goes ahead of the lanes
    assign write_take = write_ready & (~lane_blocking | {BANKS{write_priority}});
    assign writer_first = write_ready & {BANKS{write_priority}};

    // whole-lane grants for every starting lane, then the current one is picked; the
    // bank overlaps between lanes come straight from the registered requests
    genvar partner;
    generate
        for (requester = 0; requester < LANES; requester = requester + 1) begin : lane_check
            assign eligible[requester] = request_valid[requester] && credit_available[requester]
                && !(|(request[BANKS*requester +: BANKS] & writer_first));

            for (partner = 0; partner < LANES; partner = partner + 1) begin : overlap
                assign conflict[LANES*requester+partner] = |(request[BANKS*requester +: BANKS] & request[BANKS*partner +: BANKS]);
            end
        end
    endgenerate

    always @* begin
        rotation_grant = {LANES*LANES{1'b0}};
        blocked = 1'b0;
        for (order = 0; order < LANES; order = order + 1) begin
            for (position = 0; position < LANES; position = position + 1) begin
                lane = (order + position) % LANES;
                blocked = 1'b0;
                for (earlier = 0; earlier < position; earlier = earlier + 1) begin
                    other = (order + earlier) % LANES;
                    if (rotation_grant[LANES*order+other] && conflict[LANES*lane+other])
                        blocked = 1'b1;
                end
                rotation_grant[LANES*order+lane] = eligible[lane] && !blocked;
            end
        end
    end

    always @* begin
        selected_grant = rotation_grant[LANES-1:0];
        for (rotation = 1; rotation < LANES; rotation = rotation + 1) begin
            if (first_lane == rotation[1:0])
                selected_grant = rotation_grant[LANES*rotation +: LANES];
        end
    end

    assign grant = selected_grant;

    // bank ports
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : bank_port
            wire [LANES-1:0] reading;
            wire [9*LANES-1:0] chosen;

            for (requester = 0; requester < LANES; requester = requester + 1) begin : reader
                assign reading[requester] = selected_grant[requester] && request[BANKS*requester+bank];
                if (requester == 0) begin : first
                    assign chosen[8:0] = {9{reading[0]}} & request_address[9*bank +: 9];
                end else begin : next
                    assign chosen[9*requester +: 9] = chosen[9*(requester-1) +: 9]
                        | ({9{reading[requester]}} & request_address[9*(BANKS*requester+bank) +: 9]);
                end
            end

            assign read_enable[bank] = |reading;
            assign write_enable[bank] = write_take[bank];
            assign memory_enable[bank] = write_take[bank] || read_enable[bank];
            assign bank_address[9*bank +: 9] = write_take[bank] ? write_address[9*bank +: 9] : chosen[9*(LANES-1) +: 9];
        end
    endgenerate

    assign bank_write_data = write_data;

endmodule
