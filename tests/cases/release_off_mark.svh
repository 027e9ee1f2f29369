  // Every link sends two of the three data fragments that one symbol's
  // headers claim, so a data mark follows them. Release is disabled while
  // every lane sends the second fragment, after the sorter has written the
  // mark into the lane buffer. Each lane finishes the fragment and sends
  // training, so the mark never leaves and must not be counted. Release is
  // enabled again after the next take, and the counters are compared with
  // the lines on the lanes at the end.
  task automatic case_release_off_mark();
    symbol_change_t change;
    int             target = 2;
    logic [31:0]    symbol;
    logic [31:0]    release_tick;
    logic [31:0]    seen;
    int             sent;

    fast_profile();
    release_off_at_end = 1'b1;
    change = no_symbol_change();
    change.data_claim = 3;
    for (int link = 0; link < 8; link++) change_symbol(link, target, change);

    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    reg_write_aimed("CONTROL", control_value, 1'b1, '0, seen);

    // release off inside the second fragment
    while (!peer_symbol[0].exists(target)) wait_us(1.0);
    symbol = symbol_of(0, target);
    release_tick = symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640;
    reg_write_aimed("CONTROL", control_value & ~32'h1, 1'b0, release_tick + 32'd600, seen);
    wait_air(release_tick + 32'd1200);
    reg_write("CONTROL", control_value | 32'h1);
    wait_periods(4);
    end_run();

    for (int link = 0; link < 8; link++) begin
      sent = peer_symbols(link);
      expect_lane(link, target, 0, 2, 0, 0, 0);
      for (int ordinal = 0; ordinal < target; ordinal++) expect_lane(link, ordinal, 0, 2, 0, 0, 0);
      for (int ordinal = target + 2; ordinal < sent; ordinal++) expect_lane(link, ordinal, 0, 2, 0, 0, 0);
    end
    check_class_counters();
    conclude();
  endtask
