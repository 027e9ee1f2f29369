  // The hram_clk domain is reset during the drain of a host start and again
  // during its rebuild. The recovery runs on unchanged, and the trace keeps
  // every boundary record, which the bench takes at the tap.
  task automatic case_recovery_modes_hram_reset();
    recovery_status_t view;

    modes_bring_up();
    recovery_host_start();
    wait_recovery_state(1, 50.0);
    soft_reset_pulse(13'h1000, 1.0);
    wait_recovery_state(2, 200.0);
    wait_us(2.0);
    soft_reset_pulse(13'h1000, 1.0);
    if (recovery_state_now() != 2) error("the rebuild ended during the hram reset");
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0);
    wait_us(40.0);
    check_calibrated();
    wait_periods(2);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
