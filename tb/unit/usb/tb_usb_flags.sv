`timescale 1ns / 1ps

module tb_usb_flags;
  import fh_tb_pkg::*;

  localparam real USB_PERIOD_NS = 10.0;
  localparam int  RING_LIMIT    = 4096;

  // planted faults: txe_hidden and rxf_hidden hide the FT600's pulses from
  // the bridge, which then neither writes a refused word again nor drops a
  // word read with RXF# high
  string plant = "";
  int    commands_wanted = 600;
  int    resets_wanted = 24;

  logic core_clk = 1'b0;
  logic usb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  always #10 core_clk = ~core_clk;

  wire         usb_clk;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic [15:0] data_out;
  logic        data_oe;
  logic [1:0]  be_out;
  wire         rxf_n;
  wire         txe_n;
  logic        rd_n;
  logic        wr_n;
  logic        oe_n;
  logic        siwu_n;
  logic        rxf_seen_n;
  logic        txe_seen_n;

  assign usb_data = data_oe ? data_out : 16'hzzzz;
  assign usb_be   = data_oe ? be_out : 2'bzz;

  ft600_model #(.TX_WORDS(64)) u_usb (
    .clk         (usb_clk),
    .data        (usb_data),
    .be          (usb_be),
    .rxf_n       (rxf_n),
    .txe_n       (txe_n),
    .rd_n        (rd_n),
    .wr_n        (wr_n),
    .oe_n        (oe_n),
    .fpga_drives (data_oe)
  );

  always_comb begin
    rxf_seen_n = plant == "rxf_hidden" ? u_usb.rxf_plain_n : rxf_n;
    txe_seen_n = plant == "txe_hidden" ? u_usb.txe_plain_n : txe_n;
  end

  // register bus
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;

  // trace readout
  logic [12:0]  trace_available;
  logic         trace_grant;
  logic [12:0]  trace_grant_count;
  logic         trace_rd_en;
  logic         trace_rd_valid = 1'b0;
  logic [127:0] trace_record = '0;
  logic         trace_sent;

  fh_usb_bridge u_bridge (
    .usb_clk           (usb_clk),
    .usb_rst_n         (usb_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .usb_data_in       (usb_data),
    .usb_data_out      (data_out),
    .usb_data_oe       (data_oe),
    .usb_be_in         (usb_be),
    .usb_be_out        (be_out),
    .usb_rxf_n         (rxf_seen_n),
    .usb_txe_n         (txe_seen_n),
    .usb_rd_n          (rd_n),
    .usb_wr_n          (wr_n),
    .usb_oe_n          (oe_n),
    .usb_siwu_n        (siwu_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .trace_available   (trace_available),
    .trace_grant       (trace_grant),
    .trace_grant_count (trace_grant_count),
    .trace_rd_en       (trace_rd_en),
    .trace_rd_valid    (trace_rd_valid),
    .trace_record      (trace_record),
    .trace_sent        (trace_sent)
  );

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // register slave with random wait states, logging every access
  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] value;
  } access_t;

  logic [31:0] registers[1024];
  access_t     accesses[$];
  int          wait_left = 0;

  assign prdata = registers[paddr[11:2]];

  always @(posedge core_clk) begin
    pready <= 1'b0;
    if (psel && penable && !pready) begin
      if (wait_left > 0) wait_left--;
      else begin
        automatic access_t entry;
        entry.write   = pwrite;
        entry.address = paddr;
        entry.value   = pwrite ? pwdata : registers[paddr[11:2]];
        accesses.push_back(entry);
        if (pwrite) registers[paddr[11:2]] <= pwdata;
        pready    <= 1'b1;
        wait_left = int'(draw(4));
      end
    end
  end

  // ring records: bytes 0 to 3 carry the ring index, the rest a hash of it
  function automatic logic [127:0] ring_record(input int index);
    logic [127:0] record;
    int unsigned  mix = unsigned'(index) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    record[31:0] = 32'(index);
    for (int k = 1; k < 4; k++) begin
      mix ^= mix >> 15;
      mix *= 32'h2C1B_3C6D;
      mix ^= mix >> 12;
      record[32*k +: 32] = mix;
    end
    return record;
  endfunction

  // Usb side of the readout. W grows at random, G counts grants, R counts
  // trace_sent. A record can be read once it is fetched, which lags W with
  // random pauses, and is delivered 13 cycles after trace_rd_en or 13 after
  // its fetch. A usb reset returns G to R.
  int          written = 0;
  int          fetched = 0;
  int          granted = 0;
  int          requested = 0;
  int          delivered = 0;
  int          confirmed = 0;
  int          fetch_pause = 0;
  bit          read_pending = 1'b0;
  int          read_due = 0;
  int          read_index = 0;
  int          edge_number = 0;
  logic [12:0] available_stage = '0;
  int          grants[$];
  int          grant_offered[$];
  int          grant_decided[$];
  logic [12:0] available_before = '0;
  longint      sent_ps[$];
  int          write_permille = 150;
  bit          writes_steady = 1'b0;
  int          readout_errors = 0;

  initial trace_available = '0;

  // the FT600 took a word at the edge before this one
  function automatic bit word_taken_before(input longint time_ps);
    for (int k = u_usb.given_log_ps.size() - 1; k >= 0; k--)
      if (u_usb.given_log_ps[k] < time_ps)
        return u_usb.given_log_ps[k] == time_ps - longint'(USB_PERIOD_NS * 1000.0);
    return 1'b0;
  endfunction

  function automatic void readout_error(input string text);
    readout_errors++;
    error(text);
  endfunction

  always @(posedge usb_clk) begin
    edge_number++;

    // the confirmation of a last word taken at the edge before a reset
    // still counts in the reset's first cycle
    if (trace_sent === 1'b1) begin
      confirmed++;
      sent_ps.push_back(now_ps());
      if (confirmed > delivered)
        readout_error($sformatf("trace_sent for %0d records, %0d delivered", confirmed, delivered));
      if (!word_taken_before(now_ps()))
        readout_error($sformatf("trace_sent at %0d ns with no word taken at the edge before", now_ps() / 1000));
    end

    if (!usb_rst_n) begin
      granted      = confirmed;
      requested    = confirmed;
      delivered    = confirmed;
      read_pending = 1'b0;
    end else begin
      if (trace_grant) begin
        grants.push_back(int'(trace_grant_count));
        grant_offered.push_back(int'(trace_available));
        grant_decided.push_back(int'(available_before));
        if (trace_grant_count > trace_available)
          readout_error($sformatf("grant of %0d with %0d available", trace_grant_count, trace_available));
        granted += int'(trace_grant_count);
        if (granted > written)
          readout_error($sformatf("%0d records granted, %0d written", granted, written));
      end
      if (trace_rd_en) begin
        if (read_pending || requested >= granted)
          readout_error($sformatf("trace_rd_en with %0d granted, %0d requested, %0d outstanding", granted,
                                  requested, read_pending));
        read_pending = 1'b1;
        read_index   = requested;
        read_due     = edge_number + 13;
        requested++;
      end
    end

    // writes in phases of random rate, some without any, and fetches
    if (edge_number % 5000 == 0 && !writes_steady)
      case (draw(4))
        0:       write_permille = 0;
        1:       write_permille = 5;
        2:       write_permille = 50;
        default: write_permille = 150;
      endcase
    if (draw(1000) < unsigned'(write_permille)) written++;
    if (fetch_pause > 0) fetch_pause--;
    else if (draw(10000) < 5) fetch_pause = 200 + int'(draw(1500));
    else if (fetched < written && draw(4) != 0) fetched++;

    // a read waiting for its fetch is delivered 13 cycles after it
    if (read_pending && read_index >= fetched) read_due = edge_number + 14;
    trace_rd_valid <= 1'b0;
    if (read_pending && edge_number >= read_due) begin
      read_pending = 1'b0;
      delivered++;
      trace_rd_valid <= 1'b1;
      trace_record   <= ring_record(read_index);
    end

    available_before = trace_available;
    trace_available <= available_stage;
    available_stage <= !usb_rst_n ? '0 : 13'(written - granted > RING_LIMIT ? RING_LIMIT : written - granted);
  end

  // bridge rules at the pins
  bit wrote_last_edge = 1'b0;
  int back_to_back_writes = 0;

  always @(posedge usb_clk) begin
    if (usb_rst_n && !wr_n && wrote_last_edge) begin
      back_to_back_writes++;
      if (back_to_back_writes <= 5) error("WR# low at two edges in a row");
    end
    wrote_last_edge = usb_rst_n && !wr_n;
    if (usb_rst_n && !rd_n && oe_n) error("RD# low with OE# high");
    if (usb_rst_n && !wr_n && !data_oe) error("WR# low with the data bus not driven");
    if (u_usb.contention != 0) begin
      error($sformatf("usb data bus driven from both ends (%0d edges)", u_usb.contention));
      u_usb.contention = 0;
    end
  end

  // a usb reset drops the reply, and with it a word the FT600 refused
  always @(posedge usb_clk) if (!usb_rst_n) u_usb.refused_valid = 1'b0;

  // Host commands. Register values are predicted in command order, and the
  // log of register accesses must repeat the commands exactly.
  typedef enum {WRITE, READ, TRACE, NOISE} kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] address;
    logic [31:0] value;
    int          count;
  } command_t;

  command_t    commands[$];
  access_t     expected_accesses[$];
  logic [31:0] shadow[1024];
  int          next_record = 0;
  longint      last_word_ps[$];
  int          records_received = 0;
  int          words_received = 0;
  int          zero_trace_reads = 0;
  int          full_grants = 0;
  int          largest_grant = 0;

  command_t directed[$];

  function automatic command_t make_command();
    command_t    command;
    int unsigned choice = draw(100);
    access_t     access;
    if (directed.size() != 0) return directed.pop_front();
    command.address = 12'(4 * draw(24));
    command.value   = draw(32'hFFFF_FFFF) ^ (draw(2) << 31);
    command.count   = 0;
    if (choice < 30) begin
      command.kind = WRITE;
      shadow[command.address[11:2]] = command.value;
      access.write = 1'b1;
    end else if (choice < 60) begin
      command.kind  = READ;
      command.value = shadow[command.address[11:2]];
      access.write  = 1'b0;
    end else if (choice < 96) begin
      command.kind = TRACE;
      case (draw(10))
        0:       command.count = 0;
        1:       command.count = 4096 + int'(draw(60000));
        2:       command.count = 1000 + int'(draw(3096));
        default: command.count = 1 + int'(draw(300));
      endcase
      return command;
    end else begin
      command.kind = NOISE;
      return command;
    end
    access.address = command.address;
    access.value   = command.value;
    expected_accesses.push_back(access);
    return command;
  endfunction

  function automatic void queue_words(input command_t command);
    case (command.kind)
      WRITE: begin
        u_usb.to_fpga.push_back(16'hA501);
        u_usb.to_fpga.push_back(16'(command.address));
        u_usb.to_fpga.push_back(command.value[31:16]);
        u_usb.to_fpga.push_back(command.value[15:0]);
      end
      READ: begin
        u_usb.to_fpga.push_back(16'hA502);
        u_usb.to_fpga.push_back(16'(command.address));
      end
      TRACE: begin
        u_usb.to_fpga.push_back(16'hA503);
        u_usb.to_fpga.push_back(16'(command.count));
      end
      NOISE: begin
        u_usb.to_fpga.push_back(draw(2) == 0 ? 16'hA5FF : 16'h5A03);
        u_usb.to_fpga.push_back(16'(draw(16'h8000)));
      end
    endcase
  endfunction

  // the host reads at its own pace and sometimes stops reading for a while
  task automatic receive(output logic [15:0] word, output longint time_ps);
    longint limit = now_ps() + 2_000_000_000;
    forever begin
      @(posedge usb_clk);
      if (u_usb.host_stalled) continue;
      if (draw(1000) < 2) begin
        u_usb.host_stalled = 1'b1;
        repeat (20 + int'(draw(400))) @(posedge usb_clk);
        u_usb.host_stalled = 1'b0;
      end
      if (u_usb.from_fpga.size() != 0 && draw(10) < 7) break;
      if (now_ps() > limit) begin
        error("no reply word for 2 ms");
        $display("FAIL usb_flags %0d errors", errors);
        $finish;
      end
    end
    word    = u_usb.from_fpga.pop_front();
    time_ps = u_usb.from_fpga_ps.pop_front();
    words_received++;
  endtask

  function automatic int clamp_count(input int count);
    return count == 0 ? 1 : count > 4096 ? 4096 : count;
  endfunction

  task automatic check_record(input logic [15:0] words[8], input longint last_ps);
    logic [127:0] record;
    for (int k = 0; k < 8; k++) record[16*k +: 16] = words[k];
    if (record != ring_record(next_record))
      error($sformatf("record %0d received as %032h, expected %032h", records_received, record,
                      ring_record(next_record)));
    next_record++;
    records_received++;
    last_word_ps.push_back(last_ps);
  endtask

  task automatic check_reply(input command_t command);
    logic [15:0] word;
    logic [15:0] words[8];
    longint      time_ps;
    int          count;
    int          offered;
    int          decided;
    case (command.kind)
      WRITE: begin
        receive(word, time_ps);
        if (word != 16'h5A01) error($sformatf("write of %03x answered %04x", command.address, word));
      end
      READ: begin
        receive(word, time_ps);
        if (word != 16'h5A02) error($sformatf("read of %03x answered %04x", command.address, word));
        receive(words[0], time_ps);
        receive(words[1], time_ps);
        if ({words[0], words[1]} != command.value)
          error($sformatf("read of %03x returned %04x%04x, expected %08x", command.address, words[0],
                          words[1], command.value));
      end
      TRACE: begin
        receive(word, time_ps);
        if (word != 16'h5A03) error($sformatf("trace read answered %04x", word));
        receive(word, time_ps);
        count = int'(word);
        if (grants.size() == 0) begin
          error($sformatf("trace reply of %0d records without a grant", count));
          offered = 0;
          decided = 0;
        end else begin
          offered = grant_offered.pop_front();
          decided = grant_decided.pop_front();
          if (grants.pop_front() != count) error($sformatf("trace reply announces %0d records, granted otherwise", count));
        end
        // the bridge decides in the cycle before its grant pulse
        if (count != (offered < clamp_count(command.count) ? offered : clamp_count(command.count))
            && count != (decided < clamp_count(command.count) ? decided : clamp_count(command.count)))
          error($sformatf("trace read of %0d with %0d and then %0d available answered %0d records", command.count,
                          decided, offered, count));
        if (count == 0) zero_trace_reads++;
        if (count == 4096) full_grants++;
        if (count > largest_grant) largest_grant = count;
        for (int index = 0; index < count; index++) begin
          for (int k = 0; k < 8; k++) receive(words[k], time_ps);
          check_record(words, time_ps);
        end
      end
      NOISE: ;
    endcase
  endtask

  // commands are sent a few ahead of their replies, so that host words and
  // reply words wait together
  int commands_sent = 0;
  int commands_answered = 0;

  task automatic run_commands(input int total);
    fork
      begin
        for (int k = 0; k < total; k++) begin
          while (commands_sent - commands_answered > 3 || u_usb.to_fpga.size() > 12) @(posedge usb_clk);
          repeat (int'(draw(3) == 0 ? draw(200) : 0)) @(posedge usb_clk);
          commands.push_back(make_command());
          queue_words(commands[$]);
          commands_sent++;
        end
      end
      begin
        for (int k = 0; k < total; k++) begin
          while (commands.size() == 0) @(posedge usb_clk);
          check_reply(commands.pop_front());
          commands_answered++;
        end
      end
    join
  endtask

  // A trace read cut by a usb reset at a random point of its reply, or just
  // after the edge at which the last word of a record was taken. The host
  // keeps the whole records, and R must count exactly those.
  int cut_replies = 0;
  int cut_at_last_word = 0;

  task automatic collect(ref logic [15:0] words[$], ref longint times[$]);
    while (u_usb.from_fpga.size() != 0) begin
      words.push_back(u_usb.from_fpga.pop_front());
      times.push_back(u_usb.from_fpga_ps.pop_front());
    end
  endtask

  task automatic cut_reply(input bit at_last_word);
    logic [15:0] words[$];
    longint      times[$];
    logic [15:0] record_words[8];
    int          announced;
    int          start = u_usb.given_log.size();
    int          target;
    int          wait_edges;
    int          whole;

    while (written - granted < 40) @(posedge usb_clk);
    u_usb.to_fpga.push_back(16'hA503);
    u_usb.to_fpga.push_back(16'd64);
    while (u_usb.given_log.size() < start + 2) @(posedge usb_clk);
    announced = int'(u_usb.given_log[start + 1]);
    if (grants.size() != 0) begin
      void'(grants.pop_front());
      void'(grant_offered.pop_front());
      void'(grant_decided.pop_front());
    end

    // the host keeps reading, so that TXE# shows only the model's pulses
    if (at_last_word) begin
      // the reset falls 1 ns after the edge that took a record's last word
      target = start + 2 + 8 * (1 + int'(draw(announced > 2 ? announced - 2 : 1)));
      while (u_usb.given_log.size() < target) begin
        @(posedge usb_clk);
        #1;
        collect(words, times);
      end
      if (u_usb.given_log.size() == target) cut_at_last_word++;
    end else begin
      wait_edges = 20 + int'(draw(20 * announced));
      repeat (wait_edges) begin
        @(posedge usb_clk);
        collect(words, times);
      end
      #1;
    end
    usb_rst_n = 1'b0;
    repeat (4) begin
      @(posedge usb_clk);
      collect(words, times);
    end
    #1;
    usb_rst_n = 1'b1;
    repeat (20) begin
      @(posedge usb_clk);
      collect(words, times);
    end

    if (words.size() < 2 || words[0] != 16'h5A03 || int'(words[1]) != announced) begin
      error($sformatf("cut reply begins %p", words));
      return;
    end
    whole = (words.size() - 2) / 8;
    if (whole >= announced) note($sformatf("usb: the reset fell after the whole reply of %0d records", announced));
    if (whole > announced) error($sformatf("a reply of %0d records carried %0d", announced, whole));
    for (int index = 0; index < whole; index++) begin
      for (int k = 0; k < 8; k++) record_words[k] = words[2 + 8 * index + k];
      check_record(record_words, times[2 + 8 * index + 7]);
    end
    if (confirmed != next_record)
      error($sformatf("R is %0d after a reset with %0d whole records received", confirmed, next_record));
    cut_replies++;
  endtask

  // the confirmations and the last words they follow, one for one
  task automatic check_confirmations();
    if (sent_ps.size() != last_word_ps.size())
      error($sformatf("%0d confirmations for %0d records received", sent_ps.size(), last_word_ps.size()));
    foreach (sent_ps[k]) begin
      if (k >= last_word_ps.size()) break;
      if (sent_ps[k] != last_word_ps[k] + longint'(USB_PERIOD_NS * 1000.0)) begin
        error($sformatf("trace_sent of record %0d at %0d ns, its last word taken at %0d ns", k, sent_ps[k] / 1000,
                        last_word_ps[k] / 1000));
        break;
      end
    end
  endtask

  initial begin : main
    $timeformat(-9, 0, "", 0);
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("commands=%d", commands_wanted));
    void'($value$plusargs("resets=%d", resets_wanted));
    void'($value$plusargs("seed=%d", random_state));
    for (int k = 0; k < 1024; k++) begin
      registers[k] = 32'h1000_0000 + k;
      shadow[k]    = 32'h1000_0000 + k;
    end
    u_usb.txe_busy_permille = 150;
    u_usb.rxf_busy_permille = 150;
    u_usb.busy_longest      = 12;
    if (!$test$plusargs("usb_seed")) u_usb.reseed(7);

    #100;
    core_rst_n = 1'b1;
    @(posedge usb_clk);
    #1 usb_rst_n = 1'b1;
    repeat (10) @(posedge usb_clk);

    // the clamp of n and the limit of 4,096, then an empty ring
    writes_steady  = 1'b1;
    write_permille = 150;
    while (written - granted < 4200) @(posedge usb_clk);
    directed = '{'{TRACE, 12'h0, 32'h0, 5000}, '{TRACE, 12'h0, 32'h0, 0}};
    run_commands(2);
    write_permille = 0;
    for (int k = 0; k < 8 && zero_trace_reads == 0; k++) begin
      directed = '{'{TRACE, 12'h0, 32'h0, 4096}};
      run_commands(1);
    end
    writes_steady = 1'b0;
    if (full_grants == 0 || zero_trace_reads != 1)
      error($sformatf("%0d grants of 4,096 and %0d empty replies in the directed reads", full_grants,
                      zero_trace_reads));

    run_commands(commands_wanted);
    repeat (50) @(posedge usb_clk);
    if (accesses.size() != expected_accesses.size())
      error($sformatf("%0d register accesses for %0d commands", accesses.size(), expected_accesses.size()));
    foreach (expected_accesses[k]) begin
      if (k >= accesses.size()) break;
      if (accesses[k] != expected_accesses[k]) begin
        error($sformatf("register access %0d: %s %03x %08x, expected %s %03x %08x", k,
                        accesses[k].write ? "write" : "read", accesses[k].address, accesses[k].value,
                        expected_accesses[k].write ? "write" : "read", expected_accesses[k].address,
                        expected_accesses[k].value));
        break;
      end
    end
    if (confirmed != next_record)
      error($sformatf("R is %0d with %0d records received", confirmed, next_record));
    note($sformatf("usb: %0d commands, %0d words received, %0d records, %0d empty trace reads, %0d grants of 4,096, largest %0d",
                   commands_answered, words_received, records_received, zero_trace_reads, full_grants,
                   largest_grant));

    writes_steady  = 1'b1;
    write_permille = 20;
    for (int k = 0; k < resets_wanted; k++) cut_reply(k % 2 == 1);
    writes_steady = 1'b0;
    note($sformatf("usb: %0d replies cut by a reset, %0d of them just after a last word", cut_replies,
                   cut_at_last_word));
    run_commands(100);
    repeat (50) @(posedge usb_clk);
    if (confirmed != next_record)
      error($sformatf("R is %0d with %0d records received", confirmed, next_record));
    check_confirmations();

    note($sformatf("ft600: %0d TXE# and %0d RXF# pulses, %0d of one edge; %0d writes refused, %0d reads with RXF# high",
                   u_usb.txe_pulses, u_usb.rxf_pulses, u_usb.single_edge_pulses, u_usb.writes_refused,
                   u_usb.reads_refused));
    if (u_usb.partial_words != 0) error($sformatf("%0d words written with a byte enable low", u_usb.partial_words));
    if (u_usb.writes_refused == 0 || u_usb.reads_refused == 0 || u_usb.single_edge_pulses == 0)
      error("the FT600 model refused no write or no read, or made no single-edge pulse");
    if (zero_trace_reads == 0 || full_grants == 0)
      error("no trace read was answered with 0 or with 4,096 records");
    if (errors == 0) $display("PASS usb_flags");
    else $display("FAIL usb_flags %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #200_000_000;
    error("time-out");
    $display("FAIL usb_flags %0d errors", errors);
    $finish;
  end

endmodule
