  // Every link sends two data fragments of one symbol with a data count of
  // three, so a data mark would follow them, and release is disabled 580 to
  // 640 ticks after that symbol's release, while every lane sends its second
  // fragment. Each lane finishes that fragment and the mark never leaves.
  // The mark counters must count only the marks that the lanes sent. Release
  // stays off over the next take, which returns that symbol unsent.
  task automatic case_release_off_marks();
    int             target = 2;
    symbol_change_t short_symbol;
    fragment_change_t first;
    fragment_change_t second;
    logic [31:0]    symbol;
    logic [31:0]    release_tick;
    logic [31:0]    seen;
    int             sent;
    lane_classes_t  marks;

    fast_profile();
    short_symbol = no_symbol_change();
    short_symbol.count      = 2;
    short_symbol.data_claim = 3;
    first  = no_fragment_change();
    second = no_fragment_change();
    second.length = 1100;
    for (int link = 0; link < 8; link++) begin
      first.length = 1024 + 59 * (link % 4);
      change_symbol(link, target, short_symbol);
      change_fragment(link, target, 0, first);
      change_fragment(link, target, 1, second);
    end
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    reg_write_aimed("CONTROL", control_value, 1'b1, '0, seen);

    while (!peer_symbol[0].exists(target)) wait_us(1.0);
    symbol = symbol_of(0, target);
    for (int link = 1; link < 8; link++)
      if (symbol_of(link, target) != symbol)
        error($sformatf("link %0d sends symbol %08x as ordinal %0d, link 0 sends %08x", link,
                        symbol_of(link, target), target, symbol));
    release_tick = symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640;
    reg_write_aimed("CONTROL", control_value & ~32'h1, 1'b0, release_tick + 32'd610, seen);
    note($sformatf("release disabled %0d ticks after the release of symbol %08x", s32(seen - release_tick),
                   symbol));
    if (s32(seen - release_tick) < 580 || s32(seen - release_tick) > 640)
      error($sformatf("release disabled %0d ticks after the release, not 580 to 640", s32(seen - release_tick)));

    // on again between the next take and the one after it
    wait_air(release_tick + 32'd1200);
    reg_write("CONTROL", control_value | 32'h1);
    wait_periods(4);
    end_run();

    for (int link = 0; link < 8; link++) begin
      sent = peer_symbols(link);
      expect_lane(link, target, 0, 2, 0, 0, 0);
      expect_lane(link, target + 1, 0, 0, 0, 0, 0);
      for (int ordinal = 0; ordinal < sent; ordinal++)
        if (ordinal != target && ordinal != target + 1) expect_lane(link, ordinal, 0, 2, 0, 0, 0);
    end

    // mark counters against the marks decoded on each lane
    for (int link = 0; link < 8; link++) begin
      marks = '{0, 0, 0, 0, 0};
      foreach (lane_classes[key])
        if (int'(key >> 32) == link) begin
          marks.control_marks += lane_classes[key].control_marks;
          marks.data_marks    += lane_classes[key].data_marks + lane_classes[key].empty_marks;
        end
      if (int'(link_count[link][14]) != marks.control_marks + marks.data_marks)
        error($sformatf("LINK_COUNT[%0d][14] reads %0d, lane %0d sent %0d marks", link, link_count[link][14],
                        link, marks.control_marks + marks.data_marks));
      if (int'(class_count[link][7]) != marks.data_marks)
        error($sformatf("CLASS_COUNT[%0d][7] reads %0d, lane %0d sent %0d data and count-0 marks", link,
                        class_count[link][7], link, marks.data_marks));
      if (int'(class_count[link][5]) != marks.control_marks)
        error($sformatf("CLASS_COUNT[%0d][5] reads %0d, lane %0d sent %0d control marks", link,
                        class_count[link][5], link, marks.control_marks));
    end
    conclude();
  endtask
