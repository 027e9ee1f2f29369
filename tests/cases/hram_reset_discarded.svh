  // A hram reset alone empties a ring that holds records the host has not
  // read. TRACE_RING_DISCARDED must grow by exactly the records never
  // received, with the host idle, and in a second reset with the host
  // reading by those plus at most the records received from 200 ns before
  // the reset on. A core reset one record into a read burst comes first,
  // early in the run, so that the symbol times of the restart soon pass
  // those used before it; the burst must still be running when the
  // controller sees the ring emptied.
  task automatic discarded_check(input string when, input bit exact);
    logic [31:0] value;
    int          unread;
    int          late;
    reg_read("TRACE_RING_DISCARDED", value);
    discarded_expected(unread, late);
    note($sformatf("%s: TRACE_RING_DISCARDED %0d, %0d records never received, %0d received late", when, value,
                   unread, late));
    if (int'(value) < unread || int'(value) > unread + (exact ? 0 : late))
      error($sformatf("%s: TRACE_RING_DISCARDED reads %0d, expected %0d to %0d", when, value, unread,
                      unread + (exact ? 0 : late)));
  endtask

  task automatic case_hram_reset_discarded();
    ring_view_t view;

    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    core_reset_in_burst(2'd2);

    // the host stops reading and the ring fills behind the readout FIFO
    trace_drain = 1'b0;
    wait_us(60.0);
    read_ring(view);
    if (view.fill < 64) error($sformatf("the ring holds %0d records before the reset, 64 or more are needed", view.fill));
    soft_reset_pulse(13'h1000, 2.0);
    wait_us(40.0);
    check_calibrated();
    discarded_check("idle host", 1'b1);
    if (ring_discarded_read != 0) error("TRACE_RING_DISCARDED was read before the end of the run");

    // again with the host reading
    trace_drain = 1'b1;
    wait_us(40.0);
    soft_reset_pulse(13'h1000, 2.0);
    wait_us(40.0);
    check_calibrated();
    discarded_check("host reading", 1'b0);
    wait_periods(1);
    finish_run();
  endtask
