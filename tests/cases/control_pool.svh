  // The descriptor pool is brought down to six free descriptors with both
  // classes on every link. Full traffic first uses up the descriptors that
  // were never used, the links then fall silent until every descriptor is
  // back in the free FIFO, and the FIFO's entries behind its first five are
  // made uncorrectable, so that the sorter discards them. With traffic back,
  // insertions of both classes are refused with "no descriptor". A symbol
  // whose only control fragment was refused while data of it was stored
  // sends exactly one control mark.
  int pool_keep = 5;

  task automatic leave_free_descriptors(input int keep);
    int stored = int'(`FH_SORTER.free_list.stored);
    int first  = int'(`FH_SORTER.free_list.rd_pointer);
    if (!`FH_SORTER.free_list.head_valid || stored != 255)
      error($sformatf("free FIFO holds %0d descriptors and a head of %0d, expected 255 and 1 with no traffic",
                      stored, `FH_SORTER.free_list.head_valid));
    for (int k = keep; k < stored; k++) begin
      `FH_SORTER.free_list.fifo.macro.flip_word((first + k) % 256, flip_mask(1'b1));
      do @(posedge dut.core_clk);
      while (`FH_SORTER.free_list.fifo.macro.flips_done != `FH_SORTER.free_list.fifo.macro.flip_requests);
      memory_error_event("sorter_free", 1'b1);
    end
    note($sformatf("free FIFO entries %0d to %0d made uncorrectable", keep, stored - 1));
  endtask

  task automatic case_control_pool();
    int          refused[2];
    int          only_control = 0;
    int          stored[2][longint];
    int          refusals[2][longint];
    bit          symbols[longint];
    logic [31:0] symbol;
    longint      key;
    int          link;

    control_profile();
    for (int k = 0; k < 8; k++) peer[k].frag_count = 3;
    expect_no_drop = 1'b0;
    release_off_at_end = 1'b1;
    bring_up();
    // the discarded descriptors stay lost until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    while (!`FH_SORTER.free_list.fresh[8]) wait_us(5.0);
    stop_peers();
    while (!peers_idle()) wait_us(1.0);
    wait_periods(2);
    leave_free_descriptors(pool_keep);
    start_peers();
    wait_periods(3);
    end_run();

    // stored and refused fragments of each class by link and symbol
    refused = '{0, 0};
    for (link = 0; link < 8; link++)
      foreach (fragment_seq[link][k]) begin
        bit control = fragment_control[link][k];
        symbol = fragment_deadline[link][k] - 32'(reg_value["DEADLINE_OFFSET"]);
        key = lane_key(link, symbol);
        if (!symbols.exists(key)) begin
          symbols[key] = 1'b1;
          for (int c = 0; c < 2; c++) begin
            stored[c][key] = 0;
            refusals[c][key] = 0;
          end
        end
        if (fragment_reason[link][k] == 8'd0) stored[control][key] = stored[control][key] + 1;
        if (fragment_reason[link][k] == 8'd10) begin
          refusals[control][key] = refusals[control][key] + 1;
          refused[control]++;
        end
      end
    foreach (symbols[key]) begin
      lane_classes_t seen;
      link   = int'(key >> 32);
      symbol = key[31:0];
      seen   = classes_of(link, symbol);
      if (refusals[1][key] == 0) continue;
      if (stored[1][key] == 0 && stored[0][key] != 0) only_control++;
      if (stored[0][key] + stored[1][key] != 0
          && (seen.control_fragments != stored[1][key] || seen.control_marks != 1))
        error($sformatf("lane %0d symbol %08x: %0d control fragments and %0d control marks after %0d stored and %0d refused",
                        link, symbol, seen.control_fragments, seen.control_marks, stored[1][key],
                        refusals[1][key]));
      if (stored[0][key] + stored[1][key] == 0 && seen.empty_marks != 1)
        error($sformatf("lane %0d symbol %08x: every fragment refused and %0d count-0 marks", link, symbol,
                        seen.empty_marks));
    end
    note($sformatf("no descriptor: %0d data and %0d control fragments refused, %0d symbols lost their only control fragment",
                   refused[0], refused[1], only_control));
    if (refused[0] == 0 || refused[1] == 0)
      error("the pool did not refuse fragments of both classes");
    if (only_control == 0) error("no symbol lost its only control fragment to a refusal while data was stored");
    if (int'(global_count[5]) != refused[0] + refused[1])
      error($sformatf("COUNT[5] reads %0d no descriptor refusals, the trace has %0d", global_count[5],
                      refused[0] + refused[1]));
    check_class_counters();
    conclude();
  endtask
