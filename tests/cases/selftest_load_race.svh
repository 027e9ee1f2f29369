  // expect: air_time load while the sorter takes a symbol
  // the load condition is forced true in the middle of a symbol's takes,
  // while later symbols are still held
  task automatic case_selftest_load_race();
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);
    force `FH_CORE.load_allowed = 1'b0;
    reg_write("AIR_TIME_LOAD", air_at(now_ps()) + 32'h0100_0000);
    reg_write("CONTROL", control_value | 32'h4);
    @(posedge dut.core_clk iff `FH_SORTER.sequencer.take_link == 3'd3);
    force `FH_CORE.load_allowed = 1'b1;
    @(posedge dut.core_clk);
    release `FH_CORE.load_allowed;
    wait_periods(2);
    finish_run();
  endtask
