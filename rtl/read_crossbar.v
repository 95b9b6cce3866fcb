module read_crossbar #(
    parameter LANES = 2
) (
    input  [4*LANES*64-1:0]    bank_words,
    input  [LANES*2*LANES-1:0] select,
    input  [LANES-1:0]         view_swap,
    input  [LANES-1:0]         channel_swap,
    output [LANES*256-1:0]     slot_words
);

    genvar lane_number;
    genvar view_parity;
    genvar channel_parity;
    genvar choice;

    generate
        for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : lane_slots
            wire [63:0] parity_word [0:3];
            wire [63:0] lower_view_even;
            wire [63:0] lower_view_odd;
            wire [63:0] upper_view_even;
            wire [63:0] upper_view_odd;

            // bank group choice for each parity slot
            for (view_parity = 0; view_parity < 2; view_parity = view_parity + 1) begin : view_slot
                for (channel_parity = 0; channel_parity < 2; channel_parity = channel_parity + 1) begin : channel_slot
                    wire [64*LANES-1:0] masked;
                    wire [64*LANES-1:0] combined;

                    for (choice = 0; choice < LANES; choice = choice + 1) begin : group_choice
                        assign masked[64*choice +: 64] = bank_words[64*(2*(2*choice+view_parity)+channel_parity) +: 64]
                            & {64{select[2*LANES*lane_number + LANES*view_parity + choice]}};
                        if (choice == 0) begin : first
                            assign combined[63:0] = masked[63:0];
                        end else begin : next
                            assign combined[64*choice +: 64] = combined[64*(choice-1) +: 64] | masked[64*choice +: 64];
                        end
                    end

                    assign parity_word[2*view_parity+channel_parity] = combined[64*(LANES-1) +: 64];
                end
            end

            // view order
            assign lower_view_even = view_swap[lane_number] ? parity_word[2] : parity_word[0];
            assign lower_view_odd = view_swap[lane_number] ? parity_word[3] : parity_word[1];
            assign upper_view_even = view_swap[lane_number] ? parity_word[0] : parity_word[2];
            assign upper_view_odd = view_swap[lane_number] ? parity_word[1] : parity_word[3];

            // channel order
            assign slot_words[256*lane_number +: 64] = channel_swap[lane_number] ? lower_view_odd : lower_view_even;
            assign slot_words[256*lane_number+64 +: 64] = channel_swap[lane_number] ? lower_view_even : lower_view_odd;
            assign slot_words[256*lane_number+128 +: 64] = channel_swap[lane_number] ? upper_view_odd : upper_view_even;
            assign slot_words[256*lane_number+192 +: 64] = channel_swap[lane_number] ? upper_view_even : upper_view_odd;
        end
    endgenerate

endmodule
