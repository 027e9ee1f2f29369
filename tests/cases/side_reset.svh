  // the left side's logic is reset while its lanes send a symbol; the right
  // side keeps its timing and the left resumes
  task automatic case_side_reset();
    logic [31:0] symbol;

    fast_profile();
    right_side_leads(0.3);
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);

    symbol = next_symbol(air_at(now_ps()));
    wait_air(symbol + reg_value["DEADLINE_OFFSET"] + 32'd640 + 32'd150);
    soft_reset_pulse(13'h200, 1.0);
    wait_periods(5);
    finish_run();
  endtask
