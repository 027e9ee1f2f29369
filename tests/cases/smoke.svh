  // eight links at the short period, two fragments a symbol, all on time;
  // the links are enabled as soon as the egress runs
  task automatic case_smoke();
    fast_profile();
    right_side_leads(0.3);
    bring_up(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(5);
    finish_run();
  endtask
