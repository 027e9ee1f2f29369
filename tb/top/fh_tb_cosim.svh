  // host mode: the host tool drives the usb protocol over two named pipes
  string  host_pipes = "";
  int     host_input = 0;
  int     host_output = 0;
  int     host_log = 0;
  longint host_drop_word = -1;
  int     host_code = -1;
  longint host_end_ps = -1;
  int     host_frames_in = 0;
  int     host_frames_out = 0;

  // a case whose bring-up must fail has no traffic to judge
  bit     host_traffic = 1'b1;

  // reply words held for the tool, and the record words given so far
  logic [15:0] host_hold[$];
  longint      host_record_words = 0;
  int          host_dropped = 0;

  // Parameter registers as the run configures them: the reset values of the
  // interface manual, then the writes made before the first link enable.
  // The answer key takes them from the host words, never from the tool.
  int unsigned host_config[string];
  bit          host_links_enabled = 1'b0;

  function automatic int unsigned config_value(input string name);
    if (host_mode) return host_config[name];
    return reg_value[name];
  endfunction

  function automatic void host_reset_values();
    host_config["DEADLINE_OFFSET"] = 5700;
    host_config["WINDOW_EARLY"]    = 3700;
    host_config["WINDOW_LATE"]     = 100;
    host_config["HOLD_LIMIT"]      = 10000;
    host_config["SYMBOL_PERIOD"]   = 3570;
    host_config["SYMBOL_ORIGIN"]   = 0;
    host_config["LANE_BUDGET"]     = 10694;
    host_config["LINK_PAGE_QUOTA"] = 384;
    host_config["EXCHANGE_PERIOD"] = 12500;
    host_config["OUTLIER_LIMIT"]   = 50;
    host_config["ESTIMATOR"]       = 'h4420;
  endfunction

  // frames
  function automatic void frame_send(input string frame);
    $fwrite(host_output, "%s\n", frame);
    $fflush(host_output);
    $fwrite(host_log, "%0d > %s\n", now_ps(), frame);
    host_frames_out++;
  endfunction

  // A read blocks the simulator until the tool writes a whole line, so
  // simulated time stands still meanwhile.
  function automatic bit frame_receive(output string frame);
    frame = "";
    if ($fgets(frame, host_input) == 0) return 1'b0;
    while (frame.len() > 0 && (frame[frame.len()-1] == "\n" || frame[frame.len()-1] == "\r"))
      frame = frame.substr(0, frame.len() - 2);
    $fwrite(host_log, "%0d < %s\n", now_ps(), frame);
    host_frames_in++;
    return 1'b1;
  endfunction

  // fields separated by exactly one space
  function automatic bit host_split(input string frame, output string fields[$]);
    int first = 0;
    fields.delete();
    for (int k = 0; k <= frame.len(); k++)
      if (k == frame.len() || frame[k] == " ") begin
        if (k == first) return 1'b0;
        fields.push_back(frame.substr(first, k - 1));
        first = k + 1;
      end
    return 1'b1;
  endfunction

  function automatic bit host_decimal(input string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 18) return 1'b0;
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] < "0" || text[k] > "9") return 1'b0;
      value = value * 10 + longint'(text[k] - "0");
    end
    return 1'b1;
  endfunction

  function automatic bit host_hex_word(input string text, output logic [15:0] value);
    byte digit;
    value = '0;
    if (text.len() != 4) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      digit = text[k];
      if (digit >= "0" && digit <= "9") value = {value[11:0], 4'(digit - "0")};
      else if (digit >= "a" && digit <= "f") value = {value[11:0], 4'(digit - "a" + 10)};
      else if (digit >= "A" && digit <= "F") value = {value[11:0], 4'(digit - "A" + 10)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  // host words as the bridge decodes them
  typedef struct {
    int     kind;
    int     address;
    longint time_ps;
  } host_command_t;

  host_command_t host_pending[$];
  int            host_taken = 0;
  int            host_trace_commands = 0;
  int            host_command_state = 0;
  logic [15:0]   host_command;
  int            host_address;
  logic [15:0]   host_high;

  function automatic bit host_parameter(input string name);
    foreach (reg_order[k]) if (reg_order[k] == name) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string host_register_name(input int address);
    string names[$] = '{"CONTROL", "SOFT_RESET", "AIR_TIME_LOAD", "ECC_INJECT", "RECOVERY_CONTROL", "RECOVERY_MARGIN"};
    foreach (reg_order[k]) names.push_back(reg_order[k]);
    foreach (names[k]) if (reg_address(names[k]) == address) return names[k];
    return "";
  endfunction

  // The register events that the reference model needs, from the writes.
  // A parameter written before the first link enable is configuration, and
  // its write is listed too, because fragments judged before it carry the
  // reset value of DEADLINE_OFFSET.
  function automatic void host_register_write(input int address, input logic [31:0] value, input longint time_ps);
    string name = host_register_name(address);
    if (name == "") return;
    if (host_parameter(name) && !host_links_enabled) host_config[name] = value;
    // a load takes effect a few cycles after the write's last word
    if (name == "CONTROL" && value[2]) loads_expected++;
    add_event(time_ps, "register_write", $sformatf(", \"name\": \"%s\", \"value\": %0d", name, value));
    if (name == "ECC_INJECT" && value[1:0] != 0)
      add_event(time_ps, "ecc_inject", value[0] ? string'(", \"error\": \"single\"")
                                                 : string'(", \"error\": \"double\""));
    if (name == "CONTROL") begin
      control_written(value, time_ps);
      if (value[15:8] != 0) host_links_enabled = 1'b1;
    end
  endfunction

  function automatic void host_command_word(input logic [15:0] word, input longint time_ps);
    host_command_t entry;
    entry.time_ps = time_ps;
    case (host_command_state)
      0:
        if (word == 16'hA501 || word == 16'hA502 || word == 16'hA503) begin
          host_command = word;
          host_command_state = 1;
        end
      1: begin
        host_address = word[11:0];
        host_command_state = 0;
        if (host_command == 16'hA503) begin
          host_trace_commands++;
          entry.kind    = 3;
          entry.address = word == 0 ? 1 : word > 4096 ? 4096 : int'(word);
          host_pending.push_back(entry);
        end else if (host_command == 16'hA502) begin
          entry.kind    = 2;
          entry.address = word[11:0];
          host_pending.push_back(entry);
        end else begin
          host_command_state = 2;
        end
      end
      2: begin
        host_high = word;
        host_command_state = 3;
      end
      default: begin
        entry.kind    = 1;
        entry.address = host_address;
        host_pending.push_back(entry);
        host_register_write(host_address, {host_high, word}, time_ps);
        host_command_state = 0;
      end
    endcase
  endfunction

  // reply words as the FT600 model gave them
  host_command_t host_answering;
  int            host_reply_state = 0;
  logic [15:0]   host_read_high;
  int            host_records_left = 0;
  int            host_record_word = 0;
  logic [127:0]  host_record;
  logic [31:0]   host_read_value[int];
  longint        host_read_ps[int];

  function automatic void host_record_received(input logic [127:0] record, input longint given_ps);
    record_t entry;
    line_t   line;
    entry.record     = record;
    entry.time_ps    = given_ps;
    entry.sent_ps    = given_ps;
    entry.command_ps = host_answering.time_ps;
    usb_records.push_back(entry);
    usb_record_read(entry);
    line.time_ps = given_ps;
    line.text    = $sformatf("{\"record\": \"%032h\", \"time_ps\": %0d}", record, given_ps);
    if (recording) trace_lines.push_back(line);
  endfunction

  // true for a word of a trace record
  function automatic bit host_reply_word(input logic [15:0] word, input longint given_ps);
    logic [15:0] expected;
    case (host_reply_state)
      0: begin
        if (host_pending.size() == 0) begin
          error($sformatf("usb: reply word %04x without a command", word));
          return 1'b0;
        end
        host_answering = host_pending.pop_front();
        expected = host_answering.kind == 1 ? 16'h5A01 : host_answering.kind == 2 ? 16'h5A02 : 16'h5A03;
        if (word != expected)
          error($sformatf("usb: command %0d of address %03x answered %04x", host_answering.kind,
                          host_answering.address, word));
        host_reply_state = host_answering.kind == 2 ? 1 : host_answering.kind == 3 ? 3 : 0;
        host_commands++;
      end
      1: begin
        host_read_high = word;
        host_reply_state = 2;
      end
      2: begin
        host_read_value[host_answering.address] = {host_read_high, word};
        host_read_ps[host_answering.address]    = given_ps;
        host_reply_state = 0;
      end
      3: begin
        usb_trace_reads++;
        if (int'(word) > host_answering.address)
          error($sformatf("usb: trace read of %0d answered with %0d records", host_answering.address, word));
        host_records_left = word;
        host_record_word  = 0;
        host_reply_state  = word != 0 ? 4 : 0;
      end
      default: begin
        host_record[16 * host_record_word +: 16] = word;
        host_record_word++;
        if (host_record_word == 8) begin
          host_record_received(host_record, given_ps);
          host_record_word = 0;
          host_records_left--;
          if (host_records_left == 0) host_reply_state = 0;
        end
        return 1'b1;
      end
    endcase
    return 1'b0;
  endfunction

  // every word moved at an edge, decoded; a planted drop loses one record
  // word between the FT600 model and the tool
  function automatic void host_collect();
    logic [15:0] word;
    longint      given_ps;
    while (host_taken < u_usb.taken_log.size()) begin
      host_command_word(u_usb.taken_log[host_taken], u_usb.taken_ps[host_taken]);
      host_taken++;
    end
    while (u_usb.from_fpga.size() != 0) begin
      word     = u_usb.from_fpga.pop_front();
      given_ps = u_usb.from_fpga_ps.pop_front();
      if (host_reply_word(word, given_ps)) begin
        host_record_words++;
        if (host_record_words - 1 == host_drop_word) begin
          host_dropped++;
          $fwrite(host_log, "%0d drop %04x, record word %0d\n", now_ps(), word, host_drop_word);
          note($sformatf("host: record word %0d (%04x) dropped on its way to the tool", host_drop_word, word));
          continue;
        end
      end
      host_hold.push_back(word);
    end
  endfunction

  // run until reply_words words are held, or until the time, checked at
  // every usb_clk edge once the FT600 model has acted on it
  task automatic host_run(input longint until_ps, input longint reply_words);
    longint edge_ps;
    int     count;
    do begin
      @(u_usb.acted);
      edge_ps = now_ps();
      host_collect();
    end while (!((reply_words > 0 && host_hold.size() >= reply_words) || edge_ps >= until_ps));
    count = host_hold.size();
    if (reply_words > 0 && count > reply_words) count = int'(reply_words);
    $fwrite(host_output, "AT %0d %0d", edge_ps, count);
    $fwrite(host_log, "%0d > AT %0d %0d", now_ps(), edge_ps, count);
    for (int k = 0; k < count; k++) begin
      $fwrite(host_output, " %04x", host_hold[0]);
      $fwrite(host_log, " %04x", host_hold[0]);
      void'(host_hold.pop_front());
    end
    $fwrite(host_output, "\n");
    $fwrite(host_log, "\n");
    $fflush(host_output);
    host_frames_out++;
  endtask

  // Both sides open to_bench first. The bench powers up, sends READY with
  // the FT600 model's seed and serves frames until END.
  task automatic host_open();
    if (!$value$plusargs("host_pipes=%s", host_pipes)) begin
      error("host: a host-mode case needs +host_pipes=DIR");
      conclude();
    end
    void'($value$plusargs("host_drop_word=%d", host_drop_word));
    host_mode   = 1'b1;
    trace_drain = 1'b0;
    host_reset_values();
    host_log = $fopen({run_dir, "/transport.log"}, "w");
    host_input = $fopen({host_pipes, "/to_bench"}, "r");
    if (host_input != 0) host_output = $fopen({host_pipes, "/to_host"}, "w");
    if (host_log == 0 || host_input == 0 || host_output == 0) begin
      error($sformatf("host: cannot open the pipes in %s or the transport log", host_pipes));
      conclude();
    end
    power_up();
    frame_send($sformatf("READY %0d %0d", now_ps(), u_usb.seed));
  endtask

  task automatic host_serve();
    string       frame;
    string       fields[$];
    longint      until_ps;
    longint      reply_words;
    longint      count;
    longint      code;
    logic [15:0] word;
    bit          parsed;
    forever begin
      if (!frame_receive(frame)) begin
        error("host: the pipes closed before the END frame");
        return;
      end
      parsed = host_split(frame, fields);
      if (parsed && fields.size() >= 4 && fields[0] == "RUN") begin
        parsed = host_decimal(fields[1], until_ps) && host_decimal(fields[2], reply_words)
                 && host_decimal(fields[3], count) && longint'(fields.size()) == 4 + count;
        for (int k = 4; k < fields.size() && parsed; k++) begin
          parsed = host_hex_word(fields[k], word);
          if (parsed) u_usb.to_fpga.push_back(word);
        end
        if (parsed) begin
          host_run(until_ps, reply_words);
          continue;
        end
      end else if (parsed && fields.size() == 2 && fields[0] == "END" && host_decimal(fields[1], code)) begin
        host_code   = int'(code);
        host_end_ps = now_ps();
        frame_send($sformatf("BYE %0d", now_ps()));
        note($sformatf("host: END %0d after %0d frames in and %0d out", code, host_frames_in, host_frames_out));
        return;
      end
      error($sformatf("host: frame does not parse: %s", frame));
      return;
    end
  endtask

  // STATUS.egress_running as the model's release rule needs it, because the
  // tool writes startup and release_enable in one CONTROL write. A case that
  // runs a start-up with release on sets egress_listed for the same reason.
  bit egress_listed = 1'b0;
`ifndef FH_GATE
  bit host_egress_running = 1'b0;

  always @(posedge dut.core_clk)
    if ((host_mode || egress_listed) && run_started && `FH_CORE.egress_ready != host_egress_running) begin
      host_egress_running = `FH_CORE.egress_ready;
      add_event(now_ps(), "egress", $sformatf(", \"running\": %s", json_bool(host_egress_running)));
    end
`endif

  // the registers that registers_end.json lists, by address
  function automatic string host_end_name(input int address);
    string name = regmap_name(address);
    string array = name;
    foreach (name[k])
      if (name[k] == "[") begin
        array = name.substr(0, k - 1);
        break;
      end
    if (array inside {"STATUS", "LINK_ESTIMATE", "LINK_STATE", "LINK_COUNT", "COUNT", "CLASS_COUNT"}) return name;
    return "";
  endfunction

  // the first of the tool's last reads of the registers that the model compares
  function automatic longint host_end_reads_ps();
    longint first_ps = -1;
    foreach (host_read_value[address])
      if (host_end_name(address) != "" && (first_ps < 0 || host_read_ps[address] < first_ps))
        first_ps = host_read_ps[address];
    return first_ps;
  endfunction

  // the last value the tool read of each register, from the reply words
  task automatic host_write_registers();
    int     fd;
    string  text = "";
    string  name;
    int     listed = 0;
    longint read_ps = host_end_reads_ps();
    foreach (host_read_value[address]) begin
      name = host_end_name(address);
      if (name == "") continue;
      text = {text, $sformatf("%s\"%s\": %0d", comma(listed == 0), name, host_read_value[address])};
      listed++;
    end
    // STATUS, 8 estimates, 8 states, 128 link, 16 global and 64 class counters
    if (listed != 225) begin
      error($sformatf("host: the tool read %0d of the 225 registers that the model compares", listed));
      return;
    end
    fd = $fopen({run_dir, "/registers_end.json"}, "w");
    $fwrite(fd, "{\"time_ps\": %0d, \"registers\": {%s}}\n", read_ps, text);
    $fclose(fd);
  endtask

  // the end of a host-mode run, once the tool has gone
  task automatic host_finish();
    if (host_input != 0) $fclose(host_input);
    if (host_output != 0) $fclose(host_output);

    // every stored fragment leaves at its release, one period is added
    if (any_stored && control_value[0])
      while (now_ps() < last_release_ps + longint'(period() + 100) * TICK_PS) wait_us(1.0);
    wait_us(2.0);
    recording        = 1'b0;
    recording_end_ps = now_ps();

    // The recording ends where the tool's last reads of the compared
    // registers begin, as it ends where the bench reads them in the other
    // cases, so that the marks sent after those reads do not count against
    // the mark counters.
    if (host_traffic && host_end_reads_ps() > 0) begin
      recording_end_ps = host_end_reads_ps();
      for (int link = 0; link < 8; link++)
        while (egress_lines[link].size() != 0 && egress_lines[link][$].time_ps > recording_end_ps)
          void'(egress_lines[link].pop_back());
    end
    end_ps = recording_end_ps;

    if (host_traffic) begin
      foreach (tap_pending[k])
        if (tap_pending[k].time_ps > last_flush_ps && tap_pending[k].time_ps < host_end_ps
            && tap_pending[k].admitted)
          error($sformatf("trace record %032h was never read by the host", tap_pending[k].record));
      if (insert_checked == 0) error("no insertion was observed");
      if (symbols_aligned == 0) error("no symbol was seen on all eight lanes");
    end
    if (host_drop_word >= 0 && host_dropped != 1) error("host: the planted word drop found no record word");
    if (host_command_state != 0 || host_reply_state != 0)
      error("host: the session ended inside a command or a reply");
    if (!outputs_checked) error("output pins were never checked");
    if (clock_gates.size() != 0)
      foreach (clock_gates[k]) error($sformatf("clock gate %s has no hold check", clock_gates[k]));

    // the peers follow the schedule that the case expects the board file to set
    if (host_traffic && (reg_value["SYMBOL_PERIOD"] != host_config["SYMBOL_PERIOD"]
                         || reg_value["SYMBOL_ORIGIN"] != host_config["SYMBOL_ORIGIN"]))
      error($sformatf("host: the tool set symbol period %0d and origin %0d, the peers send with %0d and %0d",
                      host_config["SYMBOL_PERIOD"], host_config["SYMBOL_ORIGIN"], reg_value["SYMBOL_PERIOD"],
                      reg_value["SYMBOL_ORIGIN"]));

    u_left.report();
    u_right.report();
    write_run();
    write_merged("stamps.jsonl", stamp_lines);
    if (host_traffic) host_write_registers();
    $fclose(host_log);
    for (int link = 0; link < 8; link++)
      note($sformatf("link %0d: PHY link %s, %0d frames sent, %0d requests, state %0d, estimate %0d", link,
                     u_phys.link[link] ? "up" : "down", peer_frames[link], peer_requests[link],
                     link_state[link], link_estimate[link]));
    note($sformatf("trace: %0d records at the tap, %0d read by the host, %0d flushed, %0d refused",
                   tap_records, tap_matched, tap_skipped, tap_refused));
    note($sformatf("usb: %0d commands, %0d trace reads, %0d host words taken, %0d reply words given",
                   host_commands, usb_trace_reads, u_usb.taken, u_usb.given_log.size()));
    note($sformatf("egress: %0d symbols on all lanes, worst lane spread %0d ps, side skew %0d ps",
                   symbols_aligned, worst_lane_spread_ps, worst_side_skew_ps));
    note($sformatf("host: exit code %0d sent with END at %0d ns", host_code, host_end_ps / 1000));
    conclude();
  endtask

  // Set-up of every host-mode case after its schedule: random FT600 flag
  // pulses from the seed, and each PHY's link coming up a few tens of
  // microseconds after power-up with its peer sending from then on.
  task automatic host_profile();
    u_usb.txe_busy_permille = 100;
    u_usb.rxf_busy_permille = 100;
    for (int link = 0; link < 8; link++) begin
      u_phys.link_up_ns[link] = 1000.0 * (40 + 5 * link);
      peer[link].send = 1'b1;
    end
  endtask

  // Waits in simulated time, which runs only while the tool asks for it:
  // every link acquired, the egress running with release on, and the first
  // trace read of the capture taken from the host.
  task automatic host_wait_capture();
    bit done;
    do begin
      wait_us(1.0);
      done = control_value[0] && host_trace_commands > 0;
`ifndef FH_GATE
      done = done && host_egress_running;
`endif
      for (int link = 0; link < 8; link++) if (link_state[link] != 2'd3) done = 1'b0;
    end while (!done);
    note("host: links acquired, egress running and the capture started");
  endtask

  // Each peer stops after its symbol ordinal last and its PHY then drops the
  // link, which stops the exchanges as well, so the trace goes quiet for
  // the capture's end. With every link down the counters hold still for
  // the last reads.
  task automatic host_stop_after(input int last[8]);
    bit busy;
    do begin
      wait_us(1.0);
      busy = 1'b0;
      for (int link = 0; link < 8; link++)
        if (peer[link].send && peer_symbols(link) >= last[link]) peer[link].send = 1'b0;
        else if (peer[link].send) busy = 1'b1;
    end while (busy);
    while (!peers_idle()) wait_us(1.0);
    // The links drop more than the 512-tick insertion bound after the last
    // arrival, so that no fragment is judged across its carrier event.
    wait_us(12.0);
    for (int link = 0; link < 8; link++) u_phys.link_set(link, 1'b0);
    note("host: peers stopped, every PHY link dropped");
  endtask

  task automatic host_traffic_end(input int symbols);
    int last[8];
    host_wait_capture();
    for (int link = 0; link < 8; link++) last[link] = peer_symbols(link) + symbols;
    host_stop_after(last);
  endtask

`ifndef FH_GATE
  // Ring pointers preset for a capture across the wrap of the 20-bit
  // pointers, which the records of a short case cannot reach. Every count of
  // records in the trace path and both sides of its Gray synchronizers are
  // set in one time step before the first record is admitted, the 20-bit
  // ones to the preset and the narrower ones to its low bits. The preset is
  // a multiple of 16, so the burst alignment and the record age tables
  // start as after a reset. The ring is then as after that many records had
  // been admitted, written, fetched and sent with nothing in flight.
  longint usb_edge_ps = -1;
  longint hram_edge_ps = -1;
  always @(posedge usb_clk) usb_edge_ps = now_ps();
  always @(posedge dut.hram_clk) hram_edge_ps = now_ps();

  function automatic bit ring_counts_at(input logic [19:0] pointer);
    return `FH_HRAM.write_pointer == pointer && `FH_HRAM.fetch_pointer == pointer
           && `FH_HRAM.read_pointer == pointer && `FH_HRAM.usb_ring_written == pointer
           && `FH_HRAM.usb_granted == pointer && `FH_HRAM.usb_taken == pointer && `FH_HRAM.usb_sent == pointer
           && `FH_TRACE.admitted == pointer && `FH_TRACE.write_seen == pointer && `FH_TRACE.read_seen == pointer
           && `FH_HRAM.arrived == pointer[9:0] && `FH_HRAM.records_admitted == pointer[9:0]
           && `FH_HRAM.record_address == pointer[8:0] && `FH_HRAM.readout_taken == pointer[6:0]
           && `FH_HRAM.readout_taken_seen == pointer[6:0] && `FH_HRAM.usb_written == pointer[6:0];
  endfunction

  task automatic ring_preset(input logic [19:0] pointer);
    logic [19:0] gray = pointer ^ (pointer >> 1);
    logic [9:0]  gray10 = pointer[9:0] ^ (pointer[9:0] >> 1);
    logic [6:0]  gray7 = pointer[6:0] ^ (pointer[6:0] >> 1);
    if (pointer[3:0] != 0) error($sformatf("ring preset %05x is not a multiple of 16", pointer));
    wait (`FH_TRACE.core_active && `FH_HRAM.ring_active && `FH_HRAM.usb_active && `FH_HRAM.sent_reset_n);

    // a time step without a hram_clk or usb_clk edge, so that no register
    // takes its old value over the preset
    do begin
      @(posedge dut.core_clk);
      #1;
    end while (usb_edge_ps == now_ps() || hram_edge_ps == now_ps());
    if (!ring_counts_at('0) || tap_records != 0) error("ring preset after the first trace record");

    // 20-bit counts
    `FH_HRAM.write_pointer = pointer;
    `FH_HRAM.fetch_pointer = pointer;
    `FH_HRAM.read_pointer = pointer;
    `FH_HRAM.usb_granted = pointer;
    `FH_HRAM.usb_taken = pointer;
    `FH_HRAM.usb_sent = pointer;
    `FH_TRACE.admitted = pointer;
    `FH_HRAM.u_ring_written_sync.src_gray = gray;
    `FH_HRAM.u_ring_written_sync.sync.first_stage = gray;
    `FH_HRAM.u_ring_written_sync.sync.later_stages[0] = gray;
    `FH_HRAM.u_ring_written_sync.dst_count = pointer;
    `FH_TRACE.u_write_sync.src_gray = gray;
    `FH_TRACE.u_write_sync.sync.first_stage = gray;
    `FH_TRACE.u_write_sync.sync.later_stages[0] = gray;
    `FH_TRACE.u_write_sync.dst_count = pointer;
    `FH_TRACE.u_read_sync.src_gray = gray;
    `FH_TRACE.u_read_sync.sync.first_stage = gray;
    `FH_TRACE.u_read_sync.sync.later_stages[0] = gray;
    `FH_TRACE.u_read_sync.dst_count = pointer;

    // counts of the low bits: arrivals, record FIFO reads, readout FIFO entries
    `FH_HRAM.arrived = pointer[9:0];
    `FH_HRAM.record_address = pointer[8:0];
    `FH_HRAM.readout_taken_seen = pointer[6:0];
    `FH_TRACE.u_admitted_sync.src_gray = gray10;
    `FH_TRACE.u_admitted_sync.sync.first_stage = gray10;
    `FH_TRACE.u_admitted_sync.sync.later_stages[0] = gray10;
    `FH_TRACE.u_admitted_sync.dst_count = pointer[9:0];
    `FH_HRAM.u_written_sync.src_gray = gray7;
    `FH_HRAM.u_written_sync.sync.first_stage = gray7;
    `FH_HRAM.u_written_sync.sync.later_stages[0] = gray7;
    `FH_HRAM.u_written_sync.dst_count = pointer[6:0];
    `FH_HRAM.u_taken_sync.src_gray = gray7;
    `FH_HRAM.u_taken_sync.sync.first_stage = gray7;
    `FH_HRAM.u_taken_sync.sync.later_stages[0] = gray7;
    `FH_HRAM.u_taken_sync.dst_count = pointer[6:0];
    ring_slot_next = int'(pointer) % 524288;

    // the synchronizers must hold it, with nothing moved meanwhile
    repeat (8) @(posedge dut.core_clk);
    if (!ring_counts_at(pointer))
      error($sformatf("ring counts W %05x F %05x R %05x A %05x G %05x arrived %03x after a preset to %05x",
                      `FH_HRAM.write_pointer, `FH_HRAM.fetch_pointer, `FH_HRAM.read_pointer,
                      `FH_TRACE.admitted, `FH_HRAM.usb_granted, `FH_HRAM.arrived, pointer));
    note($sformatf("trace: ring pointers preset to %0d, %0d records below the wrap", pointer,
                   (1 << 20) - int'(pointer)));
  endtask
`endif
