  // host_short with the tool's recover command between the bring-up and the
  // capture: every link sends two data fragments and one control fragment a
  // symbol through the recovery, and the capture holds its boundary records
  // and the fragments cut off.
  task automatic case_host_recovery();
    control_profile();
    host_profile();
    host_open();
    fork watch_host_recovery(); join_none
    fork host_traffic_end(8); join_none
    host_serve();
    check_host_recovery();
    host_finish();
  endtask
