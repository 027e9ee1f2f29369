  // One symbol on each link loses or lacks a class. The symbol's only
  // control fragment fails its FCS on link 0 and expires on link 1, and on
  // link 2 it is never sent. Each of those lanes sends the two data
  // fragments and exactly one control mark. Link 3 sends data alone with a
  // control count of 0 in byte 22, and no mark follows. Link 4 sends
  // nothing, and its empty list sends one count-0 mark. Link 5 sends two
  // control fragments and no data (count 0), link 6 loses its control
  // fragment and a data fragment, so the control mark goes ahead of the
  // data mark, and link 7 is unchanged. The refusal of an only control
  // fragment is the descriptor pool case.
  task automatic case_control_lost();
    fragment_change_t change;
    symbol_change_t   symbol_change;
    int               target = 2;

    control_profile();
    release_off_at_end = 1'b1;

    change = no_fragment_change();
    change.crc_error = 1'b1;
    change_fragment(0, target, 2, change);
    change_fragment(6, target, 1, change);
    change_fragment(6, target, 2, change);
    change = no_fragment_change();
    change.arrive_set = 1'b1;
    change.arrive_ps  = longint'(reg_value["DEADLINE_OFFSET"] + 60) * TICK_PS;
    change_fragment(1, target, 2, change);
    change = no_fragment_change();
    change.skip = 1'b1;
    change_fragment(2, target, 2, change);
    symbol_change = no_symbol_change();
    symbol_change.control_count = 0;
    change_symbol(3, target, symbol_change);
    symbol_change.count = 0;
    change_symbol(4, target, symbol_change);
    symbol_change.control_count = 2;
    change_symbol(5, target, symbol_change);

    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(target + 4);
    end_run();

    expect_lane(0, target, 0, 2, 1, 0, 0);
    expect_lane(1, target, 0, 2, 1, 0, 0);
    expect_lane(2, target, 0, 2, 1, 0, 0);
    expect_lane(3, target, 0, 2, 0, 0, 0);
    expect_lane(4, target, 0, 0, 0, 0, 1);
    expect_lane(5, target, 2, 0, 0, 0, 0);
    expect_lane(6, target, 0, 1, 1, 1, 0);
    expect_lane(7, target, 1, 2, 0, 0, 0);
    for (int link = 0; link < 8; link++) begin
      expect_lane(link, target - 1, 1, 2, 0, 0, 0);
      expect_lane(link, target + 1, 1, 2, 0, 0, 0);
    end
    if (class_flag[1][1][2] != 1) error($sformatf("link 1: %0d expired control fragments, expected 1", class_flag[1][1][2]));
    check_class_counters();
    conclude();
  endtask
