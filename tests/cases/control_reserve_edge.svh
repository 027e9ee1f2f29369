  // At the reference period with LANE_BUDGET at 8,000, links 0 and 4 send
  // one symbol of five data fragments (count 6) followed by a 1,440-byte
  // control fragment (count 1). Both classes are short at every data
  // insertion, so a data fragment of n bytes needs B + n + 40 + 80 + 1,480.
  // The first four data fragments are 1,248 bytes and commit 5,152. The
  // fifth is 1,248 bytes on link 4 and needs exactly 8,000, so it is
  // admitted. On link 0 it is 1,249 bytes and needs 8,001, so it is refused
  // for the lane budget. A sorter that left out the control mark under the
  // control reserve would admit it with 39 bytes to spare. The control
  // fragment then needs its 1,480 and the data mark, 6,440 + 1,520 = 7,960
  // on link 4 and 6,672 on link 0, and is admitted on both.
  //
  // A burst takes 8,100 bytes of wire time, within the 8,925 of a period.
  // It leaves 300 ticks early so that the control fragment ends about 290
  // ticks before its symbol time and clear of the late window. The symbol
  // before it has left the wire 155 ticks before the burst starts.
  function automatic void expect_admission(input int link, input int ordinal, input int reasons[6]);
    logic [31:0] deadline = symbol_of(link, ordinal) + 32'(reg_value["DEADLINE_OFFSET"]);
    logic [31:0] first = '1;
    int          found[6];

    foreach (fragment_seq[link][k])
      if (fragment_deadline[link][k] == deadline && fragment_seq[link][k] < first) first = fragment_seq[link][k];
    foreach (found[place]) found[place] = -1;
    foreach (fragment_seq[link][k])
      if (fragment_deadline[link][k] == deadline) begin
        logic [31:0] place = fragment_seq[link][k] - first;
        if (place >= 6) error($sformatf("link %0d symbol %08x: unexpected fragment seq %0d", link,
                                        deadline - 32'(reg_value["DEADLINE_OFFSET"]), fragment_seq[link][k]));
        else found[place] = k;
      end

    foreach (found[place]) begin
      int k = found[place];
      if (k < 0) begin
        error($sformatf("link %0d: no trace record for place %0d of symbol ordinal %0d", link, place, ordinal));
        continue;
      end
      if (fragment_control[link][k] != (place == 5))
        error($sformatf("link %0d seq %0d: control flag %0d at place %0d", link, fragment_seq[link][k],
                        fragment_control[link][k], place));
      if (int'(fragment_reason[link][k]) != reasons[place])
        error($sformatf("link %0d seq %0d at place %0d: reason %0d, expected %0d", link, fragment_seq[link][k],
                        place, fragment_reason[link][k], reasons[place]));
    end
  endfunction

  task automatic case_control_reserve_edge();
    symbol_change_t   burst;
    fragment_change_t change;
    int               target = 2;

    reference_profile();
    reg_value["LANE_BUDGET"] = 8000;
    for (int link = 0; link < 8; link++) peer[link].control_count = 1;

    // edge symbol on links 0 and 4
    burst = no_symbol_change();
    burst.count = 5;
    burst.control_count = 1;
    burst.length = 1248;
    burst.data_claim = 6;
    burst.control_claim = 1;
    burst.depart_shift = -300;
    change_symbol(0, target, burst);
    change_symbol(4, target, burst);
    change = no_fragment_change();
    change.length = 1440;
    change_fragment(0, target, 5, change);
    change_fragment(4, target, 5, change);
    change.length = 1249;
    change_fragment(0, target, 4, change);
    peer[0].lead_ticks = 500;
    peer[4].lead_ticks = 500;

    release_off_at_end = 1'b1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(target + 3);
    end_run();

    // fifth data fragment refused on link 0 only
    expect_admission(0, target, '{0, 0, 0, 0, 9, 0});
    expect_admission(4, target, '{0, 0, 0, 0, 0, 0});
    expect_lane(0, target, 1, 4, 0, 1, 0);
    expect_lane(4, target, 1, 5, 0, 1, 0);
    for (int link = 0; link < 8; link++) expect_lane(link, target + 1, 1, 3, 0, 0, 0);
    if (class_reason[0][0][9] != 1 || class_reason[0][1][9] != 0)
      error($sformatf("link 0: %0d data and %0d control fragments refused for the lane budget, expected 1 and 0",
                      class_reason[0][0][9], class_reason[0][1][9]));
    if (class_reason[4][0][9] != 0 || class_reason[4][1][9] != 0)
      error($sformatf("link 4: %0d data and %0d control fragments refused for the lane budget, expected none",
                      class_reason[4][0][9], class_reason[4][1][9]));
    if (global_count[4] != 1) error($sformatf("COUNT[4] reads %0d lane budget refusals, expected 1", global_count[4]));
    if (global_count[9] != 0 || global_count[10] != 0)
      error($sformatf("late starts: %0d on the left side, %0d on the right", global_count[9], global_count[10]));
    check_class_counters();
    conclude();
  endtask
