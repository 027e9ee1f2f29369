  // The right edge clock restarts one edge late in the first start-up
  // attempt, so the right divider slips by half an sclk period. The start-up
  // sequence must see it, repeat and align.
  task automatic case_divider_slip();
    logic [31:0] value;

    fast_profile();
    right_side_leads(0.3);
    power_up();
    write_parameters();
    fork
      begin
        @(posedge dut.eclk_stop_right);
        @(negedge dut.eclk_stop_right);
        force dut.eclk_stop_right = 1'b1;
        @(negedge dut.eclk_right_in);
        @(negedge dut.eclk_right_in);
        release dut.eclk_stop_right;
        note("right edge clock restart held back by one edge");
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
