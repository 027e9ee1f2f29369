  // The right side counter leaves its clear one sclk cycle after the left in
  // the first start-up attempt. The start-up sequence must see it, repeat and
  // align.
  task automatic case_counter_slip();
    logic [31:0] value;

    fast_profile();
    right_side_leads(0.3);
    power_up();
    write_parameters();
    fork
      begin
        @(posedge dut.u_core.side_clear);
        @(negedge dut.u_core.side_clear);
        force `FH_SIDE_RIGHT.side_clear = 1'b1;
        @(posedge dut.sclk_right);
        #0.5;
        release `FH_SIDE_RIGHT.side_clear;
        note("right side counter clear held for one sclk edge");
      end
    join_none
    start_egress();
    reg_read("STARTUP_STATUS", value);
    note($sformatf("start-up took %0d attempts", value[3:0]));
    if (value[3:0] < 2) error("the slip was not seen, the start-up did not repeat");
    wait_store_built();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
