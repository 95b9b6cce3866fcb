`timescale 1ns/1ps

`ifndef BENCH_LANES
`define BENCH_LANES 2
`endif

module lane_latency_tb;

  localparam int LANES = `BENCH_LANES;
  localparam int BANKS = 4 * LANES;
  localparam int GROUPS = 2 * LANES;
  localparam int RING = 16 * LANES;
  localparam int LATENCY = 8;
  localparam int GRANT_TO_TRANSFER = 5;
  localparam int OUTPUT_QUEUE = 6;
  localparam int HANG_CYCLES = 2000;
  localparam logic [63:0] WORD = 64'h4444_3333_2222_1111;

  // no view shift, so view p sits at 5.5 + p, and ray r at channel r / 2 plus a fraction
  localparam int FAN_VIEWS = 40;
  localparam int PARALLEL_VIEWS = 2;
  localparam int START = 5 * 4096 + 2048;
  localparam int STEP = 4096;
  localparam int CENTRE = 63 * 4096 + 2048;

  real period_ns = 8.0;
  logic clk = 1'b1;
  logic reset = 1'b1;
  logic band_start = 1'b0;
  logic push = 1'b0;
  logic [19:0] push_offset = '0;
  logic [13:0] committed_next = '0;
  logic grant_enable = 1'b0;
  logic m_axis_tready = 1'b0;

  wire queue_full, finished, need_valid, request_valid, credit_available;
  wire [13:0] need;
  wire [BANKS-1:0] request;
  wire [BANKS*9-1:0] request_address;
  wire [2*LANES-1:0] crossbar_select;
  wire crossbar_view_swap, crossbar_channel_swap;
  wire [63:0] m_axis_tdata;
  wire [18:0] m_axis_tuser;
  wire m_axis_tvalid, m_axis_tlast;
  wire grant = grant_enable && request_valid && credit_available;

  lane #(
    .LANES(LANES)
  ) u_lane (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .fan_views(12'(FAN_VIEWS)),
    .parallel_views(12'(PARALLEL_VIEWS)),
    .start(25'(START)),
    .step(16'(STEP)),
    .ratio(16'd0),
    .centre(19'(CENTRE)),
    .dmin(21'd0),
    .dmax(21'd0),
    .band_base(20'd0),
    .band_start(band_start),
    .push(push),
    .push_offset(push_offset),
    .queue_full(queue_full),
    .finished(finished),
    .committed_next(committed_next),
    .need(need),
    .need_valid(need_valid),
    .request_valid(request_valid),
    .request(request),
    .request_address(request_address),
    .credit_available(credit_available),
    .grant(grant),
    .crossbar_select(crossbar_select),
    .crossbar_view_swap(crossbar_view_swap),
    .crossbar_channel_swap(crossbar_channel_swap),
    .slot_words({4{WORD}}),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast)
  );

  // bench state
  longint cycle = 0;
  bit failed = 1'b0;
  int pushed = 0;
  int granted = 0;
  int transferred = 0;
  longint first_request [2*128];
  longint grant_cycle [2*128];
  longint transfer_cycle [2*128];
  bit waiting = 1'b0;
  logic [BANKS-1:0] waiting_request;
  logic [BANKS*9-1:0] waiting_address;
  longint last_progress = 0;
  int held_view [2];
  int held_channel [2];
  bit held_any = 1'b0;
  int latency_checks = 0;
  longint measured_latency = -1;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic int ray_view(int index);
    return index / 128;
  endfunction

  function automatic int ray_channel(int index);
    return (index % 128) / 2;
  endfunction

  function automatic logic [19:0] offset_of(int index);
    return 20'(ray_channel(index) * 4096 + 1000 - CENTRE);
  endfunction

  // banks and addresses of the words that a ray does not hold from the ray before
  task automatic expected_request(int index, output logic [BANKS-1:0] banks, output logic [BANKS*9-1:0] addresses);
    int first_view, channel, slot, bank;
    banks = '0;
    addresses = '0;
    first_view = (START + ray_view(index) * STEP) >> 12;
    channel = ray_channel(index);
    for (int a = 0; a < 2; a++)
      for (int c = 0; c < 2; c++) begin
        bit held;
        held = 1'b0;
        if (index % 128 != 0)
          for (int x = 0; x < 2; x++)
            for (int y = 0; y < 2; y++)
              if (held_view[x] == first_view + a && held_channel[y] == channel + c) held = 1'b1;
        if (!held) begin
          slot = (first_view + a) % RING;
          bank = 2 * (slot % GROUPS) + (channel + c) % 2;
          banks[bank] = 1'b1;
          addresses[9*bank +: 9] = 9'((slot / GROUPS) * 64 + (channel + c) / 2);
        end
      end
  endtask

  // generator and commit stand-in, driven between edges
  always @(negedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else if (pushed < PARALLEL_VIEWS * 128 && !queue_full) begin
      push <= 1'b1;
      push_offset <= offset_of(pushed);
      pushed++;
    end else begin
      push <= 1'b0;
    end
  end

  // monitor
  always @(posedge clk) begin
    logic [BANKS-1:0] want_banks;
    logic [BANKS*9-1:0] want_addresses;
    logic [83:0] got, want;
    int index;
    cycle++;
    if (!reset && !failed) begin

      // stage 3 and the grant
      if (request_valid === 1'b1) begin
        if (!waiting) begin
          first_request[granted] = cycle;
          waiting = 1'b1;
          waiting_request = request;
          waiting_address = request_address;
        end else if (request !== waiting_request) begin
          fail($sformatf("ray %0d: bank request changed from %b to %b while it waited for its grant",
                         granted, waiting_request, request));
        end
        if (grant) begin
          if (granted >= PARALLEL_VIEWS * 128) fail("grant for a ray that was never pushed");
          expected_request(granted, want_banks, want_addresses);
          if (request !== want_banks)
            fail($sformatf("ray %0d of view %0d: requested banks %b, expected %b",
                           granted % 128, ray_view(granted), request, want_banks));
          for (int b = 0; b < BANKS; b++)
            if (want_banks[b] && request_address[9*b +: 9] !== want_addresses[9*b +: 9])
              fail($sformatf("ray %0d of view %0d: bank %0d address %0d, expected %0d",
                             granted % 128, ray_view(granted), b, request_address[9*b +: 9],
                             want_addresses[9*b +: 9]));
          held_view[0] = (START + ray_view(granted) * STEP) >> 12;
          held_view[1] = held_view[0] + 1;
          held_channel[0] = ray_channel(granted);
          held_channel[1] = held_channel[0] + 1;
          grant_cycle[granted] = cycle;
          granted++;
          waiting = 1'b0;
          last_progress = cycle;
        end
      end else begin
        waiting = 1'b0;
      end

      // output
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        index = transferred;
        if (index >= granted) fail($sformatf("beat %0d transferred before its ray was granted", index));
        got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
        want = {index % 128 == 127, 12'(ray_view(index)), 7'(index % 128), WORD};
        if (got !== want)
          fail($sformatf("beat %0d: expected view %0d ray %0d tlast %0b data %h, got view %0d ray %0d tlast %0b data %h",
                         index, want[82:71], want[70:64], want[83], want[63:0],
                         got[82:71], got[70:64], got[83], got[63:0]));
        transfer_cycle[index] = cycle;
        transferred++;
        last_progress = cycle;
      end
      if (granted - transferred > OUTPUT_QUEUE)
        fail($sformatf("%0d rays granted and not transferred in cycle %0d, the output queue holds %0d",
                       granted - transferred, cycle, OUTPUT_QUEUE));
      if (cycle - last_progress > HANG_CYCLES)
        fail($sformatf("hang: %0d rays pushed, %0d granted, %0d transferred", pushed, granted, transferred));
    end
  end

  // a ray that stage 3 first shows in cycle s left the queue head at edge s - 3
  task automatic check_latency(int index, string what);
    longint pop, grant_edge;
    wait (transferred > index);
    pop = first_request[index] - 3;
    grant_edge = grant_cycle[index];
    if (grant_edge == first_request[index] && transfer_cycle[index] != pop + LATENCY)
      fail($sformatf("%s: ray %0d of view %0d left the queue head at edge %0d and was transferred at edge %0d, %0d cycles (L = %0d)",
                     what, index % 128, ray_view(index), pop, transfer_cycle[index],
                     transfer_cycle[index] - pop, LATENCY));
    if (transfer_cycle[index] != grant_edge + GRANT_TO_TRANSFER)
      fail($sformatf("%s: ray %0d of view %0d granted at edge %0d and transferred at edge %0d, %0d cycles (%0d expected)",
                     what, index % 128, ray_view(index), grant_edge, transfer_cycle[index],
                     transfer_cycle[index] - grant_edge, GRANT_TO_TRANSFER));
    if (index == 0) measured_latency = transfer_cycle[index] - pop;
    $display("%s: ray %0d of view %0d left the queue head at edge %0d, granted at %0d, transferred at %0d",
             what, index % 128, ray_view(index), pop, grant_edge, transfer_cycle[index]);
    latency_checks++;
  endtask

  task automatic check_held(int index, int cycles, int low, string what);
    for (int k = 0; k < cycles; k++) begin
      tick();
      if (k >= 8 && (need_valid !== 1'b1 || need !== 14'(low)))
        fail($sformatf("%s: need %0d (valid %b) while ray %0d waits, %0d expected",
                       what, need, need_valid, index % 128, low));
      if (granted > index) fail($sformatf("%s: ray %0d of view %0d issued before view %0d was committed",
                                          what, index % 128, ray_view(index), committed_next));
    end
  endtask

  task automatic check_cadence(int first, int last);
    wait (transferred > last);
    for (int k = first + 1; k <= last; k++)
      if (transfer_cycle[k] != transfer_cycle[k-1] + 1)
        fail($sformatf("ray %0d of view %0d transferred %0d cycles after the ray before, with grants and TREADY always high",
                       k % 128, ray_view(k), transfer_cycle[k] - transfer_cycle[k-1]));
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // reset, then the band starts with view 6 not yet committed
    repeat (4) tick();
    reset = 1'b0;
    tick();
    band_start = 1'b1;
    tick();
    band_start = 1'b0;
    grant_enable = 1'b1;
    m_axis_tready = 1'b1;
    committed_next = 14'd6;
    check_held(0, 40, 5, "first view");
    if (!queue_full) fail("queue_full low with 16 rays pushed and the head held");

    // ray 0 goes through without a stall once view 6 commits
    committed_next = 14'd7;
    check_latency(0, "first ray of the band");
    check_cadence(0, 60);

    // grants withheld for a while, then the waiting ray goes on
    wait (granted == 70);
    grant_enable = 1'b0;
    repeat (9) tick();
    grant_enable = 1'b1;
    check_latency(70, "ray after a grant stall");
    check_cadence(70, 100);

    // TREADY low with every stage full
    wait (transferred == 105);
    m_axis_tready = 1'b0;
    repeat (25) tick();
    if (granted - transferred != OUTPUT_QUEUE)
      fail($sformatf("with TREADY low the lane holds %0d granted rays, %0d expected", granted - transferred, OUTPUT_QUEUE));
    m_axis_tready = 1'b1;
    wait (transferred == 128);

    // the next view waits for view 7
    check_held(128, 30, 6, "second view");
    committed_next = 14'd8;
    check_latency(128, "first ray of the second view");
    check_cadence(128, 255);

    // lane 0 has no third view
    repeat (20) tick();
    if (finished !== 1'b1) fail("finished is low after the lane's last view");
    if (need_valid !== 1'b0) fail("need_valid is high after the lane's last view");
    if (transferred != 256) fail($sformatf("%0d beats transferred, 256 expected", transferred));
    $display("lane latency: %0d latency checks, %0d beats", latency_checks, transferred);
    $display("FIGURE lane_latency %0d", measured_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
