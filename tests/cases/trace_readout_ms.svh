  // Trace readout at full rate. Every link is saturated as in full_rate,
  // the background drain is off, and the host sends one trace read of 4,096
  // records every millisecond while the FT600 raises TXE# and RXF# at random
  // edges and the host stops reading for up to 20 us at random times. After
  // every reply R must equal the records the host has read, and no record
  // may be refused or lost.
  int readout_stalls = 0;
  bit readout_stalling = 1'b0;
  int unsigned readout_random = 32'h0BAD_5EED;

  function automatic int unsigned readout_draw(input int unsigned limit);
    readout_random ^= readout_random << 13;
    readout_random ^= readout_random >> 17;
    readout_random ^= readout_random << 5;
    return readout_random % limit;
  endfunction

  task automatic readout_check_pointer(input string when);
    logic [31:0] values[$];
    reg_read_many('{reg_address("TRACE_RING_READ")}, values);
    if (values[0] != 32'(20'(usb_records.size())))
      error($sformatf("TRACE_RING_READ %0d %s, the host has read %0d records", values[0], when,
                      usb_records.size()));
  endtask

  task automatic readout_every_ms(input int milliseconds);
    ring_view_t view;
    int         received;
    int         fill_high = 0;
    int         largest = 0;
    longint     start_ps;
    longint     next_ps;
    longint     longest_ps = 0;

    reg_value["DEADLINE_OFFSET"] = 5850;
    reg_value["EXCHANGE_PERIOD"] = 14000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count  = 8;
      peer[link].frag_length = 1025;
      peer[link].lead_ticks  = 200;
      peer[link].rx_delay_ps = (link == 6 ? 5530 : 30) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps = peer[link].rx_delay_ps;
    end
    u_usb.txe_busy_permille = 200;
    u_usb.rxf_busy_permille = 100;
    u_usb.busy_longest      = 16;
    trace_drain = 1'b0;
    timeout_us  = 3000.0 + 1500.0 * milliseconds;

    bring_up();
    wait_state(8'hFF, 2'd3, 3000.0);
    start_peers();
    u_hram.measure_start();

    // host stalls of 1 to 20 us, 20 to 120 us apart
    readout_stalling = 1'b1;
    fork
      while (readout_stalling) begin
        wait_us(20.0 + real'(readout_draw(100)));
        u_usb.host_stalled = 1'b1;
        wait_us(1.0 + real'(readout_draw(20)));
        u_usb.host_stalled = 1'b0;
        readout_stalls++;
      end
    join_none

    next_ps = now_ps();
    for (int k = 0; k < milliseconds; k++) begin
      next_ps += 1_000_000_000;
      while (now_ps() < next_ps) wait_us(1.0);
      read_ring(view);
      if (int'(view.fill) > fill_high) fill_high = int'(view.fill);
      start_ps = now_ps();
      trace_read(4096, received);
      if (now_ps() - start_ps > longest_ps) longest_ps = now_ps() - start_ps;
      if (received > largest) largest = received;
      note($sformatf("readout: read %0d answered %0d records in %0.1f us, %0d read in all", k + 1, received,
                     real'(now_ps() - start_ps) / 1.0e6, usb_records.size()));
      if (received == 0) error("a trace read at full rate was answered with no record");
      wait_us(1.0);
      readout_check_pointer("after a reply");
    end
    readout_stalling = 1'b0;
    wait_us(25.0);

    end_run();
    readout_check_pointer("at the end");
    note($sformatf("readout: %0d reads a millisecond apart, largest %0d records, longest %0.1f us, ring fill at most %0d before a read",
                   milliseconds, largest, real'(longest_ps) / 1.0e6, fill_high));
    note($sformatf("readout: %0d host stalls; ft600 %0d TXE# and %0d RXF# pulses, %0d of one edge, %0d writes refused, %0d reads with RXF# high",
                   readout_stalls, u_usb.txe_pulses, u_usb.rxf_pulses, u_usb.single_edge_pulses,
                   u_usb.writes_refused, u_usb.reads_refused));
    if (u_usb.writes_refused == 0 || u_usb.single_edge_pulses == 0)
      error("the FT600 refused no word or raised no single-edge pulse");
    if (tap_refused != 0 || ring_full_lost != 0)
      error($sformatf("%0d trace records refused, %0d counted lost to a full ring", tap_refused, ring_full_lost));
    if (tap_matched == 0 || ring_matched != tap_matched || usb_records.size() != tap_matched)
      error($sformatf("%0d records read by the host, %0d matched to the tap, %0d to ring reads", usb_records.size(),
                      tap_matched, ring_matched));
    for (int link = 0; link < 8; link++)
      for (int reason = 7; reason <= 13; reason++)
        if (reason_count[link][reason] != 0)
          error($sformatf("link %0d dropped %0d fragments for reason %0d", link, reason_count[link][reason],
                          reason));
    conclude();
  endtask

  task automatic case_trace_readout_ms();
    readout_every_ms(2);
  endtask
