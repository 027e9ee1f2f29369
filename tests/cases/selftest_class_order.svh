  // expect: class order
  // the first data fragment of a symbol on lane 2 is moved ahead of its
  // control fragment as the lane is decoded
  task automatic case_selftest_class_order();
    control_profile();
    for (int link = 0; link < 8; link++) peer[link].control_first = 1'b1;
    class_plant_link = 2;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
