  // Single and double errors in the two fields the control class changed:
  // the list entry, which holds both classes' lists in one word, and the
  // descriptor's class bit. Link 1's list entry is hit as its control
  // fragment is inserted, so that the take reads it, and link 2's as its
  // first data fragment is inserted, so that the next two insertions read
  // it. A double error loses both lists together and the lane sends the
  // count-0 mark. Link 5 sends two control fragments a symbol, and the class
  // bit of a first control fragment's descriptor is hit, with a neighbouring
  // bit for the double error. A corrected class bit leaves the fragment
  // whole with the ECC flag set; an uncorrectable one sends it poisoned, with
  // the class as read.
  //
  // The class bit is the top data bit of the descriptor word, above the
  // late flag that the double error also flips.
  localparam int DESCRIPTOR_CLASS_BIT = 122;

  task automatic inject_list_at_control(input int link, input bit double, output logic [31:0] symbol);
    wait_insertion(link, 0, 1);
    `FH_SORTER.ops.list_table.macro.flip_next_write(flip_mask(double), 8 * int'(inserted.slot) + link);
    symbol = inserted.symbol_time;
    memory_error_event("sorter_list_take", double, link, inserted.seq, inserted.symbol_time);
  endtask

  task automatic inject_class_bit(input int link, input bit double, output logic [31:0] seq);
    wait_insertion(link, 0, 1);
    `FH_SORTER.desc_table.macro.flip_next_write(double ? 256'h3 << (DESCRIPTOR_CLASS_BIT - 1)
                                                       : 256'h1 << DESCRIPTOR_CLASS_BIT);
    seq = inserted.seq;
    memory_error_event("sorter_descriptor", double, link, inserted.seq, inserted.symbol_time);
  endtask

  task automatic case_control_memory_errors();
    logic [31:0] take_symbol[2];
    logic [31:0] insert_symbol[2];
    logic [31:0] class_seq[2];

    foreach (error_count_expected[k]) error_count_expected[k] = '{0, -1};
    foreach (count_expected[k]) count_expected[k] = '{0, -1};
    // list table: two corrected; the take and the two insertions read the
    // uncorrectable entries, and a take may read the entry the refused
    // insertions left
    expect_counter(1, 8, 2, 2);
    expect_counter(1, 9, 3, 4);
    // descriptor table
    expect_counter(1, 10, 1, 1);
    expect_counter(1, 11, 1, 1);

    control_profile();
    peer[5].control_count = 2;
    release_off_at_end = 1'b1;
    bring_up();
    // the lost lists stay until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    fork
      begin
        inject_list_at_control(1, 1'b0, take_symbol[0]);
        wait_periods(2);
        inject_list_at_control(1, 1'b1, take_symbol[1]);
      end
      begin
        inject_sorter(2, "sorter_list_insert", 1'b0);
        insert_symbol[0] = inserted.symbol_time;
        wait_periods(2);
        inject_sorter(2, "sorter_list_insert", 1'b1);
        insert_symbol[1] = inserted.symbol_time;
      end
      begin
        inject_class_bit(5, 1'b0, class_seq[0]);
        wait_periods(2);
        inject_class_bit(5, 1'b1, class_seq[1]);
      end
    join
    wait_periods(3);
    end_run();
    check_error_counters();

    // a corrected entry keeps both lists; an uncorrectable one loses both
    if (classes_of(1, take_symbol[0]).control_fragments != 1 || classes_of(1, take_symbol[0]).data_fragments != 2)
      error($sformatf("lane 1 symbol %08x lost fragments to a corrected list entry", take_symbol[0]));
    if (classes_of(1, take_symbol[1]).empty_marks != 1)
      error($sformatf("lane 1 symbol %08x did not send the count-0 mark for its uncorrectable list entry",
                      take_symbol[1]));
    if (classes_of(2, insert_symbol[0]).control_fragments != 1 || classes_of(2, insert_symbol[0]).data_fragments != 2)
      error($sformatf("lane 2 symbol %08x lost fragments to a corrected list entry", insert_symbol[0]));
    if (classes_of(2, insert_symbol[1]).empty_marks != 1)
      error($sformatf("lane 2 symbol %08x did not send the count-0 mark for its uncorrectable list entry",
                      insert_symbol[1]));
    if (class_reason[2][0][15] != 1 || class_reason[2][1][15] != 1)
      error($sformatf("link 2: %0d data and %0d control insertions refused for the list entry, expected 1 and 1",
                      class_reason[2][0][15], class_reason[2][1][15]));

    // the class bit as sent: corrected, then as read
    if (!egress_flags[5].exists(class_seq[0]) || egress_flags[5][class_seq[0]][4:3] != 2'b11)
      error($sformatf("link 5 seq %0d: the corrected descriptor did not leave as control with the ECC flag",
                      class_seq[0]));
    if (!egress_flags[5].exists(class_seq[1]) || egress_flags[5][class_seq[1]][4:3] != 2'b01)
      error($sformatf("link 5 seq %0d: the uncorrectable descriptor did not leave with its class bit as read",
                      class_seq[1]));
    check_class_counters();
    conclude();
  endtask
