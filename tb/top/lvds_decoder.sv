`timescale 1ns / 1ps

module lvds_decoder
  import fh_tb_pkg::*;
#(
  parameter bit RIGHT = 1'b0
) (
  input logic       clk,
  input logic [7:0] data
);

  string SIDE;
  initial SIDE = RIGHT ? string'("right") : string'("left");
  localparam longint BIT_PS = 1667;
  localparam int MAX_PAYLOAD = 2048;

  typedef enum int {GAP, DELIMITER, HEADER, PAYLOAD, CHECK, TRAIL} lane_state_t;

  // pair transitions
  logic [7:0] previous = '0;
  longint     last_change[8];

  always @(data) begin
    for (int pair = 0; pair < 8; pair++)
      if (data[pair] !== previous[pair]) last_change[pair] = now_ps();
    previous = data;
  end

  // per lane bit alignment
  longint      sample_count = 0;
  int          phase[4];
  bit          aligned[4];
  logic [15:0] history_low[4];
  logic [15:0] history_high[4];
  logic [3:0]  nibble_low[4];
  logic [3:0]  nibble_high[4];
  longint      byte_start[4];

  // per lane framing
  bit          pending_cut[4];
  lane_state_t state[4];
  bytes_t      header[4];
  bytes_t      body[4];
  bytes_t      check[4];
  int          length[4];
  int          trail[4];
  int          idle_count[4];
  bit          seen_fragment[4];
  bit          flag_training[4];
  bit          flag_idle[4];
  bit          flag_fill[4];
  bit          flag_delimiter[4];
  bit          trail_training[4];
  bit          trail_idle[4];
  bit          trail_fill[4];
  longint      start_ps[4];
  int          lines[4];
  int          realigned[4];

  initial
    for (int lane = 0; lane < 4; lane++) begin
      phase[lane]         = 0;
      aligned[lane]       = 1'b0;
      history_low[lane]   = '0;
      history_high[lane]  = '0;
      state[lane]         = GAP;
      pending_cut[lane]   = 1'b0;
      idle_count[lane]    = 0;
      seen_fragment[lane] = 1'b0;
      clear_flags(lane);
      lines[lane]         = 0;
      realigned[lane]     = 0;
    end

  function automatic void clear_flags(input int lane);
    flag_training[lane]  = 1'b0;
    flag_idle[lane]      = 1'b0;
    flag_fill[lane]      = 1'b0;
    flag_delimiter[lane] = 1'b0;
  endfunction

  function automatic void take_trail_flags(input int lane);
    flag_training[lane] = trail_training[lane];
    flag_idle[lane]     = trail_idle[lane];
    flag_fill[lane]     = trail_fill[lane];
  endfunction

  function automatic string violations(input int lane);
    string text = "";
    if (flag_training[lane]) text = {text, comma(text == ""), "\"training\""};
    if (flag_idle[lane]) text = {text, comma(text == ""), "\"idle\""};
    if (flag_fill[lane]) text = {text, comma(text == ""), "\"fill\""};
    if (flag_delimiter[lane]) text = {text, comma(text == ""), "\"delimiter\""};
    return text;
  endfunction

  // lines of the symbol a lane is sending, kept until the symbol is complete
  typedef struct {
    longint      start_ps;
    longint      end_ps;
    bytes_t      header;
    int          payload_bytes;
    logic [31:0] symbol;
    logic [31:0] seq;
    bit          crc_ok;
    bit          payload_ok;
    bit          link_ok;
    bit          missing;
    string       flags;
    logic [31:0] crc;
    logic [31:0] received;
  } pending_t;

  pending_t pending[4][$];

  function automatic line_t line_of(input int lane, input pending_t entry);
    line_t line;
    int    link = lane + (RIGHT ? 4 : 0);
    line.time_ps = entry.start_ps;
    line.text = {$sformatf("{\"side\": \"%s\", \"lane\": %0d, \"link\": %0d, \"start_ps\": %0d, ",
                           SIDE, lane, link, entry.start_ps),
                 $sformatf("\"header\": \"%s\", \"payload_bytes\": %0d, \"payload_ok\": %s, ",
                           hex(entry.header, 0, 32), entry.payload_bytes, json_bool(entry.payload_ok)),
                 $sformatf("\"crc_ok\": %s, \"violations\": [%s]}", json_bool(entry.crc_ok),
                           entry.flags)};
    return line;
  endfunction

  // A self-test sends the first data fragment of a symbol on the planted
  // link ahead of the control fragment before it, as a lane that ignored the
  // class would. The lines keep their start times.
  bit class_planted = 1'b0;

  function automatic void plant_class_order(input int lane);
    int       first = -1;
    int       data = -1;
    longint   starts[$];
    longint   ends[$];
    pending_t moved;
    if (class_planted || class_plant_link != lane + (RIGHT ? 4 : 0)) return;
    foreach (pending[lane][k]) begin
      if (pending[lane][k].missing) break;
      if (pending[lane][k].header[4][4] && first < 0) first = k;
      else if (!pending[lane][k].header[4][4] && first >= 0) begin
        data = k;
        break;
      end
    end
    if (data < 0) return;
    for (int k = first; k <= data; k++) begin
      starts.push_back(pending[lane][k].start_ps);
      ends.push_back(pending[lane][k].end_ps);
    end
    moved = pending[lane][data];
    for (int k = data; k > first; k--) pending[lane][k] = pending[lane][k - 1];
    pending[lane][first] = moved;
    for (int k = first; k <= data; k++) begin
      pending[lane][k].start_ps = starts[k - first];
      pending[lane][k].end_ps   = ends[k - first];
    end
    class_planted = 1'b1;
    note($sformatf("%s lane %0d: data seq %0d planted ahead of the control fragments", SIDE, lane, moved.seq));
  endfunction

  function automatic void flush_symbol(input int lane);
    int            link = lane + (RIGHT ? 4 : 0);
    egress_class_t classes[$];
    egress_class_t item;
    if (pending[lane].size() == 0 && !pending_cut[lane]) return;
    if (pending_cut[lane] || cut_by_side_reset(int'(RIGHT), pending[lane][0].start_ps,
                                               pending[lane][pending[lane].size() - 1].end_ps)) begin
      pending_cut[lane] = 1'b0;
      if (pending[lane].size() == 0) return;
      note($sformatf("%s lane %0d: symbol %08x cut by a side reset, %0d lines dropped", SIDE, lane,
                     pending[lane][0].symbol, pending[lane].size()));
      pending[lane].delete();
      return;
    end
    plant_class_order(lane);
    note_symbol_start(link, pending[lane][0].symbol, pending[lane][0].start_ps);
    foreach (pending[lane][k]) begin
      pending_t entry = pending[lane][k];
      if (entry.start_ps > recording_end_ps) continue;
      egress_lines[link].push_back(line_of(lane, entry));
      lines[lane]++;
      item.missing    = entry.missing;
      item.control    = entry.header[4][4];
      // a poisoned header carries the class as read, so a damaged line is
      // placed by the class its peer sent
      if (!entry.missing && !entry.crc_ok && damaged_fragments.exists(entry.seq)
          && peer_control[link].exists(entry.seq))
        item.control = peer_control[link][entry.seq];
      item.frag_index = entry.header[20];
      item.frag_count = entry.header[21];
      item.seq        = entry.seq;
      classes.push_back(item);
      if (entry.crc_ok && entry.payload_ok && !entry.missing) egress_whole[link].push_back(entry.seq);
      if (!entry.missing) egress_flags[link][entry.seq] = entry.header[4];
      if (!entry.crc_ok && !damaged_fragments.exists(entry.seq)) begin
        if (egress_crc_allowance > 0) egress_crc_allowance--;
        else error($sformatf("%s lane %0d: egress CRC %08x, expected %08x (seq %0d)", SIDE, lane,
                             entry.received, entry.crc, entry.seq));
      end
      if (!entry.payload_ok && !damaged_fragments.exists(entry.seq))
        error($sformatf("%s lane %0d: payload of seq %0d differs from the generator", SIDE, lane,
                        entry.seq));
      if (!entry.link_ok)
        error($sformatf("%s lane %0d: header carries another link", SIDE, lane));
      if (entry.flags != "")
        error($sformatf("%s lane %0d: lane violations %s before seq %0d", SIDE, lane, entry.flags,
                        entry.seq));
    end
    if (classes.size() != 0)
      check_class_order($sformatf("%s lane %0d", SIDE, lane), link, pending[lane][0].symbol, classes);
    pending[lane].delete();
  endfunction

  function automatic void write_line(input int lane);
    int          link = lane + (RIGHT ? 4 : 0);
    bytes_t      covered;
    bytes_t      expected;
    pending_t    entry;

    for (int k = 4; k < 32; k++) covered.push_back(header[lane][k]);
    foreach (body[lane][k]) covered.push_back(body[lane][k]);
    entry.crc        = crc32(covered);
    entry.received   = {check[lane][3], check[lane][2], check[lane][1], check[lane][0]};
    entry.crc_ok     = entry.crc == entry.received;
    entry.payload_ok = 1'b1;
    entry.link_ok    = header[lane][5] == 8'(link);
    entry.missing    = header[lane][4][2];
    entry.seq        = get_be32(header[lane], 12);
    entry.symbol     = get_be32(header[lane], 8);
    entry.end_ps     = now_ps();
    entry.start_ps   = start_ps[lane];
    entry.header     = header[lane];
    entry.payload_bytes = body[lane].size();
    if (!header[lane][4][2]) begin
      expected = payload(int'(header[lane][5]), entry.seq, body[lane].size());
      foreach (expected[k]) if (expected[k] != body[lane][k]) entry.payload_ok = 1'b0;
    end
    entry.flags = violations(lane);
    clear_flags(lane);
    if (pending[lane].size() == 0) pending_cut[lane] = 1'b0;
    else if (pending[lane][0].symbol != entry.symbol) flush_symbol(lane);
    pending[lane].push_back(entry);
  endfunction

  // Gap rules apply from the first fragment after the lane was armed. The
  // start-up sequence stops and restarts the serializers under training, and
  // the lanes are rearmed by a core or side reset and when release is
  // disabled.
  function automatic void gap_byte(input int lane, input logic [7:0] value, input longint first_bit_ps);
    if (value == 8'h55) begin
      if (seen_fragment[lane] && idle_count[lane] < 4) flag_idle[lane] = 1'b1;
      state[lane] = DELIMITER;
      header[lane].delete();
      header[lane].push_back(value);
      start_ps[lane] = first_bit_ps;
    end else if (value == 8'h11) begin
      if (seen_fragment[lane]) flag_training[lane] = 1'b1;
    end else if (value == 8'h00) begin
      if (idle_count[lane] < 1000) idle_count[lane]++;
    end else if (seen_fragment[lane]) begin
      flag_fill[lane] = 1'b1;
    end
  endfunction

  longint debug_from = -1;
  longint debug_to = -1;
  initial begin
    void'($value$plusargs("lane_debug_from=%d", debug_from));
    void'($value$plusargs("lane_debug_to=%d", debug_to));
  end

  function automatic void lane_byte(input int lane, input logic [7:0] value, input longint first_bit_ps);
    // a reset that flushed the lanes drops the fragment being received and
    // the rest of its symbol
    if (lane_cut[lane + (RIGHT ? 4 : 0)]) begin
      lane_cut[lane + (RIGHT ? 4 : 0)] = 1'b0;
      if (state[lane] != GAP) begin
        // The fragment cut off belongs to the symbol being kept when its
        // header says so, or when it follows that symbol's last line back to
        // back; otherwise the kept symbol is complete and is written.
        if (pending[lane].size() != 0) begin
          if (header[lane].size() >= 12 ? get_be32(header[lane], 8) == pending[lane][0].symbol
                                        : now_ps() - pending[lane][pending[lane].size() - 1].end_ps < 1_000_000)
            pending_cut[lane] = 1'b1;
          else
            flush_symbol(lane);
        end
        state[lane] = GAP;
        idle_count[lane] = 0;
      end
      clear_flags(lane);
      seen_fragment[lane] = 1'b0;
    end
    if (lane == 0 && now_ps() >= debug_from && now_ps() <= debug_to)
      $display("%0d %s lane 0 byte %02x state %s", now_ps(), SIDE, value, state[lane].name());
    // The lane may turn to training before the host has the answer to the
    // write that disabled release, so training seen before the rearm is
    // forgiven too. A lane that was sending finishes its fragment first, so
    // the rearm waits for the gap after it.
    if (lane_rearm[lane + (RIGHT ? 4 : 0)] && state[lane] == GAP) begin
      lane_rearm[lane + (RIGHT ? 4 : 0)] = 1'b0;
      seen_fragment[lane] = 1'b0;
      flag_training[lane] = 1'b0;
      flag_idle[lane] = 1'b0;
    end
    case (state[lane])
      GAP: gap_byte(lane, value, first_bit_ps);
      DELIMITER: begin
        if (value == (header[lane].size() == 3 ? 8'hD5 : 8'h55)) begin
          header[lane].push_back(value);
          if (header[lane].size() == 4) state[lane] = HEADER;
        end else begin
          if (seen_fragment[lane]) flag_delimiter[lane] = 1'b1;
          state[lane] = GAP;
          idle_count[lane] = 0;
          gap_byte(lane, value, first_bit_ps);
        end
      end
      HEADER: begin
        header[lane].push_back(value);
        if (header[lane].size() == 32) begin
          length[lane] = int'(get_be16(header[lane], 6));
          if (length[lane] > MAX_PAYLOAD) length[lane] = MAX_PAYLOAD;
          body[lane].delete();
          check[lane].delete();
          state[lane] = length[lane] == 0 ? CHECK : PAYLOAD;
        end
      end
      PAYLOAD: begin
        body[lane].push_back(value);
        if (body[lane].size() == length[lane]) state[lane] = CHECK;
      end
      CHECK: begin
        check[lane].push_back(value);
        if (check[lane].size() == 4) begin
          state[lane] = TRAIL;
          trail[lane] = 0;
          trail_training[lane] = 1'b0;
          trail_idle[lane] = 1'b0;
          trail_fill[lane] = 1'b0;
          seen_fragment[lane] = 1'b1;
        end
      end
      TRAIL: begin
        // flags raised after the check bytes belong to the next line
        if (value == 8'h55) begin
          write_line(lane);
          take_trail_flags(lane);
          flag_idle[lane] = 1'b1;
          idle_count[lane] = 0;
          state[lane] = GAP;
          gap_byte(lane, value, first_bit_ps);
        end else begin
          if (value == 8'h11) begin
            trail_training[lane] = 1'b1;
            trail_idle[lane] = 1'b1;
          end else if (value != 8'h00) begin
            trail_fill[lane] = 1'b1;
            trail_idle[lane] = 1'b1;
          end
          trail[lane]++;
          if (trail[lane] == 4) begin
            write_line(lane);
            idle_count[lane] = trail_idle[lane] ? 0 : 4;
            take_trail_flags(lane);
            state[lane] = GAP;
          end
        end
      end
      default: state[lane] = GAP;
    endcase
  endfunction

  // the forwarded clock sits in the middle of each bit, so every edge of it
  // takes one bit from each pair
  always @(posedge clk or negedge clk) begin
    automatic longint now = now_ps();
    sample_count++;
    for (int lane = 0; lane < 4; lane++) begin
      int position;
      history_low[lane]  = {history_low[lane][14:0], data[2*lane]};
      history_high[lane] = {history_high[lane][14:0], data[2*lane+1]};

      // training 0x11 puts a single one at bit 0 of every nibble of both pairs
      if (history_low[lane] == 16'h8888 && history_high[lane] == 16'h8888
          && (state[lane] == GAP || state[lane] == TRAIL)) begin
        if (!aligned[lane] || phase[lane] != int'((sample_count + 1) % 4)) begin
          // a restart of the serializers shifts the bits, and what was seen
          // before the new alignment is not a lane error
          if (aligned[lane]) realigned[lane]++;
          clear_flags(lane);
          state[lane] = GAP;
          phase[lane]   = int'((sample_count + 1) % 4);
          aligned[lane] = 1'b1;
        end
      end
      if (!aligned[lane]) continue;

      position = int'((sample_count - phase[lane] + 4) % 4);
      nibble_low[lane][position]  = data[2*lane];
      nibble_high[lane][position] = data[2*lane+1];
      if (position == 0)
        byte_start[lane] = now - last_change[2*lane] <= BIT_PS ? last_change[2*lane] : now - BIT_PS / 2;
      if (position == 3) lane_byte(lane, {nibble_high[lane], nibble_low[lane]}, byte_start[lane]);
    end
  end

  // the lines of the symbol a lane is still sending, which flush_symbol
  // tallies only once the next symbol starts
  function automatic lane_classes_t open_classes(input int lane);
    lane_classes_t tally = '{0, 0, 0, 0, 0};
    foreach (pending[lane][k])
      if (!pending[lane][k].missing) begin
        if (pending[lane][k].header[4][4]) tally.control_fragments++;
        else tally.data_fragments++;
      end else if (pending[lane][k].header[4][4]) tally.control_marks++;
      else if (pending[lane][k].header[21] == 8'd0) tally.empty_marks++;
      else tally.data_marks++;
    return tally;
  endfunction

  function automatic bit open_symbol(input int lane, output logic [31:0] symbol);
    symbol = pending[lane].size() != 0 ? pending[lane][0].symbol : '0;
    return pending[lane].size() != 0;
  endfunction

  function automatic void report();
    for (int lane = 0; lane < 4; lane++) flush_symbol(lane);
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("%s lane %0d: %0d lines, %0d realignments, state %s", SIDE, lane, lines[lane],
                     realigned[lane], state[lane].name()));
      if (!aligned[lane]) error($sformatf("%s lane %0d never sent training", SIDE, lane));
    end
  endfunction

endmodule

// transport delay for the alignment self-test; every change is queued with
// its due time
module transport_delay #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] a,
  input  real              delay_ns,
  output logic [WIDTH-1:0] z
);

  realtime          due[$];
  logic [WIDTH-1:0] level[$];

  initial z = '0;

  always @(a) begin
    due.push_back($realtime + delay_ns);
    level.push_back(a);
  end

  initial
    forever begin
      wait (due.size() != 0);
      if (due[0] > $realtime) #(due[0] - $realtime);
      z = level.pop_front();
      void'(due.pop_front());
    end

endmodule
