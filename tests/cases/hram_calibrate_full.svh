  // A calibration with the ring full has no free record for its pattern, so
  // it reads the record at W as it stands and checks RWDS alone. The ring is
  // filled as in hram_ring_full, by moving R back, and a calibration is
  // requested by a direct write while it is full. It must pass with
  // HRAM_STATUS.unchecked set, and the records read after it must compare.
  localparam int FULL_PRESET = 524_160;

  task automatic case_hram_calibrate_full();
    ring_view_t view;
    int         calibrations;
    int         bursts_before;
    logic [19:0] preset;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    ring_loss_allowed = 1'b1;
    wait_us(20.0);
    trace_drain = 1'b0;
    wait_us(10.0);

    @(negedge dut.u_core.hram_clk);
    preset = `FH_HRAM.read_pointer - 20'(FULL_PRESET);
    `FH_HRAM.read_pointer = preset;
    while (tap_refused < 8 && $realtime < 600_000.0) wait_us(5.0);
    if (tap_refused < 8) error($sformatf("only %0d records refused with the ring full", tap_refused));

    // records still in flight can leave a few records of room, so the
    // request waits until the ring reads full
    do read_ring(view);
    while (view.fill != 32'd524288 && $realtime < 800_000.0);
    if (view.fill != 32'd524288) error($sformatf("TRACE_RING_FILL %0d, the ring did not fill", view.fill));
    calibrations = view.status[23:16];
    @(negedge dut.u_core.hram_clk);
    `FH_HRAM.calibrate_request = 1'b1;
    wait_us(40.0);
    read_ring(view);
    if (view.status[23:16] != 8'(calibrations + 1))
      error($sformatf("%0d calibrations ran with the ring full, expected one", view.status[23:16] - calibrations));
    if (!view.status[30]) error($sformatf("calibration with the ring full did not report RWDS alone, HRAM_STATUS %08x",
                                         view.status));
    if (!view.status[0] || view.status[1])
      error($sformatf("calibration with the ring full failed, HRAM_STATUS %08x", view.status));

    bursts_before = bursts_checked;
    trace_drain = 1'b1;
    wait_us(40.0);
    if (bursts_checked == bursts_before) error("no read burst was checked after the calibration");
    finish_run();
  endtask
