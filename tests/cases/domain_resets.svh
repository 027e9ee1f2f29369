  // Each clock domain is reset alone in mid-traffic, and each port the
  // testbench drives is used in the first cycle after its reset ends.
  task automatic case_domain_resets();
    logic [15:0] reply[$];
    logic [15:0] words[$];
    bit          ok;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);

    // receive links, the peer starts a frame as the reset ends
    for (int step = 0; step < 2; step++) begin
      int link = step == 0 ? 2 : 5;
      peer[link].hold = 1'b1;
      soft_reset_pulse(13'(1 << link), 2.0);
      wait_us(1.0);
      if (peer[link].hold) error($sformatf("link %0d receive reset never ended", link));
      peer[link].hold = 1'b0;
      wait_periods(1);
    end

    // transmit, right side and HyperRAM domains
    soft_reset_pulse(13'h100, 2.0);
    wait_periods(1);
    soft_reset_pulse(13'h400, 2.0);
    wait_periods(2);
    soft_reset_pulse(13'h1000, 2.0);
    wait_periods(1);

    // The usb domain cannot be released through its own bridge, so its reset
    // request is forced. A register read waits in the FT600 and is taken in
    // the first cycle after the reset ends.
    host_acquire();
    force dut.u_clocks.usb_request_n = 1'b0;
    wait_us(1.0);
    u_usb.to_fpga.push_back(16'hA502);
    u_usb.to_fpga.push_back(16'(reg_address("ID")));
    wait_us(1.0);
    release dut.u_clocks.usb_request_n;
    host_receive(3, reply, ok);
    host_release();
    if (ok && (reply[0] != 16'h5A02 || {reply[1], reply[2]} != 32'h4648_0001))
      error($sformatf("read after the usb reset answered %04x %04x %04x", reply[0], reply[1], reply[2]));
    wait_periods(2);

    // core reset by its pin; a read waits at the bridge across the reset end
    core_reset_n = 1'b0;
    wait_us(1.5);
    fork
      begin
        logic [31:0] value;
        reg_read("ID", value);
        if (value != 32'h4648_0001) error($sformatf("ID read across the core reset gave %08x", value));
      end
    join_none
    wait_us(0.5);
    core_reset_n = 1'b1;
    control_value = '0;
    stop_peers();
    for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;
    wait_offset_valid_and_store();
    rewrite_parameters();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 300.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
