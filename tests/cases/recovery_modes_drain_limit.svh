  // With HOLD_LIMIT at 1,700 ticks and RECOVERY_MARGIN at 100, link 0's
  // fragment of one symbol arrives 1,600 ticks before its deadline and is
  // stored early. A host start right after its verdict cannot drain before
  // the symbol's take, so the drain reaches its limit: every link makes a
  // cause 9 record, nothing is rebuilt and RECOVERY_STATUS.drain_failed is
  // set. A second host start with the margin back at 4,000 rebuilds.
  task automatic case_recovery_modes_drain_limit();
    recovery_status_t view;
    fragment_change_t change;
    logic [31:0]      early;
    bit               saved_drain;

    fast_profile();
    reg_value["HOLD_LIMIT"] = 1700;
    peer[0].frag_count = 1;
    peer[0].lead_ticks = 700;
    change = no_fragment_change();
    change.arrive_set = 1'b1;
    change.arrive_ps = -1100 * TICK_PS;
    change_fragment(0, 3, 0, change);
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    reg_write("RECOVERY_MARGIN", 100);
    start_peers();

    while (!peer_symbol[0].exists(3)) wait_us(1.0);
    early = symbol_of(0, 3);
    saved_drain = trace_drain;
    trace_drain = 1'b0;
    do wait_insertion(0, 0, 0);
    while (inserted.symbol_time != early);
    if (!inserted.early) error($sformatf("link 0 seq %0d of symbol %08x was not stored early", inserted.seq, early));
    recovery_host_start();
    trace_drain = saved_drain;
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b1, 1, 0);
    if (recovery_idle_cycle - recovery_drain_cycle != 1800)
      error($sformatf("the failed drain ended %0d cycles after its first, HOLD_LIMIT + RECOVERY_MARGIN is 1,800",
                      recovery_idle_cycle - recovery_drain_cycle));
    if (view.reclaimed_pages != 0 || view.reclaimed_descriptors != 0)
      error("RECOVERY_RECLAIMED moved without a rebuild");

    reg_write("RECOVERY_MARGIN", 4000);
    wait_periods(1);
    recovery_host_start();
    access_after_recovery_end(view);
    modes_check_recovery(1, 1, 1'b0, 2, 0);
    wait_periods(2);

    recovery_expect("count", 2);
    recovery_expect("failed", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[1].end_air);
  endtask
