  // A next-descriptor entry uncorrectable: link 7's lane ends its list at the
  // first fragment and sends a mark, the second descriptor and its pages
  // stay allocated, and the leak event starts the recovery.
  task automatic case_recovery_next_desc();
    recovery_expect("count", 1);
    recovery_expect("cause", 6);
    leak_case_start();
    inject_sorter(7, "sorter_next", 1'b1);
    leak_case_finish(6);
    conclude();
  endtask
