module linear_step (
    input         clk,
    input  [63:0] first,
    input  [63:0] second,
    input  [63:0] first_held,
    input  [11:0] weight_held,
    output [63:0] result
);

    reg signed [16:0] difference [0:3];

    genvar row;

    generate
        for (row = 0; row < 4; row = row + 1) begin : rows
            wire signed [28:0] product;
            // the fraction bits of the sum only carry into the result
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [30:0] total;
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [18:0] unclamped;

            // first half: difference
            always @(posedge clk) begin
                difference[row] <= $signed({1'b0, second[16*row +: 16]}) - $signed({1'b0, first[16*row +: 16]});
            end

            // second half: the rounding constant sits below the held word
            assign product = $signed({1'b0, weight_held}) * difference[row];
            assign total = $signed({3'b000, first_held[16*row +: 16], 12'h800}) + {{2{product[28]}}, product};
            assign unclamped = total[30:12];
            assign result[16*row +: 16] = unclamped[18] ? 16'h0000 : (|unclamped[17:16] ? 16'hffff : unclamped[15:0]);
        end
    endgenerate

endmodule
