  // expect: (ready, normal pairing, tap 86, run of 48 taps)
  // the strobe mask of the first retry's calibration in hram_read_retry is
  // moved up by one read, so the runs seen are one sample later than the
  // case expects
  task automatic case_selftest_hram_calibration_run();
    hram_plant_override = "strobe_shift";
    case_hram_read_retry();
  endtask
