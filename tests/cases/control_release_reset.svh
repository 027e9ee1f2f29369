  // Every link sends two control fragments of 1,440 bytes after one data
  // fragment. Release is disabled while the lanes send the first control
  // fragment of one symbol: each lane finishes that fragment and returns the
  // rest of both lists without a mark; the lane buffer may already hold the
  // second control fragment, which is finished too. Release is enabled again before the
  // next take. Two symbols later the left side's logic is reset while its
  // lanes send the first control fragment, the right side sends the whole
  // symbol and the left side resumes with whole symbols.
  task automatic case_control_release_reset();
    int          target = 2;
    logic [31:0] symbol;
    logic [31:0] seen;
    logic [31:0] release_tick;
    int          sent;
    lane_classes_t seen_classes;

    control_profile();
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count     = 1;
      peer[link].control_count  = 2;
      peer[link].control_length = 1440;
    end
    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    reg_write_aimed("CONTROL", control_value, 1'b1, '0, seen);

    // release off inside the first control fragment
    while (!peer_symbol[0].exists(target)) wait_us(1.0);
    symbol = symbol_of(0, target);
    release_tick = symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640;
    reg_write_aimed("CONTROL", control_value & ~32'h1, 1'b0, release_tick + 32'd200, seen);
    wait_air(release_tick + 32'd1200);
    reg_write("CONTROL", control_value | 32'h1);

    // left side reset inside the first control fragment
    while (!peer_symbol[0].exists(target + 2)) wait_us(1.0);
    symbol = symbol_of(0, target + 2);
    release_tick = symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640;
    reg_write_aimed("SOFT_RESET", 32'h200, 1'b0, release_tick + 32'd200, seen);
    wait_us(1.0);
    reg_write("SOFT_RESET", 32'd0);
    wait_periods(4);
    end_run();

    for (int link = 0; link < 8; link++) begin
      sent = peer_symbols(link);
      seen_classes = classes_of(link, symbol_of(link, target));
      if (seen_classes.control_fragments < 1 || seen_classes.data_fragments + seen_classes.control_marks
                                                + seen_classes.data_marks + seen_classes.empty_marks != 0)
        error($sformatf("lane %0d: %0d control and %0d data fragments and %0d marks of the symbol release left",
                        link, seen_classes.control_fragments, seen_classes.data_fragments,
                        seen_classes.control_marks + seen_classes.data_marks + seen_classes.empty_marks));
      if (link >= 4) expect_lane(link, target + 2, 2, 1, 0, 0, 0);
      else if (classes_of(link, symbol_of(link, target + 2)).control_fragments != 0)
        error($sformatf("lane %0d kept lines of the symbol its side reset cut", link));
      for (int ordinal = 0; ordinal < sent; ordinal++)
        if (ordinal != target && ordinal != target + 2 && !(link < 4 && ordinal == target + 3))
          expect_lane(link, ordinal, 2, 1, 0, 0, 0);
    end
    check_class_counters();
    conclude();
  endtask
