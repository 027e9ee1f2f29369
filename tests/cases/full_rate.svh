  // All eight links saturated with 1,025-byte payloads, seven at the
  // smallest delay and one 5,500 ticks further, the specification's worst
  // case for the store, for long enough to bring the store to its steady
  // state. The exchange period is longer than the reference
  // because the far link's round trip, with a fragment ahead of the
  // response, is about 11,900 ticks.
  task automatic case_full_rate();
    fragment_change_t change;

    reg_value["DEADLINE_OFFSET"] = 5850;
    reg_value["EXCHANGE_PERIOD"] = 14000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count  = 8;
      peer[link].frag_length = 1025;
      peer[link].lead_ticks  = 200;
    end
    for (int link = 0; link < 8; link++) begin
      peer[link].rx_delay_ps = (link == 6 ? 5530 : 30) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps = peer[link].rx_delay_ps;
    end
    timeout_us = 12000.0;
    bring_up();
    wait_state(8'hFF, 2'd3, 3000.0);
    start_peers();
    wait_periods(20);
    end_run();
    note($sformatf("store: fewest free pages %0d of 3,071", pages_free_low));
    for (int link = 0; link < 8; link++)
      for (int reason = 7; reason <= 13; reason++)
        if (reason_count[link][reason] != 0)
          error($sformatf("link %0d dropped %0d fragments for reason %0d", link,
                          reason_count[link][reason], reason));
    conclude();
  endtask
