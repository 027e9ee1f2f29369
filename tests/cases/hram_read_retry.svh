  // Ring reads fail at the model and are retried. With read data 3.4 ns after
  // CK and no skew every one of the 32 tap reads of a calibration samples the
  // normal pairing and the pattern, so the model's strobe mask alone sets the
  // runs the calibration sees. The first fault gives no RWDS at all, so the
  // first word never comes, and the second drops RWDS after five words. The
  // calibrations after them see runs of 10 and 12 samples inside the line,
  // then two runs of 10, and take the middle of the longer and of the lower.
  task automatic case_hram_read_retry();
    logic [31:0] status;

    u_hram.set_timing(3.4, 0.0);
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_calibrations(1, 10.0, status);
    check_calibration_passed(status, 1, 62, 32);

    // no strobe: the first word is not found within 32 clocks
    wait_us(20.0);
    u_hram.calibration_strobes = hram_planted("strobe_shift") ? 32'h1FFE_1FF8 : 32'h0FFF_0FFC;
    u_hram.ring_fault_word = 0;
    u_hram.ring_faults = 1;
    wait_ring_fault(60.0);
    wait_calibrations(2, 60.0, status);
    check_calibration_passed(status, 2, 86, 12);
    check_retried(1);

    // the strobe stops after five words of a burst
    u_hram.calibration_strobes = 32'h3FF0_07FE;
    u_hram.ring_fault_word = 5;
    u_hram.ring_faults = 1;
    wait_ring_fault(60.0);
    wait_calibrations(3, 60.0, status);
    check_calibration_passed(status, 3, 22, 10);
    check_retried(2);

    if (u_hram.faulted_reads != 2 + 10 + 12)
      error($sformatf("the model planted %0d read faults, expected %0d", u_hram.faulted_reads, 2 + 10 + 12));
    check_calibration_reads(3);
    wait_periods(2);
    finish_run();
  endtask
