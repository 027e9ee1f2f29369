  // A ring read without RWDS starts a calibration in which one sample
  // strobes, one short of the shortest run that passes, so it fails after its
  // 32 tap reads. For the 2^16 cycles until the next attempt the controller
  // neither writes nor reads the ring and the records wait in the record
  // FIFO. The next attempt writes its pattern into the same record, sees a
  // run of two samples (taps 12 and 16), passes with the middle tap 14, and
  // the failed read is read again. The peers stop for the wait, because
  // their fragments would overflow the record FIFO, and the reference model
  // cannot check a trace with records lost outside a ring reset.
  localparam int RETRY_WAIT_CYCLES = 1 << 16;

  task automatic case_hram_calibration_fail();
    logic [31:0] status;
    int          accesses;
    longint      wait_ps;
    real         cycles;

    u_hram.set_timing(3.4, 0.0);
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_calibrations(1, 10.0, status);
    check_calibration_passed(status, 1, 62, 32);
    wait_us(20.0);

    // A reply waits for its records' fetch, and nothing is fetched until the
    // retried calibration passes, so the host reads only fetched records
    // meanwhile and its register reads are not held behind a reply.
    trace_fetched_only = 1'b1;
    host_acquire();
    host_release();

    // the failed read's calibration sees read 3 strobe
    stop_peers();
    u_hram.calibration_strobes = hram_planted("strobe_pass") ? 32'h0000_0018 : 32'h0000_0008;
    u_hram.ring_fault_word = 0;
    u_hram.ring_faults = 1;
    wait_ring_fault(60.0);
    wait_calibrations(2, 60.0, status);
    check_calibration_failed(status, 2, 1);
    if (u_hram.calibration_record[u_hram.calibration_record.size() - 1] != int'(`FH_HRAM.write_pointer[18:0]))
      error($sformatf("the failed calibration wrote its pattern into record %0d, W is %0d",
                      u_hram.calibration_record[u_hram.calibration_record.size() - 1], `FH_HRAM.write_pointer));
    accesses = u_hram.ring_log.size();

    // the next attempt sees reads 3 and 4 strobe
    u_hram.calibration_strobes = 32'h0000_0018;
    wait_us(200.0);
    reg_read("HRAM_STATUS", status);
    check_calibration_failed(status, 2, 1);
    wait_calibrations(3, 700.0, status);
    check_calibration_passed(status, 3, 14, 2);
    if (u_hram.calibration_sequences != 3)
      error($sformatf("the model saw %0d calibrations, expected 3", u_hram.calibration_sequences));
    else begin
      if (u_hram.calibration_length[1] != 32 || u_hram.calibration_length[2] != 33)
        error($sformatf("the failed and the retried calibration read the pattern %0d and %0d times, expected 32 and 33",
                        u_hram.calibration_length[1], u_hram.calibration_length[2]));
      if (u_hram.calibration_record[2] != u_hram.calibration_record[1])
        error($sformatf("the retried calibration wrote its pattern into record %0d, the failed one into %0d",
                        u_hram.calibration_record[2], u_hram.calibration_record[1]));
      wait_ps = u_hram.calibration_start_ps[2] - u_hram.calibration_end_ps[1];
      if (hram_planted("early_retry")) wait_ps = wait_ps / 2;
      cycles = real'(wait_ps) / (1000.0 * u_hram.ck_period_ns);
      note($sformatf("calibration retried %0.1f hram_clk cycles after the failed one ended", cycles));
      if (cycles < real'(RETRY_WAIT_CYCLES) || cycles > real'(RETRY_WAIT_CYCLES + 1024))
        error($sformatf("calibration retried %0.1f cycles after the failed one, expected 65,536 to 66,560", cycles));
      if (hram_planted("stray_access")) u_hram.log_access(1'b0, 32'h100, u_hram.calibration_start_ps[2], 1'b0);
      foreach (u_hram.ring_log[k])
        if (k >= accesses && u_hram.ring_log[k].time_ps < u_hram.calibration_end_ps[2])
          error($sformatf("ring %s of word %08x while the controller was not ready",
                          u_hram.ring_log[k].read ? "read" : "write", u_hram.ring_log[k].word));
    end
    trace_fetched_only = 1'b0;
    start_peers();
    check_retried(1, 200.0);

    // the backlog of the record FIFO drains before the run ends
    wait_periods(6);
    finish_run();
  endtask
