  // expect: drain ended while the operation engine holds an operation
  // The drain ends one stage early: the custody count falls in the cycle
  // after the operation engine accepts a stored insertion instead of after
  // its write stage, and the sorter's idle term leaves out the operation
  // engine. The count alone moves nothing, because the engine term still
  // covers the accepted insertion. Both are renewed at every falling edge,
  // because Verilator holds a forced expression at its value when the force
  // ran.
  logic planted_accept = 1'b0;
  logic planted_idle = 1'b1;

  task automatic case_selftest_recovery_drain_early();
    fork
      forever begin
        @(posedge dut.core_clk);
        planted_accept <= `FH_INSERT_GO && `FH_INSERT_DESC.store;
        planted_idle <= !`FH_SORTER.symbols_valid && `FH_SORTER.lane_busy == '0 && !(|`FH_SORTER.hand_valid)
                        && !`FH_SORTER.free_valid && !`FH_SORTER.frag_valid;
        @(negedge dut.core_clk);
        force `FH_STORE.recovery.custody_down = 2'(`FH_STORE.recovery.chain_returned) + 2'(planted_accept)
                                                + 2'(`FH_STORE.recovery.sorter_chain_loaded);
        force `FH_STORE.recovery.sorter_drain_idle = planted_idle;
      end
    join_none
    case_recovery_drain_edge();
  endtask
