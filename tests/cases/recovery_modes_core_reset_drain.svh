  // A core reset by its pin during the drain of a host start ends the
  // recovery with no end record and returns every recovery register to
  // its reset value. After the links acquire again a second host start
  // recovers as usual, counted as the first since the reset.
  task automatic case_recovery_modes_core_reset_drain();
    recovery_status_t view;

    modes_bring_up();
    recovery_host_start();
    wait_recovery_state(1, 50.0);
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
