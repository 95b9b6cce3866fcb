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

    // The ports close from the first edge that samples rst_n low and stay closed while the root
    // and the leaves hold reset. rst_n reaches them through this register alone, to keep it off
    // any path to an output port.
    always @(posedge clk) begin
        port_enable <= rst_n && !root_reset;
    end

endmodule
