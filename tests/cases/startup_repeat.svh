  // Two start-ups in one run, with traffic after each. The second start-up
  // has the right edge clock restart held back by one edge in its first
  // attempt, so it aligns on the second attempt, whose release edge starts
  // both dividers one edge clock period away from those of the first
  // start-up against core_clk. The model holds the release offsets of the
  // two start-ups to the rule of the specification (Egress timing).
  longint startup_sclk_ps = -1;
  longint startup_stop_ps = -1;
  longint startup_core_ps = -1;

  always @(posedge dut.core_clk) startup_core_ps = now_ps();

  always @(negedge dut.u_clocks.stop_left) begin
    startup_stop_ps = now_ps();
    @(posedge dut.sclk_left);
    startup_sclk_ps = now_ps();
  end

  function automatic longint core_phase(input longint time_ps);
    longint phase = (time_ps - startup_core_ps) % TICK_PS;
    return phase < 0 ? phase + TICK_PS : phase;
  endfunction

  // attempts, capture, egress_offset and the phase against core_clk of the
  // last stop release and first sclk edge of the left side
  task automatic startup_report(input string name);
    logic [31:0] status;
    logic [31:0] offset;

    reg_read("STARTUP_STATUS", status);
    reg_read("EGRESS_OFFSET", offset);
    note($sformatf("%s start-up: %0d attempts, capture %0d, egress_offset %0d", name, status[3:0],
                   status[31:16], offset));
    note($sformatf("%s start-up: left stop released %0d ps and first sclk_left edge %0d ps after a core_clk edge",
                   name, core_phase(startup_stop_ps), core_phase(startup_sclk_ps)));
    if (status[31:16] != 513) error($sformatf("%s start-up ended with capture %0d", name, status[31:16]));
  endtask

  task automatic startup_repeat(input bit slip, input bit plant);
    logic [31:0] status;
    logic [31:0] offset;

    fast_profile();
    right_side_leads(0.3);
    bring_up(8'hFF, 1'b1);
    startup_report("first");
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(2);

    // quiet lanes and release off before the second start-up
    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    wait_periods(2);
    reg_write("CONTROL", control_value & 32'h0000_FF00);

    // A lane finishes the symbol it holds after release goes off, so the
    // lanes are armed again once it has left, and the restart under training
    // is not taken for a gap violation.
    wait_periods(1);
    for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;
    wait_us(1.0);

    if (slip)
      fork
        begin
          @(posedge dut.u_clocks.stop_right);
          @(negedge dut.u_clocks.stop_right);
          force dut.u_clocks.stop_right = 1'b1;
          @(negedge dut.eclk_right_in);
          @(negedge dut.eclk_right_in);
          release dut.u_clocks.stop_right;
          note("right edge clock restart held back by one edge");
        end
      join_none
    start_egress();
    startup_report("second");
    reg_read("STARTUP_STATUS", status);
    if (slip && status[3:0] != 2)
      error($sformatf("second start-up took %0d attempts, expected 2 after the slip", status[3:0]));

    if (plant) begin
      reg_read("EGRESS_OFFSET", offset);
      force `FH_CORE.u_startup.egress_offset = offset + 32'd2;
      note("egress_offset forced two sclk cycles above the rebase");
    end

    reg_write("CONTROL", control_value | 32'h1);
    start_peers();
    wait_periods(2);
    finish_run();
  endtask

  task automatic case_startup_repeat();
    startup_repeat(1'b1, 1'b0);
  endtask
