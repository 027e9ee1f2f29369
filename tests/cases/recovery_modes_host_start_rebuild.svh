  // During the rebuild of a host start, a second host start and a leak (an
  // empty list entry of link 6 made uncorrectable after the symbol's
  // deadline and before its take, so no cut-off fragment meets it) are both
  // merged and counted. No second recovery follows, and every link makes one
  // drain start and one end record.
  task automatic case_recovery_modes_host_start_rebuild();
    recovery_status_t view;
    logic [31:0]      symbol;

    modes_bring_up();
    recovery_host_start();
    wait_recovery_state(2, 200.0);
    recovery_host_start();
    modes_empty_entry_error(6, symbol);
    if (recovery_state_now() != 2) error("the rebuild ended before the second host start and the leak");
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 2);
    if (merges_seen != 2 || !merged_cause(1) || !merged_cause(5))
      error($sformatf("%0d requests merged in the rebuild, expected the host start and the take's leak",
                      merges_seen));
    wait_periods(3);
    if (recoveries.size() != 1) error($sformatf("%0d recoveries, the requests in the rebuild started one", recoveries.size()));

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 2);
    recovery_expect("reclaimed_pages", 0);
    recovery_expect("reclaimed_descriptors", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
