  // A list entry uncorrectable at an insertion: link 2's second fragment is
  // refused for the list entry, its first fragment's list is lost, and the
  // leak event starts the recovery. The take that later reads the entry
  // raises a second leak event, merged into the running recovery.
  task automatic case_recovery_list_insert();
    recovery_status_t view;
    recovery_expect("count", 1);
    recovery_expect("cause", 4);
    leak_case_start();
    inject_sorter(2, "sorter_list_insert", 1'b1);
    leak_case_finish(4);
    read_recovery_status(view);
    if (view.merged == 0) error("the take of the damaged entry was not merged into the recovery");
    if (class_reason[2][0][15] != 1)
      error($sformatf("link 2: %0d insertions refused for the list entry, expected 1", class_reason[2][0][15]));
    conclude();
  endtask
