  // expect: RECOVERY_STATUS read in the first cycle after store recovery 1 shows state 2
  // the read after the recovery's end aimed one cycle early, into the rebuild
  task automatic case_selftest_recovery_modes_end_early();
    end_read_offset = -1;
    case_recovery_modes_release_off();
  endtask
