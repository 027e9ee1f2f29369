  // Link 6 sends one data fragment and three control fragments a symbol, so
  // that its control list has two pointers behind the first fragment and
  // the four frames still fit one period on the link.
  localparam int NEXT_LINK = 6;
  localparam int NEXT_CONTROL = 3;

  // the next pointer of control fragment 0 is written as fragment 1 is linked
  task automatic inject_control_next(input int link, input bit double, output logic [31:0] symbol,
                                     output logic [31:0] seq);
    longint limit;

    wait_insertion(link, 0, 1);
    seq    = inserted.seq;
    symbol = inserted.symbol_time;
    wait_insertion(link, 1, 1);
    if (inserted.symbol_time != symbol || inserted.seq != seq + 1)
      error($sformatf("link %0d: control fragment 1 (seq %0d, symbol %08x) does not follow fragment 0 (seq %0d, symbol %08x)",
                      link, inserted.seq, inserted.symbol_time, seq, symbol));
    `FH_SORTER.next_table.macro.flip_next_write(flip_mask(double));

    limit = now_ps() + 1_000_000;
    while (`FH_SORTER.next_table.macro.flips_done != `FH_SORTER.next_table.macro.flip_requests
           && now_ps() < limit)
      @(posedge dut.core_clk);
    if (`FH_SORTER.next_table.macro.flips_done != `FH_SORTER.next_table.macro.flip_requests)
      error($sformatf("link %0d seq %0d: next pointer flip never landed", link, seq));
    memory_error_event("sorter_next", double, link, seq, symbol);
  endtask

  // egress lines of one lane symbol, named by their header fields
  function automatic string egress_line_name(input logic [7:0] flags, input int index, input int count,
                                             input logic [31:0] seq);
    if (flags[2]) return $sformatf("mark %02x %0d/%0d", flags, index, count);
    return $sformatf("seq %0d %02x %0d/%0d", seq, flags, index, count);
  endfunction

  function automatic string lane_symbol_lines(input int link, input logic [31:0] symbol);
    string  key = "\"header\": \"";
    string  text;
    string  names = "";
    bytes_t header;
    foreach (egress_lines[link][k]) begin
      text = egress_lines[link][k].text;
      header.delete();
      for (int start = 0; start + key.len() + 64 <= text.len(); start++)
        if (text.substr(start, start + key.len() - 1) == key) begin
          for (int b = 0; b < 32; b++) begin
            int at = start + key.len() + 2 * b;
            header.push_back(8'(text.substr(at, at + 1).atohex()));
          end
          break;
        end
      if (header.size() != 32) begin
        error($sformatf("egress line of link %0d without a header: %s", link, text));
        continue;
      end
      if (get_be32(header, 8) != symbol) continue;
      names = {names, names == "" ? "" : ", ",
               egress_line_name(header[4], int'(header[20]), int'(header[21]), get_be32(header, 12))};
    end
    return names;
  endfunction

  function automatic void expect_lane_lines(input int link, input logic [31:0] symbol, input string expected);
    string seen = lane_symbol_lines(link, symbol);
    note($sformatf("lane %0d symbol %08x: %s", link, symbol, seen));
    if (seen != expected)
      error($sformatf("lane %0d symbol %08x sent [%s], expected [%s]", link, symbol, seen, expected));
  endfunction

  task automatic case_control_next_errors();
    logic [31:0] symbol[2];
    logic [31:0] hit_seq[2];
    string       whole;
    string       ended;

    foreach (error_count_expected[k]) error_count_expected[k] = '{0, 0};
    foreach (count_expected[k]) count_expected[k] = '{0, -1};
    error_count_expected[14] = '{0, -1};
    error_count_expected[15] = '{0, -1};
    // the next pointer is read once, as the lane follows it
    expect_counter(1, 10, 1, 1);
    expect_counter(1, 11, 1, 1);

    control_profile();
    peer[NEXT_LINK].frag_count    = 1;
    peer[NEXT_LINK].control_count = NEXT_CONTROL;
    release_off_at_end = 1'b1;
    bring_up();
    // the lost descriptors stay until a core reset, as in release 2.1
    recovery_auto_off();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
    inject_control_next(NEXT_LINK, 1'b0, symbol[0], hit_seq[0]);
    wait_periods(2);
    inject_control_next(NEXT_LINK, 1'b1, symbol[1], hit_seq[1]);
    wait_periods(3);
    end_run();
    check_error_counters();

    // the link sends its data fragment ahead of the control fragments
    whole = "";
    for (int index = 0; index < NEXT_CONTROL; index++)
      whole = {whole, egress_line_name(8'h10, index, NEXT_CONTROL, hit_seq[0] + 32'(index)), ", "};
    whole = {whole, egress_line_name(8'h00, 0, 1, hit_seq[0] - 1)};
    expect_lane_lines(NEXT_LINK, symbol[0], whole);

    // the control list ends at the hit fragment, the data list is sent and
    // a control mark counts the one control fragment sent
    ended = {egress_line_name(8'h10, 0, NEXT_CONTROL, hit_seq[1]), ", ",
             egress_line_name(8'h00, 0, 1, hit_seq[1] - 1), ", ",
             egress_line_name(8'h14, 1, NEXT_CONTROL, '0)};
    expect_lane_lines(NEXT_LINK, symbol[1], ended);

    check_class_counters();
    conclude();
  endtask
