  // With the peers silent, a host start, then every link disabled and an
  // AIR_TIME_LOAD requested during the drain. The load is still pending in
  // the rebuild, where only the recovery holds it back, and is applied from
  // the recovery's end cycle on, so both boundary records of every link are
  // in the old time base. The links are enabled again in the new one.
  task automatic case_recovery_modes_air_time_load();
    recovery_status_t view;
    boundary_t        found[$];
    logic [31:0]      status;
    int               segments;
    longint           limit;

    modes_bring_up();
    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    recovery_host_start();
    enable_links(8'h00, 1'b1);
    segments = timebase_ps.size();
    reg_write("AIR_TIME_LOAD", air_at(now_ps()) + 32'h1000_0000);
    reg_write("CONTROL", control_value | 32'h4);
    if (recovery_state_now() != 1) error($sformatf("the load was requested in recovery state %0d, not in the drain",
                                                   recovery_state_now()));
    wait_recovery_state(2, 200.0);
    wait_us(20.0);
    read_status(status);
    if (!status[3]) error($sformatf("no load pending during the rebuild, STATUS %08x", status));
    if (timebase_ps.size() != segments) error("air_time loaded during the store recovery");

    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0, 8'hFF);
    limit = now_ps() + 200_000_000;
    while (timebase_ps.size() == segments && now_ps() < limit) wait_us(1.0);
    if (timebase_ps.size() == segments) error("the pending load was never applied after the recovery");
    else note($sformatf("load applied %0d ns after the recovery's end", (timebase_ps[segments] - recoveries[0].end_ps) / 1000));
    for (int link = 0; link < 8; link++) begin
      modes_boundaries(0, link, found);
      if (found.size() == 2 && s32(found[1].air - found[0].air) > 20_000)
        error($sformatf("link %0d recovery end record at air_time %08x, %0d ticks after its drain start at %08x: not in one time base",
                        link, found[1].air, s32(found[1].air - found[0].air), found[0].air));
    end

    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 300.0);
    start_peers();
    wait_periods(3);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
