  // With acquire_count at its largest (14), link 6 loses its carrier and
  // returns, and the first exchange after the return is lost in flight. The
  // link must acquire within sixteen exchanges of its return. No link sends
  // fragments while the links acquire, because a response queued behind a
  // fragment in a link buffer can meet the next request and count as a
  // second miss; that also allows a short exchange period.
  task automatic case_reacquire();
    response_change_t lost;
    longint           return_ps;
    int               requests;

    fast_profile();
    reg_value["ESTIMATOR"] = 'h4E20;
    reg_value["EXCHANGE_PERIOD"] = 500;
    bring_up();
    wait_state(8'hFF, 2'd3, 600.0);
    start_peers();
    wait_periods(2);

    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    peer[6].carrier = 1'b0;
    wait_state(8'h40, 2'd1, 50.0);
    wait_us(20.0);
    lost = no_response_change();
    lost.drop = 1'b1;
    change_response(6, peer_requests[6], lost);
    link_acquired_ps[6] = -1;
    peer[6].carrier = 1'b1;
    return_ps = now_ps();
    wait_state(8'h40, 2'd3, 600.0);
    requests = 0;
    foreach (request_lines[6][k])
      if (request_lines[6][k].time_ps > return_ps && request_lines[6][k].time_ps < link_acquired_ps[6])
        requests++;
    note($sformatf("link 6 acquired after %0d exchanges", requests));
    if (requests > 16 || link_acquired_ps[6] < 0)
      error($sformatf("link 6 took %0d exchanges to acquire after its return", requests));
    start_peers();
    wait_periods(2);
    finish_run();
  endtask
