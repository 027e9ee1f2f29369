  // The hram_clk domain alone is reset in mid-traffic through SOFT_RESET. The
  // ring is emptied, the controller pulses RESET#, writes CR0 and calibrates
  // again, and the records after the reset are read back from ring record 0
  // on. Further resets, forced at the domain's reset request so that their
  // end falls on a chosen core edge, aim one access at the first cycle after
  // each reset: a ring register read whose setup phase (in which the register
  // block takes the value) is the first core_clk cycle with the trace unit's
  // core side active, and a trace read that the bridge decodes in the first
  // usb_clk cycle with the readout FIFO's usb side active.
  bit     reset_watch = 1'b0;
  int     watch_address;
  longint core_active_ps;
  longint usb_active_ps;
  longint setup_ps;
  longint decode_ps;
  int     decode_available;

  always @(posedge dut.core_clk)
    if (reset_watch) begin
      #1;
      if (`FH_TRACE.core_active && core_active_ps < 0) core_active_ps = now_ps();
      if (`FH_REGS.psel && !`FH_REGS.penable && !`FH_REGS.pwrite && `FH_REGS.paddr == 12'(watch_address)
          && setup_ps < 0)
        setup_ps = now_ps();
    end

  // state 7 is C_COUNT, where the grant is taken from trace_available
  always @(posedge usb_clk)
    if (reset_watch) begin
      #1;
      if (`FH_HRAM.usb_active && usb_active_ps < 0) usb_active_ps = now_ps();
      if (`FH_BRIDGE.cmd_state == 4'd7 && `FH_BRIDGE.trace_word == 3'd0 && !`FH_BRIDGE.tx_push
          && `FH_BRIDGE.tx_used < 5'd14 && decode_ps < 0) begin
        decode_ps = now_ps();
        decode_available = `FH_HRAM.trace_available;
      end
    end

  task automatic watch_reset(input int address);
    watch_address  = address;
    core_active_ps = -1;
    usb_active_ps  = -1;
    setup_ps       = -1;
    decode_ps      = -1;
    reset_watch    = 1'b1;
  endtask

  task automatic core_step();
    @(posedge dut.core_clk);
    #1;
  endtask

  task automatic usb_step();
    @(posedge usb_clk);
    #1;
  endtask

  task automatic wait_until_ps(input longint time_ps);
    if (time_ps > now_ps()) #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  task automatic wait_active();
    longint limit = now_ps() + 20_000_000;
    while ((core_active_ps < 0 || usb_active_ps < 0) && now_ps() < limit) core_step();
    if (core_active_ps < 0 || usb_active_ps < 0) error("the trace unit's bridges did not become active again");
  endtask

  task automatic check_read_reply(input logic [15:0] reply[$], input bit ok, output logic [31:0] value);
    value = '0;
    if (!ok) return;
    if (reply[0] != 16'h5A02) error($sformatf("register read after the hram reset answered %04x", reply[0]));
    value = {reply[1], reply[2]};
  endtask

  task automatic case_hram_reset_traffic();
    logic [15:0] words[$];
    logic [15:0] reply[$];
    logic [31:0] value;
    longint      last_ps;
    longint      reset_end_ps;
    longint      release_ps;
    longint      push_ps;
    longint      read_latency_ps;
    longint      trace_latency_ps;
    longint      core_delay_ps;
    longint      usb_delay_ps;
    bit          ok;
    int          resets_before;
    int          cr0_before;
    int          calibrations_before;
    int          addresses[4];
    ring_view_t  view;

    // one at a time, because this simulator kept only the first call of an
    // assignment pattern for this array
    addresses[0] = reg_address("TRACE_RING_WRITE");
    addresses[1] = reg_address("TRACE_RING_READ");
    addresses[2] = reg_address("TRACE_RING_FILL");
    addresses[3] = reg_address("HRAM_STATUS");
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);
    read_ring(view);
    if (view.write == 0) error("no record was written into the ring before the reset");
    resets_before = u_hram.resets;
    cr0_before = u_hram.cr0_writes;
    calibrations_before = u_hram.calibration_reads;

    // reset through SOFT_RESET
    reg_write("SOFT_RESET", 32'h1000);
    wait_us(2.0);
    if (!hram_cs_n) error("CS# low while the hram domain is in reset");
    reset_end_ps = -1;
    fork
      begin
        @(posedge dut.hram_rst_n);
        reset_end_ps = now_ps();
      end
    join_none
    host_acquire();
    host_send('{16'hA501, 16'(reg_address("SOFT_RESET")), 16'h0000, 16'h0000}, last_ps, ok);
    if (ok) host_receive(1, reply, ok);
    host_release();
    if (ok && reply[0] != 16'h5A01) error($sformatf("write of SOFT_RESET answered %04x", reply[0]));
    wait_us(1.0);
    if (reset_end_ps < 0) error("the hram reset did not end");
    else note($sformatf("hram reset ended %0d ns after the write that ends it", (reset_end_ps - last_ps) / 1000));

    // the controller starts again from the device reset
    wait_us(40.0);
    if (u_hram.resets != resets_before + 1)
      error($sformatf("%0d RESET# pulses after the hram reset", u_hram.resets - resets_before));
    if (u_hram.cr0_writes != cr0_before + 1 || u_hram.cr0 != 16'h8FF7)
      error($sformatf("%0d CR0 writes after the hram reset, CR0 %04x", u_hram.cr0_writes - cr0_before, u_hram.cr0));
    if (u_hram.calibration_reads < calibrations_before + 32 || u_hram.last_calibration_ps < reset_end_ps)
      error($sformatf("%0d calibration reads after the hram reset", u_hram.calibration_reads - calibrations_before));
    if (u_hram.last_reset_ps < reset_end_ps || u_hram.last_cr0_write_ps < u_hram.last_reset_ps)
      error("the device reset and the CR0 write do not follow the hram reset in order");
    check_calibrated();

    // Latencies, measured in a reset held at the request: the last word of
    // a register read to its setup phase, the last word of a trace read to
    // its decode, and the release of the request to each bridge's active.
    force dut.u_clocks.hram_request_n = 1'b0;
    wait_us(0.5);
    watch_reset(reg_address("TRACE_RING_FILL"));
    aimed_prepare('{16'hA502});
    core_step();
    push_ps = now_ps();
    aimed_last(16'(reg_address("TRACE_RING_FILL")));
    host_receive(3, reply, ok);
    host_release();
    read_latency_ps = setup_ps - push_ps;

    aimed_prepare('{16'hA503});
    usb_step();
    push_ps = now_ps();
    aimed_last(16'd256);
    host_receive(2, reply, ok);
    host_release();
    if (ok && (reply[0] != 16'h5A03 || reply[1] != 0))
      error($sformatf("trace read during the hram reset answered %04x %04x", reply[0], reply[1]));
    trace_latency_ps = decode_ps - push_ps;

    core_step();
    release_ps = now_ps();
    release dut.u_clocks.hram_request_n;
    wait_active();
    core_delay_ps = core_active_ps - release_ps;
    usb_delay_ps = usb_active_ps - release_ps;
    note($sformatf("aimed accesses: register read %0d ns and trace read %0d ns from the last word, bridges active %0d ns (core) and %0d ns (usb) after the release",
                   read_latency_ps / 1000, trace_latency_ps / 1000, core_delay_ps / 1000, usb_delay_ps / 1000));
    if (setup_ps < 0 || decode_ps < 0) error("the latency of an aimed read was not measured");

    // one ring register read aimed at the first core cycle of each reset
    foreach (addresses[k]) begin
      wait_us(2.0);
      force dut.u_clocks.hram_request_n = 1'b0;
      wait_us(0.5);
      watch_reset(addresses[k]);
      aimed_prepare('{16'hA502});
      core_step();
      release_ps = now_ps() + 100 * TICK_PS;
      fork
        begin
          wait_until_ps(release_ps);
          release dut.u_clocks.hram_request_n;
        end
        begin
          wait_until_ps(release_ps + core_delay_ps - read_latency_ps);
          aimed_last(16'(addresses[k]));
        end
      join
      host_receive(3, reply, ok);
      host_release();
      wait_active();
      check_read_reply(reply, ok, value);
      if (setup_ps != core_active_ps)
        error($sformatf("read of %03x: setup phase %0d ns after the core side became active, aimed at 0",
                        addresses[k], (setup_ps - core_active_ps) / 1000));
      note($sformatf("read of %03x in the first core cycle after the hram reset: %08x", addresses[k], value));
      if (addresses[k] != reg_address("HRAM_STATUS") && value != 0)
        error($sformatf("register %03x reads %0d in the first cycle after the hram reset", addresses[k], value));
      if (addresses[k] == reg_address("HRAM_STATUS") && value[0])
        error($sformatf("HRAM_STATUS %08x shows ready in the first cycle after the hram reset", value));
    end

    // a trace read decoded in the first usb cycle of the readout FIFO
    wait_us(2.0);
    force dut.u_clocks.hram_request_n = 1'b0;
    wait_us(0.5);
    watch_reset(-1);
    aimed_prepare('{16'hA503});
    core_step();
    release_ps = now_ps() + 100 * TICK_PS;
    fork
      begin
        wait_until_ps(release_ps);
        release dut.u_clocks.hram_request_n;
      end
      begin
        wait_until_ps(release_ps + usb_delay_ps - trace_latency_ps);
        aimed_last(16'd256);
      end
    join
    host_receive(2, reply, ok);
    host_release();
    wait_active();
    if (decode_ps != usb_active_ps)
      error($sformatf("trace read decoded %0d ns after the usb side became active, aimed at 0",
                      (decode_ps - usb_active_ps) / 1000));
    if (ok) begin
      note($sformatf("trace read in the first usb cycle after the hram reset: %04x %04x, %0d records available",
                     reply[0], reply[1], decode_available));
      if (reply[0] != 16'h5A03 || reply[1] != 16'(decode_available) || reply[1] != 0)
        error($sformatf("trace read after the hram reset answered %04x %04x with %0d records available",
                        reply[0], reply[1], decode_available));
    end
    reset_watch = 1'b0;

    wait_us(40.0);
    check_calibrated();
    wait_periods(2);
    finish_run();
  endtask
