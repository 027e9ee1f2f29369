  // A usb reset falls after the bridge has taken a record from the readout
  // FIFO and before its last word has left. The reply arrives cut short, the
  // host keeps its whole records and drops the partial one, and the next
  // trace read must start with the record that was not sent in full. The
  // first reset falls while the host stalls the FT600 with part of a record
  // sent, the second in the usb cycle after trace_rd_en.
  function automatic int readout_unsent();
    return int'(7'(`FH_HRAM.usb_taken - `FH_HRAM.usb_sent));
  endfunction

  task automatic cut_reply(input bit stall);
    logic [15:0] words[$];
    logic [15:0] record_words[$];
    longint      times[$];
    logic [127:0] record;
    record_t     entry;
    int          announced;
    int          whole;
    int          unsent;
    int          rd_seen = 0;

    host_acquire();
    u_usb.to_fpga.push_back(16'hA503);
    u_usb.to_fpga.push_back(16'd256);
    while (u_usb.from_fpga.size() < 2) @(posedge usb_clk);
    announced = int'(u_usb.from_fpga[1]);
    if (u_usb.from_fpga[0] != 16'h5A03 || announced < 4)
      error($sformatf("trace read answered %04x %04x, four records or more are needed", u_usb.from_fpga[0],
                      u_usb.from_fpga[1]));

    if (stall) begin
      // two records and three words of the third, then the FT600 stalls
      while (u_usb.from_fpga.size() < 2 + 19) @(posedge usb_clk);
      u_usb.host_stalled = 1'b1;
      repeat (20) @(posedge usb_clk);
    end else begin
      // the reset in the cycle after the third record's trace_rd_en
      while (rd_seen < 3) begin
        @(posedge usb_clk);
        if (`FH_BRIDGE.trace_rd_en) rd_seen++;
      end
      #1;
    end
    unsent = readout_unsent();
    note($sformatf("usb reset with %0d records read from the readout FIFO and not sent, %0d reply words received",
                   unsent, u_usb.from_fpga.size()));
    if (stall && unsent == 0) error("no record was between its read and its last word at the usb reset");
    force dut.u_clocks.usb_request_n = 1'b0;
    wait_us(1.0);
    release dut.u_clocks.usb_request_n;
    u_usb.host_stalled = 1'b0;
    wait_us(2.0);

    // the whole records of the cut reply are the host's
    while (u_usb.from_fpga.size() != 0) begin
      words.push_back(u_usb.from_fpga.pop_front());
      times.push_back(u_usb.from_fpga_ps.pop_front());
    end
    whole = (words.size() - 2) / 8;
    if (whole >= announced) error($sformatf("the reply of %0d records was not cut short", announced));
    for (int index = 0; index < whole; index++) begin
      for (int k = 0; k < 8; k++) record[16*k +: 16] = words[2 + 8 * index + k];
      entry.record  = record;
      entry.time_ps = now_ps();
      entry.sent_ps = times[2 + 8 * index + 7];
      entry.command_ps = now_ps();
      usb_records.push_back(entry);
      usb_record_read(entry);
    end
    note($sformatf("cut reply: %0d of %0d records whole, %0d words of a partial record dropped", whole,
                   announced, (words.size() - 2) % 8));
    host_commands++;
    usb_trace_reads++;
    host_release();
  endtask

  task automatic case_usb_reset_reply();
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);

    // records gather in the readout FIFO while the host does not poll
    trace_drain = 1'b0;
    wait_us(30.0);
    cut_reply(1'b1);
    wait_us(30.0);
    cut_reply(1'b0);
    trace_drain = 1'b1;
    wait_periods(2);
    finish_run();
  endtask
