  // Uncorrectable page fields while every link carries traffic: a free list
  // entry that the walk copy replaces, a descriptor whose page copy gives its
  // pages, and one whose page copy fails too, which keeps its chain. The run
  // goes on until the free list has gone round the store, so that a page
  // handed out twice shows as another fragment's payload.
  task automatic case_memory_errors_pages();
    logic [31:0] leaks;
    foreach (error_count_expected[k]) error_count_expected[k] = '{0, -1};
    foreach (count_expected[k]) count_expected[k] = '{0, -1};
    expect_counter(0, 6, 0, 0);
    expect_counter(0, 7, 1, 1);
    expect_counter(1, 10, 0, 0);
    expect_counter(1, 11, 3, 3);
    // both header entries of each poisoned fragment
    expect_counter(1, 3, 2, 4);

    fast_profile();
    bring_up();
    // the kept chain stays until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    fork
      inject_free_list(1'b0);
      inject_sorter(2, "sorter_descriptor_pages", 1'b1);
      inject_sorter(5, "sorter_descriptor_both", 1'b1);
    join
    wait_periods(13);
    end_run();
    check_error_counters();

    reg_read("STORE_LEAKS", leaks);
    note($sformatf("STORE_LEAKS = %08x", leaks));
    if (leaks != 32'h0001_0000)
      error($sformatf("STORE_LEAKS reads %08x, expected 0 pages and 1 fragment", leaks));
    note($sformatf("page recovery: %0d second reads, the longest issued %0d cycles after the failure",
                   recovery_reads, recovery_longest));
    if (recovery_reads != 1) error($sformatf("%0d page recovery reads, expected 1", recovery_reads));
    conclude();
  endtask
