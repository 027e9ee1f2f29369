  // Once link 0 is acquired, two responses in a row carry a t3 500 ticks
  // later than the one the remote end sent them at, so both measurements
  // fall 250 ticks short and are ignored as outliers. Two misses stay below
  // loss_count, the link stays acquired and later responses are accepted.
  // Responses accepted must count only the seed, accepted and re-seed
  // records, and outliers the ignored and re-seed records, on every link.
  task automatic case_responses_accepted();
    response_change_t stamped_late;
    int               first;
    int               accepted;
    int               outliers;
    int               changes;

    fast_profile();
    reg_value["OUTLIER_LIMIT"] = 50;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    changes = state_changes[0];

    // a negative transit sends the response at once and stamps t3 that much later
    stamped_late = no_response_change();
    stamped_late.transit_ps = -500 * TICK_PS;
    first = peer_requests[0] + 1;
    change_response(0, first, stamped_late);
    change_response(0, first + 1, stamped_late);
    while (peer_requests[0] < first + 5) wait_us(1.0);
    wait_periods(2);
    end_run();

    note($sformatf("link 0 exchange records: %0d seed, %0d accepted, %0d ignored, %0d re-seed, %0d unexpected",
                   exchange_count[0][0], exchange_count[0][1], exchange_count[0][2], exchange_count[0][3],
                   exchange_count[0][4]));
    if (exchange_count[0][2] != 2)
      error($sformatf("link 0 has %0d exchange records with result outlier ignored, expected 2",
                      exchange_count[0][2]));
    if (state_changes[0] != changes || link_state[0] != 2'd3)
      error($sformatf("link 0 changed state %0d times after it was acquired and ends in state %0d",
                      state_changes[0] - changes, link_state[0]));
    for (int link = 0; link < 8; link++) begin
      accepted = exchange_count[link][0] + exchange_count[link][1] + exchange_count[link][3];
      outliers = exchange_count[link][2] + exchange_count[link][3];
      if (int'(link_count[link][8]) != accepted)
        error($sformatf("LINK_COUNT[%0d][8] reads %0d, the trace has %0d seed, accepted and re-seed records",
                        link, link_count[link][8], accepted));
      if (int'(link_count[link][10]) != outliers)
        error($sformatf("LINK_COUNT[%0d][10] reads %0d, the trace has %0d ignored and re-seed records",
                        link, link_count[link][10], outliers));
    end
    conclude();
  endtask
