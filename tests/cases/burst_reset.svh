  // Resets land in the middle of a HyperRAM burst: a usb reset during a read
  // burst, which must complete and enter the readout FIFO, and a core reset
  // during a write burst, which must be cut off in the cycle that empties
  // the ring. The monitor checks every cycle of the emptied ring for zero
  // pointers and no burst. A core reset during a read burst is in
  // hram_reset_discarded, because a second core reset in one run repeats
  // symbol times that the egress checks cannot tell apart.
  bit          burst_watch = 1'b0;
  longint      burst_cut_ps;
  logic [3:0]  burst_cut_state;
  logic [1:0]  burst_cut_kind;
  logic [7:0]  burst_cut_word;
  logic [7:0]  burst_cut_words;

  always @(posedge dut.u_core.hram_clk)
    if (burst_watch && !`FH_HRAM.ring_active && burst_cut_ps < 0) begin
      burst_cut_ps    = now_ps();
      burst_cut_state = 4'(`FH_HRAM.state);
      burst_cut_kind  = 2'(`FH_HRAM.kind);
      burst_cut_word  = `FH_HRAM.word_count;
      burst_cut_words = `FH_HRAM.burst_words;
    end

  // a burst of four records or more, one record into its data
  task automatic wait_burst(input logic [1:0] kind, output bit found);
    realtime limit = $realtime + 200_000.0;
    found = 1'b0;
    while (!found && $realtime < limit) begin
      @(posedge dut.u_core.hram_clk);
      if (`FH_HRAM.state == 4'd3 && 2'(`FH_HRAM.kind) == kind && `FH_HRAM.burst_words >= 8'd32
          && `FH_HRAM.word_count == 8'd8 && (kind == 2'd1 ? `FH_HRAM.data_phase : `FH_HRAM.collecting))
        found = 1'b1;
    end
    if (!found) error($sformatf("no %s burst of four records or more in 200 us", kind == 2'd1 ? "write" : "read"));
    #1;
  endtask

  task automatic core_reset_in_burst(input logic [1:0] kind);
    bit found;
    string name = kind == 2'd1 ? "write" : "read";
    wait_burst(kind, found);
    if (!found) return;
    burst_cut_ps = -1;
    burst_watch  = 1'b1;
    core_reset_n = 1'b0;
    wait_us(1.0);
    core_reset_n = 1'b1;
    burst_watch = 1'b0;
    if (burst_cut_ps < 0) error($sformatf("the core reset in a %s burst never reached the controller", name));
    else if (burst_cut_state != 4'd3 || burst_cut_kind != kind)
      error($sformatf("the %s burst had ended when the ring was emptied (state %0d)", name, burst_cut_state));
    else
      note($sformatf("%s burst cut off at word %0d of %0d by the core reset", name, burst_cut_word, burst_cut_words));

    control_value = '0;
    stop_peers();
    for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;
    wait_offset_valid_and_store();
    rewrite_parameters();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 300.0);
    start_peers();
    wait_periods(1);
  endtask

  task automatic case_burst_reset();
    bit          found;
    logic [19:0] fetch_before;
    logic [4:0]  records;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);

    // usb reset in a read burst; the host is held off so no reply is cut
    host_acquire();
    wait_burst(2'd2, found);
    if (found) begin
      fetch_before = `FH_HRAM.fetch_pointer;
      records = `FH_HRAM.burst_records;
      force dut.u_clocks.usb_request_n = 1'b0;
      wait_us(1.0);
      release dut.u_clocks.usb_request_n;
      wait_us(2.0);
      note($sformatf("usb reset in a read burst of %0d records, F moved by %0d", records,
                     20'(`FH_HRAM.fetch_pointer - fetch_before)));
      if (20'(`FH_HRAM.fetch_pointer - fetch_before) < 20'(records))
        error("the read burst under the usb reset did not enter the readout FIFO");
    end
    host_release();
    wait_periods(1);

    core_reset_in_burst(2'd1);
    wait_periods(1);
    finish_run();
  endtask
