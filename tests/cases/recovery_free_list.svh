  // The free list is abandoned in both copies of the next-page table under
  // traffic on every link, with automatic recovery off, so that the store
  // runs on the few pages that come back and fragments wait in the link
  // buffers. A host start then starts the recovery while fewer pages are
  // free than a fragment needs. Fragments judged before the drain start are
  // written or cut off with no space, later ones are cut off for the
  // recovery, and the model places every cut-off from the links' boundary
  // records alone.
  // Responses wait in the link buffers behind those fragments, so a link can
  // be lost for missed responses before and during the drain, and the case
  // requires only that every link is acquired again after the recovery.
  int free_list_stall[8];
  int free_list_stall_worst = 0;

  always @(posedge dut.core_clk)
    for (int link = 0; link < 8; link++) begin
      free_list_stall[link] = `FH_CORE.st_wr_valid[link] && !`FH_CORE.st_wr_ready[link]
                              ? free_list_stall[link] + 1 : 0;
      if (free_list_stall[link] > free_list_stall_worst) free_list_stall_worst = free_list_stall[link];
    end

  // insertions in the drain of fragments that arrived before its start
  int drain_inserted = 0;
  int drain_wait_worst = 0;

  always @(posedge dut.core_clk)
    if (dut.core_rst_n && recovery_state_now() == 1 && `FH_INSERT_GO && `FH_INSERT_DESC.store) begin
      automatic int age = s32(`FH_AIR_TIME - `FH_INSERT_DESC.arrival) + 5;
      drain_inserted++;
      if (age > drain_wait_worst) drain_wait_worst = age;
    end

  task automatic case_recovery_free_list();
    recovery_status_t view;
    logic [31:0]      leaks;
    realtime          limit;
    int               stalled;
    int               lag;
    int               late_cut = 0;
    int               lag_worst = 0;
    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    leak_case_start();
    recovery_auto_off();
    inject_free_list(1'b1);
    insert_bound = 1 << 20;

    // fewer pages free than a 1,024-byte fragment needs, for 100 cycles
    limit = $realtime + 200_000.0;
    stalled = 0;
    do begin
      @(posedge dut.core_clk);
      stalled = pages_free_now() < 17 ? stalled + 1 : 0;
    end while (stalled < 100 && $realtime < limit);
    if (stalled < 100) error("the store never ran short of pages after the free list was lost");
    else note($sformatf("%0d pages free for 100 cycles", pages_free_now()));
    recovery_control(1'b1, 1'b1);
    leak_case_finish(1, 4, 1'b0);

    for (int link = 0; link < 8; link++)
      foreach (fragment_reason[link][k])
        if (fragment_reason[link][k] == 8'd16) begin
          lag = s32(recoveries[0].start_air - fragment_arrival[link][k]);
          if (lag > lag_worst) lag_worst = lag;
          if (lag > 512) late_cut++;
        end
    note($sformatf("%0d fragments cut off that arrived over 512 ticks before the drain start (worst %0d); %0d stored in the drain, the latest %0d ticks after its arrival; longest wait of a store word %0d cycles",
                   late_cut, lag_worst, drain_inserted, drain_wait_worst, free_list_stall_worst));

    read_recovery_status(view);
    reg_read_address(regmap_address("STORE_LEAKS"), leaks);
    note($sformatf("STORE_LEAKS = %08x", leaks));
    if (view.reclaimed_pages < 2000)
      error($sformatf("recovery reclaimed %0d pages of an abandoned free list, expected at least 2,000",
                      view.reclaimed_pages));
    conclude();
  endtask
