  // At the reference period and lane budget, link 0 sends nine 1,024-byte
  // data fragments with a data count of 10 and then one control fragment
  // with a control count of 2 for one symbol. Eight data fragments are
  // admitted, the ninth is refused for the lane budget and the control
  // fragment is admitted, so the lane sends 9,576 bytes and both marks.
  // Link 4 sends the same symbol with the control fragment first, and seven
  // data fragments are admitted. Normal symbols follow on every link, and
  // no lane starts a symbol late.
  task automatic case_control_budget();
    symbol_change_t burst;
    int             target = 2;

    reference_profile();
    for (int link = 0; link < 8; link++) peer[link].control_count = 1;
    burst = no_symbol_change();
    burst.count = 0;
    burst.control_count = 0;
    change_symbol(0, target - 1, burst);
    change_symbol(4, target - 1, burst);
    burst.count = 9;
    burst.control_count = 1;
    burst.data_claim = 10;
    burst.control_claim = 2;
    burst.depart_shift = -1400;
    change_symbol(0, target, burst);
    burst.control_first = 1;
    change_symbol(4, target, burst);
    peer[0].lead_ticks = 1600;
    peer[4].lead_ticks = 1600;
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(target + 3);
    end_run();

    expect_lane(0, target, 1, 8, 1, 1, 0);
    expect_lane(4, target, 1, 7, 1, 1, 0);
    for (int link = 0; link < 8; link++) expect_lane(link, target + 1, 1, 3, 0, 0, 0);
    if (class_reason[0][0][9] != 1 || class_reason[0][1][9] != 0)
      error($sformatf("link 0: %0d data and %0d control fragments refused for the lane budget, expected 1 and 0",
                      class_reason[0][0][9], class_reason[0][1][9]));
    if (class_reason[4][0][9] != 2 || class_reason[4][1][9] != 0)
      error($sformatf("link 4: %0d data and %0d control fragments refused for the lane budget, expected 2 and 0",
                      class_reason[4][0][9], class_reason[4][1][9]));
    if (global_count[4] != 3) error($sformatf("COUNT[4] reads %0d lane budget refusals, expected 3", global_count[4]));
    if (global_count[9] != 0 || global_count[10] != 0)
      error($sformatf("late starts: %0d on the left side, %0d on the right", global_count[9], global_count[10]));
    check_class_counters();
    conclude();
  endtask
