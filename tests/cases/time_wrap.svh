  // air_time loaded 4,000 ticks below the wrap, saturated links across it
  task automatic case_time_wrap();
    int segments;

    fast_profile();
    power_up();
    write_parameters();
    start_egress();
    segments = timebase_ps.size();
    reg_write("AIR_TIME_LOAD", 32'hFFFF_F060);
    reg_write("CONTROL", control_value | 32'h4);
    wait_us(2.0);
    if (timebase_ps.size() == segments) error("air_time was not loaded");
    wait_store_built();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(8);
    if (s32(air_at(now_ps()) - 32'd2000) < 0) error("the run did not pass the wrap");
    finish_run();
  endtask
