  // The usb domain alone is reset while the readout FIFO holds records. The
  // ring and the readout FIFO keep them across the reset, R stays where the
  // host left it, and the host then reads every record once, in ring order.
  task automatic case_hram_usb_reset();
    int          held;
    logic [19:0] fetch_before;
    logic [19:0] read_before;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    trace_drain = 1'b0;
    wait_us(30.0);
    held = `FH_HRAM.readout_used;
    if (held == 0) error("the readout FIFO holds no record before the usb reset");
    fetch_before = `FH_HRAM.fetch_pointer;
    read_before = `FH_HRAM.read_pointer;

    host_acquire();
    force dut.u_clocks.usb_request_n = 1'b0;
    wait_us(1.0);
    release dut.u_clocks.usb_request_n;
    host_release();
    wait_us(30.0);
    note($sformatf("usb reset with %0d records in the readout FIFO, %0d after it, F moved by %0d", held,
                   `FH_HRAM.readout_used, 20'(`FH_HRAM.fetch_pointer - fetch_before)));
    if (`FH_HRAM.read_pointer != read_before)
      error($sformatf("R moved from %0d to %0d across the usb reset with the host idle", read_before,
                      `FH_HRAM.read_pointer));
    if (20'(`FH_HRAM.fetch_pointer - fetch_before) >= 20'd524288 || `FH_HRAM.readout_used < held)
      error("the usb reset flushed records from the readout FIFO");
    trace_drain = 1'b1;
    wait_periods(2);
    finish_run();
  endtask
