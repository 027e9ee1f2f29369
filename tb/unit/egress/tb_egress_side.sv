`timescale 1ns / 1ps

module tb_egress_side;

  localparam int LANES = 4;
  localparam int REGION = 128;

  logic            core_clk = 1'b0;
  logic            sclk = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            sclk_rst_n = 1'b0;
  logic            side_clear = 1'b1;
  logic            lb_wr_valid = 1'b0;
  logic [1:0]      lb_wr_lane = '0;
  logic [127:0]    lb_wr_data = '0;
  logic            lb_wr_poison = 1'b0;
  logic [3:0][7:0] lb_space;
  logic            lb_active;
  logic [31:0]     egress_data;
  logic            release_enable = 1'b0;
  logic [31:0]     side_count_gray;
  logic            side_running;
  logic            marker_out;
  logic [31:0]     marker_capture;
  logic            marker_seen;
  logic [3:0]      count_late_start;
  logic [3:0]      count_underrun;
  logic [3:0]      count_poisoned;
  logic [3:0]      count_control_mark;
  logic [3:0]      count_data_mark;
  logic            symbol_start;
  logic [31:0]     symbol_cycle;

  always #10 core_clk = ~core_clk;
  always #3.333 sclk = ~sclk;

  fh_egress_side #(
    .LEFT (1'b1)
  ) dut (
    .core_clk,
    .core_rst_n,
    .sclk,
    .sclk_rst_n,
    .side_clear,
    .lb_wr_valid,
    .lb_wr_lane,
    .lb_wr_data,
    .lb_wr_poison,
    .lb_space,
    .lb_active,
    .egress_data,
    .release_enable,
    .side_count_gray,
    .side_running,
    .marker_out,
    .marker_in (1'b0),
    .marker_capture,
    .marker_seen,
    .count_late_start,
    .count_underrun,
    .count_poisoned,
    .count_control_mark,
    .count_data_mark,
    .symbol_start,
    .symbol_cycle
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input longint actual, input longint expected, input string what);
    checks++;
    if (actual != expected) fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endtask

  // independent reference CRC, bit by bit
  function automatic logic [31:0] reference_crc(input byte unsigned bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[index])
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic feedback = crc[0] ^ bytes[index][bit_index];
        crc = crc >> 1;
        if (feedback) crc ^= 32'hEDB8_8320;
      end
    return ~crc;
  endfunction

  function automatic logic [31:0] gray_decode(input logic [31:0] gray);
    logic [31:0] value;
    for (int index = 0; index < 32; index++) value[index] = ^(gray >> index);
    return value;
  endfunction

  // lane monitor: every byte by side counter value
  byte unsigned lane_bytes [LANES][longint];
  int late_count [LANES];
  int underrun_count [LANES];
  int poisoned_count [LANES];
  int control_mark_count [LANES];
  int data_mark_count [LANES];
  logic [31:0] start_cycles[$];
  logic [31:0] current_count;
  bit monitor_on = 1'b0;

  always @(posedge sclk) begin
    current_count <= gray_decode(side_count_gray);
    if (monitor_on)
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bytes[lane][gray_decode(side_count_gray)] = egress_data[8*lane +: 8];
        late_count[lane] += int'(count_late_start[lane]);
        underrun_count[lane] += int'(count_underrun[lane]);
        poisoned_count[lane] += int'(count_poisoned[lane]);
        control_mark_count[lane] += int'(count_control_mark[lane]);
        data_mark_count[lane] += int'(count_data_mark[lane]);
      end
    if (monitor_on && symbol_start) start_cycles.push_back(symbol_cycle);
  end

  // lb_space must never exceed the free entries of the region
  int accepted [LANES];

  always @(posedge core_clk) begin
    if (lb_wr_valid && lb_active) accepted[lb_wr_lane]++;
    #1;
    if (!lb_active)
      for (int lane = 0; lane < LANES; lane++) begin
        accepted[lane] = 0;
        checks++;
        if (lb_space[lane] != 0) fail($sformatf("lane %0d: lb_space %0d while inactive", lane, lb_space[lane]));
      end
    else
      for (int lane = 0; lane < LANES; lane++) begin
        int free_now = REGION - ((accepted[lane] - int'(dut.read_pointer[lane])) & 255);
        checks++;
        if (int'(lb_space[lane]) > free_now)
          fail($sformatf("lane %0d: lb_space %0d above free %0d", lane, lb_space[lane], free_now));
      end
  end

  // entry builders
  typedef logic [127:0] entry_t;

  function automatic entry_t control_entry(input logic [31:0] release_cycle);
    entry_t entry = '0;
    entry[7:0] = 8'hC5;
    entry[63:32] = release_cycle;
    return entry;
  endfunction

  function automatic void header_bytes(output byte unsigned bytes[$], input byte unsigned flags, input byte unsigned link,
                                       input int length, input logic [31:0] symbol, input logic [31:0] sequence_number,
                                       input byte unsigned index, input byte unsigned count);
    logic [31:0] arrival = symbol + 32'd77;
    logic [31:0] deadline = symbol + 32'd5700;
    bytes = {8'h55, 8'h55, 8'h55, 8'hD5, flags, link, byte'(length >> 8), byte'(length),
             symbol[31:24], symbol[23:16], symbol[15:8], symbol[7:0],
             sequence_number[31:24], sequence_number[23:16], sequence_number[15:8], sequence_number[7:0],
             arrival[31:24], arrival[23:16], arrival[15:8], arrival[7:0], index, count, 8'h00, 8'h00,
             deadline[31:24], deadline[23:16], deadline[15:8], deadline[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
  endfunction

  function automatic void payload_bytes(output byte unsigned bytes[$], input int fragment, input int length);
    bytes = {};
    for (int index = 0; index < length; index++) bytes.push_back(byte'((fragment * 37 + index * 11 + (index >> 3)) % 255 + 1));
  endfunction

  // entries of a fragment and its exact bytes on the lane
  typedef struct {
    entry_t entries[$];
    byte unsigned bytes_sent[$];
  } fragment_t;

  function automatic fragment_t make_fragment(input int fragment, input byte unsigned flags, input byte unsigned link,
                                              input int length, input logic [31:0] symbol, input byte unsigned index,
                                              input byte unsigned count);
    fragment_t result;
    byte unsigned header[$];
    byte unsigned payload[$];
    byte unsigned covered[$];
    logic [31:0] fcs;
    header_bytes(header, flags, link, length, symbol, 32'(1000 + fragment), index, count);
    payload_bytes(payload, fragment, length);
    for (int half = 0; half < 2; half++) begin
      entry_t entry = '0;
      for (int index_byte = 0; index_byte < 16; index_byte++) entry[8*index_byte +: 8] = header[16*half + index_byte];
      result.entries.push_back(entry);
    end
    for (int base = 0; base < length; base += 16) begin
      entry_t entry = '0;
      for (int index_byte = 0; index_byte < 16 && base + index_byte < length; index_byte++)
        entry[8*index_byte +: 8] = payload[base + index_byte];
      result.entries.push_back(entry);
    end
    covered = header[4:31];
    foreach (payload[index_byte]) covered.push_back(payload[index_byte]);
    fcs = reference_crc(covered);
    result.bytes_sent = header;
    foreach (payload[index_byte]) result.bytes_sent.push_back(payload[index_byte]);
    for (int index_byte = 0; index_byte < 4; index_byte++) result.bytes_sent.push_back(fcs[8*index_byte +: 8]);
    return result;
  endfunction

  // writer, one entry per core cycle at most, within lb_space
  task automatic write_entry(input int lane, input entry_t entry, input bit poison = 1'b0);
    forever begin
      @(posedge core_clk);
      #2;
      lb_wr_valid = 1'b0;
      if (lb_active && lb_space[lane] != 0) break;
    end
    lb_wr_valid = 1'b1;
    lb_wr_lane = 2'(lane);
    lb_wr_data = entry;
    lb_wr_poison = poison;
    @(posedge core_clk);
    #2;
    lb_wr_valid = 1'b0;
    lb_wr_poison = 1'b0;
  endtask

  task automatic write_fragment(input int lane, input fragment_t fragment, input int poison_entry = -1);
    foreach (fragment.entries[index]) write_entry(lane, fragment.entries[index], index == poison_entry);
  endtask

  task automatic wait_count(input logic [31:0] target);
    while ($signed(current_count - target) < 0) @(posedge sclk);
  endtask

  // exact stream from the release cycle; -1 is a byte not checked
  task automatic check_stream(input int lane, input logic [31:0] start, input int expected[$], input string what);
    int mismatches = 0;
    checks++;
    if (!lane_bytes[lane].exists(start - 1) || lane_bytes[lane][start - 1] != 8'h00)
      fail($sformatf("%s: lane %0d byte before the release cycle is not idle", what, lane));
    foreach (expected[index]) begin
      longint count = longint'(32'(start + 32'(index)));
      if (!lane_bytes[lane].exists(count)) begin
        fail($sformatf("%s: lane %0d no byte recorded at cycle %0d", what, lane, count));
        return;
      end
      if (expected[index] >= 0 && lane_bytes[lane][count] != byte'(expected[index])) begin
        mismatches++;
        if (mismatches < 6)
          fail($sformatf("%s: lane %0d byte %0d at cycle %0d is 0x%02h, expected 0x%02h", what, lane, index,
                         count, lane_bytes[lane][count], expected[index]));
      end
    end
    if (mismatches == 0) $display("ok  %s: lane %0d, %0d bytes from cycle %0d", what, lane, expected.size(), start);
  endtask

  function automatic void append(inout int stream[$], input byte unsigned bytes[$]);
    foreach (bytes[index]) stream.push_back(int'(bytes[index]));
  endfunction

  function automatic void append_idle(inout int stream[$], input int count);
    repeat (count) stream.push_back(0);
  endfunction

  task automatic check_counts(input string what, input int lane, input int late, input int underrun, input int poisoned);
    expect_equal(late_count[lane], late, $sformatf("%s: lane %0d late starts", what, lane));
    expect_equal(underrun_count[lane], underrun, $sformatf("%s: lane %0d underruns", what, lane));
    expect_equal(poisoned_count[lane], poisoned, $sformatf("%s: lane %0d poisoned entries", what, lane));
  endtask

  // marks counted as they leave, and one start per symbol with its release cycle
  task automatic check_marks(input string what, input int lane, input int control, input int data);
    expect_equal(control_mark_count[lane], control, $sformatf("%s: lane %0d control marks counted", what, lane));
    expect_equal(data_mark_count[lane], data, $sformatf("%s: lane %0d data marks counted", what, lane));
  endtask

  task automatic check_starts(input string what, input logic [31:0] cycles[$]);
    expect_equal(start_cycles.size(), cycles.size(), {what, ": symbol starts"});
    foreach (cycles[index])
      if (index < start_cycles.size())
        expect_equal(start_cycles[index], cycles[index], $sformatf("%s: release cycle of start %0d", what, index));
  endtask

  task automatic clear_counts;
    for (int lane = 0; lane < LANES; lane++) begin
      late_count[lane] = 0;
      underrun_count[lane] = 0;
      poisoned_count[lane] = 0;
      control_mark_count[lane] = 0;
      data_mark_count[lane] = 0;
    end
    start_cycles.delete();
  endtask

  task automatic wait_space_full;
    int guard = 0;
    while (!(lb_active && lb_space[0] == 8'd128 && lb_space[1] == 8'd128 && lb_space[2] == 8'd128 && lb_space[3] == 8'd128)) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) begin
        fail("lb_space did not return to 128 on every lane");
        return;
      end
    end
  endtask

  fragment_t fragment_a, fragment_b, fragment_c, fragment_d, mark_a, mark_b, mark_c;
  int stream[$];
  logic [31:0] release_cycle;

  initial begin
    byte unsigned check_vector[$] = {"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    expect_equal(reference_crc(check_vector), 32'hCBF4_3926, "reference CRC check value");

    // start-up: clear the counter, release the resets
    #50;
    side_clear = 1'b0;
    #100;
    @(posedge sclk);
    sclk_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    wait_space_full();
    expect_equal(lb_space[2], 128, "lb_space after reset");

    // training while release is disabled
    repeat (50) @(posedge sclk);
    for (int lane = 0; lane < LANES; lane++) expect_equal(egress_data[8*lane +: 8], 8'h11, "training byte");
    release_enable = 1'b1;
    repeat (20) @(posedge sclk);
    for (int lane = 0; lane < LANES; lane++) expect_equal(egress_data[8*lane +: 8], 8'h00, "idle byte after enable");

    // symbol on all four lanes: fragments and missing marks
    release_cycle = current_count + 32'd900;
    fragment_a = make_fragment(1, 8'h01, 8'd0, 37, 32'h1234_0000, 8'd0, 8'd3);
    mark_a = make_fragment(2, 8'h04, 8'd0, 0, 32'h1234_0000, 8'd1, 8'd3);
    fragment_b = make_fragment(3, 8'h00, 8'd1, 100, 32'h1234_0000, 8'd0, 8'd1);
    mark_c = make_fragment(15, 8'h14, 8'd1, 0, 32'h1234_0000, 8'd0, 8'd2);
    mark_b = make_fragment(4, 8'h04, 8'd2, 0, 32'h1234_0000, 8'd0, 8'd0);
    fragment_c = make_fragment(5, 8'h02, 8'd3, 16, 32'h1234_0000, 8'd0, 8'd2);
    fragment_d = make_fragment(6, 8'h00, 8'd3, 17, 32'h1234_0000, 8'd1, 8'd2);
    for (int lane = 0; lane < LANES; lane++) write_entry(lane, control_entry(release_cycle));
    write_fragment(0, fragment_a);
    write_fragment(0, mark_a);
    write_fragment(1, mark_c);
    write_fragment(1, fragment_b);
    write_fragment(2, mark_b);
    write_fragment(3, fragment_c);
    write_fragment(3, fragment_d);
    wait_count(release_cycle + 32'd300);
    stream = {};
    append(stream, fragment_a.bytes_sent);
    append_idle(stream, 4);
    append(stream, mark_a.bytes_sent);
    append_idle(stream, 8);
    check_stream(0, release_cycle, stream, "fragment and missing mark");
    stream = {};
    append(stream, mark_c.bytes_sent);
    append_idle(stream, 4);
    append(stream, fragment_b.bytes_sent);
    append_idle(stream, 8);
    check_stream(1, release_cycle, stream, "control mark and fragment of 100 bytes");
    stream = {};
    append(stream, mark_b.bytes_sent);
    append_idle(stream, 8);
    check_stream(2, release_cycle, stream, "missing mark of an empty list");
    stream = {};
    append(stream, fragment_c.bytes_sent);
    append_idle(stream, 4);
    append(stream, fragment_d.bytes_sent);
    append_idle(stream, 8);
    check_stream(3, release_cycle, stream, "fragments of 16 and 17 bytes");
    for (int lane = 0; lane < LANES; lane++) check_counts("basic", lane, 0, 0, 0);
    check_marks("basic", 0, 0, 1);
    check_marks("basic", 1, 1, 0);
    check_marks("basic", 2, 0, 1);
    check_marks("basic", 3, 0, 0);
    check_starts("basic", '{release_cycle});
    clear_counts();
    expect_equal(side_running, 1'b1, "left side running after the marker");
    wait_space_full();

    // poisoned payload entry inverts the CRC of its fragment only
    release_cycle = current_count + 32'd700;
    fragment_a = make_fragment(7, 8'h00, 8'd0, 64, 32'h1234_0DF2, 8'd0, 8'd2);
    fragment_b = make_fragment(8, 8'h00, 8'd0, 20, 32'h1234_0DF2, 8'd1, 8'd2);
    write_entry(0, control_entry(release_cycle));
    write_fragment(0, fragment_a, 3);
    write_fragment(0, fragment_b);
    wait_count(release_cycle + 32'd200);
    begin
      byte unsigned sent[$];
      logic [31:0] crc_sent;
      logic [31:0] fcs;
      logic [31:0] inverted;
      stream = {};
      for (int index = 0; index < 32 + 64 + 4; index++) stream.push_back((index >= 48 && index < 64) || index >= 96 ? -1 : int'(fragment_a.bytes_sent[index]));
      append_idle(stream, 4);
      append(stream, fragment_b.bytes_sent);
      append_idle(stream, 8);
      check_stream(0, release_cycle, stream, "poisoned entry, data as read");
      for (int index = 4; index < 96; index++) sent.push_back(lane_bytes[0][longint'(32'(release_cycle + 32'(index)))]);
      for (int index = 0; index < 4; index++) crc_sent[8*index +: 8] = lane_bytes[0][longint'(32'(release_cycle + 32'(96 + index)))];
      fcs = reference_crc(sent);
      inverted = ~fcs;
      expect_equal(crc_sent, inverted, "CRC of the poisoned fragment is inverted");
    end
    check_counts("poison", 0, 0, 0, 1);
    clear_counts();
    wait_space_full();

    // late start: a passed release cycle and one too far ahead are skipped
    release_cycle = current_count + 32'd1200;
    fragment_a = make_fragment(9, 8'h00, 8'd1, 40, 32'h1234_1BE4, 8'd0, 8'd1);
    mark_a = make_fragment(10, 8'h04, 8'd1, 0, 32'h1234_1BE4, 8'd1, 8'd2);
    fragment_b = make_fragment(11, 8'h00, 8'd1, 33, 32'h1234_29D6, 8'd0, 8'd1);
    fragment_c = make_fragment(12, 8'h00, 8'd1, 70, 32'h1234_37C8, 8'd0, 8'd2);
    mark_c = make_fragment(16, 8'h04, 8'd1, 0, 32'h1234_37C8, 8'd1, 8'd2);
    write_entry(1, control_entry(current_count - 32'd5));
    write_fragment(1, fragment_a);
    write_fragment(1, mark_a);
    write_entry(1, control_entry(current_count + 32'h0200_0000));
    write_fragment(1, fragment_b);
    write_entry(1, control_entry(release_cycle));
    write_fragment(1, fragment_c);
    write_fragment(1, mark_c);
    wait_count(release_cycle + 32'd200);
    stream = {};
    append(stream, fragment_c.bytes_sent);
    append_idle(stream, 4);
    append(stream, mark_c.bytes_sent);
    append_idle(stream, 8);
    check_stream(1, release_cycle, stream, "symbol after two skipped symbols");
    for (longint count = longint'(release_cycle) - 1100; count < longint'(release_cycle); count++)
      if (lane_bytes[1][count] != 8'h00) begin
        fail($sformatf("skipped symbol sent a byte at cycle %0d", count));
        break;
      end
    check_counts("late start", 1, 2, 0, 0);
    // the skipped symbol's mark is not counted, the sent one is
    check_marks("late start", 1, 0, 1);
    check_starts("late start", '{release_cycle});
    clear_counts();
    wait_space_full();

    // underrun: payload written after the lane needed it
    release_cycle = current_count + 32'd500;
    fragment_a = make_fragment(13, 8'h00, 8'd2, 64, 32'h1234_45BA, 8'd0, 8'd1);
    write_entry(2, control_entry(release_cycle));
    for (int index = 0; index < 4; index++) write_entry(2, fragment_a.entries[index]);
    wait_count(release_cycle + 32'd100);
    for (int index = 4; index < 6; index++) write_entry(2, fragment_a.entries[index]);
    wait_count(release_cycle + 32'd300);
    begin
      int first_part = 32 + 32;
      int gap = 0;
      longint count;
      stream = {};
      for (int index = 0; index < first_part; index++) stream.push_back(int'(fragment_a.bytes_sent[index]));
      stream.push_back(0);
      check_stream(2, release_cycle, stream, "underrun, part before the gap");
      count = longint'(release_cycle) + first_part;
      while (lane_bytes[2][count] == 8'h00 && gap < 1000) begin
        count++;
        gap++;
      end
      checks++;
      if (gap < 30) fail($sformatf("underrun gap of %0d idle bytes is too short", gap));
      stream = {};
      for (int index = first_part; index < fragment_a.bytes_sent.size(); index++) stream.push_back(int'(fragment_a.bytes_sent[index]));
      append_idle(stream, 8);
      for (int index = 0; index < stream.size(); index++)
        if (stream[index] != int'(lane_bytes[2][count + index])) begin
          fail($sformatf("underrun: byte %0d after the gap is 0x%02h, expected 0x%02h", index, lane_bytes[2][count + index], stream[index]));
          break;
        end
      $display("ok  underrun: %0d idle bytes in place of the late payload", gap);
    end
    check_counts("underrun", 2, 0, 1, 0);
    clear_counts();
    wait_space_full();

    // training while release is disabled skips symbols without counting them
    release_enable = 1'b0;
    repeat (10) @(posedge core_clk);
    release_cycle = current_count + 32'd400;
    fragment_a = make_fragment(14, 8'h00, 8'd0, 30, 32'h1234_53AC, 8'd0, 8'd1);
    write_entry(0, control_entry(release_cycle));
    write_fragment(0, fragment_a);
    wait_count(release_cycle + 32'd100);
    for (longint count = longint'(release_cycle) - 300; count < longint'(release_cycle) + 100; count++)
      if (lane_bytes[0][count] != 8'h11) begin
        fail($sformatf("training: byte 0x%02h at cycle %0d", lane_bytes[0][count], count));
        break;
      end
    check_counts("training", 0, 0, 0, 0);
    check_starts("training", '{});
    release_enable = 1'b1;
    wait_space_full();

    // side reset alone in mid-symbol, then a write in the first active cycle
    for (int victim = 0; victim < 2; victim++) begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      realtime time_before;
      string what;
      int junk;
      what = victim == 0 ? "sclk reset" : "core reset";
      junk = 0;
      release_cycle = current_count + 32'd600;
      fragment_a = make_fragment(20 + victim, 8'h00, 8'd3, 1024, 32'h1234_619E, 8'd0, 8'd1);
      write_entry(3, control_entry(release_cycle));
      fork
        write_fragment(3, fragment_a);
        wait_count(release_cycle + 32'd200);
      join_any
      wait_count(release_cycle + 32'd200);
      count_before = current_count;
      time_before = $realtime;
      if (victim == 0) begin
        sclk_rst_n = 1'b0;
        #200;
        @(posedge sclk);
        #0.5 sclk_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        release_enable = 1'b0;
        #200;
        @(posedge core_clk);
        #0.5 core_rst_n = 1'b1;
        release_enable = 1'b1;
      end
      disable fork;
      lb_wr_valid = 1'b0;
      // writes offered while the side is inactive must be refused
      while (!lb_active) begin
        @(posedge core_clk);
        #2;
        lb_wr_valid = !lb_active;
        lb_wr_lane = 2'd3;
        lb_wr_data = control_entry(current_count - 32'd1);
        junk++;
      end
      lb_wr_valid = 1'b0;
      expect_equal(lane_bytes[3][longint'(count_before) + 30], 8'h11, {what, ": lane 3 trains after the flush"});
      checks++;
      if (junk < 3) fail($sformatf("%s: lb_active returned after %0d cycles", what, junk));
      expect_equal(lb_space[3], 128, $sformatf("%s: lb_space of the flushed lane", what));
      expect_equal(lb_space[0], 128, $sformatf("%s: lb_space of an idle lane", what));
      count_after = current_count;
      checks++;
      if (int'(count_after - count_before) < int'(($realtime - time_before) / 6.667) - 2)
        fail($sformatf("%s: side counter did not keep running (%0d to %0d)", what, count_before, count_after));
      release_cycle = current_count + 32'd500;
      fragment_b = make_fragment(30 + victim, 8'h00, 8'd3, 48, 32'h1234_6F90, 8'd0, 8'd1);
      mark_b = make_fragment(40 + victim, 8'h04, 8'd0, 0, 32'h1234_6F90, 8'd0, 8'd0);
      // the first write goes out in the first cycle lb_active is high
      lb_wr_valid = 1'b1;
      lb_wr_lane = 2'd3;
      lb_wr_data = control_entry(release_cycle);
      @(posedge core_clk);
      #2 lb_wr_valid = 1'b0;
      write_fragment(3, fragment_b);
      write_entry(0, control_entry(release_cycle));
      write_fragment(0, mark_b);
      wait_count(release_cycle + 32'd200);
      for (longint count = longint'(count_before) + 40; count < longint'(release_cycle); count++)
        if (lane_bytes[3][count] != 8'h00 && lane_bytes[3][count] != 8'h11) begin
          fail($sformatf("%s: old data 0x%02h at cycle %0d after the flush", what, lane_bytes[3][count], count));
          break;
        end
      stream = {};
      append(stream, fragment_b.bytes_sent);
      append_idle(stream, 8);
      check_stream(3, release_cycle, stream, {what, ", lane 3 after the flush"});
      stream = {};
      append(stream, mark_b.bytes_sent);
      append_idle(stream, 8);
      check_stream(0, release_cycle, stream, {what, ", lane 0 after the flush"});
      check_counts(what, 3, 0, 0, 0);
      check_marks(what, 0, 0, 1);
      check_marks(what, 3, 0, 0);
      clear_counts();
      wait_space_full();
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "FAIL tb_egress_side");
    $display("PASS tb_egress_side");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL tb_egress_side: time-out");
  end

endmodule
