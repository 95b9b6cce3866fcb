module reset_tree #(
    parameter UNITS = 1
) (
    input                  clk,
    input                  rst_n,
    output reg [UNITS-1:0] unit_reset,
    output reg             port_enable
);

    reg root_reset;

    // root
    always @(posedge clk) begin
        root_reset <= !rst_n;
    end

    // leaves
    always @(posedge clk) begin
        unit_reset <= {UNITS{root_reset}};
    end

    // the ports stay closed while the root holds reset and for the cycle after,
    // which together with rst_n itself covers the two cycles before the units clear
    always @(posedge clk) begin
        port_enable <= rst_n && !root_reset;
    end

endmodule
