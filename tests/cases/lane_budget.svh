  // Link 0 sends eleven 1,024-byte fragments for one symbol, the first of
  // them early. The lane budget of the reference period admits ten and
  // refuses the eleventh, and a missing mark follows the ten.
  task automatic case_lane_budget();
    symbol_change_t burst;

    reference_profile();
    burst = no_symbol_change();
    burst.count = 0;
    change_symbol(0, 1, burst);
    burst.count = 11;
    burst.depart_shift = -1400;
    change_symbol(0, 2, burst);
    peer[0].lead_ticks = 1600;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    end_run();
    if (reason_count[0][9] != 1)
      error($sformatf("%0d lane budget refusals on link 0, expected 1", reason_count[0][9]));
    conclude();
  endtask
