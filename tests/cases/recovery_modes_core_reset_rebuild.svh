  // As the drain case, with the core reset in the rebuild.
  task automatic case_recovery_modes_core_reset_rebuild();
    recovery_status_t view;

    modes_bring_up();
    recovery_host_start();
    wait_recovery_state(2, 200.0);
    wait_us(10.0);
    if (recovery_state_now() != 2) error("the rebuild ended before the core reset");
    modes_core_reset();
    if (recoveries.size() != 1 || !recoveries[0].ended)
      error("the recovery cut by the core reset is not the only one, or did not end with the reset");

    recovery_host_start();
    access_after_recovery_end(view);
    modes_check_recovery(1, 1, 1'b0, 1, 0);
    wait_periods(2);

    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[1].end_air);
  endtask
