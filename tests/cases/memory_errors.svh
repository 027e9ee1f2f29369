  task automatic inject_counter(input bit double);
    // COUNT[13] (start-up failures) is never compared by the model
    `FH_REGS.u_counters.macro.flip_word(16 * 8 + 13, flip_mask(double));
    memory_error_event("register_counter", double);
  endtask

  task automatic inject_free(input bit double);
    `FH_SORTER.free_list.fifo.macro.flip_next_write(flip_mask(double));
    while (`FH_SORTER.free_list.fifo.macro.flips_done != `FH_SORTER.free_list.fifo.macro.flip_requests)
      @(posedge dut.core_clk);
    memory_error_event("sorter_free", double);
  endtask

  // a single and a double error in every memory of the core, each on a link
  // or symbol of its own while all links carry traffic; the check leaves out
  // only the fragments and lane symbols the specification says are damaged
  task automatic case_memory_errors();
    foreach (error_count_expected[k]) error_count_expected[k] = '{0, 0};
    foreach (count_expected[k]) count_expected[k] = '{0, -1};

    // link buffers
    expect_counter(1, 0, 1, 1);
    expect_counter(1, 1, 2, 2);
    // lane buffers: the two injected doubles and a poisoned entry or two for
    // the store word
    expect_counter(1, 2, 1, 1);
    expect_counter(1, 3, 3, 4);
    // sorter list table: the take, the insertion, and the take that may
    // read the entry the refused insertion left
    expect_counter(1, 8, 1, 1);
    expect_counter(1, 9, 2, 3);
    // descriptors, next pointers and the free FIFO
    expect_counter(1, 10, 3, 3);
    expect_counter(1, 11, 2, 2);
    expect_counter(1, 12, 1, 1);
    expect_counter(1, 13, 1, 1);
    error_count_expected[14] = '{0, -1};
    error_count_expected[15] = '{0, -1};
    // store words and next-page entries
    expect_counter(0, 6, 2, 2);
    expect_counter(0, 7, 1, 1);
    // the double error lands in the count bits 0 and 1, used as read
    expect_counter(0, 13, 3, 3);

    fast_profile();
    bring_up();
    // the leaks stay until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    inject_free(1'b0);
    inject_free(1'b1);
    wait_periods(1);

    fork
      begin
        inject_link_buffer(0, "payload", 1'b1);
        wait_periods(2);
        inject_link_buffer(0, "payload", 1'b0);
      end
      inject_link_buffer(1, "header", 1'b1);
      begin
        inject_store(3, "store_bank", 1'b1);
        wait_periods(2);
        inject_store(3, "store_bank", 1'b0);
      end
      inject_store(4, "store_next_page", 1'b0);
      begin
        inject_lane(5, "lane_payload", 1'b1);
        wait_periods(2);
        inject_lane(5, "lane_payload", 1'b0);
        wait_periods(2);
        inject_lane(5, "lane_control", 1'b1);
      end
      begin
        inject_sorter(6, "sorter_list_take", 1'b1);
        wait_periods(2);
        inject_sorter(6, "sorter_list_take", 1'b0);
        wait_periods(2);
        inject_sorter(6, "sorter_list_insert", 1'b1);
      end
      begin
        inject_sorter(7, "sorter_descriptor", 1'b0);
        wait_periods(2);
        inject_sorter(7, "sorter_next", 1'b1);
        wait_periods(2);
        inject_sorter(7, "sorter_next", 1'b0);
      end
      begin
        inject_counter(1'b0);
        wait_us(20.0);
        inject_counter(1'b1);
      end
    join

    // the free FIFO is read once the sorter has used every fresh descriptor
    while (!`FH_SORTER.free_list.fresh[8]) wait_us(5.0);
    wait_periods(2);
    end_run();
    check_error_counters();
    conclude();
  endtask
