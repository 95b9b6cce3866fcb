module geometry_regs #(
    parameter LANES = 2
) (
    input                 clk,
    input                 reset,
    input                 scan_en,

    input                 config_write,
    input      [7:0]      config_address,
    input      [35:0]     config_value,
    output     [11:0]     shadow_fan_views,

    input                 switch_pending,
    input      [19:0]     pending_base,
    input      [LANES-1:0] lane_finished,
    input                 generator_idle,
    output reg            band_start,

    output reg [11:0]     fan_views,
    output reg [11:0]     parallel_views,
    output reg [24:0]     start,
    output reg [15:0]     step,
    output reg [15:0]     ratio,
    output reg [18:0]     centre,
    output     [32*20-1:0] value,
    output     [32*16-1:0] slope,
    output reg [20:0]     dmin,
    output reg [20:0]     dmax,
    output reg [19:0]     band_base
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] MULTIPLY = 2'd1;
    localparam [1:0] ROUND = 2'd2;
    localparam [1:0] ORDER = 2'd3;

    reg  [11:0] shadow_fan;
    reg  [11:0] shadow_parallel;
    reg  [24:0] shadow_start;
    reg  [15:0] shadow_step;
    reg  [15:0] shadow_ratio;
    reg  [18:0] shadow_centre;
    reg  [19:0] shadow_last_value;
    reg  [19:0] last_value;

    reg  [1:0]  state;
    reg  [3:0]  bit_index;
    reg  [15:0] ratio_bits;
    reg  [20:0] high_first;
    reg  [20:0] high_last;
    reg         round_first;
    reg         round_last;
    reg  [20:0] shift_first;
    reg  [20:0] shift_last;

    wire        band_switch;
    wire [5:0]  scalar_write;
    wire [5:0]  scalar_clk;
    wire        last_value_clk;
    wire        active_clk;
    wire [35:0] written;
    wire [19:0] first_value;
    wire [20:0] first_sum;
    wire [20:0] last_sum;

    assign written = reset ? 36'd0 : config_value;
    assign shadow_fan_views = shadow_fan;

    // shadow scalars
    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : scalar_gate
            localparam [7:0] ADDRESS = index;

            assign scalar_write[index] = reset || (config_write && config_address == ADDRESS);

            clock_gate u_gate (
                .clk(clk),
                .enable(scalar_write[index]),
                .test_enable(scan_en),
                .gated_clk(scalar_clk[index])
            );
        end
    endgenerate

    always @(posedge scalar_clk[0]) begin
        shadow_fan <= written[11:0];
    end

    always @(posedge scalar_clk[1]) begin
        shadow_parallel <= written[11:0];
    end

    always @(posedge scalar_clk[2]) begin
        shadow_start <= written[24:0];
    end

    always @(posedge scalar_clk[3]) begin
        shadow_step <= written[15:0];
    end

    always @(posedge scalar_clk[4]) begin
        shadow_ratio <= written[15:0];
    end

    always @(posedge scalar_clk[5]) begin
        shadow_centre <= written[18:0];
    end

    // shadow knots
    generate
        for (index = 0; index < 32; index = index + 1) begin : knot
            localparam [7:0] ADDRESS = 8'h20 + index;

            wire       knot_clk;
            reg [19:0] shadow_value;
            reg [15:0] shadow_slope;
            reg [19:0] active_value;
            reg [15:0] active_slope;

            clock_gate u_gate (
                .clk(clk),
                .enable(reset || (config_write && config_address == ADDRESS)),
                .test_enable(scan_en),
                .gated_clk(knot_clk)
            );

            always @(posedge knot_clk) begin
                shadow_value <= written[19:0];
                shadow_slope <= written[35:20];
            end

            always @(posedge active_clk) begin
                active_value <= reset ? 20'd0 : shadow_value;
                active_slope <= reset ? 16'd0 : shadow_slope;
            end

            assign value[20*index +: 20] = active_value;
            assign slope[16*index +: 16] = active_slope;
        end
    endgenerate

    clock_gate u_last_value_gate (
        .clk(clk),
        .enable(reset || (config_write && config_address == 8'h40)),
        .test_enable(scan_en),
        .gated_clk(last_value_clk)
    );

    always @(posedge last_value_clk) begin
        shadow_last_value <= written[19:0];
    end

    // active copy at the band switch
    assign band_switch = (state == IDLE) && switch_pending && (&lane_finished) && generator_idle && !band_start;

    clock_gate u_active_gate (
        .clk(clk),
        .enable(reset || band_switch),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    always @(posedge active_clk) begin
        if (reset) begin
            fan_views <= 12'd0;
            parallel_views <= 12'd0;
            start <= 25'd0;
            step <= 16'd0;
            ratio <= 16'd0;
            centre <= 19'd0;
            last_value <= 20'd0;
            band_base <= 20'd0;
        end else begin
            fan_views <= shadow_fan;
            parallel_views <= shadow_parallel;
            start <= shadow_start;
            step <= shadow_step;
            ratio <= shadow_ratio;
            centre <= shadow_centre;
            last_value <= shadow_last_value;
            band_base <= pending_base;
        end
    end

    // window shifts by shift and add from the low ratio bit; high_* ends as the product's
    // upper part and round_* as its bit 15
    assign first_value = value[19:0];
    assign first_sum = high_first + (ratio_bits[0] ? {first_value[19], first_value} : 21'd0);
    assign last_sum = high_last + (ratio_bits[0] ? {last_value[19], last_value} : 21'd0);

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            bit_index <= 4'd0;
            band_start <= 1'b0;
        end else begin
            band_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (band_switch) begin
                        state <= MULTIPLY;
                        bit_index <= 4'd15;
                    end
                end
                MULTIPLY: begin
                    bit_index <= bit_index - 4'd1;
                    if (bit_index == 4'd0)
                        state <= ROUND;
                end
                ROUND: begin
                    state <= ORDER;
                end
                default: begin
                    state <= IDLE;
                    band_start <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ratio_bits <= 16'd0;
            high_first <= 21'd0;
            high_last <= 21'd0;
            round_first <= 1'b0;
            round_last <= 1'b0;
        end else if (band_switch) begin
            ratio_bits <= shadow_ratio;
            high_first <= 21'd0;
            high_last <= 21'd0;
            round_first <= 1'b0;
            round_last <= 1'b0;
        end else if (state == MULTIPLY) begin
            ratio_bits <= {1'b0, ratio_bits[15:1]};
            high_first <= {first_sum[20], first_sum[20:1]};
            high_last <= {last_sum[20], last_sum[20:1]};
            round_first <= first_sum[0];
            round_last <= last_sum[0];
        end
    end

    // (p + 2^15) >>> 16 is (p >>> 16) plus bit 15
    always @(posedge clk) begin
        if (reset) begin
            shift_first <= 21'd0;
            shift_last <= 21'd0;
        end else if (state == ROUND) begin
            shift_first <= high_first + {20'd0, round_first};
            shift_last <= high_last + {20'd0, round_last};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            dmin <= 21'd0;
            dmax <= 21'd0;
        end else if (state == ORDER) begin
            if ($signed(shift_first) < $signed(shift_last)) begin
                dmin <= shift_first;
                dmax <= shift_last;
            end else begin
                dmin <= shift_last;
                dmax <= shift_first;
            end
        end
    end

endmodule
