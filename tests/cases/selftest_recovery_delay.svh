// expect: page recovery read of page
  // memory_errors_pages with the second read of the failed free list entry
  // held back for 20 cycles, past the bound
  task automatic case_selftest_recovery_delay();
    recovery_delay = 20;
    case_memory_errors_pages();
  endtask
