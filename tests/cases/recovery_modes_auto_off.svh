  // With automatic recovery off, a take leaks link 4's list. The link page
  // quota is set 8 pages above the most a link holds at this period (64),
  // as the reference quota is at the largest delay spread, so the leak cuts link 4
  // off over quota from then on and no recovery starts. A host start then
  // recovers the leak, and no fragment is refused over quota after it.
  task automatic case_recovery_modes_auto_off();
    recovery_status_t view;
    logic [31:0]      leaked;
    logic [31:0]      started_air;
    int               over;

    fast_profile();
    reg_value["LINK_PAGE_QUOTA"] = 72;
    bring_up();
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    pages_peak_on = 1'b1;
    wait_periods(2);
    pages_peak_on = 1'b0;
    for (int link = 0; link < 8; link++)
      note($sformatf("link %0d held at most %0d pages before the leak", link, pages_peak[link]));

    modes_list_take_error(4, 1, '0, leaked);
    wait_air(leaked + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd600);
    wait_periods(2);
    if (recoveries.size() != 0) error("a store recovery started with automatic recovery off");
    over = modes_reasons(4, leaked, air_at(now_ps()), 12);
    note($sformatf("link 4: %0d fragments refused over quota after the leak", over));
    if (over == 0) error("link 4 was never refused over quota after its list leaked");

    started_air = air_at(now_ps());
    recovery_host_start();
    access_after_recovery_end(view);
    modes_check_recovery(0, 1, 1'b0, 1, 0);
    if (view.reclaimed_pages != stored_pages[stored_key(4, leaked)]
        || view.reclaimed_descriptors != stored_fragments[stored_key(4, leaked)])
      error($sformatf("RECOVERY_RECLAIMED reads %0d pages and %0d descriptors, the leaked list held %0d and %0d",
                      view.reclaimed_pages, view.reclaimed_descriptors, stored_pages[stored_key(4, leaked)],
                      stored_fragments[stored_key(4, leaked)]));
    wait_periods(2);

    recovery_expect("count", 1);
    recovery_expect("cause", 1);
    recovery_expect("merged", 0);
    recovery_expect("reclaimed_pages", stored_pages[stored_key(4, leaked)]);
    recovery_expect("reclaimed_descriptors", stored_fragments[stored_key(4, leaked)]);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
