  // Read capture across the data sheet's tCKD range at tap sizes of 20, 25
  // and 30 ps. The capture lines take the read budget's 0.4 ns sampler
  // window and 3.3 ns round trip, the even DQ lines lead RWDS by 0.75 ns and
  // the odd ones lag it. Each point restarts the hram domain, so that the
  // controller calibrates on the new delays, and then carries trace traffic
  // whose read bursts are compared word by word with what the device sent.
  real sweep_taps_ns[3] = '{0.020, 0.025, 0.030};
  real sweep_delays_ns[13] = '{1.0, 1.5, 2.0, 2.36, 2.65, 2.7, 2.97, 3.3, 3.6, 4.15, 4.5, 5.0, 5.5};

  task automatic case_hram_capture_sweep();
    ring_view_t  view;
    logic [31:0] status;
    int         bursts_before;
    realtime    limit;

    capture_window_ns = 0.4;
    u_hram.round_trip_ns = 3.3;
    u_hram.set_timing_spread(sweep_delays_ns[0], 0.75);
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();

    foreach (sweep_taps_ns[i])
      foreach (sweep_delays_ns[j]) begin
        // HRAM_STATUS must read 0 while the domain is in reset
        reg_write("SOFT_RESET", 32'h1000);
        capture_tap_ns = sweep_taps_ns[i];
        u_hram.set_timing_spread(sweep_delays_ns[j], 0.75);
        wait_us(1.0);
        reg_read("HRAM_STATUS", status);
        if (status != 0) error($sformatf("HRAM_STATUS %08x during a hram reset", status));
        reg_write("SOFT_RESET", 32'd0);

        limit = $realtime + 100_000.0;
        do begin
          wait_us(5.0);
          read_ring(view);
        end while (!view.status[0] && !view.status[1] && $realtime < limit);
        bursts_before = bursts_checked;
        wait_us(30.0);
        read_ring(view);
        note($sformatf("sweep: tap %0.0f ps, tCKD %0.2f ns: %s, %s pairing, tap %0d, run of %0d sampled taps, %0d data misses, %0d bursts checked",
                       sweep_taps_ns[i] * 1000.0, sweep_delays_ns[j], view.status[0] ? "ready" : "not ready",
                       view.status[2] ? "swapped" : "normal", view.status[9:3], view.status[15:10],
                       view.status[29:24], bursts_checked - bursts_before));
        if (!view.status[0] || view.status[1])
          error($sformatf("sweep: tap %0.0f ps, tCKD %0.2f ns: calibration failed, HRAM_STATUS %08x",
                          sweep_taps_ns[i] * 1000.0, sweep_delays_ns[j], view.status));
        if (bursts_checked == bursts_before)
          error($sformatf("sweep: tap %0.0f ps, tCKD %0.2f ns: no read burst was checked",
                          sweep_taps_ns[i] * 1000.0, sweep_delays_ns[j]));
      end

    if (u_hram.violations != 0) error("the HyperRAM model saw bus rule violations");
    finish_run();
  endtask
