  // The left side is held in reset from before a host start until after the
  // recovery, so its lane engines return every list unsent; the right side
  // sends as usual and the drain ends. The left side resumes after its reset.
  task automatic case_recovery_modes_side_stopped();
    recovery_status_t view;

    modes_bring_up();
    reg_write("SOFT_RESET", 32'h200);
    wait_us(1.0);
    recovery_host_start();
    access_after_recovery_end(view);
    if (!recovery_lists_held) error("no list held a fragment at the drain start");
    modes_check_recovery(0, 1, 1'b0, 1, 0);
    reg_write("SOFT_RESET", 32'd0);
    wait_periods(4);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
