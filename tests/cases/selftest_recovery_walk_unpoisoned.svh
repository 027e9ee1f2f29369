  // expect: left with a good CRC after an uncorrectable next-page pointer
  // The walk poison of lane engine 4 is held off, so the fragment whose
  // next-page pointer fails leaves from the pages as read with a CRC that
  // matches them.
  task automatic case_selftest_recovery_walk_unpoisoned();
    force `FH_SORTER.g_lane[4].engine.payload_poison = 1'b0;
    case_recovery_walk_poison();
  endtask
