  // expect: kept as
  // With the DQ lines 0.75 ns either side of RWDS, tap 100 at tCKD 1.0 ns
  // still samples RWDS 0.7 ns inside its byte but takes the lagging lines'
  // previous byte. The tap is forced there after calibration, so every read
  // burst passes its strobe check and the burst compare must report it.
  task automatic case_selftest_hram_capture_check();
    capture_window_ns = 0.4;
    u_hram.round_trip_ns = 3.3;
    u_hram.set_timing_spread(1.0, 0.75);
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    check_calibrated();
    force `FH_HRAM.hram_read_delay = 7'd100;
    start_peers();
    wait_periods(2);
    finish_run();
  endtask
