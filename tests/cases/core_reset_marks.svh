  // Every lane sends one count-0 mark a symbol, and half a period after the
  // release of the fourth the core alone is reset by its pin for 1 us. The
  // reset turns release and the links off, so no lane sends anything after
  // it. One period after the reset, and again at the end, every counter the
  // sides feed must equal what the lanes carried since the reset, which is
  // nothing.
  task automatic case_core_reset_marks();
    int          words[$];
    logic [31:0] counters[224];
    logic [31:0] none[224];
    logic [31:0] release_tick;
    logic [31:0] value;
    lane_tally_t at_reset;
    lane_tally_t seen;

    fast_profile();
    count_zero_marks_up();
    wait_lane_marks(8'hFF, 4, 200.0, release_tick);
    wait_air(release_tick + 32'(period() / 2));

    at_reset = lane_tally();
    note($sformatf("core reset %0d ticks after the release of the fourth symbol", s32(air_at(now_ps()) - release_tick)));
    core_reset_n = 1'b0;
    wait_us(1.0);
    core_reset_n = 1'b1;
    control_value = '0;
    for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;

    for (int word = 0; word < 224; word++) if (side_counter(word)) words.push_back(word);
    foreach (none[word]) none[word] = '0;
    wait_periods(1);
    reg_read("CONTROL", value);
    if (value != 0) error($sformatf("CONTROL reads %08x after the core reset", value));
    read_counter_words(words, counters);
    seen = lane_tally();
    compare_side_counters("one period after the core reset", "the core reset", words, counters, none, at_reset, seen);

    end_run();
    read_counter_words(words, counters);
    seen = lane_tally();
    compare_side_counters("at the end of the run", "the core reset", words, counters, none, at_reset, seen);
    for (int link = 0; link < 8; link++)
      if (seen.lines[link] != at_reset.lines[link])
        error($sformatf("lane %0d sent %0d lines after the core reset", link, seen.lines[link] - at_reset.lines[link]));
    conclude();
  endtask
