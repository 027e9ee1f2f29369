  // The host stops reading and the ring fills. Filling 524,288 records takes
  // far too long, so the read pointer R is moved back by 524,160 records, a
  // multiple of the readout FIFO's 64 records (doubled for its pointer), and
  // the ring then holds that many more records than were written. Records
  // beyond the ring's room are refused and counted, and admission resumes
  // once the host reads again.
  localparam int RING_PRESET = 524_160;

  task automatic case_hram_ring_full();
    ring_view_t  start;
    ring_view_t  filled;
    ring_view_t  resumed;
    logic [31:0] values[$];
    int          refused_full;
    int          admitted_after;
    int          tap_at_resume;
    logic [19:0] preset;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    ring_loss_allowed = 1'b1;
    wait_us(20.0);
    trace_drain = 1'b0;
    wait_us(10.0);
    read_ring(start);

    // The pointer is written between hram_clk edges while the host is idle,
    // so the controller's own update of R cannot meet it. A force of the
    // register has no effect in this simulator, a direct write does.
    @(negedge dut.u_core.hram_clk);
    preset = `FH_HRAM.read_pointer - 20'(RING_PRESET);
    `FH_HRAM.read_pointer = preset;

    // unread records reach the ring's room after about 128 records
    while (tap_refused < 8 && $realtime < 600_000.0) wait_us(5.0);
    if (tap_refused < 8) error($sformatf("only %0d records refused with the ring full", tap_refused));
    read_ring(filled);
    if (filled.fill < 524_288 - 32 || filled.fill > 524_288)
      error($sformatf("TRACE_RING_FILL %0d with the ring full", filled.fill));
    if (20'(start.read - filled.read) != 20'(RING_PRESET))
      error($sformatf("TRACE_RING_READ moved from %0d to %0d, not back by %0d", start.read, filled.read, RING_PRESET));
    reg_read_many('{regmap_element("ERROR_COUNT", 14)}, values);
    refused_full = tap_refused;
    if (values[0] == 0 || values[0] > refused_full)
      error($sformatf("ERROR_COUNT[14] reads %0d with %0d records refused", values[0], refused_full));

    // the host reads again and admission resumes
    tap_at_resume = tap_records;
    trace_drain = 1'b1;
    wait_us(40.0);
    read_ring(resumed);
    admitted_after = (tap_records - tap_at_resume) - (tap_refused - refused_full);
    if (admitted_after < 8)
      error($sformatf("%0d records admitted in the 40 us after the host resumed", admitted_after));
    if (tap_refused - refused_full > 64)
      error($sformatf("%0d records refused after the host resumed", tap_refused - refused_full));
    note($sformatf("ring full: %0d records refused, %0d admitted after the host resumed", tap_refused,
                   admitted_after));
    finish_run();
  endtask
