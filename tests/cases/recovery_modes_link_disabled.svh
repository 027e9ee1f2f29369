  // Link 3 is disabled during the drain of a host start. Its later
  // fragments are refused as from a disabled link and never cut off, and its
  // end record carries DISABLED; the other links keep their state. Link 3 is
  // enabled again after the recovery and acquires.
  task automatic case_recovery_modes_link_disabled();
    recovery_status_t view;
    boundary_t        found[$];
    longint           disabled_ps;
    logic [31:0]      disabled_air;

    modes_bring_up();
    recovery_host_start();
    enable_links(8'hF7, 1'b1);
    disabled_ps = now_ps();
    disabled_air = air_at(disabled_ps);
    if (recovery_state_now() != 1) error($sformatf("link 3 disabled in recovery state %0d, not in the drain",
                                                   recovery_state_now()));
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0, 8'h08);

    modes_boundaries(0, 3, found);
    if (found.size() != 2 || found[0].cause != 7 || found[0].state != 2'd3 || found[1].cause != 8
        || found[1].state != 2'd0)
      error($sformatf("link 3 boundaries: %0d records, the first cause %0d state %0d, the last cause %0d state %0d",
                      found.size(), found.size() > 0 ? found[0].cause : -1, found.size() > 0 ? found[0].state : 0,
                      found.size() > 1 ? found[1].cause : -1, found.size() > 1 ? found[1].state : 0));
    if (modes_reasons(3, disabled_air + 32'd100, recoveries[0].end_air, 16) != 0)
      error("link 3 fragments cut off after the link was disabled");
    if (modes_reasons(3, disabled_air + 32'd100, recoveries[0].end_air, 4) == 0)
      error("no link 3 fragment refused as from a disabled link during the recovery");

    enable_links(8'hFF, 1'b1);
    wait_state(8'h08, 2'd3, 300.0);
    wait_periods(3);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
