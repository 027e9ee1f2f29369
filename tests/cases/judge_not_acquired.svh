  // Links 0 to 4 are enabled and link 4's remote end never answers, so the
  // link stays ACQUIRING. One of its fragments names the symbol 64 periods
  // before the one it is sent for and arrives half a period before that
  // symbol, on the schedule and long past its deadline. It must keep the
  // late and expired flags and be refused as not acquired.
  task automatic case_judge_not_acquired();
    fragment_change_t stale;
    int               ordinal = 2;
    logic [31:0]      symbol;
    logic [31:0]      named;
    int               found = 0;

    fast_profile();
    peer[4].respond = 1'b0;
    stale = no_fragment_change();
    stale.symbol_offset = -32'(64 * period());
    stale.arrive_set    = 1'b1;
    stale.arrive_ps     = -longint'(period() / 2) * TICK_PS;
    change_fragment(4, ordinal, 0, stale);
    bring_up(8'h1F);
    wait_state(8'h0F, 2'd3, 200.0);
    start_peers(8'h1F);
    while (peer_symbols(4) <= ordinal) wait_us(1.0);
    wait_periods(3);
    end_run();

    symbol = symbol_of(4, ordinal);
    named  = symbol - 32'(64 * period());
    foreach (fragment_deadline[4][k])
      if (fragment_deadline[4][k] == named + 32'(reg_value["DEADLINE_OFFSET"])) begin
        found++;
        note($sformatf("link 4 seq %0d of symbol %08x arrived at %08x, %0d ticks before symbol %08x: reason %0d, flags %02x",
                       fragment_seq[4][k], named, fragment_arrival[4][k], s32(symbol - fragment_arrival[4][k]),
                       symbol, fragment_reason[4][k], fragment_flags[4][k]));
        if (s32(symbol - fragment_arrival[4][k]) < period() / 2 - 4
            || s32(symbol - fragment_arrival[4][k]) > period() / 2 + 4)
          error($sformatf("link 4 fragment of symbol %08x arrived at %08x, not half a period before %08x", named,
                          fragment_arrival[4][k], symbol));
        if (fragment_reason[4][k] != 8'd3)
          error($sformatf("link 4 fragment of symbol %08x refused with reason %0d, expected 3 (not acquired)", named,
                          fragment_reason[4][k]));
        if (fragment_flags[4][k][3:0] != 4'b0101)
          error($sformatf("link 4 fragment of symbol %08x has flags %02x, expected late and expired alone", named,
                          fragment_flags[4][k]));
      end
    if (found != 1) error($sformatf("%0d fragment records of link 4 for symbol %08x, expected 1", found, named));
    if (link_state[4] != 2'd2 || link_acquired_ps[4] >= 0)
      error($sformatf("link 4 ends in state %0d%s, expected to stay ACQUIRING", link_state[4],
                      link_acquired_ps[4] >= 0 ? " and was acquired" : ""));
    conclude();
  endtask
