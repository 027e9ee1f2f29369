  // Links 2 and 5 answer with a delay that alternates by two ticks and a gain
  // near one, so every response moves the late edge. Short paths allow an
  // exchange period below a symbol period, so responses fall between
  // fragments aimed at the late edge, and each fragment must be judged
  // against the estimate left by the responses before it.
  task automatic case_window_edge_responses();
    fragment_change_t change;
    response_change_t slow;
    int               near;
    int               late_edge;

    fast_profile();
    reg_value["ESTIMATOR"] = 'h44FF;
    reg_value["EXCHANGE_PERIOD"] = 700;
    for (int link = 0; link < 8; link++) begin
      peer[link].rx_delay_ps = longint'(20 + 4 * link) * TICK_PS;
      peer[link].tx_delay_ps = peer[link].rx_delay_ps;
    end
    slow = no_response_change();
    slow.transit_ps = 2 * TICK_PS;
    for (int ordinal = 1; ordinal < 200; ordinal += 2) begin
      change_response(2, ordinal, slow);
      change_response(5, ordinal, slow);
    end
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);

    for (int step = 0; step < 2; step++) begin
      int link = step == 0 ? 2 : 5;
      late_edge = (link_estimate[link] >>> 4) + int'(reg_value["WINDOW_LATE"]);
      for (int ordinal = 2; ordinal < 10; ordinal++) begin
        change = no_fragment_change();
        change.arrive_set   = 1'b1;
        change.arrive_ps    = longint'(late_edge + (ordinal % 5) - 2) * TICK_PS + TICK_PS / 2;
        change_fragment(link, ordinal, 1, change);
      end
    end
    start_peers();
    wait_periods(11);
    end_run();

    // some fragment at the edge must have a response close to it on the wire
    near = 0;
    for (int step = 0; step < 2; step++) begin
      int link = step == 0 ? 2 : 5;
      foreach (fragment_arrival[link][k])
        foreach (estimate_t4[link][j]) begin
          int gap = s32(fragment_arrival[link][k] - estimate_t4[link][j]);
          if (gap >= -60 && gap <= 60) near++;
        end
    end
    note($sformatf("%0d fragments arrived within 60 ticks of a response", near));
    if (near == 0) error("no fragment arrived close to a response");
    conclude();
  endtask
