  // expect: link 4 seq [0-9]* at place 4: reason 9, expected 0
  // The lane budget comparison refuses a fragment that needs exactly the
  // budget, one byte below its limit. The force is renewed in the middle of
  // every cycle, because Verilator holds a forced expression at its value
  // when the force ran.
  task automatic case_selftest_reserve_edge();
    fork
      forever begin
        @(negedge dut.core_clk);
        force `FH_SORTER.ops.over_budget = `FH_SORTER.ops.own_stored >= `FH_SORTER.ops.CLASS_LIMIT
          || $signed({2'b00, `FH_SORTER.ops.op_list.bytes}) >= $signed(`FH_SORTER.ops.room_left);
      end
    join_none
    case_control_reserve_edge();
  endtask
