  // Every lane sends one count-0 mark a symbol with release on, and a
  // start-up is written after every lane has taken symbol T and before its
  // release, while each lane holds T's control entry. The start-up flushes
  // the lanes, so no lane sends T, none counts a late start, and T is not
  // counted as skipped, because it was taken with both sides open. Every lane
  // trains through the start-up and sends the later symbols at their release
  // cycles in the new offset.
  task automatic startup_after_take(input int delay);
    string       label = $sformatf("start-up %0d ticks after the take", delay);
    logic [31:0] symbol = next_symbol(air_at(now_ps()) + 32'(200 - delay - deadline_offset() - 512));
    logic [7:0]  sent[3];

    startup_watched(label, symbol, take_of(symbol) + 32'(delay), control_value | 32'h2, 0);
    note($sformatf("%s: edge clocks stopped %0d ticks after the take of link 0 and %0d before the release of symbol %08x, egress_ready rose %0d ticks after the take",
                   label, s32(watch_stop_air - watch_take_air[0]), s32(release_of(symbol) - watch_stop_air), symbol,
                   s32(watch_ready_air - watch_take_air[0])));
    if (watch_waiting != 8'hFF)
      error($sformatf("%s: lanes %02x waited for the release of symbol %08x when the edge clocks stopped, not every lane",
                      label, watch_waiting, symbol));
    if (s32(release_of(symbol) - watch_stop_air) <= 0)
      error($sformatf("%s: the edge clocks stopped after the release of symbol %08x", label, symbol));

    for (int k = 0; k < 3; k++) sent[k] = released_lanes(label, symbol + 32'(k * period()));
    expect_lanes(label, symbol, sent[0], 8'h00);
    expect_lanes(label, symbol + 32'(period()), sent[1], 8'hFF);
    expect_lanes(label, symbol + 32'(2 * period()), sent[2], 8'hFF);
    compare_side_events(label, 0, 0);
  endtask

  task automatic case_startup_lanes_waiting();
    int delays[$] = '{64, 96, 120};

    fast_profile();
    reg_value["DEADLINE_OFFSET"] = 600;
    release_off_at_end = 1'b1;
    egress_listed = 1'b1;
    count_zero_marks_up();
    wait_periods(2);
    foreach (side_events_before[word]) side_events_before[word] = '0;
    read_counter_words(side_event_words, side_events_before);

    foreach (delays[k]) startup_after_take(delays[k]);

    end_run();
    conclude();
  endtask
