module ring_slot #(
    parameter LANES = 2
) (
    // a ring of 32 views uses only the low five bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  [12:0] position,
    /* verilator lint_on UNUSEDSIGNAL */
    output [2:0]  group,
    output [2:0]  row
);

    // slot = position mod 16*LANES, group = slot mod 2*LANES, row = slot div 2*LANES
    generate
        if (LANES == 3) begin : three
            wire [3:0] digit_sum;
            reg  [1:0] residue;
            reg  [5:0] place;

            assign digit_sum = {2'd0, position[5:4]} + {2'd0, position[7:6]} + {2'd0, position[9:8]}
                + {2'd0, position[11:10]} + {3'd0, position[12]};

            always @(*) begin
                case (digit_sum)
                    4'd0, 4'd3, 4'd6, 4'd9, 4'd12: residue = 2'd0;
                    4'd1, 4'd4, 4'd7, 4'd10, 4'd13: residue = 2'd1;
                    default: residue = 2'd2;
                endcase
            end

            always @(*) begin
                case ({residue, position[3:0]})
                    6'd0: place = {3'd0, 3'd0};
                    6'd1: place = {3'd0, 3'd1};
                    6'd2: place = {3'd0, 3'd2};
                    6'd3: place = {3'd0, 3'd3};
                    6'd4: place = {3'd0, 3'd4};
                    6'd5: place = {3'd0, 3'd5};
                    6'd6: place = {3'd1, 3'd0};
                    6'd7: place = {3'd1, 3'd1};
                    6'd8: place = {3'd1, 3'd2};
                    6'd9: place = {3'd1, 3'd3};
                    6'd10: place = {3'd1, 3'd4};
                    6'd11: place = {3'd1, 3'd5};
                    6'd12: place = {3'd2, 3'd0};
                    6'd13: place = {3'd2, 3'd1};
                    6'd14: place = {3'd2, 3'd2};
                    6'd15: place = {3'd2, 3'd3};
                    6'd16: place = {3'd2, 3'd4};
                    6'd17: place = {3'd2, 3'd5};
                    6'd18: place = {3'd3, 3'd0};
                    6'd19: place = {3'd3, 3'd1};
                    6'd20: place = {3'd3, 3'd2};
                    6'd21: place = {3'd3, 3'd3};
                    6'd22: place = {3'd3, 3'd4};
                    6'd23: place = {3'd3, 3'd5};
                    6'd24: place = {3'd4, 3'd0};
                    6'd25: place = {3'd4, 3'd1};
                    6'd26: place = {3'd4, 3'd2};
                    6'd27: place = {3'd4, 3'd3};
                    6'd28: place = {3'd4, 3'd4};
                    6'd29: place = {3'd4, 3'd5};
                    6'd30: place = {3'd5, 3'd0};
                    6'd31: place = {3'd5, 3'd1};
                    6'd32: place = {3'd5, 3'd2};
                    6'd33: place = {3'd5, 3'd3};
                    6'd34: place = {3'd5, 3'd4};
                    6'd35: place = {3'd5, 3'd5};
                    6'd36: place = {3'd6, 3'd0};
                    6'd37: place = {3'd6, 3'd1};
                    6'd38: place = {3'd6, 3'd2};
                    6'd39: place = {3'd6, 3'd3};
                    6'd40: place = {3'd6, 3'd4};
                    6'd41: place = {3'd6, 3'd5};
                    6'd42: place = {3'd7, 3'd0};
                    6'd43: place = {3'd7, 3'd1};
                    6'd44: place = {3'd7, 3'd2};
                    6'd45: place = {3'd7, 3'd3};
                    6'd46: place = {3'd7, 3'd4};
                    6'd47: place = {3'd7, 3'd5};
                    default: place = 6'd0;
                endcase
            end

            assign row = place[5:3];
            assign group = place[2:0];
        end else begin : two
            assign group = {1'b0, position[1:0]};
            assign row = position[4:2];
        end
    endgenerate

endmodule
