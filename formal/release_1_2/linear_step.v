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
            // the sign bit of the product and the fraction bits of the sum are not read
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [28:0] product;
            wire [27:0]        total;
            /* verilator lint_on UNUSEDSIGNAL */

            // first half: difference
            always @(posedge clk) begin
                difference[row] <= $signed({1'b0, second[16*row +: 16]}) - $signed({1'b0, first[16*row +: 16]});
            end

            // Second half: the rounding constant sits below the held word. A weight below 4096 keeps
            // the sum between the two words, so the saturation never acts and is left out.
            assign product = $signed({1'b0, weight_held}) * difference[row];
            assign total = {first_held[16*row +: 16], 12'h800} + product[27:0];
            assign result[16*row +: 16] = total[27:12];
        end
    endgenerate

endmodule
