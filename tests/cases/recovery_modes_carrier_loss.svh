  // Link 5 loses its carrier during the drain of a host start and goes
  // DOWN; its end record carries that state and none of its fragments is cut
  // off after the loss. The carrier returns after the recovery and the link
  // acquires again.
  task automatic case_recovery_modes_carrier_loss();
    recovery_status_t view;
    boundary_t        found[$];
    logic [31:0]      lost_air;

    modes_bring_up();
    recovery_host_start();
    peer[5].carrier = 1'b0;
    lost_air = air_at(now_ps());
    wait_us(2.0);
    if (recovery_state_now() != 1) error($sformatf("link 5 lost its carrier in recovery state %0d, not in the drain",
                                                   recovery_state_now()));
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0, 8'h20);

    modes_boundaries(0, 5, found);
    if (found.size() != 2 || found[0].cause != 7 || found[0].state != 2'd3 || found[1].cause != 8
        || found[1].state != 2'd1)
      error($sformatf("link 5 boundaries: %0d records, the first cause %0d state %0d, the last cause %0d state %0d",
                      found.size(), found.size() > 0 ? found[0].cause : -1, found.size() > 0 ? found[0].state : 0,
                      found.size() > 1 ? found[1].cause : -1, found.size() > 1 ? found[1].state : 0));
    if (link_state[5] != 2'd1) error($sformatf("link 5 in state %0d after its carrier loss", link_state[5]));
    if (modes_reasons(5, lost_air + 32'd100, recoveries[0].end_air, 16) != 0)
      error("link 5 fragments cut off after its carrier loss");

    peer[5].carrier = 1'b1;
    wait_state(8'h20, 2'd3, 300.0);
    wait_periods(3);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
