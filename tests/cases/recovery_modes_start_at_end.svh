  // Host starts aimed at the end of a rebuild: one that reaches the store in
  // the rebuild's last cycle is merged and starts nothing, and one that
  // reaches it in the end cycle starts a new recovery in the next cycle.
  // The start write's access comes two cycles before it reaches the store.
  task automatic case_recovery_modes_start_at_end();
    recovery_status_t view;
    logic [31:0]      seen;
    logic [31:0]      rebuild_air;
    int               started;

    modes_bring_up();
    reg_write_aimed("RECOVERY_MARGIN", 4000, 1'b1, '0, seen);

    // merged in the rebuild's last cycle
    recovery_host_start();
    wait_recovery_state(2, 200.0);
    cycle_step();
    rebuild_air = recovery_rebuild_air;
    trace_drain = 1'b0;
    reg_write_aimed("RECOVERY_CONTROL", 32'h3, 1'b0, rebuild_air + 32'(REBUILD_STATE_CYCLES) - 32'd3, seen);
    trace_drain = 1'b1;
    wait_us(2.0);
    if (recovery_idle_cycle != recovery_rebuild_cycle + REBUILD_STATE_CYCLES)
      error($sformatf("the rebuild lasted %0d cycles, %0d expected", recovery_idle_cycle - recovery_rebuild_cycle,
                      REBUILD_STATE_CYCLES));
    if (recoveries.size() != 1) error("a start that reached the store in the rebuild's last cycle started a recovery");
    modes_check_recovery(0, 1, 1'b0, 1, 1);

    // a new recovery from the end cycle
    wait_periods(2);
    started = recoveries.size();
    recovery_host_start();
    wait_recovery_state(2, 200.0);
    cycle_step();
    rebuild_air = recovery_rebuild_air;
    trace_drain = 1'b0;
    reg_write_aimed("RECOVERY_CONTROL", 32'h3, 1'b0, rebuild_air + 32'(REBUILD_STATE_CYCLES) - 32'd2, seen);
    trace_drain = 1'b1;
    wait_us(2.0);
    if (recoveries.size() != started + 2)
      error("a start that reached the store in the end cycle did not start a new recovery");
    else if (recovery_drain_cycle != recovery_idle_cycle + 1)
      error($sformatf("the new recovery's drain starts %0d cycles after the end cycle, expected 1",
                      recovery_drain_cycle - recovery_idle_cycle));
    access_after_recovery_end(view);
    modes_check_recovery(2, 1, 1'b0, 3, 1, '0, 1'b0);

    // the end record of the second recovery and the drain start record of
    // the third in consecutive cycles, on every link
    for (int link = 0; link < 8; link++) begin
      boundary_t found[$];
      foreach (boundaries[link][k])
        if (boundaries[link][k].time_ps >= recoveries[1].start_ps) found.push_back(boundaries[link][k]);
      if (found.size() != 4 || found[0].cause != 7 || found[1].cause != 8 || found[2].cause != 7
          || found[3].cause != 8 || found[2].air != found[1].air + 32'd1)
        error($sformatf("link %0d: %0d boundary records from the second recovery on, expected drain start, end, drain start in the next cycle and end",
                        link, found.size()));
    end
    wait_periods(2);

    recovery_expect("count", 3);
    recovery_expect("cause", 1);
    recovery_expect("merged", 1);
    end_run();
    modes_finish(recoveries[2].end_air);
  endtask
