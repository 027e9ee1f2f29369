`timescale 1ns / 1ps

package fh_tb_pkg;

  localparam longint TICK_PS = 20000;

  typedef logic [7:0] bytes_t[$];

  typedef struct {
    longint time_ps;
    string  text;
  } line_t;

  // shared run state
  string  case_name = "";
  string  run_dir = ".";
  int     errors = 0;
  bit     expect_no_drop = 1'b1;

  // register values written before the first link is enabled
  int unsigned reg_value[string];
  string       reg_order[$];

  // air time reference points and events of the run
  longint      timebase_ps[$];
  int unsigned timebase_air[$];
  bit          run_started = 1'b0;
  line_t       events[$];

  // nothing is recorded after the end registers have been read
  bit     recording = 1'b1;
  longint recording_end_ps = 64'h7FFF_FFFF_FFFF_FFFF;

  // files, kept per source in time order and merged when written
  line_t stimulus_lines[8][$];
  line_t request_lines[8][$];
  line_t egress_lines[8][$];
  line_t stamp_lines[8][$];
  line_t trace_lines[$];

  // sequence numbers of the fragments each lane sent with a good payload and CRC
  logic [31:0] egress_whole[8][$];

  // clock gates found in the design
  string clock_gates[$];

  // egress flags byte of every fragment sent, by link and sequence number
  logic [7:0] egress_flags[8][logic [31:0]];

  // fragments whose egress payload and CRC an injected memory error spoils
  bit damaged_fragments[int unsigned];

  function automatic void error(input string text);
    errors++;
    if (errors <= 200) $display("ERROR %0t ns: %s", $realtime, text);
    if (errors == 200) $display("ERROR: further errors are counted only");
  endfunction

  function automatic void note(input string text);
    $display("%12.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // the product is taken from a variable, because a cast of an expression
  // with $realtime keeps whole nanoseconds in this simulator
  function automatic longint now_ps();
    real ns = $realtime;
    return longint'(ns * 1000.0);
  endfunction

  function automatic int signed s32(input logic [31:0] value);
    return int'(value);
  endfunction

  // time base
  function automatic int segment_at(input longint time_ps);
    int index = -1;
    foreach (timebase_ps[i]) if (timebase_ps[i] <= time_ps) index = i;
    return index;
  endfunction

  // floor division that also holds for a negative numerator
  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient--;
    return quotient;
  endfunction

  function automatic logic [31:0] air_at(input longint time_ps);
    int index = segment_at(time_ps);
    if (index < 0) index = 0;
    if (timebase_ps.size() == 0) return '0;
    return timebase_air[index] + 32'(floor_div(time_ps - timebase_ps[index], TICK_PS));
  endfunction

  // time of the start of tick value air in the latest segment
  function automatic longint ps_of_air(input logic [31:0] air);
    int index = timebase_ps.size() - 1;
    return timebase_ps[index] + longint'(s32(air - timebase_air[index])) * TICK_PS;
  endfunction

  // crc-32, reflected, sent low byte first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data, input int first = 0);
    logic [31:0] value = 32'hFFFFFFFF;
    for (int index = first; index < data.size(); index++) value = crc32_step(value, data[index]);
    return ~value;
  endfunction

  // payload generator
  function automatic bytes_t payload(input int link, input logic [31:0] seq, input int length);
    bytes_t      out;
    logic [31:0] state = seq ^ 32'h2545F491 ^ (32'(link) * 32'h9E3779B9);
    if (state == 0) state = 32'h2545F491;
    while (out.size() < length) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      for (int k = 0; k < 4; k++) if (out.size() < length) out.push_back(state[8*k +: 8]);
    end
    return out;
  endfunction

  function automatic string hex(input bytes_t data, input int first, input int count);
    string text = "";
    for (int index = first; index < first + count; index++)
      text = {text, $sformatf("%02x", index < data.size() ? data[index] : 8'h00)};
    return text;
  endfunction

  function automatic logic [31:0] get_be32(input bytes_t data, input int offset);
    return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
  endfunction

  function automatic logic [15:0] get_be16(input bytes_t data, input int offset);
    return {data[offset], data[offset+1]};
  endfunction

  function automatic void put_be32(ref bytes_t data, input int offset, input logic [31:0] value);
    for (int k = 0; k < 4; k++) data[offset+k] = value[31-8*k -: 8];
  endfunction

  function automatic string comma(input bit first);
    string text = ", ";
    if (first) text = "";
    return text;
  endfunction

  function automatic string json_bool(input bit value);
    if (value) return "true";
    return "false";
  endfunction

  // ingress frame classification, the same rules as the receive parser
  typedef struct {
    string       kind;
    bit          control;
    logic [31:0] seq;
    logic [31:0] symbol_time;
    int          length;
    int          frag_index;
    int          frag_count;
    int          other_count;
    logic [15:0] exchange_seq;
    logic [31:0] t1;
    logic [31:0] t2;
    logic [31:0] t3;
  } ingress_t;

  // frame holds the bytes from the destination address to the last FCS byte
  function automatic ingress_t classify(input bytes_t frame);
    ingress_t result;
    int       length;
    result.kind = "other";
    result.control = 1'b0;
    if (frame.size() < 18 || get_be16(frame, 12) != 16'h88B5 || frame[14][7:4] != 4'd1)
      return result;
    length = frame.size() >= 18 ? int'(get_be16(frame, 16)) : 0;
    if (frame[14][3:0] == 4'd1 || frame[14][3:0] == 4'd4) begin
      if (length < 1024 || length > 1440 || frame.size() != 50 + length) return result;
      if (frame[35] == 0 || frame[34] >= frame[35]) return result;
      result.kind        = "fragment";
      result.control     = frame[14][3:0] == 4'd4;
      result.other_count = frame[36];
      result.seq         = get_be32(frame, 18);
      result.symbol_time = get_be32(frame, 22);
      result.length      = length;
      result.frag_index  = frame[34];
      result.frag_count  = frame[35];
    end else if (frame[14][3:0] == 4'd3) begin
      if (length != 0 || frame.size() != 64) return result;
      result.kind         = "response";
      result.exchange_seq = get_be16(frame, 20);
      result.t1           = get_be32(frame, 22);
      result.t2           = get_be32(frame, 26);
      result.t3           = get_be32(frame, 30);
    end
    return result;
  endfunction

  // first delimiter of every symbol on every lane
  typedef struct {
    longint start_ps[8];
    bit     seen[8];
    int     count;
  } symbol_start_t;

  symbol_start_t symbol_starts[logic [31:0]];
  // lanes that started each symbol, never deleted
  logic [7:0]    symbol_lanes[logic [31:0]];
  int            symbols_aligned = 0;
  longint        worst_side_skew_ps = 0;
  longint        worst_lane_spread_ps = 0;
  bit            lane_rearm[8];
  bit            lane_cut[8];

  // side logic resets, with the end at -1 while a reset lasts
  longint        side_reset_start[2][$];
  longint        side_reset_end[2][$];

  // a lane's sending from first_ps to last_ps was cut by a reset of its side
  function automatic bit cut_by_side_reset(input int side, input longint first_ps, input longint last_ps);
    foreach (side_reset_start[side][k])
      if (first_ps <= (side_reset_end[side][k] < 0 ? last_ps : side_reset_end[side][k] + 200_000)
          && last_ps >= side_reset_start[side][k])
        return 1'b1;
    return 1'b0;
  endfunction
  int            egress_crc_allowance = 0;

  function automatic void note_symbol_start(input int link, input logic [31:0] symbol,
                                            input longint start_ps);
    symbol_start_t entry;
    longint        low;
    longint        high;
    longint        left;
    longint        right;
    symbol_lanes[symbol] = (symbol_lanes.exists(symbol) ? symbol_lanes[symbol] : 8'h00) | 8'(1 << link);
    // an entry left from an earlier time base, after a side lost the symbol,
    // is replaced
    if (symbol_starts.exists(symbol)) entry = symbol_starts[symbol];
    if (symbol_starts.exists(symbol)) begin
      foreach (entry.seen[i])
        if (entry.seen[i] && start_ps - entry.start_ps[i] > 100_000_000) begin
          entry.count = 0;
          foreach (entry.seen[j]) entry.seen[j] = 1'b0;
          break;
        end
    end else begin
      entry.count = 0;
      foreach (entry.seen[i]) entry.seen[i] = 1'b0;
    end
    if (entry.seen[link]) return;
    entry.seen[link]     = 1'b1;
    entry.start_ps[link] = start_ps;
    entry.count++;
    symbol_starts[symbol] = entry;
    if (entry.count < 8) return;
    low  = entry.start_ps[0];
    high = entry.start_ps[0];
    foreach (entry.start_ps[i]) begin
      if (entry.start_ps[i] < low) low = entry.start_ps[i];
      if (entry.start_ps[i] > high) high = entry.start_ps[i];
    end
    left  = entry.start_ps[0];
    right = entry.start_ps[4];
    if (high - low > TICK_PS)
      error($sformatf("symbol %08x: lanes start %0d ps apart, more than one core cycle", symbol,
                      high - low));
    if (left - right > 1667 || right - left > 1667)
      error($sformatf("symbol %08x: right side starts %0d ps after the left, more than one bit time",
                      symbol, right - left));
    if (high - low > worst_lane_spread_ps) worst_lane_spread_ps = high - low;
    if ((left > right ? left - right : right - left) > worst_side_skew_ps)
      worst_side_skew_ps = left > right ? left - right : right - left;
    symbols_aligned++;
    symbol_starts.delete(symbol);
  endfunction

  // Class order of one lane's lines of a symbol: control fragments, data
  // fragments, the control mark, the data mark. A mark's index counts the
  // fragments of its class sent before it, and the count-0 mark of an empty
  // list stands alone.
  typedef struct {
    bit          missing;
    bit          control;
    int          frag_index;
    int          frag_count;
    logic [31:0] seq;
  } egress_class_t;

  typedef struct {
    int control_fragments;
    int data_fragments;
    int control_marks;
    int data_marks;
    int empty_marks;
  } lane_classes_t;

  lane_classes_t lane_classes[longint];
  int            class_order_errors = 0;
  int            class_plant_link = -1;

  function automatic longint lane_key(input int link, input logic [31:0] symbol);
    return (longint'(link) << 32) | longint'(symbol);
  endfunction

  function automatic lane_classes_t classes_of(input int link, input logic [31:0] symbol);
    lane_classes_t none = '{0, 0, 0, 0, 0};
    if (lane_classes.exists(lane_key(link, symbol))) return lane_classes[lane_key(link, symbol)];
    return none;
  endfunction

  function automatic void class_fault(input string text);
    class_order_errors++;
    error(text);
  endfunction

  function automatic void check_class_order(input string where, input int link, input logic [31:0] symbol,
                                            input egress_class_t lines[$]);
    lane_classes_t tally = '{0, 0, 0, 0, 0};
    string         names[4] = '{"control fragment", "data fragment", "control mark", "data mark"};
    int            phase = 0;
    int            kind;
    int            sent;
    foreach (lines[k]) begin
      kind = lines[k].missing ? (lines[k].control ? 2 : 3) : (lines[k].control ? 0 : 1);
      if (kind < phase)
        class_fault($sformatf("%s symbol %08x: class order, %s (seq %0d) after a %s", where, symbol,
                              names[kind], lines[k].seq, names[phase]));
      else if (kind == phase && kind >= 2 && k > 0)
        class_fault($sformatf("%s symbol %08x: class order, a second %s", where, symbol, names[kind]));
      if (kind > phase) phase = kind;
      case (kind)
        0: tally.control_fragments++;
        1: tally.data_fragments++;
        default: begin
          sent = kind == 2 ? tally.control_fragments : tally.data_fragments;
          if (kind == 3 && lines[k].frag_count == 0) begin
            tally.empty_marks++;
            if (lines.size() != 1 || lines[k].frag_index != 0)
              class_fault($sformatf("%s symbol %08x: count-0 mark with index %0d among %0d lines", where,
                                    symbol, lines[k].frag_index, lines.size()));
          end else begin
            if (kind == 2) tally.control_marks++;
            else tally.data_marks++;
            if (lines[k].frag_index != sent || lines[k].frag_count <= sent)
              class_fault($sformatf("%s symbol %08x: %s with index %0d and count %0d after %0d fragments of its class",
                                    where, symbol, names[kind], lines[k].frag_index, lines[k].frag_count, sent));
          end
        end
      endcase
    end
    lane_classes[lane_key(link, symbol)] = tally;
  endfunction

  // peer settings, one entry per link
  typedef struct {
    longint rx_delay_ps;
    longint tx_delay_ps;
    int     ppm;
    bit     respond;
    bit     send;
    int     frag_count;
    int     frag_length;
    int     control_count;
    int     control_length;
    bit     control_first;
    int     view_offset;
    longint turnaround_ps;
    bit     carrier;
    bit     clock_running;
    bit     hold;
    int     lead_ticks;
    int     symbol_stride;
  } peer_t;

  peer_t peer[8];

  // a request cut by a transmit or core reset may be malformed
  bit     tx_in_reset = 1'b0;
  longint tx_settled_ps = 0;
  bit     core_in_reset = 1'b0;
  longint core_settled_ps = 0;

  // symbol time of each symbol ordinal and class of each fragment sent,
  // kept by each peer
  logic [31:0] peer_symbol[8][int];
  bit          peer_control[8][logic [31:0]];

  // peer activity, kept by each peer
  int peer_frames[8];
  int peer_responses[8];
  int peer_requests[8];
  bit peer_busy[8];

  // changes to single fragments, keyed by link, symbol ordinal and index
  typedef struct {
    bit          skip;
    bit          crc_error;
    int          header_error;
    bit          arrive_set;
    longint      arrive_ps;
    int          depart_shift;
    logic [31:0] symbol_offset;
    int          length;
  } fragment_change_t;

  // changes to whole symbols, keyed by link and symbol ordinal; a fragment
  // change is keyed by the fragment's place in the symbol on the link,
  // counted across both classes
  typedef struct {
    int count;
    int length;
    int control_count;
    int control_first;
    int data_claim;
    int control_claim;
    int depart_shift;
    int carrier_drop_after;
  } symbol_change_t;

  // changes to single responses, keyed by link and request ordinal
  typedef struct {
    bit     drop;
    longint transit_ps;
    int     bad;
  } response_change_t;

  // ring accesses as the HyperRAM model saw them, calibration reads left out
  typedef struct {
    bit          read;
    logic [31:0] word;
    longint      time_ps;
    bit          faulted;
  } hram_access_t;

  fragment_change_t fragment_changes[longint];
  symbol_change_t   symbol_changes[longint];
  response_change_t response_changes[longint];

  function automatic longint fragment_key(input int link, input int ordinal, input int index);
    return (longint'(link) << 40) | (longint'(ordinal) << 16) | longint'(index);
  endfunction

  function automatic longint symbol_key(input int link, input int ordinal);
    return (longint'(link) << 40) | (longint'(ordinal) << 16);
  endfunction

  function automatic fragment_change_t no_fragment_change();
    fragment_change_t change;
    change.skip          = 1'b0;
    change.crc_error     = 1'b0;
    change.header_error  = 0;
    change.arrive_set    = 1'b0;
    change.arrive_ps     = 0;
    change.depart_shift  = 0;
    change.symbol_offset = '0;
    change.length        = 0;
    return change;
  endfunction

  function automatic symbol_change_t no_symbol_change();
    symbol_change_t change;
    change.count              = -1;
    change.length             = 0;
    change.control_count      = -1;
    change.control_first      = -1;
    change.data_claim         = -1;
    change.control_claim      = -1;
    change.depart_shift       = 0;
    change.carrier_drop_after = -1;
    return change;
  endfunction

  function automatic response_change_t no_response_change();
    response_change_t change;
    change.drop       = 1'b0;
    change.transit_ps = 0;
    change.bad        = 0;
    return change;
  endfunction

  function automatic void change_fragment(input int link, input int ordinal, input int index,
                                          input fragment_change_t change);
    fragment_changes[fragment_key(link, ordinal, index)] = change;
  endfunction

  function automatic void change_symbol(input int link, input int ordinal,
                                        input symbol_change_t change);
    symbol_changes[symbol_key(link, ordinal)] = change;
  endfunction

  function automatic void change_response(input int link, input int ordinal,
                                          input response_change_t change);
    response_changes[symbol_key(link, ordinal)] = change;
  endfunction

  // events of config.json
  function automatic void add_event(input longint time_ps, input string kind, input string keys);
    line_t line;
    line.time_ps = time_ps;
    line.text    = $sformatf("{\"time_ps\": %0d, \"kind\": \"%s\"%s}", time_ps, kind, keys);
    events.push_back(line);
  endfunction

  // register map
  `include "tb/top/fh_tb_regmap.svh"

  function automatic int reg_address(input string name);
    int address = regmap_address(name);
    if (address < 0) begin
      error($sformatf("register %s is not in the map", name));
      return -1;
    end
    return address;
  endfunction

  function automatic void set_reference_registers();
    reg_value.delete();
    reg_order = '{"DEADLINE_OFFSET", "WINDOW_EARLY", "WINDOW_LATE", "HOLD_LIMIT",
                  "SYMBOL_PERIOD", "SYMBOL_ORIGIN", "LANE_BUDGET", "LINK_PAGE_QUOTA",
                  "EXCHANGE_PERIOD", "OUTLIER_LIMIT", "ESTIMATOR"};
    reg_value["DEADLINE_OFFSET"] = 5700;
    reg_value["WINDOW_EARLY"]    = 3700;
    reg_value["WINDOW_LATE"]     = 100;
    reg_value["HOLD_LIMIT"]      = 10000;
    reg_value["SYMBOL_PERIOD"]   = 3570;
    reg_value["SYMBOL_ORIGIN"]   = 0;
    reg_value["LANE_BUDGET"]     = 10694;
    reg_value["LINK_PAGE_QUOTA"] = 384;
    reg_value["EXCHANGE_PERIOD"] = 5000;
    reg_value["OUTLIER_LIMIT"]   = 50;
    reg_value["ESTIMATOR"]       = 'h4420;
  endfunction

  // symbol schedule
  function automatic int period();
    return int'(reg_value["SYMBOL_PERIOD"] & 'hFFFF);
  endfunction

  // first scheduled symbol time at or after air, with the origin taken near air
  function automatic logic [31:0] next_symbol(input logic [31:0] air);
    int signed   distance = s32(air - reg_value["SYMBOL_ORIGIN"]);
    longint      number = floor_div(longint'(distance) + period() - 1, period());
    return reg_value["SYMBOL_ORIGIN"] + 32'(number * period());
  endfunction

  // write the run directory
  function automatic void write_merged(input string name, ref line_t sources[8][$]);
    int     fd;
    int     position[8];
    int     best;
    fd = $fopen({run_dir, "/", name}, "w");
    if (fd == 0) begin
      error($sformatf("cannot open %s/%s", run_dir, name));
      return;
    end
    foreach (position[i]) position[i] = 0;
    forever begin
      best = -1;
      for (int source = 0; source < 8; source++)
        if (position[source] < sources[source].size()
            && (best < 0 || sources[source][position[source]].time_ps
                            < sources[best][position[best]].time_ps))
          best = source;
      if (best < 0) break;
      $fwrite(fd, "%s\n", sources[best][position[best]].text);
      position[best]++;
    end
    $fclose(fd);
  endfunction

endpackage
