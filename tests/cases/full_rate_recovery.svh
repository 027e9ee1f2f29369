  // The traffic of full_rate with a store recovery started by a leak in
  // mid-run. After eight symbol periods link 0's list entry is hit with a
  // double error at the last insertion of a symbol (its second control
  // fragment), so the release take reads it uncorrectable and leaks the
  // symbol's list of link 0, the leak that costs a link at the smallest delay
  // of the largest spread a third of its fragments over quota when nothing
  // recovers it. Automatic recovery is on from reset. The drain runs under
  // saturated traffic on all eight links, and the run goes on twelve
  // periods past the rebuild's end.

  // pages and descriptors of link 0's insertions by symbol time, and the
  // most pages each link held before the leak and after the recovery
  int          full_rate_list_pages[logic [31:0]];
  int          full_rate_list_descriptors[logic [31:0]];
  int          full_rate_held_before[8];
  int          full_rate_held_after[8];
  int          full_rate_free_low = 4096;
  bit          full_rate_leaked = 1'b0;
  logic [4:0]  full_rate_leak_slot;
  logic [31:0] full_rate_leak_symbol;

  task automatic full_rate_watch_store();
    forever begin
      @(posedge dut.core_clk);
      if (!dut.core_rst_n) continue;
      // the free count restarts from zero in a rebuild
      if (recovery_state_now() == 0 && `FH_CORE.store_ready && pages_free_now() < full_rate_free_low)
        full_rate_free_low = pages_free_now();
      for (int link = 0; link < 8; link++) begin
        if (!full_rate_leaked && pages_held_now(link) > full_rate_held_before[link])
          full_rate_held_before[link] = pages_held_now(link);
        if (recoveries.size() != 0 && recoveries[0].ended && pages_held_now(link) > full_rate_held_after[link])
          full_rate_held_after[link] = pages_held_now(link);
      end
      if (`FH_INSERT_GO && `FH_INSERT_LINK == 3'd0 && `FH_INSERT_DESC.store) begin
        full_rate_list_pages[`FH_INSERT_DESC.symbol_time] += int'(`FH_INSERT_DESC.pages);
        full_rate_list_descriptors[`FH_INSERT_DESC.symbol_time]++;
      end
    end
  endtask

  // the list entry of link 0's last fragment of a symbol, written at its
  // insertion and read at the take
  task automatic full_rate_leak_list_at_take();
    wait_insertion(0, 1, 1);
    `FH_SORTER.ops.list_table.macro.flip_next_write(flip_mask(1'b1), 8 * int'(inserted.slot));
    full_rate_leaked      = 1'b1;
    full_rate_leak_slot   = inserted.slot;
    full_rate_leak_symbol = inserted.symbol_time;
    memory_error_event("sorter_list_take", 1'b1, 0, inserted.seq, inserted.symbol_time);
  endtask

  task automatic case_full_rate_recovery();
    recovery_status_t view;
    logic [7:0]       no_other_reason[$];
    logic [31:0]      cutoff_count;
    int               cut[8];
    int               deadline_offset;

    reg_value["DEADLINE_OFFSET"] = 5850;
    reg_value["EXCHANGE_PERIOD"] = 14000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count    = 6;
      peer[link].control_count = 2;
      peer[link].control_first = link % 2 == 1;
      peer[link].frag_length   = 1025;
      peer[link].lead_ticks    = 200;
      peer[link].rx_delay_ps   = (link == 6 ? 5530 : 30) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps   = peer[link].rx_delay_ps;
    end
    deadline_offset = reg_value["DEADLINE_OFFSET"];
    timeout_us = 14000.0;
    release_off_at_end = 1'b1;
    fork full_rate_watch_store(); join_none
    bring_up();
    wait_state(8'hFF, 2'd3, 3000.0);
    start_peers();
    u_hram.measure_start();
    wait_periods(8);

    full_rate_leak_list_at_take();
    note($sformatf("list entry of link 0, slot %0d, symbol %0d hit; take at air_time %0d", full_rate_leak_slot,
                   full_rate_leak_symbol, full_rate_leak_symbol + 32'(deadline_offset) + 32'd512));

    // The slot audit finds the leaked slot once its symbol has been
    // released, which falls in the drain, so its request is merged. The
    // rebuild reclaims exactly the leaked list.
    wait_recovery(0, 2000.0);
    check_recovered(5);
    check_outage(0, recovery_outage_bound());
    recovery_expect("count", 1);
    recovery_expect("cause", 5);
    recovery_expect("merged", 1);
    recovery_expect("audit_found", 1);
    recovery_expect("audit_slot", int'(full_rate_leak_slot));
    recovery_expect("reclaimed_pages", full_rate_list_pages[full_rate_leak_symbol]);
    recovery_expect("reclaimed_descriptors", full_rate_list_descriptors[full_rate_leak_symbol]);
    read_recovery_status(view);
    if (view.merged != 1 || !view.audit_found || view.audit_slot != int'(full_rate_leak_slot))
      error($sformatf("RECOVERY_COUNT.merged %0d, audit_found %0d slot %0d; expected 1, 1 and slot %0d", view.merged,
                      view.audit_found, view.audit_slot, full_rate_leak_slot));
    if (view.reclaimed_pages != full_rate_list_pages[full_rate_leak_symbol]
        || view.reclaimed_descriptors != full_rate_list_descriptors[full_rate_leak_symbol])
      error($sformatf("RECOVERY_RECLAIMED reads %0d pages and %0d descriptors, the leaked list held %0d and %0d",
                      view.reclaimed_pages, view.reclaimed_descriptors, full_rate_list_pages[full_rate_leak_symbol],
                      full_rate_list_descriptors[full_rate_leak_symbol]));

    wait_periods(12);
    end_run();
    note($sformatf("store: fewest free pages %0d of 3,071 outside the recovery", full_rate_free_low));

    // hyperram and trace as in full_rate
    if (tap_refused != 0 || ring_full_lost != 0)
      error($sformatf("%0d trace records refused, %0d counted lost to a full ring", tap_refused, ring_full_lost));
    if (tap_matched == 0 || ring_matched != tap_matched)
      error($sformatf("%0d records read by the host, %0d matched to ring reads", tap_matched, ring_matched));
    note($sformatf("hyperram bus efficiency %0.1f%% (%0d data clocks in %0.0f ns with CS# low or in the gap)",
                   100.0 * u_hram.efficiency(), u_hram.data_clocks, u_hram.busy_ns));
    if (u_hram.efficiency() < 0.70) error("hyperram bus efficiency below 70%");

    // No frame is lost without a record: every fragment the peers sent has
    // its record, stored or cut off, and every link has fragments cut off,
    // counted in its RECOVERY_CUTOFF.
    if (recoveries.size() != 1) error($sformatf("%0d store recoveries, expected 1", recoveries.size()));
    check_cut_off_run(no_other_reason, cut);
    for (int link = 0; link < 8; link++) begin
      if (fragment_reason[link].size() != 8 * peer_symbols(link))
        error($sformatf("link %0d: %0d fragment records for %0d fragments sent", link,
                        fragment_reason[link].size(), 8 * peer_symbols(link)));
      if (cut[link] == 0) error($sformatf("link %0d had no fragment cut off by the recovery", link));
      reg_read_address(int'(fh_regmap_pkg::RECOVERY_CUTOFF_BASE) + 4 * link, cutoff_count);
      if (int'(cutoff_count[15:0]) != cut[link])
        error($sformatf("RECOVERY_CUTOFF[%0d] reads %0d, %0d records with reason 16", link, cutoff_count[15:0],
                        cut[link]));
    end
    check_quota_after(recoveries[0].end_air);

    // Every symbol whose eight fragments were stored leaves whole, except
    // link 0's leaked list, whose lane sends the count-0 mark. A symbol with
    // fragments cut off leaves with those that were stored.
    for (int link = 0; link < 8; link++) begin
      int sent = peer_symbols(link);
      if (sent < 24) error($sformatf("link %0d sent %0d symbols", link, sent));
      for (int ordinal = 0; ordinal < sent; ordinal++) begin
        logic [31:0]   symbol = symbol_of(link, ordinal);
        int            stored[2];
        lane_classes_t seen;
        stored = '{0, 0};
        foreach (fragment_deadline[link][k])
          if (fragment_deadline[link][k] == symbol + 32'(deadline_offset) && fragment_reason[link][k] == 8'd0)
            stored[fragment_control[link][k]]++;
        if (link == 0 && symbol == full_rate_leak_symbol) expect_lane(link, ordinal, 0, 0, 0, 0, 1);
        else if (stored[0] == 6 && stored[1] == 2) expect_lane(link, ordinal, 2, 6, 0, 0, 0);
        else begin
          seen = classes_of(link, symbol);
          if (seen.control_fragments != stored[1] || seen.data_fragments != stored[0])
            error($sformatf("lane %0d symbol %08x sent %0d control and %0d data fragments, %0d and %0d stored",
                            link, symbol, seen.control_fragments, seen.data_fragments, stored[1], stored[0]));
        end
      end
    end
    note($sformatf("class order checked on %0d lane symbols, %0d faults", lane_classes.size(), class_order_errors));
    check_class_counters();

    // the store whole again at rest, and each link back to the pages it held
    // before the leak, within two fragments
    check_store_whole();
    for (int link = 0; link < 8; link++) begin
      note($sformatf("link %0d: most pages held %0d before the leak, %0d after the recovery", link,
                     full_rate_held_before[link], full_rate_held_after[link]));
      if (full_rate_held_after[link] < full_rate_held_before[link] - 36)
        error($sformatf("link %0d held at most %0d pages after the recovery, %0d before the leak", link,
                        full_rate_held_after[link], full_rate_held_before[link]));
    end
    conclude();
  endtask
