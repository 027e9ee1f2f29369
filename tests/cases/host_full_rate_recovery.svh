  // The traffic of host_full_rate with a store recovery that the tool starts
  // with its recover command after the bring-up, while all eight links are
  // saturated. The capture that follows holds the whole trace, the recovery's
  // boundary records and cut-off fragments included, and the peers stop 24
  // symbols after its first trace read.
  task automatic case_host_full_rate_recovery();
    reg_value["DEADLINE_OFFSET"] = 5850;
    reg_value["EXCHANGE_PERIOD"] = 14000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count     = 6;
      peer[link].control_count  = 2;
      peer[link].control_first  = link % 2 == 1;
      peer[link].frag_length    = 1025;
      peer[link].lead_ticks     = 200;
      peer[link].rx_delay_ps    = (link == 6 ? 5530 : 30) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps    = peer[link].rx_delay_ps;
    end
    timeout_us = 40000.0;
    host_profile();
    host_open();
    fork watch_host_recovery(); join_none
    fork host_traffic_end(24); join_none
    host_serve();

    if (tap_refused != 0) error($sformatf("%0d trace records refused", tap_refused));
    check_host_recovery();
    host_finish();
  endtask
