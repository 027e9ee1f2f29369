  // Every lane sends one count-0 mark a symbol with release on, and a
  // start-up is written so that its sequence ends before, inside or after
  // the eight takes of a symbol T. That symbol goes to every lane or to
  // none, as the side state at the take of link 0 decides, and a skip is
  // counted on each side that does not send it. Every later symbol leaves on
  // every lane at its release cycle in the new offset, and a start-up that
  // follows finds every lane training.

  // start-up watch, shared with startup_lanes_waiting
  bit          watch_on = 1'b0;
  longint      watch_line_ps[8][logic [31:0]];
  logic [31:0] watch_take_air[8];
  bit          watch_taken[8];
  logic [31:0] watch_stop_air;
  bit          watch_stopped;
  logic [31:0] watch_ready_air;
  bit          watch_ready;
  longint      watch_training_ps[8];
  bit          watch_restarted[2];
  logic [7:0]  watch_waiting;

  // lane framers in their wait for a release cycle (state WAIT)
  wire [7:0] framer_waiting;

  for (genvar lane = 0; lane < 4; lane++) begin : g_framer_waiting
    assign framer_waiting[lane] = `FH_SIDE_LEFT.lanes[lane].framer.state[4];
    assign framer_waiting[lane + 4] = `FH_SIDE_RIGHT.lanes[lane].framer.state[4];
  end

  // first line of each symbol on each lane; the decoder keeps a symbol's
  // lines until the lane starts the next one
  task automatic watch_lines();
    logic [31:0] symbol;
    while (watch_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (u_left.open_symbol(lane, symbol) && !watch_line_ps[lane].exists(symbol))
          watch_line_ps[lane][symbol] = u_left.pending[lane][0].start_ps;
        if (u_right.open_symbol(lane, symbol) && !watch_line_ps[lane + 4].exists(symbol))
          watch_line_ps[lane + 4][symbol] = u_right.pending[lane][0].start_ps;
      end
      wait_us(0.5);
    end
  endtask

  // first take of each lane, first stop of the edge clocks and the lanes
  // then waiting, last rise of egress_ready
  task automatic watch_core();
    bit ready_before = `FH_CORE.egress_ready;
    bit stop_before = dut.eclk_stop_left;
    while (watch_on) begin
      @(posedge dut.core_clk);
      for (int lane = 0; lane < 8; lane++)
        if (`FH_SORTER.hand_valid[lane] && !watch_taken[lane]) begin
          watch_taken[lane] = 1'b1;
          watch_take_air[lane] = `FH_AIR_TIME;
        end
      if (dut.eclk_stop_left && !stop_before && !watch_stopped) begin
        watch_stopped = 1'b1;
        watch_stop_air = `FH_AIR_TIME;
        watch_waiting = framer_waiting;
      end
      if (`FH_CORE.egress_ready && !ready_before) begin
        watch_ready = 1'b1;
        watch_ready_air = `FH_AIR_TIME;
      end
      ready_before = `FH_CORE.egress_ready;
      stop_before = dut.eclk_stop_left;
    end
  endtask

  // The edge clocks stop for at least 16 ticks in a start-up, so a pause of
  // the forwarded clock marks the restart, and only what follows it counts.
  // Training bytes (0x11) put a one in bit 0 of every nibble on both pairs.
  task automatic watch_training(input int side);
    logic [31:0] low[4] = '{default: '0};
    logic [31:0] high[4] = '{default: '0};
    logic [7:0]  data;
    longint      last_ps = now_ps();
    while (watch_on) begin
      if (side == 0) @(posedge lvds_left_clk or negedge lvds_left_clk);
      else @(posedge lvds_right_clk or negedge lvds_right_clk);
      data = side == 0 ? lvds_left_data : lvds_right_data;
      if (now_ps() - last_ps > 100_000) begin
        watch_restarted[side] = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          low[lane] = '0;
          high[lane] = '0;
        end
      end
      last_ps = now_ps();
      for (int lane = 0; lane < 4; lane++) begin
        low[lane] = {low[lane][30:0], data[2 * lane]};
        high[lane] = {high[lane][30:0], data[2 * lane + 1]};
        if (watch_restarted[side] && low[lane] == 32'h8888_8888 && high[lane] == 32'h8888_8888
            && watch_training_ps[4 * side + lane] < 0)
          watch_training_ps[4 * side + lane] = now_ps();
      end
    end
  endtask

  task automatic watch_begin();
    for (int lane = 0; lane < 8; lane++) begin
      watch_line_ps[lane].delete();
      watch_taken[lane] = 1'b0;
      watch_training_ps[lane] = -1;
    end
    watch_restarted[0] = 1'b0;
    watch_restarted[1] = 1'b0;
    watch_stopped = 1'b0;
    watch_ready = 1'b0;
    watch_on = 1'b1;
    fork
      watch_lines();
      watch_core();
      watch_training(0);
      watch_training(1);
    join_none
  endtask

  function automatic int deadline_offset();
    return int'(reg_value["DEADLINE_OFFSET"]);
  endfunction

  function automatic logic [31:0] take_of(input logic [31:0] symbol);
    return symbol + 32'(deadline_offset() + 512);
  endfunction

  function automatic logic [31:0] release_of(input logic [31:0] symbol);
    return symbol + 32'(deadline_offset() + 640);
  endfunction

  // A start-up written in cycle access_air, once every link has taken the
  // symbol before the one given, so that the first take the watch sees is of
  // that symbol, or of the symbol shift ticks later when the write loads
  // air_time. The watch ends after the release of the next two symbols.
  task automatic startup_watched(input string label, input logic [31:0] symbol, input logic [31:0] access_air,
                                 input logic [31:0] value, input int shift);
    logic [31:0] seen;
    wait_air(take_of(symbol) - 32'(period()) + 32'd64);
    watch_begin();
    reg_write_aimed("CONTROL", value, 1'b0, access_air, seen);
    if (seen != access_air)
      error($sformatf("%s: start-up written at air_time %08x, aimed at %08x", label, seen, access_air));
    wait_air(release_of(symbol + 32'(shift)) + 32'(2 * period() + 100));
    watch_on = 1'b0;

    if (!watch_stopped) error($sformatf("%s: the edge clocks never stopped", label));
    if (!watch_ready) error($sformatf("%s: egress_ready never rose", label));
    for (int side = 0; side < 2; side++)
      if (!watch_restarted[side])
        error($sformatf("%s: no restart of the %s forwarded clock was seen", label,
                        side == 0 ? string'("left") : string'("right")));
    for (int lane = 0; lane < 8; lane++) begin
      if (!watch_taken[lane]) error($sformatf("%s: link %0d never took symbol %08x", label, lane, symbol));
      if (watch_training_ps[lane] < 0)
        error($sformatf("%s: lane %0d sent no training after its edge clock restarted", label, lane));
    end
  endtask

  // The model bounds the release offset to 639 to 650 ticks after the
  // deadline, and a line outside that is not at its release cycle.
  function automatic longint deadline_ps(input logic [31:0] symbol, input longint at_ps);
    int segment = segment_at(at_ps);
    return timebase_ps[segment]
           + longint'(s32(symbol + 32'(deadline_offset()) - timebase_air[segment])) * TICK_PS;
  endfunction

  function automatic logic [7:0] released_lanes(input string label, input logic [31:0] symbol);
    logic [7:0] lanes = '0;
    longint     first_ps = -1;
    longint     last_ps = -1;
    longint     start_ps;
    longint     offset_ps;
    for (int lane = 0; lane < 8; lane++) begin
      if (!watch_line_ps[lane].exists(symbol)) continue;
      start_ps = watch_line_ps[lane][symbol];
      offset_ps = start_ps - deadline_ps(symbol, start_ps);
      if (offset_ps < 639 * TICK_PS || offset_ps > 650 * TICK_PS) begin
        error($sformatf("%s: lane %0d started symbol %08x %0d ps after its deadline, not at its release cycle",
                        label, lane, symbol, offset_ps));
        continue;
      end
      lanes[lane] = 1'b1;
      if (first_ps < 0 || start_ps < first_ps) first_ps = start_ps;
      if (start_ps > last_ps) last_ps = start_ps;
    end
    if (last_ps - first_ps > TICK_PS)
      error($sformatf("%s: symbol %08x starts %0d ps apart on lanes %02x, more than one core cycle", label, symbol,
                      last_ps - first_ps, lanes));
    return lanes;
  endfunction

  function automatic void expect_lanes(input string label, input logic [31:0] symbol, input logic [7:0] sent,
                                       input logic [7:0] expected);
    if (sent != expected)
      error($sformatf("%s: symbol %08x left at its release cycle on lanes %02x, expected %02x", label, symbol, sent,
                      expected));
  endfunction

  // late starts and skipped symbols by side, COUNT[9] to [12]
  int          side_event_words[$] = '{128 + 9, 128 + 10, 128 + 11, 128 + 12};
  logic [31:0] side_events_before[224];

  task automatic compare_side_events(input string label, input int skipped_left, input int skipped_right);
    logic [31:0] counters[224];
    int          skipped[2] = '{skipped_left, skipped_right};
    int          moved;
    read_counter_words(side_event_words, counters);
    for (int side = 0; side < 2; side++) begin
      moved = int'(counters[137 + side] - side_events_before[137 + side]);
      if (moved != 0)
        error($sformatf("%s: %s counted %0d late starts, no lane started a symbol late", label,
                        counter_name(137 + side), moved));
      moved = int'(counters[139 + side] - side_events_before[139 + side]);
      if (moved != skipped[side])
        error($sformatf("%s: %s counted %0d skipped symbols, expected %0d", label, counter_name(139 + side), moved,
                        skipped[side]));
    end
    side_events_before = counters;
  endtask

  // Symbol T and the two after it, with the start-up written lead ticks
  // before the take of T. T must leave on every lane when egress_ready rises
  // two cycles or more before the take of link 0, because the sorter
  // registers the side state, and on none when it rises one cycle after the
  // take or later. In between either is accepted, but never a part of the
  // lanes. A load in the same write moves air_time by shift ticks, a whole
  // number of periods, so that T keeps its place among the takes under its
  // new name.
  task automatic startup_at_lead(input int lead, input logic [31:0] control, input int shift = 0);
    string       label = $sformatf("start-up %0d ticks before the take%s", lead,
                                          shift != 0 ? string'(" with a load") : string'(""));
    logic [31:0] original = next_symbol(air_at(now_ps()) + 32'(lead + 200 - deadline_offset() - 512));
    logic [31:0] symbol = original + 32'(shift);
    logic [7:0]  sent[4];
    int          ready_after;
    int          first_take;
    int          last_take;
    int          skipped[2] = '{0, 0};

    // the load replaces the increment of the cycle after the write
    if (shift != 0) reg_write("AIR_TIME_LOAD", take_of(original) - 32'(lead) + 32'(2 + shift));
    startup_watched(label, original, take_of(original) - 32'(lead), control, shift);
    ready_after = s32(watch_ready_air - watch_take_air[0]);
    first_take = 0;
    last_take = 0;
    for (int lane = 1; lane < 8; lane++) begin
      int after = s32(watch_take_air[lane] - watch_take_air[0]);
      if (after < first_take) first_take = after;
      if (after > last_take) last_take = after;
    end
    sent[0] = released_lanes(label, original - 32'(period()));
    for (int k = 1; k < 4; k++) sent[k] = released_lanes(label, symbol + 32'((k - 1) * period()));
    note($sformatf("%s: edge clocks stopped %0d and egress_ready rose %0d ticks from the take of link 0, links 1 to 7 took %0d to %0d ticks from it, symbol %08x sent on lanes %02x",
                   label, s32(watch_stop_air - watch_take_air[0]), ready_after, first_take, last_take, symbol,
                   sent[1]));

    expect_lanes(label, original - 32'(period()), sent[0], 8'hFF);
    if (ready_after <= -2) expect_lanes(label, symbol, sent[1], 8'hFF);
    else if (ready_after >= 1) expect_lanes(label, symbol, sent[1], 8'h00);
    else if (sent[1] != 8'h00 && sent[1] != 8'hFF)
      error($sformatf("%s: symbol %08x left on lanes %02x, expected every lane or none", label, symbol, sent[1]));
    expect_lanes(label, symbol + 32'(period()), sent[2], 8'hFF);
    expect_lanes(label, symbol + 32'(2 * period()), sent[3], 8'hFF);
    for (int k = 1; k < 4; k++) begin
      if (sent[k][3:0] == 4'h0) skipped[0]++;
      if (sent[k][7:4] == 4'h0) skipped[1]++;
    end
    compare_side_events(label, skipped[0], skipped[1]);
  endtask

  task automatic case_startup_in_takes();
    int leads[$] = '{160, 140, 130, 128, 127, 126, 122, 120, 116, 112, 100, 90, 70, 124};

    fast_profile();
    reg_value["DEADLINE_OFFSET"] = 600;
    release_off_at_end = 1'b1;
    egress_listed = 1'b1;
    count_zero_marks_up();
    wait_periods(2);
    foreach (side_events_before[word]) side_events_before[word] = '0;
    read_counter_words(side_event_words, side_events_before);

    // the traced lead last, so that the next start-up follows it closely
    foreach (leads[k]) startup_at_lead(leads[k], control_value | 32'h2);

    // the next start-up, written 300 ticks after a release
    startup_at_lead(596, control_value | 32'h2);

    // The traced lead again with an air_time load in the start-up's write.
    // The links are disabled first, because a load waits while any link is
    // enabled.
    reg_write("CONTROL", control_value & 32'h1);
    wait_periods(2);
    startup_at_lead(124, 32'h7, 64 * period());

    end_run();
    conclude();
  endtask
