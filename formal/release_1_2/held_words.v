module held_words (
    input          clk,
    input          reset,
    input          scan_en,
    input          stage4_valid,
    input  [15:0]  stage4_source,
    input  [255:0] slot_words,
    output [255:0] words,
    output [127:0] held_first
);

    reg  [63:0] stage5_word [0:3];
    wire        held_clk;

    genvar word;

    // each slot takes the bank word, a word of the previous ray or zero
    generate
        for (word = 0; word < 4; word = word + 1) begin : slots
            wire [3:0]  source;
            wire [63:0] previous;

            assign source = stage4_source[4*word +: 4];
            assign previous = stage5_word[source[1:0]];
            assign words[64*word +: 64] = ({64{source[3]}} & slot_words[64*word +: 64]) | ({64{source[2]}} & previous);
        end
    endgenerate

    assign held_first = {stage5_word[2], stage5_word[0]};

    // the words of the last valid ray are kept across bubbles for the next ray
    clock_gate u_held_gate (
        .clk(clk),
        .enable(stage4_valid | reset),
        .test_enable(scan_en),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        stage5_word[0] <= words[63:0];
        stage5_word[1] <= words[127:64];
        stage5_word[2] <= words[191:128];
        stage5_word[3] <= words[255:192];
    end

endmodule
