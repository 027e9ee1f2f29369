  // Both classes on every link. Links 0 to 3 send their control fragment
  // after the data of the symbol, links 4 and 5 ahead of it, and links 6
  // and 7 two control fragments of 1,440 bytes after one data fragment.
  // Every lane sends the control fragments first whatever their order on
  // the link, and no mark.
  task automatic case_control_order();
    int symbols = 5;
    int sent;

    control_profile();
    peer[4].control_first = 1'b1;
    peer[5].control_first = 1'b1;
    for (int link = 6; link < 8; link++) begin
      peer[link].frag_count     = 1;
      peer[link].control_count  = 2;
      peer[link].control_length = 1440;
    end
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(symbols + 1);
    end_run();

    for (int link = 0; link < 8; link++) begin
      sent = peer_symbols(link);
      if (sent < symbols) error($sformatf("link %0d sent %0d symbols, expected %0d", link, sent, symbols));
      for (int ordinal = 0; ordinal < sent; ordinal++)
        expect_lane(link, ordinal, peer[link].control_count, peer[link].frag_count, 0, 0, 0);
      if (class_flag[link][1][3] != sent * peer[link].control_count
          || class_flag[link][0][3] != sent * peer[link].frag_count)
        error($sformatf("link %0d stored %0d control and %0d data fragments, expected %0d and %0d", link,
                        class_flag[link][1][3], class_flag[link][0][3], sent * peer[link].control_count,
                        sent * peer[link].frag_count));
    end
    check_class_counters();
    conclude();
  endtask
