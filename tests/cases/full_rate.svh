  // All eight links saturated with 1,025-byte payloads, seven at the
  // smallest delay and one 5,500 ticks further, the specification's worst
  // case for the store, for long enough to bring the store to its steady
  // state. Every link sends six data and two control fragments a symbol,
  // links 0, 2, 4 and 6 the control fragments last and the others first, so
  // that both sides carry both orders and every lane sends both classes. The exchange period is longer than the reference
  // because the far link's round trip, with a fragment ahead of the
  // response, is about 11,900 ticks.
  task automatic case_full_rate();
    fragment_change_t change;

    reg_value["DEADLINE_OFFSET"] = 5850;
    reg_value["EXCHANGE_PERIOD"] = 14000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count    = 6;
      peer[link].control_count = 2;
      peer[link].control_first = link % 2 == 1;
      peer[link].frag_length   = 1025;
      peer[link].lead_ticks    = 200;
    end
    for (int link = 0; link < 8; link++) begin
      peer[link].rx_delay_ps = (link == 6 ? 5530 : 30) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps = peer[link].rx_delay_ps;
    end
    timeout_us = 12000.0;
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 3000.0);
    start_peers();
    u_hram.measure_start();
    wait_periods(20);
    end_run();
    note($sformatf("store: fewest free pages %0d of 3,071", pages_free_low));

    // the host reads the trace during the traffic, and no record is lost
    if (tap_refused != 0 || ring_full_lost != 0)
      error($sformatf("%0d trace records refused, %0d counted lost to a full ring", tap_refused, ring_full_lost));
    if (tap_matched == 0 || ring_matched != tap_matched)
      error($sformatf("%0d records read by the host, %0d matched to ring reads", tap_matched, ring_matched));
    note($sformatf("hyperram bus efficiency %0.1f%% (%0d data clocks in %0.0f ns with CS# low or in the gap)",
                   100.0 * u_hram.efficiency(), u_hram.data_clocks, u_hram.busy_ns));
    if (u_hram.efficiency() < 0.70) error("hyperram bus efficiency below 70%");
    for (int link = 0; link < 8; link++)
      for (int reason = 7; reason <= 13; reason++)
        if (reason_count[link][reason] != 0)
          error($sformatf("link %0d dropped %0d fragments for reason %0d", link,
                          reason_count[link][reason], reason));

    // every symbol of the traffic leaves whole on every lane, control first
    for (int link = 0; link < 8; link++) begin
      int sent = peer_symbols(link);
      if (sent < 20) error($sformatf("link %0d sent %0d symbols", link, sent));
      for (int ordinal = 0; ordinal < sent; ordinal++) expect_lane(link, ordinal, 2, 6, 0, 0, 0);
    end
    note($sformatf("class order checked on %0d lane symbols, %0d faults", lane_classes.size(), class_order_errors));
    check_class_counters();
    conclude();
  endtask
