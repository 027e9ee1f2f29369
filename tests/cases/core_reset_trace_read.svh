  // The core alone is reset while the bridge is answering a trace read, so
  // the trace FIFO is flushed under the reply. The rest of the reply is
  // dropped by the host, and the bridge must take the next command.
  task automatic case_core_reset_trace_read();
    logic [31:0] value;
    int          announced;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);

    // records gather while the host does not poll
    trace_drain = 1'b0;
    host_acquire();
    wait_us(20.0);
    u_usb.to_fpga.push_back(16'hA503);
    u_usb.to_fpga.push_back(16'd256);
    while (u_usb.from_fpga.size() < 4) @(posedge usb_clk);
    announced = int'(u_usb.from_fpga[1]);
    if (u_usb.from_fpga[0] != 16'h5A03 || announced < 2)
      error($sformatf("trace read answered %04x %04x, two records or more are needed", u_usb.from_fpga[0],
                      u_usb.from_fpga[1]));
    core_reset_n = 1'b0;
    wait_us(2.0);
    core_reset_n = 1'b1;
    control_value = '0;
    stop_peers();
    wait_us(5.0);
    note($sformatf("%0d words of a reply announcing %0d records arrived across the core reset",
                   u_usb.from_fpga.size() - 2, announced));
    u_usb.from_fpga.delete();
    u_usb.from_fpga_ps.delete();
    host_release();

    host_timeout_ps = 50_000_000;
    reg_read("ID", value);
    host_timeout_ps = 400_000_000;
    if (value != 32'h4648_0001) error($sformatf("ID read after the cut trace read gave %08x", value));
    trace_drain = 1'b1;

    wait_offset_valid_and_store();
    rewrite_parameters();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);
    finish_run();
  endtask
