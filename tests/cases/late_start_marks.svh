  // After the power-up start-up, SYMBOL_PERIOD and SYMBOL_ORIGIN are written
  // while DEADLINE_OFFSET still holds its reset value, so the sequencer's
  // search finds a symbol whose take time falls about 5,100 ticks in the past
  // once DEADLINE_OFFSET is lowered to 600. CONTROL = 0xFF01 follows at once. The
  // sequencer takes the backlog back to back and the lanes start the symbols
  // taken after the enable late and skip them. A mark counts only when it
  // leaves on its lane and a symbol is released only when an item of it
  // leaves on some lane.
  task automatic case_late_start_marks();
    logic [31:0]   value;
    int            marks;
    int            released;

    fast_profile();
    reg_value["DEADLINE_OFFSET"] = 600;
    release_off_at_end = 1'b1;
    power_up();
    wait_offset_valid();
    wait_store_built();
    reg_read("DEADLINE_OFFSET", value);
    if (value != 5700) error($sformatf("DEADLINE_OFFSET reads %0d after power-up, expected 5700", value));
    foreach (reg_order[k])
      if (reg_order[k] != "SYMBOL_PERIOD" && reg_order[k] != "SYMBOL_ORIGIN" && reg_order[k] != "DEADLINE_OFFSET")
        reg_write(reg_order[k], reg_value[reg_order[k]]);

    // the schedule, the lower offset and the enable back to back
    reg_write("SYMBOL_PERIOD", reg_value["SYMBOL_PERIOD"]);
    reg_write("SYMBOL_ORIGIN", reg_value["SYMBOL_ORIGIN"]);
    reg_write("DEADLINE_OFFSET", reg_value["DEADLINE_OFFSET"]);
    enable_links(8'hFF, 1'b1);
    if (control_value != 32'hFF01) error($sformatf("CONTROL written as %08x, expected 0000ff01", control_value));

    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(4);
    end_run();

    note($sformatf("late starts: %0d left, %0d right; %0d symbols released, %0d with an item on a lane",
                   global_count[9], global_count[10], global_count[14], symbol_lanes.size()));
    if (global_count[9] + global_count[10] == 0) error("no lane started a symbol late");
    for (int link = 0; link < 8; link++) begin
      marks = 0;
      foreach (lane_classes[key])
        if (int'(key >> 32) == link)
          marks += lane_classes[key].control_marks + lane_classes[key].data_marks + lane_classes[key].empty_marks;
      if (int'(link_count[link][14]) != marks)
        error($sformatf("LINK_COUNT[%0d][14] reads %0d, lane %0d sent %0d marks", link, link_count[link][14], link,
                        marks));
    end
    released = symbol_lanes.size();
    if (int'(global_count[14]) != released)
      error($sformatf("COUNT[14] reads %0d, %0d symbols had an item on a lane", global_count[14], released));
    conclude();
  endtask
