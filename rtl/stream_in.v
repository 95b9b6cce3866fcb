module stream_in (
    input              clk,
    input              reset,

    input      [127:0] s_axis_tdata,
    input              s_axis_tvalid,
    input              s_axis_tlast,
    input              s_axis_tuser,
    output reg         s_axis_tready,

    output             config_write,
    output     [7:0]   config_address,
    output     [35:0]  config_value,
    input      [11:0]  shadow_fan_views,

    input              writer_ready,
    input              input_hold,
    input              start_ok,
    input              band_hold,
    output             beat_valid,
    output     [127:0] beat_data,
    output     [5:0]   beat_pair,
    output             beat_last,
    output             beat_band_first
);

    reg [127:0] front_data;
    reg         front_last;
    reg         front_user;
    reg         front_valid;
    reg [127:0] skid_data;
    reg         skid_last;
    reg         skid_user;
    reg         skid_valid;

    reg [5:0]   pair_index;
    reg [11:0]  band_views;
    reg [11:0]  views_in_band;
    reg         band_active;

    wire        input_take;
    wire        front_free;
    wire        front_take;
    wire        skid_next;
    wire        data_take;
    wire        config_take;
    wire        band_first;
    wire        view_start_ok;
    wire [11:0] views_limit;
    wire [11:0] views_done;

    // input register with skid entry. The port also closes for the writer's priority window.
    assign input_take = s_axis_tvalid && s_axis_tready;
    assign front_free = !front_valid || front_take;
    assign skid_next = !front_free && (skid_valid || input_take);

    always @(posedge clk) begin
        if (reset) begin
            front_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_axis_tready <= 1'b1;
        end else begin
            if (front_free)
                front_valid <= skid_valid || input_take;
            skid_valid <= skid_next;
            s_axis_tready <= !skid_next && !input_hold;
        end
    end

    always @(posedge clk) begin
        if (front_free) begin
            front_data <= skid_valid ? skid_data : s_axis_tdata;
            front_last <= skid_valid ? skid_last : s_axis_tlast;
            front_user <= skid_valid ? skid_user : s_axis_tuser;
        end
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
            skid_user <= s_axis_tuser;
        end
    end

    // beat decode
    assign band_first = !band_active;
    assign view_start_ok = (pair_index != 6'd0) || start_ok;
    assign data_take = front_valid && !front_user && writer_ready && view_start_ok && !(band_first && band_hold);
    assign config_take = front_valid && front_user && !band_hold;
    assign front_take = data_take || config_take;

    assign config_write = config_take;
    assign config_address = front_data[55:48];
    assign config_value = front_data[35:0];

    assign beat_valid = data_take;
    assign beat_data = front_data;
    assign beat_pair = pair_index;
    assign beat_last = front_last;
    assign beat_band_first = band_first;

    // channel pair and band view counts
    assign views_limit = band_first ? shadow_fan_views : band_views;
    assign views_done = (band_first ? 12'd0 : views_in_band) + 12'd1;

    always @(posedge clk) begin
        if (reset) begin
            pair_index <= 6'd0;
        end else if (data_take) begin
            if (front_last)
                pair_index <= 6'd0;
            else
                pair_index <= pair_index + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            band_views <= 12'd0;
            views_in_band <= 12'd0;
            band_active <= 1'b0;
        end else if (data_take) begin
            if (band_first)
                band_views <= shadow_fan_views;
            if (front_last) begin
                views_in_band <= views_done;
                band_active <= views_done != views_limit;
            end else if (band_first) begin
                views_in_band <= 12'd0;
                band_active <= 1'b1;
            end
        end
    end

endmodule
