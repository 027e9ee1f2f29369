  // The control fragment of one symbol arrives late on links 0 and 4,
  // early on links 1 and 5 and after the deadline on links 2 and 6; links 3
  // and 7 stay on time. The late and early fragments are stored and leave
  // first with their flags. The expired one is the symbol's only control
  // fragment, so its lane sends exactly one control mark. The symbol before
  // the early fragment carries one data fragment, so that the early frame
  // finds the wire free.
  task automatic case_control_windows();
    fragment_change_t change;
    symbol_change_t   short_symbol;
    int               target = 2;
    int               late_ticks;
    int               early_ticks;
    int               offset_ticks;
    int               delay;

    control_profile();
    for (int link = 1; link < 8; link += 4) peer[link].lead_ticks = 1000;
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);

    late_ticks   = int'(reg_value["WINDOW_LATE"]);
    early_ticks  = int'(reg_value["WINDOW_EARLY"]);
    offset_ticks = int'(reg_value["DEADLINE_OFFSET"]);
    short_symbol = no_symbol_change();
    short_symbol.count = 1;
    short_symbol.control_count = 0;
    for (int side = 0; side < 2; side++) begin
      int link = 4 * side;
      // the control fragment is the third frame of the symbol on the link
      change = no_fragment_change();
      change.arrive_set = 1'b1;
      delay = link_estimate[link] >>> 4;
      change.arrive_ps = longint'(delay + late_ticks + 40) * TICK_PS;
      change_fragment(link, target, 2, change);
      delay = link_estimate[link + 1] >>> 4;
      change.arrive_ps = longint'(delay - early_ticks - 100) * TICK_PS;
      change_symbol(link + 1, target - 1, short_symbol);
      change_fragment(link + 1, target, 2, change);
      change.arrive_ps = longint'(offset_ticks + 60) * TICK_PS;
      change_fragment(link + 2, target, 2, change);
    end
    start_peers();
    wait_periods(target + 4);
    end_run();

    for (int side = 0; side < 2; side++) begin
      int link = 4 * side;
      expect_lane(link, target, 1, 2, 0, 0, 0);
      expect_lane(link + 1, target, 1, 2, 0, 0, 0);
      expect_lane(link + 1, target - 1, 0, 1, 0, 0, 0);
      expect_lane(link + 2, target, 0, 2, 1, 0, 0);
      expect_lane(link + 3, target, 1, 2, 0, 0, 0);
      // late (expired included), early, expired and stored control fragments
      if (class_flag[link][1][0] != 1 || class_flag[link][1][1] != 0 || class_flag[link][1][2] != 0)
        error($sformatf("link %0d: %0d late, %0d early, %0d expired control fragments, expected 1, 0, 0", link,
                        class_flag[link][1][0], class_flag[link][1][1], class_flag[link][1][2]));
      if (class_flag[link + 1][1][0] != 0 || class_flag[link + 1][1][1] != 1 || class_flag[link + 1][1][2] != 0)
        error($sformatf("link %0d: %0d late, %0d early, %0d expired control fragments, expected 0, 1, 0", link + 1,
                        class_flag[link + 1][1][0], class_flag[link + 1][1][1], class_flag[link + 1][1][2]));
      if (class_flag[link + 2][1][0] != 1 || class_flag[link + 2][1][1] != 0 || class_flag[link + 2][1][2] != 1)
        error($sformatf("link %0d: %0d late, %0d early, %0d expired control fragments, expected 1, 0, 1", link + 2,
                        class_flag[link + 2][1][0], class_flag[link + 2][1][1], class_flag[link + 2][1][2]));
      for (int k = 0; k < 4; k++)
        if (class_flag[link + k][0][0] + class_flag[link + k][0][1] != 0)
          error($sformatf("link %0d: a data fragment was judged late or early", link + k));
    end
    check_class_counters();
    conclude();
  endtask
