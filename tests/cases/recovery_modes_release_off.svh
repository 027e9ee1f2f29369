  // Release is disabled while lists are held, and a host start follows. The
  // sequencer takes each symbol, every lane engine returns its list unsent,
  // and the drain ends; release is enabled again after the rebuild.
  task automatic case_recovery_modes_release_off();
    recovery_status_t view;

    modes_bring_up();
    reg_write("CONTROL", control_value & ~32'h1);
    recovery_host_start();
    access_after_recovery_end(view);
    if (!recovery_lists_held) error("no list held a fragment at the drain start");
    modes_check_recovery(0, 1, 1'b0, 1, 0);
    reg_write("CONTROL", control_value | 32'h1);
    wait_periods(3);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
