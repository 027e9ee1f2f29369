  // expect: reads 0 after 1 read faults
  // the retry pulse into the register block is held low, so the retried
  // reads of hram_read_retry go uncounted
  task automatic case_selftest_hram_retry_count();
    force dut.u_core.count_retry = 1'b0;
    case_hram_read_retry();
  endtask
