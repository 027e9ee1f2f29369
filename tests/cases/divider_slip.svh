  // The right edge clock restarts one edge late in the first start-up
  // attempt and the left one in the second, so each divider slips by half an
  // sclk period in turn. The start-up sequence must see both, repeat and
  // align on the third attempt.
  task automatic case_divider_slip();
    logic [31:0] value;

    fast_profile();
    right_side_leads(0.3);
    power_up();
    write_parameters();
    fork
      begin
        @(posedge dut.u_clocks.stop_right);
        @(negedge dut.u_clocks.stop_right);
        force dut.u_clocks.stop_right = 1'b1;
        @(negedge dut.eclk_right_in);
        @(negedge dut.eclk_right_in);
        release dut.u_clocks.stop_right;
        note("right edge clock restart held back by one edge");
        @(posedge dut.u_clocks.stop_left);
        @(negedge dut.u_clocks.stop_left);
        force dut.u_clocks.stop_left = 1'b1;
        @(negedge dut.eclk_left_in);
        @(negedge dut.eclk_left_in);
        release dut.u_clocks.stop_left;
        note("left edge clock restart held back by one edge");
      end
    join_none
    start_egress();
    reg_read("STARTUP_STATUS", value);
    note($sformatf("start-up took %0d attempts, capture %0d", value[3:0], value[31:16]));
    if (value[3:0] != 3) error($sformatf("%0d start-up attempts, expected 3 with a slip of each side", value[3:0]));
    if (value[31:16] != 513) error($sformatf("capture %0d after the start-up, expected 513", value[31:16]));
    wait_store_built();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
