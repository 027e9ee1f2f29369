  // Link 3 sends its two control fragments ahead of its two data fragments
  // and loses its carrier after the second control fragment of one symbol.
  // The second is judged after the link went down and is dropped as not
  // acquired, so the lane sends the first with a control mark and a data
  // mark, and
  // count-0 marks while the link is down. The carrier returns, the link
  // acquires again within sixteen exchanges and both classes are stored
  // again. The other links keep both classes throughout.
  task automatic case_control_link_loss();
    symbol_change_t cut;
    int             target = 2;
    longint         return_ps;
    int             requests;
    int             resumed;
    int             sent;
    int             after_return = 0;
    logic [31:0]    acquired;

    control_profile();
    peer[3].control_count = 2;
    peer[3].control_first = 1'b1;
    cut = no_symbol_change();
    cut.carrier_drop_after = 2;
    change_symbol(3, target, cut);
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(target + 3);
    if (peer[3].carrier) error("link 3 kept its carrier");
    wait_state(8'h08, 2'd1, 50.0);

    link_acquired_ps[3] = -1;
    resumed = peer_symbols(3);
    peer[3].carrier = 1'b1;
    peer[3].send    = 1'b1;
    return_ps = now_ps();
    wait_state(8'h08, 2'd3, 400.0);
    requests = 0;
    foreach (request_lines[3][k])
      if (request_lines[3][k].time_ps > return_ps && request_lines[3][k].time_ps < link_acquired_ps[3])
        requests++;
    note($sformatf("link 3 acquired after %0d exchanges", requests));
    if (requests > 16 || link_acquired_ps[3] < 0)
      error($sformatf("link 3 took %0d exchanges to acquire after its return", requests));
    acquired = air_at(link_acquired_ps[3]);
    wait_periods(4);
    end_run();

    expect_lane(3, target, 1, 0, 1, 1, 0);
    for (int link = 0; link < 8; link++) begin
      sent = peer_symbols(link);
      for (int ordinal = 0; ordinal < sent; ordinal++) begin
        logic [31:0]   symbol = symbol_of(link, ordinal);
        if (link == 3 && ordinal == target) continue;
        // a symbol whose fragments could arrive before the link acquired
        // again is dropped as not acquired
        if (link == 3 && ordinal > target && s32(symbol - 32'(period()) - acquired) <= 0) continue;
        if (link == 3 && ordinal >= resumed) after_return++;
        expect_lane(link, ordinal, peer[link].control_count, peer[link].frag_count, 0, 0, 0);
      end
    end
    if (after_return < 2) error($sformatf("link 3 sent %0d whole symbols after it acquired again", after_return));
    check_class_counters();
    conclude();
  endtask
