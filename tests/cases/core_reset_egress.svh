  // The core alone is reset between bursts. It rebases the egress offset
  // from the running side counters, air_time is reloaded to continue the old
  // time base, and the lanes start every later symbol at the same offset
  // from its deadline.
  task automatic case_core_reset_egress();
    logic [31:0] resume;
    int          segments;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);

    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    wait_periods(2);
    core_reset_n = 1'b0;
    wait_us(2.0);
    core_reset_n = 1'b1;
    control_value = '0;
    wait_offset_valid_and_store();
    rewrite_parameters();

    // the old time base continued, plus the few ticks the load takes
    segments = timebase_ps.size();
    resume = timebase_air[segments - 2] + 32'(floor_div(now_ps() - timebase_ps[segments - 2], TICK_PS)) + 32'd100;
    reg_write("AIR_TIME_LOAD", resume);
    reg_write("CONTROL", 32'h4);
    wait_us(2.0);
    if (timebase_ps.size() == segments) error("air_time was not reloaded after the core reset");

    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
