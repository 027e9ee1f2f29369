  // A load requested while data is held waits until the links are disabled
  // and the sorter is empty. Traffic resumes in the new time base.
  task automatic case_air_time_load();
    logic [31:0] status;
    int          segments;
    longint      disabled_ps;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);

    segments = timebase_ps.size();
    reg_write("AIR_TIME_LOAD", air_at(now_ps()) + 32'h1000_0000);
    reg_write("CONTROL", control_value | 32'h4);
    read_status(status);
    if (!status[3]) error($sformatf("load not pending while data is held, STATUS %08x", status));
    if (timebase_ps.size() != segments) error("air_time loaded while links were enabled");

    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    enable_links(8'h00, 1'b1);
    disabled_ps = now_ps();
    wait_us(5.0);
    if (timebase_ps.size() != segments)
      error("air_time loaded while stored symbols were still waiting for release");
    while (timebase_ps.size() == segments && now_ps() - disabled_ps < 200_000_000) wait_us(1.0);
    if (timebase_ps.size() == segments) error("the pending load was never applied");
    read_status(status);
    if (status[3]) error("load still pending after it was applied");

    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
