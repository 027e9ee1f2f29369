  // expect: more than one bit time
  // the right side reaches its receiver 2 ns late
  task automatic case_selftest_side_shift();
    fast_profile();
    right_side_leads(0.3);
    right_shift_ns = 2.0;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);
    finish_run();
  endtask
