  // The walk copy's next-page entry of a link 4 fragment's first page is
  // made uncorrectable after its insertion. The lane engine poisons the rest
  // of the fragment, which leaves with its CRC inverted, and no recovery is
  // requested, because the chain is returned from the descriptor.
  function automatic int egress_crc_state(input int link, input logic [31:0] seq);
    string key = "\"header\": \"";
    string text;
    foreach (egress_lines[link][k]) begin
      text = egress_lines[link][k].text;
      for (int start = 0; start + key.len() + 64 <= text.len(); start++)
        if (text.substr(start, start + key.len() - 1) == key) begin
          automatic int at = start + key.len();
          if (text.substr(at + 24, at + 31).atohex() == seq) begin
            for (int probe = 0; probe + 15 <= text.len(); probe++)
              if (text.substr(probe, probe + 14) == "\"crc_ok\": true,") return 1;
            return 0;
          end
          break;
        end
    end
    return -1;
  endfunction

  task automatic case_recovery_walk_poison();
    int          state;
    logic [31:0] seq;
    recovery_expect("count", 0);
    leak_case_start();
    inject_store(4, "store_next_page", 1'b1);
    seq = inserted.seq;
    wait_periods(4);
    end_run();
    state = egress_crc_state(4, seq);
    if (state < 0) error($sformatf("link 4 seq %0d never left on its lane", seq));
    else if (state == 1)
      error($sformatf("link 4 seq %0d left with a good CRC after an uncorrectable next-page pointer", seq));
    else note($sformatf("link 4 seq %0d left with its CRC inverted", seq));
    if (recoveries.size() != 0) error("a store recovery ran for an uncorrectable walk entry");
    check_store_whole();
    conclude();
  endtask
