  // The session of host_short with the trace ring's pointers preset 448
  // records below the wrap of their 20 bits, so that the capture runs across
  // the wrap and closes its accounting identity at the quiet end above it.
  // The peers send from the tool's link enable on, so that no record of a
  // link comes before its first link event, which the trace check needs to
  // know the link's state in a capture that does not start at R0 = 0.
  task automatic case_host_ring_wrap();
    control_profile();
    host_profile();
    for (int link = 0; link < 8; link++) peer[link].send = 1'b0;
    host_open();
    fork
      ring_preset(20'hFFE40);
      begin
        wait (host_links_enabled);
        for (int link = 0; link < 8; link++) peer[link].send = 1'b1;
      end
      host_traffic_end(8);
    join_none
    host_serve();
    if (`FH_HRAM.write_pointer >= 20'hFFE40)
      error($sformatf("the ring's write pointer stands at %05x, short of the wrap", `FH_HRAM.write_pointer));
    host_finish();
  endtask
