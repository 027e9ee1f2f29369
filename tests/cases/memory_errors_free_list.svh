  // a free list entry that fails in both copies, so the list is abandoned
  // and the next chain returned starts a new one
  task automatic case_memory_errors_free_list();
    logic [31:0] leaks;
    int          held;
    foreach (error_count_expected[k]) error_count_expected[k] = '{0, -1};
    foreach (count_expected[k]) count_expected[k] = '{0, -1};
    expect_counter(0, 6, 0, 0);
    expect_counter(0, 7, 2, 2);
    expect_no_drop = 1'b0;

    fast_profile();
    bring_up();
    // the abandoned list stays until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    inject_free_list(1'b1);
    // the store goes on with the few pages held at the loss, so words wait
    // for pages and insertions can take longer than the bound
    insert_bound = 1 << 20;
    wait_periods(4);
    end_run();
    check_error_counters();

    // with every fragment released, the leak is what the new list lacks
    held = 0;
    for (int link = 0; link < 8; link++) held += int'(`FH_CORE.pages_held[link]);
    reg_read("STORE_LEAKS", leaks);
    note($sformatf("STORE_LEAKS = %08x, %0d pages free, %0d held", leaks, `FH_CORE.pages_free, held));
    if (held != 0) error($sformatf("%0d pages still held after the run", held));
    if (int'(leaks[11:0]) != 3071 - int'(`FH_CORE.pages_free) || leaks[11:0] < 12'd2000
        || leaks[31:12] != '0)
      error($sformatf("STORE_LEAKS reads %08x with %0d pages free", leaks, `FH_CORE.pages_free));
    conclude();
  endtask
