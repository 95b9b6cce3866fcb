`timescale 1ns/1ps

// BENCH_LANES=3 builds the bench of the three-lane derivative rebinner3 on tests/cases_3_lanes
`ifdef BENCH_LANES
`define BENCH_TOP rebinner3
`define BENCH_DERIVATIVE
`else
`define BENCH_LANES 2
`define BENCH_TOP rebinner
`endif

module rebinner_tb;

  localparam int LANES = `BENCH_LANES;
  localparam int GROUPS = 2 * LANES;
  localparam int INPUT_DEPTH = 98304;
  localparam int OUTPUT_DEPTH = 73728;
  localparam int MAX_BANDS = 32;
  localparam int HANG_CYCLES = 5000;
  localparam int TAIL_CYCLES = 300;

  // clock and ports
  real period_ns = 8.0;
  logic clk = 1'b1;
  logic rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire dut_tvalid;
  wire dut_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [64*LANES-1:0] m_axis_tdata;
  wire [19*LANES-1:0] m_axis_tuser;
  wire [LANES-1:0] m_axis_tvalid;
  logic [LANES-1:0] m_axis_tready = '0;
  wire [LANES-1:0] m_axis_tlast;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `BENCH_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(dut_tvalid),
    .s_axis_tready(dut_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH_STALL_CYCLES=N models a block that falls behind: the workload's input port is shut for N cycles
  // from the first data beat of the last band
`ifdef BENCH_STALL_CYCLES
  localparam int STALL_CYCLES = `BENCH_STALL_CYCLES;
`else
  localparam int STALL_CYCLES = 0;
`endif
  int stall_left = 0;
  bit stall_started = 1'b0;
  assign dut_tvalid = s_axis_tvalid & (stall_left == 0);
  assign s_axis_tready = dut_tready & (stall_left == 0);

  // test vectors
  logic [131:0] beats [INPUT_DEPTH];
  logic [83:0] expected [LANES*OUTPUT_DEPTH];
  logic [31:0] releases [LANES*OUTPUT_DEPTH/128];
  logic [31:0] counts [LANES+1];
  int input_count;
  int expected_count [LANES];

  // band structure of the loaded case
  int bands;
  int band_fan [MAX_BANDS];
  int band_parallel [MAX_BANDS];
  int band_last_beat [MAX_BANDS];
  int beat_band [INPUT_DEPTH];
  int beat_view [INPUT_DEPTH];
  int lane_band_start [LANES][MAX_BANDS+1];

  // run settings
  string test;
  string case_name;
  int seed;
  logic [31:0] random_state;
  int input_percent;
  int ready_mode [LANES];
  int ready_percent [LANES];
  int pause_band;
  bit check_cadence;
  bit strict_input_rate;
  bit expect_high_water;
  bit trace;

  // bench state
  longint cycle = 0;
  bit failed = 1'b0;
  string deferred_reason = "";
  int band_change_stalls = 0;
  int stall_episodes = 0;
  int stall_run = 0;
  int longest_stall = 0;
  int reset_left = 0;
  bit reset_seen = 1'b0;
  bit low_last = 1'b0;
  bit low_before = 1'b0;
  longint first_low_cycle = -1;
  longint reset_low_cycle = -1;
  int edge_transfers = 0;
  int next_beat = 0;
  bit offer_open = 1'b0;
  longint offer_cycle = -1;
  longint first_accept_cycle = -1;
  int received [LANES];
  longint arrival [LANES][OUTPUT_DEPTH];
  longint accepted [INPUT_DEPTH];
  logic [83:0] held_beat [LANES];
  bit held_valid [LANES];
  longint last_progress = 0;
  int beat_in_view = 0;
  int data_stalls = 0;
  int midview_stalls = 0;
  int band_held [MAX_BANDS];
  int band_config_held [MAX_BANDS];
  longint held_cycles [$];
  int ready_run [LANES];
  int ready_low_left [LANES];
  int drop_step [LANES];
  int watch_limit = 0;
  longint case_start = 0;
  int initial_reset = 4;

  // transfers before each drop and drop lengths of the tready_drop run
  int drop_after [12] = '{12, 20, 9, 30, 1, 1, 16, 2, 10, 50, 8, 24};
  int drop_length [12] = '{1, 2, 3, 5, 1, 1, 8, 13, 24, 1, 40, 6};

  // helpers
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [83:0] expected_beat(int lane, int index);
    return expected[lane * OUTPUT_DEPTH + index];
  endfunction

  function automatic string per_lane(int values [LANES]);
    string text;
    text = $sformatf("%0d", values[0]);
    for (int l = 1; l < LANES; l++)
      text = {text, l == LANES - 1 ? " and " : ", ", $sformatf("%0d", values[l])};
    return text;
  endfunction

  function automatic string describe(logic [83:0] beat);
    return $sformatf("view %0d ray %0d tlast %0d rows %04h %04h %04h %04h",
                     beat[82:71], beat[70:64], beat[83],
                     beat[15:0], beat[31:16], beat[47:32], beat[63:48]);
  endfunction

  function automatic string status();
    string text;
    text = $sformatf("input %0d/%0d (s_axis_tready %0b)", next_beat, input_count, s_axis_tready);
    for (int l = 0; l < LANES; l++)
      text = {text, $sformatf(", lane %0d %0d/%0d", l, received[l], expected_count[l])};
    return text;
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // a failure that lets the run finish and print its figures
  task automatic defer_fail(string reason);
    if (deferred_reason == "") deferred_reason = reason;
  endtask

  function automatic string locate(int index);
    if (index >= input_count) return "after the last beat";
    return $sformatf("input beat %0d (band %0d, fan view %0d)", index, beat_band[index], beat_view[index]);
  endfunction

  function automatic string reset_phase();
    if (rst_n !== 1'b1)
      return $sformatf("with rst_n low, %0d cycles after the first edge that sampled it low (closed from the cycle after it)",
                       cycle - first_low_cycle);
    return $sformatf("%0d cycles after the last edge that sampled rst_n low (closed for two)", cycle - reset_low_cycle);
  endfunction

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  // case files
  function automatic string case_dir(string name);
    return {LANES == 2 ? "tests/cases/" : $sformatf("tests/cases_%0d_lanes/", LANES), name};
  endfunction

  task automatic load_case(string name);
    string dir;
    int total [LANES];
    int shadow_fan, shadow_parallel, in_band, views;
    logic [131:0] beat;
    dir = case_dir(name);
    case_name = name;
    for (int k = 0; k <= LANES; k++) counts[k] = '1;
    $readmemh({dir, "/counts.hex"}, counts);
    if (counts[0] === '1 || counts[0] === 'x || counts[0] > INPUT_DEPTH)
      fail($sformatf("case %s: counts.hex missing or input too long", name));
    input_count = counts[0];
    for (int l = 0; l < LANES; l++) begin
      if (counts[l+1] === 'x || counts[l+1] > OUTPUT_DEPTH)
        fail($sformatf("case %s: lane %0d count missing or too long", name, l));
      expected_count[l] = counts[l+1];
    end
    $readmemh({dir, "/input.hex"}, beats, 0, input_count - 1);
    for (int l = 0; l < LANES; l++)
      if (expected_count[l] > 0)
        $readmemh({dir, $sformatf("/lane%0d.hex", l)}, expected, l * OUTPUT_DEPTH, l * OUTPUT_DEPTH + expected_count[l] - 1);
    views = 0;
    for (int l = 0; l < LANES; l++) views += expected_count[l] / 128;
    for (int k = 0; k < views; k++) releases[k] = 'x;
    if (views > 0) $readmemh({dir, "/release.hex"}, releases, 0, views - 1);
    for (int k = 0; k < views; k++)
      if ($isunknown(releases[k])) fail($sformatf("case %s: release.hex missing or short", name));

    // bands as the writer sees them
    shadow_fan = 0;
    shadow_parallel = 0;
    in_band = 0;
    views = 0;
    bands = 0;
    for (int l = 0; l < LANES; l++) total[l] = 0;
    for (int k = 0; k < input_count; k++) begin
      beat = beats[k];
      if ($isunknown(beat)) fail($sformatf("case %s: input beat %0d unreadable", name, k));
      beat_band[k] = bands;
      beat_view[k] = in_band ? views : 0;
      if (beat[129]) begin
        if (beat[55:48] == 8'h00) shadow_fan = beat[11:0];
        if (beat[55:48] == 8'h01) shadow_parallel = beat[11:0];
      end else begin
        if (!in_band) begin
          if (bands >= MAX_BANDS) fail($sformatf("case %s: too many bands", name));
          band_fan[bands] = shadow_fan;
          band_parallel[bands] = shadow_parallel;
          for (int l = 0; l < LANES; l++) lane_band_start[l][bands] = total[l];
          for (int p = 0; p < shadow_parallel; p++) total[(p % GROUPS) / 2] += 128;
          in_band = 1;
          views = 0;
        end
        if (beat[128]) begin
          views++;
          if (views == band_fan[bands]) begin
            band_last_beat[bands] = k;
            bands++;
            in_band = 0;
          end
        end
      end
    end
    if (in_band) fail($sformatf("case %s: last band is incomplete", name));
    for (int l = 0; l < LANES; l++) begin
      lane_band_start[l][bands] = total[l];
      if (total[l] != expected_count[l])
        fail($sformatf("case %s: lane %0d expects %0d beats but the bands give %0d",
                       name, l, expected_count[l], total[l]));
    end
    next_beat = 0;
    beat_in_view = 0;
    offer_open = 1'b0;
    for (int b = 0; b < MAX_BANDS; b++) begin
      band_held[b] = 0;
      band_config_held[b] = 0;
    end
    held_cycles.delete();
    for (int l = 0; l < LANES; l++) begin
      received[l] = 0;
      held_valid[l] = 1'b0;
    end
    case_start = cycle;
    watch_limit = 8 * input_count + 20000;
    for (int l = 0; l < LANES; l++) watch_limit += 4 * expected_count[l];
  endtask

  // input driver and lane ready patterns
  function automatic bit lanes_finished_band(int band);
    for (int l = 0; l < LANES; l++)
      if (received[l] < lane_band_start[l][band+1]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit input_paused();
    if (pause_band >= 0 && pause_band < bands && next_beat == band_last_beat[pause_band] + 1)
      return !lanes_finished_band(pause_band);
    return 1'b0;
  endfunction

  function automatic bit ready_next(int l);
    case (ready_mode[l])
      1: return (next_random() % 100) < ready_percent[l];
      2: begin
        // long runs high, then a low burst of 30 to 90 cycles
        if (ready_low_left[l] > 0) begin
          ready_low_left[l]--;
          return 1'b0;
        end
        if ((next_random() % 1000) < 6) begin
          ready_low_left[l] = 30 + next_random() % 61;
          return 1'b0;
        end
        return 1'b1;
      end
      3: begin
        // drop after a run of transfers, so that every stage holds a ray
        if (ready_low_left[l] > 0) begin
          ready_low_left[l]--;
          return 1'b0;
        end
        if (ready_run[l] >= drop_after[(drop_step[l] + l) % 12]) begin
          ready_low_left[l] = drop_length[(drop_step[l] + 5 * l) % 12] - 1;
          ready_run[l] = 0;
          drop_step[l]++;
          return 1'b0;
        end
        return 1'b1;
      end
      4: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // the source goes on offering through reset and every TREADY keeps its value, which the block must ignore
  always @(negedge clk) begin
    bit hold;
    hold = reset_left > 0;
    rst_n <= !hold;
    if (hold) reset_left--;
    if (!offer_open) begin
      if (next_beat < input_count && !input_paused()
          && (input_percent >= 100 || (next_random() % 100) < input_percent)) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beats[next_beat][129:0];
        s_axis_tvalid <= 1'b1;
        offer_open = 1'b1;
        offer_cycle = cycle + 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    if (!hold)
      for (int l = 0; l < LANES; l++) m_axis_tready[l] <= ready_next(l);
  end

  // monitor, sampled at each rising edge before it takes effect
  always @(posedge clk) begin
    logic [83:0] got, want;
    bit low_now;
    cycle++;
    low_now = rst_n !== 1'b1;
    if (low_now && !low_last) first_low_cycle = cycle;
    if (!failed) begin

      // ports closed from the cycle after the first edge that samples rst_n low until two cycles
      // after the last; nothing is judged before the first reset
      if (!reset_seen || low_last || low_before) begin
        if (reset_seen && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b in cycle %0d, %s", s_axis_tready, cycle, reset_phase()));
        if (reset_seen && m_axis_tvalid !== '0)
          fail($sformatf("m_axis_tvalid is %b in cycle %0d, %s", m_axis_tvalid, cycle, reset_phase()));
        for (int l = 0; l < LANES; l++) held_valid[l] = 1'b0;
        last_progress = cycle;
        first_accept_cycle = -1;
      end else begin
        if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
          fail($sformatf("unknown handshake in cycle %0d after reset: s_axis_tready %b m_axis_tvalid %b",
                         cycle, s_axis_tready, m_axis_tvalid));

        // input
        if (s_axis_tvalid && !s_axis_tready && next_beat < input_count) begin
          band_held[beat_band[next_beat]]++;
          if (s_axis_tuser) band_config_held[beat_band[next_beat]]++;
          held_cycles.push_back(cycle);
        end
        if (s_axis_tvalid && !s_axis_tready && !s_axis_tuser) begin
          if (stall_run == 0) stall_episodes++;
          stall_run++;
          if (stall_run > longest_stall) longest_stall = stall_run;
          data_stalls++;
          if (beat_in_view >= 2) midview_stalls++;
          if (beat_band[next_beat] > 0 && beat_view[next_beat] < 2) band_change_stalls++;
          if (strict_input_rate)
            defer_fail($sformatf("input lost its rate: %s, beat %0d of its view, held in cycle %0d; %s",
                                 locate(next_beat), beat_in_view, cycle, status()));
        end
        if (s_axis_tvalid && s_axis_tready) stall_run = 0;
        if (s_axis_tvalid && s_axis_tready) begin
          if (first_accept_cycle < 0) begin
            first_accept_cycle = cycle;
            if (offer_cycle == reset_low_cycle + 1 && cycle != reset_low_cycle + 3)
              fail($sformatf("beat offered in the first cycle after reset accepted %0d cycles after the last edge with rst_n low, 3 expected",
                             cycle - reset_low_cycle));
          end
          if (trace) $display("cycle %0d input %0d", cycle, next_beat);
          if (low_now) begin
            $display("reset: input beat %0d taken at the first edge with rst_n low, in cycle %0d", next_beat, cycle);
            edge_transfers++;
          end
          if (pause_band >= 0 && pause_band < bands && next_beat == band_last_beat[pause_band] + 1)
            $display("band %0d: next beat accepted in cycle %0d, after every lane had sent its last beat of the band",
                     pause_band, cycle);
          if (!s_axis_tuser) beat_in_view = s_axis_tlast ? 0 : beat_in_view + 1;
          accepted[next_beat] = cycle;
          next_beat++;
          offer_open = 1'b0;
          last_progress = cycle;
        end

        // lanes
        for (int l = 0; l < LANES; l++) begin
          got = {m_axis_tlast[l], m_axis_tuser[19*l +: 19], m_axis_tdata[64*l +: 64]};
          if (held_valid[l] && (m_axis_tvalid[l] !== 1'b1 || got !== held_beat[l]))
            fail($sformatf("lane %0d changed a beat before it was taken, in cycle %0d: was %s, now tvalid %b %s",
                           l, cycle, describe(held_beat[l]), m_axis_tvalid[l], describe(got)));
          held_valid[l] = m_axis_tvalid[l] && !m_axis_tready[l];
          held_beat[l] = got;
          if (m_axis_tvalid[l] && m_axis_tready[l]) begin
            if (received[l] >= expected_count[l])
              fail($sformatf("lane %0d sent a beat beyond the %0d expected, in cycle %0d: %s",
                             l, expected_count[l], cycle, describe(got)));
            want = expected_beat(l, received[l]);
            if (got !== want)
              fail($sformatf("lane %0d beat %0d in cycle %0d: expected %s, got %s",
                             l, received[l], cycle, describe(want), describe(got)));
            if (trace) $display("cycle %0d lane %0d beat %0d", cycle, l, received[l]);
            if (low_now) begin
              $display("reset: lane %0d beat %0d sent at the first edge with rst_n low, in cycle %0d", l, received[l], cycle);
              edge_transfers++;
            end
            arrival[l][received[l]] = cycle;
            received[l]++;
            last_progress = cycle;
            ready_run[l]++;
          end else if (m_axis_tready[l]) begin
            ready_run[l] = 0;
          end
        end

        // watchdog
        if (cycle - last_progress > HANG_CYCLES)
          fail($sformatf("hang: no transfer for %0d cycles, case %s; %s", HANG_CYCLES, case_name, status()));
        if (cycle - case_start > watch_limit)
          fail($sformatf("time-out: case %s still running after %0d cycles; %s", case_name, watch_limit, status()));
      end
    end
    if (low_now) begin
      reset_seen = 1'b1;
      reset_low_cycle = cycle;
    end
    low_before = low_last;
    low_last = low_now;

    // the shut port takes effect after every reader of this edge
    if (stall_left > 0)
      stall_left <= stall_left - 1;
    else if (STALL_CYCLES > 0 && test == "workload" && !stall_started && bands > 1 && next_beat < input_count
             && next_beat > band_last_beat[bands - 2] && !beats[next_beat][129]) begin
      stall_left <= STALL_CYCLES;
      stall_started = 1'b1;
      $display("stall: input port shut for %0d cycles from cycle %0d, at input beat %0d", STALL_CYCLES, cycle + 1, next_beat);
    end
  end

  // every output comes from a register, so nothing moves when the inputs change between edges
  logic [LANES*85:0] port_snapshot;

  function automatic logic [LANES*85:0] ports();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
  endfunction

  always @(posedge clk) begin
    #(period_ns / 8.0);
    port_snapshot = ports();
  end

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (reset_seen && !failed && ports() !== port_snapshot)
      fail($sformatf("outputs changed between clock edges in cycle %0d, after the inputs changed (rst_n %b): s_axis_tready %b to %b, m_axis_tvalid %b to %b",
                     cycle, rst_n, port_snapshot[LANES*85], s_axis_tready,
                     port_snapshot[LANES*85-1 -: LANES], m_axis_tvalid));
  end

  // figures
  function automatic longint view_end(int band, int p);
    int l, pass_index;
    l = (p % GROUPS) / 2;
    pass_index = 2 * (p / GROUPS) + p % 2;
    return arrival[l][lane_band_start[l][band] + 128 * pass_index + 127];
  endfunction

  task automatic report_workload();
    int first, last, middle, first_data, earlier_band, later_band, band_beats, span_held, hundredths, config_cycles;
    longint steady, span;
    if (bands < 3) fail("workload: three bands expected");
    for (int b = 1; b < bands; b++)
      if (band_parallel[b] != band_parallel[0] || band_fan[b] != band_fan[0])
        fail("workload: bands of one geometry expected");

    // steady state inside each band
    first = 48;
    last = first + GROUPS * ((band_parallel[0] - first - 24) / GROUPS);
    if (last - first < 64) fail("workload band too short for a steady-state figure");
    for (int b = 0; b < bands; b++) begin
      steady = view_end(b, last) - view_end(b, first);
      $display("workload: band %0d, %0d cycles from view %0d to view %0d, %0d.%02d cycles per view",
               b, steady, first, last, steady / (last - first), (100 * steady / (last - first)) % 100);
    end
    for (int b = 0; b < bands; b++)
      $display("input: band %0d, %0d cycles with a beat held, %0d of them on configuration beats",
               b, band_held[b], band_config_held[b]);

    // the last band change, lane by lane
    earlier_band = bands - 2;
    later_band = bands - 1;
    first_data = band_last_beat[earlier_band] + 1;
    while (beats[first_data][129]) first_data++;
    $display("workload: band %0d first data beat accepted in cycle %0d", later_band, accepted[first_data]);
    for (int l = 0; l < LANES; l++) begin
      longint gaps;
      int views;
      gaps = 0;
      views = (lane_band_start[l][later_band] - lane_band_start[l][earlier_band]) / 128;
      for (int j = 12; j < views - 12; j++)
        gaps += arrival[l][lane_band_start[l][earlier_band] + 128 * j] - arrival[l][lane_band_start[l][earlier_band] + 128 * j - 1];
      $display("workload: lane %0d sent the last beat of band %0d in cycle %0d and the first beat of band %0d in cycle %0d, %0d cycles apart (%0d.%02d between views inside band %0d)",
               l, earlier_band, arrival[l][lane_band_start[l][later_band] - 1], later_band, arrival[l][lane_band_start[l][later_band]],
               arrival[l][lane_band_start[l][later_band]] - arrival[l][lane_band_start[l][later_band] - 1],
               gaps / (views - 24), (100 * gaps / (views - 24)) % 100, earlier_band);
    end

    // one band period across the last band change; band 0 starts from an empty ring and is left out
    middle = band_parallel[0] / 2;
    span = view_end(later_band, middle) - view_end(earlier_band, middle);
    $display("workload: %0d cycles from view %0d of band %0d to view %0d of band %0d, %0d data beats held",
             span, middle, earlier_band, middle, later_band, data_stalls);
    span_held = 0;
    foreach (held_cycles[k])
      if (held_cycles[k] > view_end(earlier_band, middle) && held_cycles[k] <= view_end(later_band, middle)) span_held++;
    band_beats = 0;
    for (int k = 0; k < input_count; k++)
      if (beat_band[k] == later_band) band_beats++;
    hundredths = int'((100 * longint'(band_beats) + band_parallel[0] / 2) / band_parallel[0]);
    $display("workload: %0d cycles with an input beat held in that span; band %0d is %0d input beats, %0d.%02d cycles per parallel view at one beat a cycle",
             span_held, later_band, band_beats, hundredths / 100, hundredths % 100);

    // The rate leaves out the cycles in which a configuration beat is taken, which are the input's time.
    // A cycle in which any beat is held stays in.
    config_cycles = 0;
    for (int k = 0; k < input_count; k++)
      if (beats[k][129] && accepted[k] > view_end(earlier_band, middle) && accepted[k] <= view_end(later_band, middle))
        config_cycles++;
    hundredths = int'((100 * span + band_parallel[0] / 2) / band_parallel[0]);
    $display("workload: %0d.%02d cycles per parallel view over that span with its %0d configuration beats",
             hundredths / 100, hundredths % 100, config_cycles);
    hundredths = int'((100 * (span - config_cycles) + band_parallel[0] / 2) / band_parallel[0]);
    $display("FIGURE cycles_per_view %0d.%02d", hundredths / 100, hundredths % 100);
    $display("FIGURE input_cycles_held %0d", held_cycles.size());
    $display("FIGURE steady_start_ns %0d", longint'(real'(view_end(earlier_band, middle)) * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(view_end(later_band, middle)) * period_ns));
  endtask

  task automatic report_band_rate();
    int views;
    longint span;
    views = 0;
    for (int b = 1; b < bands; b++) views += band_parallel[b];
    span = view_end(bands - 1, band_parallel[bands-1] - 1) - view_end(0, band_parallel[0] - 1);
    $display("band_rate: %0d bands, %0d views in %0d cycles after the first band", bands, views, span);
    $display("FIGURE band_cycles_per_view %0d", (span + views / 2) / views);
  endtask

  // a lane view whose window ends with the newest fan view starts a fixed time after that view's last
  // beat, when every lane had sent its previous view and nothing else holds ray 0
  task automatic measure_release(output int waits, output longint shortest, output longint longest);
    int first_release, index;
    longint released, delay;
    bit clear;
    waits = 0;
    shortest = 64'h7fffffffffffffff;
    longest = -1;
    first_release = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < bands; b++)
        for (int j = 1; lane_band_start[l][b] + 128 * j < lane_band_start[l][b+1]; j++) begin
          index = first_release + (lane_band_start[l][b] + 128 * j) / 128;
          if (releases[index] === '1) continue;
          released = accepted[releases[index]];
          clear = 1'b1;
          for (int m = 0; m < LANES; m++)
            if (lane_band_start[m][b] + 128 * j <= lane_band_start[m][b+1]
                && arrival[m][lane_band_start[m][b] + 128 * j - 1] >= released)
              clear = 1'b0;
          if (!clear) continue;
          delay = arrival[l][lane_band_start[l][b] + 128 * j] - released;
          waits++;
          if (delay < shortest) shortest = delay;
          if (delay > longest) longest = delay;
          if (trace) $display("release: lane %0d band %0d view %0d of the lane, ray 0 %0d cycles after beat %0d",
                              l, b, j, delay, releases[index]);
        end
      first_release += expected_count[l] / 128;
    end
    if (waits == 0) $display("release: no lane view waited for its last fan view");
    else $display("release: %0d lane views waited for their last fan view, ray 0 followed its last beat by %0d to %0d cycles",
                  waits, shortest, longest);
  endtask

  task automatic check_full_rate();
    int windows, covered, gaps;
    longint start, stop, t;
    int p [LANES];
    int base;
    windows = 0;
    covered = 0;
    gaps = 0;
    for (int pass_index = 0; 2 * GROUPS * (pass_index / 2) < band_parallel[0]; pass_index++) begin
      bit all;
      all = 1'b1;
      start = 0;
      stop = 64'h7fffffffffffffff;
      for (int l = 0; l < LANES; l++) begin
        p[l] = GROUPS * (pass_index / 2) + 2 * l + pass_index % 2;
        if (p[l] >= band_parallel[0]) all = 1'b0;
      end
      if (!all) continue;
      for (int l = 0; l < LANES; l++) begin
        base = 128 * pass_index;
        if (arrival[l][base] > start) start = arrival[l][base];
        if (arrival[l][base + 127] < stop) stop = arrival[l][base + 127];
      end
      start += 8;
      if (stop - start < 32) continue;
      windows++;
      for (int l = 0; l < LANES; l++) begin
        base = 128 * pass_index;
        for (int k = base + 1; k < base + 128; k++) begin
          t = arrival[l][k];
          if (t > start && t <= stop && arrival[l][k-1] != t - 1) gaps += int'(t - arrival[l][k-1]) - 1;
          if (t > start && t <= stop && arrival[l][k-1] != t - 1)
            defer_fail($sformatf("full rate: lane %0d ray %0d of view %0d came %0d cycles after the ray before, in cycle %0d, while every lane of the pass was streaming (cycles %0d to %0d)",
                           l, k - base, p[l], t - arrival[l][k-1], t, start, stop));
        end
      end
      covered += int'(stop - start) * LANES;
    end
    $display("full rate: %0d passes checked over %0d lane cycles, %0d cycles without a beat", windows, covered, gaps);
    if (windows < 3) defer_fail($sformatf("full rate: only %0d passes streamed on every lane", windows));
  endtask

  // The first band of lane_rate repeats its geometry every block of 48 views and the lanes set its rate,
  // so every block must take the same time wherever the band lies in the ring, and no longer than the
  // cycle model allows.
  localparam int RATE_BLOCK = 48;
  localparam int RATE_MARGIN = 24;
  localparam int RATE_SPREAD = 48;
  localparam int MODEL_MARGIN_PERCENT = 10;

  function automatic longint block_end(int band, int first);
    longint latest;
    latest = 0;
    for (int p = first; p < first + RATE_BLOCK; p++)
      if (view_end(band, p) > latest) latest = view_end(band, p);
    return latest;
  endfunction

  task automatic check_lane_rate();
    logic [31:0] model_rate [1];
    int band, blocks, shortest, longest, hundredths, limit;
    longint block_cycles, total;
    string text;
    model_rate[0] = 'x;
    $readmemh({case_dir("lane_rate"), "/rate.hex"}, model_rate);
    if ($isunknown(model_rate[0])) fail("lane_rate: rate.hex missing");
    band = 0;
    blocks = 0;
    total = 0;
    shortest = 32'h7fffffff;
    longest = 0;
    text = "";
    for (int first = RATE_BLOCK; first + RATE_BLOCK <= band_parallel[band] - RATE_MARGIN; first += RATE_BLOCK) begin
      block_cycles = block_end(band, first) - block_end(band, first - RATE_BLOCK);
      if (block_cycles < shortest) shortest = int'(block_cycles);
      if (block_cycles > longest) longest = int'(block_cycles);
      total += block_cycles;
      blocks++;
      text = {text, $sformatf(" %0d", block_cycles)};
    end
    if (blocks < 4) fail("lane_rate: too few blocks in the first band");
    hundredths = int'((100 * total + RATE_BLOCK * blocks - 1) / (RATE_BLOCK * blocks));
    limit = int'(model_rate[0]) * (100 + MODEL_MARGIN_PERCENT) / 100;
    $display("lane_rate: band %0d, cycles of each block of %0d views:%s; %0d.%02d cycles per view, cycle model %0d.%02d",
             band, RATE_BLOCK, text, hundredths / 100, hundredths % 100, model_rate[0] / 100, model_rate[0] % 100);
    if (longest - shortest > RATE_SPREAD)
      defer_fail($sformatf("lane_rate: blocks of one geometry took %0d to %0d cycles, more than %0d apart",
                           shortest, longest, RATE_SPREAD));
    if (hundredths > limit)
      defer_fail($sformatf("lane_rate: %0d.%02d cycles per view, over the cycle model's %0d.%02d by more than %0d%%",
                           hundredths / 100, hundredths % 100, model_rate[0] / 100, model_rate[0] % 100,
                           MODEL_MARGIN_PERCENT));
  endtask

`ifdef BENCH_PROBES
  // Probes inside the design for the rate study. Only make sim-probes sets BENCH_PROBES, because the
  // sign-off bench must not reach inside the design.
`ifdef BENCH_DERIVATIVE
`define PROBE_CORE dut.u_core
`else
`define PROBE_CORE dut
`endif
  localparam int WRITE_DEPTH = 46;
  localparam int BANKS = 4 * LANES;

  int probe_band = 0;
  bit probe_started = 1'b0;
  bit probe_priority = 1'b0;
  bit probe_ready = 1'b0;
  int probe_peak [MAX_BANDS][4];
  int probe_rises [MAX_BANDS];
  int probe_refusals [MAX_BANDS][LANES];
  int probe_causes [MAX_BANDS][3];
  longint probe_start [MAX_BANDS];
  longint probe_ready_cycle [MAX_BANDS];
  longint probe_switch [MAX_BANDS];

  always @(posedge clk) begin
    int fill;
    if (reset_seen && !low_last && !low_before && rst_n === 1'b1) begin

      // band intervals start at band_start, and cycles before the first one count to band 0
      if (`PROBE_CORE.u_geometry.band_start === 1'b1) begin
        if (probe_started) probe_band++;
        probe_started = 1'b1;
        probe_start[probe_band] = cycle;
      end

      // every lane finished and the generator idle with the next band pending, then the switch
      if (!probe_ready && `PROBE_CORE.u_writer.switch_pending === 1'b1 && (&`PROBE_CORE.finished) === 1'b1
          && `PROBE_CORE.generator_idle === 1'b1) begin
        probe_ready = 1'b1;
        probe_ready_cycle[probe_band] = cycle;
      end
      if (`PROBE_CORE.u_geometry.band_switch === 1'b1) probe_switch[probe_band] = cycle;
      if (`PROBE_CORE.u_geometry.band_start === 1'b1) probe_ready = 1'b0;

      // write buffer fill and high-water priority
      for (int buffer = 0; buffer < 4; buffer++) begin
        fill = $countones(`PROBE_CORE.u_writer.buffer_valid[buffer*WRITE_DEPTH +: WRITE_DEPTH]);
        if (fill > probe_peak[probe_band][buffer]) probe_peak[probe_band][buffer] = fill;
      end
      if (`PROBE_CORE.u_writer.write_priority === 1'b1 && !probe_priority) probe_rises[probe_band]++;
      probe_priority = `PROBE_CORE.u_writer.write_priority === 1'b1;

      // grant refusals by cause: no credit, a bank that the writer takes in priority, another lane
      for (int l = 0; l < LANES; l++)
        if (`PROBE_CORE.request_valid[l] === 1'b1 && `PROBE_CORE.grant[l] !== 1'b1) begin
          probe_refusals[probe_band][l]++;
          if (`PROBE_CORE.credit_available[l] !== 1'b1)
            probe_causes[probe_band][2]++;
          else if ((`PROBE_CORE.request[BANKS*l +: BANKS] & `PROBE_CORE.u_arbiter.writer_first) != '0)
            probe_causes[probe_band][1]++;
          else
            probe_causes[probe_band][0]++;
        end
    end
  end

  task automatic report_probes();
    int total;
    for (int b = 0; b <= probe_band; b++) begin
      total = 0;
      for (int l = 0; l < LANES; l++) total += probe_refusals[b][l];
      $display("probe: band %0d from cycle %0d, write buffer peaks %0d %0d %0d %0d, high mark reached %0d times",
               b, probe_start[b], probe_peak[b][0], probe_peak[b][1], probe_peak[b][2], probe_peak[b][3], probe_rises[b]);
      $display("probe: band %0d, %0d grant refusals (lanes %s), by cause: lane %0d, writer %0d, credit %0d",
               b, total, per_lane(probe_refusals[b]), probe_causes[b][0], probe_causes[b][1], probe_causes[b][2]);
      if (b < probe_band)
        $display("probe: band %0d to %0d, lanes finished in cycle %0d, switch in cycle %0d, band_start in cycle %0d, %0d cycles",
                 b, b + 1, probe_ready_cycle[b], probe_switch[b], probe_start[b+1], probe_start[b+1] - probe_ready_cycle[b]);
    end
  endtask
`endif

  // runs
  function automatic bit lanes_done();
    for (int l = 0; l < LANES; l++)
      if (received[l] < expected_count[l]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_case();
    while (next_beat < input_count || !lanes_done()) tick();
    wait_cycles(TAIL_CYCLES);
  endtask

  task automatic reset_now(int cycles);
    reset_left = cycles;
    edge_transfers = 0;
    wait_cycles(cycles);
  endtask

  task automatic run_reset();

    // lane 1 held until its queue and stages fill, then a one-cycle reset
    wait (received[0] >= 300 && received[1] >= 200);
    ready_mode[1] = 4;
    wait_cycles(40);
    ready_mode[0] = 4;
    tick();
    reset_now(1);
    for (int l = 0; l < LANES; l++) ready_mode[l] = 0;
    $display("reset: one cycle in cycle %0d, input at beat %0d", reset_low_cycle, next_beat);

    // the same traffic again, reset in the middle of a view while the lanes stream
    load_case("reset_before");
    wait (next_beat >= 1500 && beat_in_view == 20);
    reset_now(1);
    $display("reset: one cycle in cycle %0d in the middle of a view, %0d transfers at its edge", reset_low_cycle, edge_transfers);

    // three cycles of reset while the source keeps offering and every TREADY stays high
    load_case("reset_before");
    wait (next_beat >= 700 && beat_in_view == 41);
    reset_now(3);
    $display("reset: three cycles up to cycle %0d, %0d transfers at the first edge", reset_low_cycle, edge_transfers);

    // the next case is offered in the first cycle after reset
    load_case("reset");
    wait (first_accept_cycle >= 0);
    finish_case();
  endtask

  // settings for each run
  task automatic configure();
    input_percent = 100;
    pause_band = -1;
    check_cadence = 1'b0;
    strict_input_rate = 1'b0;
    expect_high_water = 1'b0;
    initial_reset = 4;
    case_name = test;
    for (int l = 0; l < LANES; l++) begin
      ready_mode[l] = 0;
      ready_percent[l] = 100;
      ready_run[l] = 0;
      ready_low_left[l] = 0;
      drop_step[l] = 0;
    end
    case (test)
      "full_rate": check_cadence = 1'b1;
      "tready_drop": for (int l = 0; l < LANES; l++) ready_mode[l] = 3;
      "out_of_step": begin
        input_percent = 85;
        ready_mode[0] = 2;
        ready_mode[1] = 1;
        ready_percent[1] = 60;
        for (int l = 2; l < LANES; l++) begin
          ready_mode[l] = 1;
          ready_percent[l] = 80;
        end
      end
      "high_water": expect_high_water = 1'b1;
      "two_bands": begin
        pause_band = 0;
        input_percent = 90;
      end
      "band_rate": strict_input_rate = 1'b1;
      "remainders", "edges", "parity": input_percent = 90;
      "ring_limit": input_percent = 95;
      "reset": begin
        initial_reset = 1;
        case_name = "reset_before";
      end
      "workload": ;
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h2545f491 ^ seed;
    if (random_state == 0) random_state = 1;
    configure();
    load_case(case_name);
    reset_left = initial_reset;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (test == "reset") run_reset();
    else finish_case();
    if (check_cadence) check_full_rate();

    // the lanes' own rate, on a second case after the first
    if (test == "full_rate") begin
      load_case("lane_rate");
      finish_case();
      check_lane_rate();
    end

    begin
      int waits;
      longint shortest, longest;
      measure_release(waits, shortest, longest);

      // the input sets the rate, so the writer has no backlog and every release takes the same path
      if (test == "band_rate" && waits < 8)
        defer_fail($sformatf("band_rate: only %0d lane views waited for the input", waits));
      if (test == "band_rate" && longest - shortest > 8)
        defer_fail($sformatf("band_rate: ray 0 of a released view followed the last beat of its window by %0d to %0d cycles, more than 8 apart",
                             shortest, longest));
    end
    if (test == "tready_drop") begin
      $display("tready_drop: TREADY dropped %s times after runs of transfers", per_lane(drop_step));
      for (int l = 0; l < LANES; l++)
        if (drop_step[l] < 20) defer_fail("tready_drop: too few drops with the lanes streaming");
    end
    if (test == "workload") report_workload();
    if (test == "band_rate") report_band_rate();
    if (expect_high_water) begin
      $display("high water: %0d data beats held in the middle of a view", midview_stalls);
      if (midview_stalls == 0)
        defer_fail("the write buffer never reached its high-water mark (no data beat held in the middle of a view)");
    end
    $display("%s: %0d input beats, %s output beats, %0d cycles", test, input_count, per_lane(received), cycle);
    $display("input: %0d cycles with a data beat held (%0d times, longest %0d cycles), %0d of them in the middle of a view, %0d in the first two views of a later band",
             data_stalls, stall_episodes, longest_stall, midview_stalls, band_change_stalls);
`ifdef BENCH_PROBES
    report_probes();
`endif
    if (deferred_reason != "") fail(deferred_reason);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
