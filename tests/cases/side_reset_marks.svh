  // One side's reset half a period after the release of the symbol that
  // brings each of its lanes to the number of marks given. A read of the
  // side's mark counters takes longer than half a period, so they are read
  // between the symbol before and that one, and again after the reset
  // before the next symbol.
  task automatic side_reset_between_marks(input int side, input int marks);
    logic [7:0]  links = side == 0 ? 8'h0F : 8'hF0;
    string       name = side == 0 ? "left" : "right";
    int          words[$];
    logic [31:0] earlier[224];
    logic [31:0] later[224];
    logic [31:0] none[224];
    logic [31:0] release_tick;
    logic [31:0] seen;
    lane_tally_t first;
    lane_tally_t settled;
    lane_tally_t last;

    for (int link = 0; link < 8; link++) if (links[link]) words.push_back(16 * link + 14);
    for (int link = 0; link < 8; link++) if (links[link]) words.push_back(160 + 8 * link + 7);
    foreach (none[word]) none[word] = '0;

    // the background trace read would hold the bus while the counters are read
    wait_lane_marks(links, marks - 1, 400.0, release_tick);
    trace_drain = 1'b0;
    first = lane_tally();
    read_counter_words(words, earlier);
    last = lane_tally();
    note($sformatf("%s side counters read %0d ticks after the release of symbol %0d", name,
                   s32(air_at(now_ps()) - release_tick), marks - 1));
    compare_side_counters($sformatf("before the %s side reset", name), "the start", words, earlier, none,
                          empty_tally(), first);
    for (int link = 0; link < 8; link++)
      if (last.lines[link] != first.lines[link])
        error($sformatf("lane %0d sent %0d lines while the counters were read before the %s side reset", link,
                        last.lines[link] - first.lines[link], name));

    wait_lane_marks(links, marks, 100.0, release_tick);
    settled = lane_tally();
    reg_write_aimed("SOFT_RESET", side == 0 ? 32'h200 : 32'h400, 1'b0, release_tick + 32'(period() / 2), seen);
    if (seen != release_tick + 32'(period() / 2))
      error($sformatf("%s side reset written %0d ticks after the release, not half a period", name,
                      s32(seen - release_tick)));
    reg_write_aimed("SOFT_RESET", 32'h0, 1'b0, seen + 32'd50, seen);
    read_counter_words(words, later);
    last = lane_tally();
    trace_drain = 1'b1;
    note($sformatf("%s side counters read again %0d ticks after the release of symbol %0d", name,
                   s32(air_at(now_ps()) - release_tick), marks));
    compare_side_counters($sformatf("after the %s side reset", name), "the read a symbol before it", words, later,
                          earlier, first, last);
    for (int link = 0; link < 8; link++)
      if (last.lines[link] != settled.lines[link])
        error($sformatf("lane %0d sent %0d lines between the %s side reset and the read after it", link,
                        last.lines[link] - settled.lines[link], name));
  endtask

  // Every lane sends one count-0 mark a symbol. Half a period after the
  // release of the eleventh, SOFT_RESET resets the right side's logic for
  // 1 us, and half a period after the thirteenth the left side's. No lane
  // sends anything between two releases, so the side's LINK_COUNT[L][14]
  // and CLASS_COUNT[L][7] must not move in the reset. At the end every
  // counter the sides feed must equal what the lanes carried.
  task automatic case_side_reset_marks();
    int          words[$];
    logic [31:0] counters[224];
    logic [31:0] none[224];

    fast_profile();
    release_off_at_end = 1'b1;
    count_zero_marks_up();
    side_reset_between_marks(1, 11);
    side_reset_between_marks(0, 13);
    wait_periods(3);
    end_run();

    for (int word = 0; word < 224; word++) if (side_counter(word)) words.push_back(word);
    foreach (none[word]) none[word] = '0;
    read_counter_words(words, counters);
    compare_side_counters("at the end of the run", "the start", words, counters, none, empty_tally(), lane_tally());
    conclude();
  endtask
