  // The list entry of link 2 is made uncorrectable for one symbol's take and
  // that of link 7 for the next symbol's. Link 7 has the longest delay, so
  // its first fragment of the next symbol is held at the drain start and its
  // second is cut off, and no insertion reads the entry before the take. The first take's leak starts a recovery, the second take reads
  // its entry during the drain and its leak is merged and counted. The
  // rebuild reclaims both lists.
  task automatic case_recovery_modes_second_error();
    recovery_status_t view;
    logic [31:0]      first;
    logic [31:0]      second;
    int               pages;
    int               fragments;

    modes_bring_up();
    modes_list_take_error(2, 1, '0, first);
    modes_list_take_error(7, 0, first + 32'(period()), second);
    wait_recovery_state(1, 100.0);
    access_after_recovery_end(view);
    modes_check_recovery(0, 5, 1'b0, 1, merges_seen);
    if (!merged_cause(5)) error("the second leak was not merged into the running recovery");
    foreach (merge_causes[k])
      if (merge_causes[k] != 5 && merge_causes[k] != 8)
        error($sformatf("a request with cause %0d was merged; the two list errors give one take leak and the slot audit's reports",
                        merge_causes[k]));

    pages = stored_pages[stored_key(2, first)] + stored_pages[stored_key(7, second)];
    fragments = stored_fragments[stored_key(2, first)] + stored_fragments[stored_key(7, second)];
    if (view.reclaimed_pages != pages || view.reclaimed_descriptors != fragments)
      error($sformatf("RECOVERY_RECLAIMED reads %0d pages and %0d descriptors, the two leaked lists held %0d and %0d",
                      view.reclaimed_pages, view.reclaimed_descriptors, pages, fragments));
    wait_periods(3);

    recovery_expect("count", 1);
    recovery_expect("cause", 5);
    recovery_expect("merged", merges_seen);
    recovery_expect("reclaimed_pages", pages);
    recovery_expect("reclaimed_descriptors", fragments);
    end_run();
    modes_finish(recoveries[0].end_air);
  endtask
