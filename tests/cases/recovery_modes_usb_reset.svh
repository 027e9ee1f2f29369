  // The usb_clk domain is reset during the drain of a host start, and again
  // during its rebuild with a RECOVERY_CONTROL write held in the bridge
  // without its last word. The recovery runs on, and the write that the
  // reset cut merges nothing and starts nothing.
  task automatic case_recovery_modes_usb_reset();
    recovery_status_t view;

    modes_bring_up();
    recovery_host_start();
    wait_recovery_state(1, 50.0);
    usb_reset_pulse('{});
    if (recovery_state_now() == 0) error("the recovery ended during the usb reset");
    wait_recovery_state(2, 200.0);
    wait_us(2.0);
    usb_reset_pulse('{16'hA501, 16'(regmap_address("RECOVERY_CONTROL")), 16'h0000});
    if (recovery_state_now() != 2) error("the rebuild ended during the usb reset");
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0);
    wait_periods(2);
    if (recoveries.size() != 1) error($sformatf("%0d recoveries after the cut start write", recoveries.size()));

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask

  // The usb domain cannot be released through its own bridge, so its reset
  // request is forced, with the given command words taken by the bridge
  // first.
  task automatic usb_reset_pulse(input logic [15:0] words[$]);
    int target;
    host_acquire();
    target = u_usb.taken + words.size();
    foreach (words[k]) u_usb.to_fpga.push_back(words[k]);
    while (u_usb.taken < target) @(posedge usb_clk);
    repeat (8) @(posedge usb_clk);
    force dut.u_clocks.usb_request_n = 1'b0;
    wait_us(1.0);
    release dut.u_clocks.usb_request_n;
    wait_us(1.0);
    host_release();
  endtask
