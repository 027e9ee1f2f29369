`timescale 1ps / 1ps

module tb_fh_link;
  import fh_pkg::*;

  localparam int CORE_HALF = 10000;
  localparam int TX_HALF = 4000;
  localparam logic [2:0] LINK = 3'd5;

  // clocks; the receive clock can drift or stop
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  int   rx_half = 4000;
  bit   rx_stop = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(TX_HALF) tx_clk = !tx_clk;
  initial forever begin
    #(rx_half);
    if (!rx_stop) rx_clk = !rx_clk;
  end

  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  // configuration bundle
  logic [7:0]  link_enable = '0;
  logic [31:0] deadline_offset = 32'd5700;
  logic [31:0] window_early = 32'd3700;
  logic [31:0] window_late = 32'd100;
  logic [31:0] hold_limit = 32'd10000;
  logic [15:0] symbol_period = 16'd3570;
  logic [19:0] exchange_period = 20'd1500;
  logic [11:0] outlier_limit = 12'd50;
  logic [7:0]  gain = 8'd32;
  logic [3:0]  acquire_count = 4'd4;
  logic [3:0]  loss_count = 4'd4;
  logic [31:0] air_time = '0;
  logic [31:0] origin = '0;
  logic        air_load = 1'b0;
  logic [31:0] air_load_value = '0;

  always @(posedge core_clk)
    if (air_load) air_time <= air_load_value;
    else air_time <= air_time + 1;

  // GMII
  logic [7:0] gmii_rxd = 8'h01;
  logic       gmii_rx_dv = 1'b0;
  logic       gmii_rx_er = 1'b0;
  logic [7:0] gmii_txd;
  logic       gmii_tx_en;
  logic       gmii_tx_er;

  // store, sorter and trace sides
  logic         st_wr_valid;
  logic         st_wr_ready = 1'b0;
  logic [63:0]  st_wr_data;
  logic         st_wr_first;
  logic         st_wr_last;
  logic         st_wr_abort;
  logic         st_wr_cut;
  logic         st_done_valid = 1'b0;
  logic [2:0]   st_done_status = '0;
  logic [11:0]  st_done_first = '0;
  logic [11:0]  st_done_last = '0;
  logic [4:0]   st_done_pages = '0;
  logic         ins_valid;
  logic         ins_ready = 1'b0;
  logic [DESC_BEAT-1:0] ins_beat;
  desc_t        ins_desc;
  // the descriptor is checked whole at the handshake and again from its beats
  logic [DESC_BEAT*DESC_BEATS-1:0] beat_bits;
  desc_t        beat_expected;
  int           desc_beats_left = 0;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [RECORD_BEAT-1:0] ev_beat;
  logic [127:0] ev_record;
  // the record is checked whole at the handshake and again from its beats
  logic [127:0] record_bits;
  logic [127:0] record_expected;
  int           record_beats_left = 0;
  logic [1:0]   state;
  logic [31:0]  estimate;
  logic         estimate_valid;
  logic [15:0]  count_inc;
  logic         count_recovery;
  logic         recovery_cutoff = 1'b0;
  logic         recovery_failed = 1'b0;
  logic         custody;

  fh_link dut (
    .core_clk,
    .core_rst_n,
    .rx_clk,
    .rx_rst_n,
    .gmii_rxd,
    .gmii_rx_dv,
    .gmii_rx_er,
    .tx_clk,
    .tx_rst_n,
    .gmii_txd,
    .gmii_tx_en,
    .gmii_tx_er,
    .link_index     (LINK),
    .link_enable,
    .release_enable (1'b0),
    .deadline_offset,
    .window_early,
    .window_late,
    .hold_limit,
    .symbol_period,
    .symbol_origin  (32'd0),
    .lane_budget    (16'd10694),
    .link_page_quota(12'd384),
    .exchange_period,
    .outlier_limit,
    .gain,
    .acquire_count,
    .loss_count,
    .air_time,
    .origin,
    .st_wr_valid,
    .st_wr_ready,
    .st_wr_data,
    .st_wr_first,
    .st_wr_last,
    .st_wr_abort,
    .st_wr_cut,
    .st_done_valid,
    .st_done_status,
    .st_done_first,
    .st_done_last,
    .st_done_pages,
    .recovery_cutoff,
    .recovery_failed,
    .custody,
    .ins_valid,
    .ins_ready,
    .ins_beat,
    .ev_valid,
    .ev_ready,
    .ev_beat,
    .state,
    .estimate,
    .estimate_valid,
    .count_inc,
    .count_recovery
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic expect_eq(input string what, input longint got, input longint want);
    checks++;
    if (got != want) fail($sformatf("%s: got %0d (0x%0h) want %0d (0x%0h)", what, got, got, want, want));
  endtask

  // reference arithmetic
  function automatic bit after(input logic [31:0] a, input logic [31:0] b);
    int d;
    d = int'(a - b);
    return d > 0;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[0] ^ data[i]) c = (c >> 1) ^ 32'hEDB88320;
      else c = c >> 1;
    end
    return c;
  endfunction

  function automatic logic [7:0] payload_byte(input logic [31:0] seq, input int i);
    return 8'(seq * 7 + i * 13 + (i >> 8));
  endfunction

  // counters seen on count_inc
  int count_seen [16];
  always @(posedge core_clk)
    for (int k = 0; k < 16; k++) if (count_inc[k]) count_seen[k]++;

  // recovery cut-offs counted, and cycles in custody
  int recovery_pulses = 0;
  int custody_cycles = 0;
  always @(posedge core_clk) begin
    if (count_recovery) recovery_pulses++;
    if (custody) custody_cycles++;
  end

  // frame builders
  typedef logic [7:0] bytes_t [$];

  function automatic void put32(ref bytes_t b, input logic [31:0] v);
    b.push_back(v[31:24]);
    b.push_back(v[23:16]);
    b.push_back(v[15:8]);
    b.push_back(v[7:0]);
  endfunction

  function automatic bytes_t eth_header(input logic [15:0] ethertype);
    bytes_t b;
    b = {8'h02, 8'h46, 8'h48, 8'h00, 8'h01, 8'(LINK), 8'h02, 8'h46, 8'h48, 8'h00, 8'h02, 8'(LINK)};
    b.push_back(ethertype[15:8]);
    b.push_back(ethertype[7:0]);
    return b;
  endfunction

  function automatic bytes_t fragment_frame(input logic [31:0] seq, input logic [31:0] symbol, input int length,
                                            input int index, input int count, input logic [7:0] type_byte,
                                            input int length_field, input logic [15:0] ethertype,
                                            input int other = 0);
    bytes_t b;
    b = eth_header(ethertype);
    b.push_back(type_byte);
    b.push_back(8'h00);
    b.push_back(8'(length_field >> 8));
    b.push_back(8'(length_field));
    put32(b, seq);
    put32(b, symbol);
    put32(b, 0);
    put32(b, 0);
    b.push_back(8'(index));
    b.push_back(8'(count));
    b.push_back(8'(other));
    for (int i = 0; i < 9; i++) b.push_back(8'h00);
    for (int i = 0; i < length; i++) b.push_back(payload_byte(seq, i));
    return b;
  endfunction

  function automatic bytes_t response_frame(input logic [31:0] seq, input logic [31:0] t1,
                                            input logic [31:0] t2, input logic [31:0] t3);
    bytes_t b;
    b = eth_header(ETHERTYPE);
    b.push_back(HDR_RESPONSE);
    b.push_back(8'h00);
    b.push_back(8'h00);
    b.push_back(8'h00);
    put32(b, seq);
    put32(b, t1);
    put32(b, t2);
    put32(b, t3);
    for (int i = 0; i < 12 + 14; i++) b.push_back(8'h00);
    return b;
  endfunction

  // receive driver; one sender at a time
  bit     rx_busy = 1'b0;
  bit     carrier_bit = 1'b1;

  // air_time at a future instant, valid while no load happens in between
  function automatic logic [31:0] air_at(input longint at_ps);
    longint now_edges;
    longint then_edges;
    now_edges = ($time - CORE_HALF) / (2 * CORE_HALF);
    then_edges = (at_ps - CORE_HALF) / (2 * CORE_HALF);
    return air_time + 32'(then_edges - now_edges);
  endfunction

  task automatic drive_idle();
    gmii_rx_dv <= 1'b0;
    gmii_rx_er <= 1'b0;
    gmii_rxd <= {7'd0, carrier_bit};
  endtask

  task automatic rx_idle_byte();
    @(posedge rx_clk);
    drive_idle();
  endtask

  typedef enum int {
    SEND_GOOD,
    SEND_BAD_FCS,
    SEND_RX_ER,
    SEND_BAD_PREAMBLE
  } send_kind_t;

  // takes the bus and stops at the edge that drives the first preamble byte;
  // with align the edge capturing the last byte falls 0 to 4 ns after a core
  // edge, which fixes the stamp lag. a_ref is air_time at that capture edge
  task automatic start_frame(input int wire_bytes, input bit align, output logic [31:0] a_ref);
    wait (!rx_busy);
    rx_busy = 1'b1;
    forever begin
      @(posedge rx_clk);
      if (!align || (($time + longint'(wire_bytes) * 2 * rx_half - CORE_HALF) % (2 * CORE_HALF)) < 4000) break;
      drive_idle();
    end
    a_ref = air_at($time + longint'(wire_bytes) * 2 * rx_half);
  endtask

  // first byte at the current edge, then the gap; releases the bus
  task automatic drive_frame(input bytes_t frame, input send_kind_t kind, input int gap, input int cut = 0);
    bytes_t on_wire;
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc_byte(crc, frame[i]);
    crc = ~crc;
    if (kind == SEND_BAD_FCS) crc[5] = !crc[5];
    on_wire = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    if (kind == SEND_BAD_PREAMBLE) on_wire[3] = 8'h54;
    on_wire = {on_wire, frame};
    on_wire.push_back(crc[7:0]);
    on_wire.push_back(crc[15:8]);
    on_wire.push_back(crc[23:16]);
    on_wire.push_back(crc[31:24]);
    foreach (on_wire[i]) begin
      if (i != 0) @(posedge rx_clk);
      gmii_rx_dv <= 1'b1;
      gmii_rx_er <= kind == SEND_RX_ER && i == 40;
      gmii_rxd <= on_wire[i];
      if (cut != 0 && i == cut) break;
    end
    for (int i = 0; i < gap; i++) rx_idle_byte();
    rx_busy = 1'b0;
  endtask

  task automatic send_raw(input bytes_t frame, input send_kind_t kind, input bit align, input int gap,
                          output logic [31:0] a_ref);
    start_frame(frame.size() + 12, align, a_ref);
    drive_frame(frame, kind, gap);
  endtask

  // transmit monitor: every request is checked and queued
  typedef struct {
    logic [15:0] seq;
    logic [31:0] t1;
    logic [31:0] air_first;
  } request_t;

  request_t requests [$];
  int       request_total = 0;
  bit       tx_cut_allowed = 1'b0;
  int       tx_cut_seen = 0;

  initial begin
    bytes_t got;
    logic [31:0] air_first;
    logic [31:0] crc;
    int idle = 100;
    bit was_en = 1'b0;
    forever begin
      @(posedge tx_clk);
      if (gmii_tx_er !== 1'b0) fail("gmii_tx_er set");
      if (gmii_tx_en) begin
        if (!was_en) begin
          air_first = air_time;
          got.delete();
          if (idle < 12) fail($sformatf("transmit gap of %0d bytes", idle));
        end
        got.push_back(gmii_txd);
        idle = 0;
      end else begin
        idle++;
        if (was_en) begin
          request_t r;
          checks++;
          if (got.size() != 72 && tx_cut_allowed) begin
            tx_cut_allowed = 1'b0;
            tx_cut_seen++;
          end else if (got.size() != 72) fail($sformatf("request of %0d bytes", got.size()));
          else begin
            for (int i = 0; i < 7; i++) if (got[i] != 8'h55) fail("request preamble");
            if (got[7] != 8'hD5) fail("request SFD");
            if ({got[8], got[9], got[10], got[11], got[12], got[13]} != {40'h02_46_48_00_00, 5'd0, LINK})
              fail("request destination");
            if ({got[14], got[15], got[16], got[17], got[18], got[19]} != {40'h02_46_48_00_01, 5'd0, LINK})
              fail("request source");
            if ({got[20], got[21]} != ETHERTYPE) fail("request EtherType");
            if (got[22] != HDR_REQUEST || got[23] != 0 || got[24] != 0 || got[25] != 0 || got[26] != 0 || got[27] != 0)
              fail("request header");
            for (int i = 34; i < 68; i++) if (got[i] != 0) fail("request padding");
            crc = 32'hFFFF_FFFF;
            for (int i = 8; i < 72; i++) crc = crc_byte(crc, got[i]);
            if (crc != 32'hDEBB20E3) fail("request FCS");
            r.seq = {got[28], got[29]};
            r.t1 = {got[30], got[31], got[32], got[33]};
            r.air_first = air_first;
            // the copy lags one to three ticks; one more for sampling
            if (int'(air_first - r.t1) < 0 || int'(air_first - r.t1) > 4)
              fail($sformatf("t1 %0d against pin time %0d", r.t1, air_first));
            requests.push_back(r);
            request_total++;
          end
        end
      end
      was_en = gmii_tx_en;
    end
  end

  // store model
  int store_mode = 0;
  int store_budget = 0;
  int store_cycle = 0;
  int store_id = 0;
  logic [2:0] store_status_next [$];
  logic [255:0] store_words [int];
  int store_length [int];
  bit store_cut;
  int cut_words = 0;
  bit store_open = 1'b0;
  int store_count = 0;
  int abort_words = 0;
  // a word's three later beats follow its handshake
  int beats_left = 0;
  int beat_index = 0;
  typedef struct {
    int due;
    logic [2:0] status;
    int id;
    int words;
  } done_t;
  done_t done_queue [$];

  always @(posedge core_clk) begin
    store_cycle <= store_cycle + 1;
    st_done_valid <= 1'b0;
    if (done_queue.size() != 0 && done_queue[0].due <= store_cycle) begin
      done_t d;
      d = done_queue.pop_front();
      st_done_valid <= 1'b1;
      st_done_status <= d.status;
      st_done_first <= 12'(d.id);
      st_done_last <= ~12'(d.id);
      st_done_pages <= 5'((d.words + 1) / 2);
    end
    if (!core_rst_n) begin
      store_open = 1'b0;
      done_queue.delete();
      beats_left = 0;
    end
    if (beats_left != 0) begin
      if (st_wr_valid) fail("store: new word during the beats of the last one");
      if (beat_index >= 0)
        store_words[beat_index][(STORE_BEATS - beats_left) * STORE_BEAT +: STORE_BEAT] = st_wr_data;
      beats_left--;
    end else if (st_wr_valid && st_wr_ready && core_rst_n) begin
      if (st_wr_first) begin
        if (store_open) fail("store: first word while a fragment is open");
        store_open = 1'b1;
        store_count = 0;
        store_cut = st_wr_cut;
      end else if (!store_open) fail("store: word outside a fragment");
      else if (st_wr_cut !== store_cut) fail("store: cut bit changed within a fragment");
      if (st_wr_cut) cut_words++;
      beats_left = STORE_BEATS - 1;
      beat_index = st_wr_abort ? -1 : store_id * 64 + store_count;
      if (!st_wr_abort) store_words[store_id * 64 + store_count] = 256'(st_wr_data);
      store_count++;
      if (store_budget != 0) store_budget--;
      if (st_wr_last) begin
        done_t d;
        store_open = 1'b0;
        d.due = store_cycle + 3 + STORE_BEATS;
        d.id = store_id;
        d.words = store_count;
        if (store_cut) d.status = ST_RECOVERY;
        else if (st_wr_abort) begin
          d.status = ST_ABORTED;
          abort_words++;
        end else if (store_status_next.size() != 0) d.status = store_status_next.pop_front();
        else d.status = ST_STORED;
        store_length[store_id] = store_count;
        store_id = (store_id + 1) % 4096;
        done_queue.push_back(d);
      end
    end
    case (store_mode)
      0: st_wr_ready <= 1'b1;
      1: st_wr_ready <= (store_cycle % 8) == 7;
      2: st_wr_ready <= 1'b0;
      3: st_wr_ready <= store_budget != 0;
      default: st_wr_ready <= ($urandom_range(3) == 0);
    endcase
    if (beats_left != 0) st_wr_ready <= 1'b0;
  end

  // sorter model
  int ins_mode = 0;
  int ins_wait = 0;
  assign ins_desc = dut.ins_desc;

  always @(posedge core_clk) begin
    if (desc_beats_left != 0) begin
      if (ins_valid) fail("sorter: new descriptor during the beats of the last one");
      beat_bits[(DESC_BEATS - desc_beats_left) * DESC_BEAT +: DESC_BEAT] = ins_beat;
      desc_beats_left--;
      if (desc_beats_left == 0 && (desc_t'(beat_bits[$bits(desc_t)-1:0]) != beat_expected
                                   || beat_bits[DESC_BEAT*DESC_BEATS-1:$bits(desc_t)] != '0))
        fail($sformatf("sorter: descriptor beats %053h, expected %053h", beat_bits, beat_expected));
    end else if (ins_valid && ins_ready && core_rst_n) begin
      beat_bits = '0;
      beat_bits[DESC_BEAT-1:0] = ins_beat;
      beat_expected = ins_desc;
      desc_beats_left = DESC_BEATS - 1;
    end
    if (!core_rst_n) desc_beats_left = 0;
    if (ins_valid && !ins_ready) ins_wait <= ins_wait + 1;
    else ins_wait <= 0;
    case (ins_mode)
      0: ins_ready <= 1'b1;
      1: ins_ready <= ins_valid && ins_wait >= 44;
      default: ins_ready <= $urandom_range(1) == 0;
    endcase
    if (desc_beats_left != 0) ins_ready <= 1'b0;
  end

  // trace side with back-pressure
  logic [127:0] records [$];
  int result_seen [8];
  int cause_seen [8];
  assign ev_record = dut.ev_record;

  always @(posedge core_clk) begin
    ev_ready <= $urandom_range(2) != 0;
    if (record_beats_left != 0) begin
      if (ev_valid) fail("trace: new record during the beats of the last one");
      record_bits[(RECORD_BEATS - record_beats_left) * RECORD_BEAT +: RECORD_BEAT] = ev_beat;
      record_beats_left--;
      if (record_beats_left == 0 && record_bits != record_expected)
        fail($sformatf("trace: record beats %032h, expected %032h", record_bits, record_expected));
      ev_ready <= 1'b0;
    end else if (ev_valid && ev_ready && core_rst_n) begin
      record_bits = '0;
      record_bits[RECORD_BEAT-1:0] = ev_beat;
      record_expected = ev_record;
      record_beats_left = RECORD_BEATS - 1;
      ev_ready <= 1'b0;
    end
    if (!core_rst_n) record_beats_left = 0;
    if (ev_valid && ev_ready && core_rst_n) begin
      records.push_back(ev_record);
      if (ev_record[7:4] == TR_EXCHANGE) result_seen[ev_record[10:8]]++;
      else if (ev_record[23:16] < 8) cause_seen[ev_record[18:16]]++;
    end
  end

  // expected fragments
  typedef struct {
    logic [31:0] seq;
    logic [31:0] symbol;
    int length;
    int index;
    int count;
    bit control;
    int other;
    logic [31:0] a_ref;
    bit exact;
    logic [31:0] a_exact;
    bit optional;
    bit may_abort;
    bit must_abort;
    bit any_reason;
    bit no_bound;
    bit cut_off;
    logic [1:0] link_state;
    logic [31:0] estimate;
    logic [31:0] deadline_offset;
    logic [31:0] window_early;
    logic [31:0] window_late;
    logic [31:0] hold_limit;
    logic [31:0] origin;
    logic [15:0] period;
    int want_reason;
  } expect_t;

  expect_t expected [$];
  int tally_late = 0;
  int tally_early = 0;
  int tally_expired = 0;
  int tally_stored = 0;
  int tally_dropped = 0;
  int tally_control = 0;
  int insert_total = 0;
  int insert_latency_max = 0;
  int reason_seen [32];

  function automatic void model(input expect_t e, input logic [31:0] a, output int reason, output bit late,
                                output bit early, output bit expired, output logic [4:0] slot,
                                output logic [31:0] deadline);
    longint q;
    longint r;
    int diff;
    logic [31:0] expect_at;
    late = 0;
    early = 0;
    expired = 0;
    q = longint'(int'(e.symbol - e.origin));
    r = q % longint'(e.period);
    q = q / longint'(e.period);
    if (r < 0) begin
      r += longint'(e.period);
      q -= 1;
    end
    slot = 5'(q);
    deadline = e.symbol + e.deadline_offset;
    diff = int'(e.symbol - a);
    expect_at = e.symbol + 32'(int'(e.estimate) >>> 4);
    if (e.link_state == LINK_DISABLED) reason = R_DISABLED;
    else if (diff >= (1 <<< 30) || diff <= -(1 <<< 30)) reason = R_RANGE;
    else if (r != 0) reason = R_SCHEDULE;
    else if (after(a, deadline)) begin
      reason = e.link_state != LINK_ACQUIRED ? R_NOT_ACQUIRED : R_EXPIRED;
      late = 1;
      expired = 1;
    end else begin
      late = after(a, expect_at + e.window_late);
      early = !late && after(expect_at - e.window_early, a);
      if (e.link_state != LINK_ACQUIRED) reason = R_NOT_ACQUIRED;
      else if (early && int'(deadline - a) > int'(e.hold_limit)) reason = R_HOLD;
      else reason = R_STORED;
    end
  endfunction

  always @(posedge core_clk)
    if (ins_valid && ins_ready) begin
      expect_t e;
      bit found;
      int reason;
      bit late;
      bit early;
      bit expired;
      logic [4:0] slot;
      logic [31:0] deadline;
      int latency;
      found = 0;
      insert_total++;
      reason_seen[ins_desc.reason]++;
      if (ins_desc.late) tally_late++;
      if (ins_desc.early) tally_early++;
      if (ins_desc.expired) tally_expired++;
      if (ins_desc.reason == R_STORED) tally_stored++;
      else tally_dropped++;
      while (expected.size() != 0) begin
        e = expected.pop_front();
        if (e.seq == ins_desc.seq) begin
          found = 1;
          break;
        end
        if (!e.optional) fail($sformatf("fragment %0d never inserted", e.seq));
      end
      if (!found) fail($sformatf("unexpected insertion of sequence %0d", ins_desc.seq));
      else begin
        checks++;
        if (int'(e.a_ref - ins_desc.arrival) < 0 || int'(e.a_ref - ins_desc.arrival) > 4)
          fail($sformatf("seq %0d arrival %0d against pin time %0d", e.seq, ins_desc.arrival, e.a_ref));
        if (e.exact && ins_desc.arrival != e.a_exact)
          fail($sformatf("seq %0d arrival %0d, edge case needs %0d", e.seq, ins_desc.arrival, e.a_exact));
        latency = int'(air_time - ins_desc.arrival);
        if (!e.no_bound) begin
          if (latency > insert_latency_max) insert_latency_max = latency;
          if (latency > INSERT_BOUND) fail($sformatf("seq %0d inserted %0d ticks after arrival", e.seq, latency));
        end
        model(e, ins_desc.arrival, reason, late, early, expired, slot, deadline);
        if (e.any_reason) begin
          reason = ins_desc.reason;
          late = ins_desc.late;
          early = ins_desc.early;
          expired = ins_desc.expired;
        end
        if (e.must_abort) expect_eq($sformatf("seq %0d aborted", e.seq), ins_desc.reason, R_ABORTED);
        if (e.want_reason >= 0 && reason != e.want_reason)
          fail($sformatf("seq %0d: test set up for reason %0d, model gives %0d", e.seq, e.want_reason, reason));
        if (e.cut_off && reason == R_STORED) reason = R_RECOVERY;
        if (reason == R_STORED && ins_desc.reason != R_STORED) begin
          if (!(ins_desc.reason inside {R_NO_SPACE, R_QUOTA} || (e.may_abort && ins_desc.reason == R_ABORTED)))
            fail($sformatf("seq %0d reason %0d want stored", e.seq, ins_desc.reason));
        end else expect_eq($sformatf("seq %0d reason", e.seq), ins_desc.reason, reason);
        expect_eq("link", ins_desc.link, LINK);
        expect_eq("store bit", ins_desc.store, ins_desc.reason == R_STORED);
        expect_eq($sformatf("seq %0d late", e.seq), ins_desc.late, late);
        expect_eq($sformatf("seq %0d early", e.seq), ins_desc.early, early);
        expect_eq($sformatf("seq %0d expired", e.seq), ins_desc.expired, expired);
        expect_eq("symbol time", ins_desc.symbol_time, e.symbol);
        expect_eq("deadline", ins_desc.deadline, deadline);
        expect_eq("length", ins_desc.length, e.length);
        expect_eq("index", ins_desc.frag_index, e.index);
        expect_eq("count", ins_desc.frag_count, e.count);
        expect_eq($sformatf("seq %0d class", e.seq), ins_desc.control, e.control);
        expect_eq($sformatf("seq %0d other class count", e.seq), ins_desc.other_count, e.other);
        expect_eq($sformatf("seq %0d record flags", e.seq), fragment_record(ins_desc)[15:8],
                  {3'd0, e.control, ins_desc.reason == R_STORED, ins_desc.expired, ins_desc.early, ins_desc.late});
        if (ins_desc.control) tally_control++;
        if (reason != R_RANGE && reason != R_DISABLED) expect_eq($sformatf("seq %0d slot", e.seq), ins_desc.slot, slot);
        if (ins_desc.store) begin
          int id;
          id = int'(ins_desc.first_page);
          expect_eq("last page", ins_desc.last_page, 12'(~ins_desc.first_page));
          expect_eq("word count", store_length[id], (e.length + 31) / 32);
          expect_eq("pages", ins_desc.pages, ((e.length + 31) / 32 + 1) / 2);
          for (int w = 0; w < (e.length + 31) / 32; w++)
            for (int k = 0; k < 32; k++)
              if (w * 32 + k < e.length && store_words[id * 64 + w][k*8 +: 8] != payload_byte(e.seq, w * 32 + k)) begin
                fail($sformatf("seq %0d payload byte %0d", e.seq, w * 32 + k));
                break;
              end
        end
      end
    end

  // waits
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_request(output request_t r);
    int guard;
    guard = 0;
    while (requests.size() == 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2_000_000) begin
        fail("no request");
        $fatal(1, "tb_fh_link: stuck waiting for a request");
      end
    end
    r = requests.pop_front();
  endtask

  task automatic wait_record(output logic [127:0] rec);
    int guard;
    guard = 0;
    while (records.size() == 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200_000) begin
        fail("no trace record");
        $fatal(1, "tb_fh_link: stuck waiting for a trace record");
      end
    end
    rec = records.pop_front();
  endtask

  // waits until every mandatory fragment is in; optional ones left behind are dropped
  task automatic wait_inserted();
    int guard;
    int quiet;
    bit mandatory;
    guard = 0;
    quiet = 0;
    while (quiet < 2000) begin
      @(posedge core_clk);
      mandatory = 1'b0;
      foreach (expected[i]) if (!expected[i].optional) mandatory = 1'b1;
      if (mandatory || ins_valid) quiet = 0;
      else quiet++;
      guard++;
      if (guard > 400_000) begin
        fail($sformatf("%0d fragments not inserted", expected.size()));
        break;
      end
    end
    expected.delete();
  endtask

  task automatic expect_event(input link_state_t next, input logic [7:0] cause);
    logic [127:0] rec;
    wait_record(rec);
    checks++;
    if (rec[7:0] != {TR_EVENT, 1'b0, LINK} || rec[15:8] != 8'(next) || rec[23:16] != cause
        || rec[31:24] != 0 || rec[63:48] != 0 || rec[127:96] != 0)
      fail($sformatf("event record %h, want state %0d cause %0d", rec, next, cause));
    if (int'(air_time - rec[95:64]) < 0 || int'(air_time - rec[95:64]) > 200000)
      fail("event record time");
  endtask

  // one exchange: answer the next request so that m comes out as wanted
  logic [31:0] rx_lag = 0;

  task automatic exchange(input int m, input logic [7:0] result, input logic [31:0] want_estimate,
                          input bit seq_ok = 1'b1);
    request_t r;
    logic [31:0] t2;
    logic [31:0] t3;
    logic [31:0] t4;
    logic [31:0] a_ref;
    logic [127:0] rec;
    wait_request(r);
    cycles(20);
    start_frame(72, 1'b1, a_ref);
    t4 = a_ref - rx_lag;
    t2 = r.t1 + 32'd1000;
    t3 = t2 + (t4 - r.t1) - 32'(m / 8);
    drive_frame(response_frame(seq_ok ? {16'd0, r.seq} : {16'd0, r.seq + 16'd7}, r.t1, t2, t3), SEND_GOOD, 12);
    wait_record(rec);
    checks++;
    if (rec[7:0] != {TR_EXCHANGE, 1'b0, LINK}) fail($sformatf("exchange record head %h", rec[7:0]));
    expect_eq("exchange result", rec[15:8], result);
    expect_eq("exchange sequence", rec[31:16], seq_ok ? r.seq : r.seq + 16'd7);
    expect_eq("exchange t1", rec[63:32], r.t1);
    expect_eq("exchange t4 as predicted", rec[95:64], t4);
    expect_eq("measurement", 8 * (int'(rec[95:64] - r.t1) - int'(t3 - t2)), m);
    expect_eq("estimate after the response", int'(rec[127:96]), int'(want_estimate));
  endtask

  // answers requests with a fixed delay while enabled
  bit auto_respond = 1'b0;
  int auto_m = 4808;
  initial forever begin
    request_t r;
    logic [31:0] a_ref;
    logic [31:0] t2;
    @(posedge core_clk);
    if (auto_respond && requests.size() != 0) begin
      r = requests.pop_front();
      start_frame(72, 1'b0, a_ref);
      t2 = r.t1 + 32'd1000;
      drive_frame(response_frame({16'd0, r.seq}, r.t1, t2, t2 + (a_ref - r.t1) - 32'(auto_m / 8)), SEND_GOOD, 12);
    end
  end

  // fragment sender; started means the caller already holds the bus at the start edge
  logic [31:0] next_seq = 32'd100;

  typedef struct {
    int want_reason;
    bit exact;
    logic [31:0] a_exact;
    bit optional;
    bit may_abort;
    bit must_abort;
    bit any_reason;
    bit no_bound;
    bit no_expect;
    bit cut_off;
    int index;
    int count;
    bit control;
    int other;
    int gap;
    int cut;
    bit started;
    logic [31:0] a_started;
  } send_opt_t;

  function automatic send_opt_t opts(input int want_reason = -1);
    send_opt_t o;
    o.want_reason = want_reason;
    o.exact = 1'b0;
    o.a_exact = '0;
    o.optional = 1'b0;
    o.may_abort = 1'b0;
    o.must_abort = 1'b0;
    o.any_reason = 1'b0;
    o.no_bound = 1'b0;
    o.no_expect = 1'b0;
    o.cut_off = 1'b0;
    o.index = 0;
    o.count = 1;
    o.control = 1'b0;
    o.other = 0;
    o.gap = 12;
    o.cut = 0;
    o.started = 1'b0;
    o.a_started = '0;
    return o;
  endfunction

  task automatic send_fragment(input logic [31:0] symbol, input int length, input send_opt_t o);
    expect_t e;
    logic [31:0] a_ref;
    e.seq = next_seq;
    e.symbol = symbol;
    e.length = length;
    e.index = o.index;
    e.count = o.count;
    e.control = o.control;
    e.other = o.other;
    e.exact = o.exact;
    e.a_exact = o.a_exact;
    e.optional = o.optional;
    e.may_abort = o.may_abort || o.must_abort;
    e.must_abort = o.must_abort;
    e.any_reason = o.any_reason;
    e.no_bound = o.no_bound || o.must_abort;
    e.cut_off = o.cut_off;
    e.link_state = state;
    e.estimate = estimate;
    e.deadline_offset = deadline_offset;
    e.window_early = window_early;
    e.window_late = window_late;
    e.hold_limit = hold_limit;
    e.origin = origin;
    e.period = symbol_period;
    e.want_reason = o.want_reason;
    if (o.started) a_ref = o.a_started;
    else start_frame(length + 58, 1'b0, a_ref);
    e.a_ref = a_ref;
    if (o.cut == 0 && !o.no_expect) expected.push_back(e);
    next_seq++;
    drive_frame(fragment_frame(e.seq, symbol, length, o.index, o.count, o.control ? HDR_CONTROL : HDR_FRAGMENT,
                               length, ETHERTYPE, o.other),
                SEND_GOOD, o.gap, o.cut);
  endtask

  // holds the bus at the start edge of an aligned fragment and predicts its arrival
  task automatic plan_aligned(input int length, output logic [31:0] a_ref, output logic [31:0] a_pred);
    start_frame(length + 58, 1'b1, a_ref);
    a_pred = a_ref - rx_lag;
  endtask

  task automatic aligned_fragment(input logic [31:0] symbol, input logic [31:0] a_ref, input logic [31:0] a_pred,
                                  input int want_reason, input bit control = 1'b0);
    send_opt_t o;
    o = opts(want_reason);
    o.control = control;
    o.other = control ? 1 : 2;
    o.started = 1'b1;
    o.a_started = a_ref;
    o.exact = 1'b1;
    o.a_exact = a_pred;
    send_fragment(symbol, 1024, o);
    wait_inserted();
  endtask

  task automatic send_bytes(input bytes_t frame, input send_kind_t kind);
    logic [31:0] a_ref;
    send_raw(frame, kind, 1'b0, 12, a_ref);
  endtask

  function automatic logic [31:0] schedule_before(input logic [31:0] t);
    return origin + 32'd3570 * 32'(int'(t - origin) / 3570);
  endfunction

  function automatic logic [31:0] schedule_after(input logic [31:0] t);
    return schedule_before(t) + 32'd3570;
  endfunction

  int frames_base = 0;

  // assertion is asynchronous, release follows an edge
  task automatic pulse_rx_reset(input int length);
    rx_rst_n = 1'b0;
    repeat (length) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
  endtask

  task automatic frames_check();
    cycles(50);
  endtask

  task automatic expect_event_frames(input link_state_t next, input logic [7:0] cause);
    logic [127:0] rec;
    wait_record(rec);
    checks++;
    if (rec[7:0] != {TR_EVENT, 1'b0, LINK} || rec[15:8] != 8'(next) || rec[23:16] != cause)
      fail($sformatf("event record %h, want state %0d cause %0d", rec, next, cause));
    expect_eq("frames read at the change", rec[47:32], 16'(count_seen[LC_FRAMES] - frames_base));
  endtask

  // a recovery boundary record: state unchanged, frames read before the
  // boundary, and the air time of the cycle in which the link's copy of
  // the cut-off changed, one tick after the cycle it was driven in
  task automatic expect_boundary(input link_state_t shown, input logic [7:0] cause, input logic [31:0] at);
    logic [127:0] rec;
    wait_record(rec);
    checks++;
    if (rec[7:0] != {TR_EVENT, 1'b0, LINK} || rec[15:8] != 8'(shown) || rec[23:16] != cause
        || rec[31:24] != 0 || rec[63:48] != 0 || rec[127:96] != 0)
      fail($sformatf("boundary record %h, want state %0d cause %0d", rec, shown, cause));
    expect_eq("frames read before the boundary", rec[47:32], 16'(count_seen[LC_FRAMES] - frames_base));
    expect_eq("boundary time", rec[95:64], at + 32'd1);
  endtask

  task automatic set_cutoff(input bit cutoff, input bit failed, output logic [31:0] at);
    @(negedge core_clk);
    recovery_cutoff = cutoff;
    recovery_failed = failed;
    at = air_time;
  endtask

  int counts_before [16];
  task automatic snapshot();
    foreach (count_seen[k]) counts_before[k] = count_seen[k];
  endtask
  function automatic int delta(input int k);
    return count_seen[k] - counts_before[k];
  endfunction

  task automatic load_air(input logic [31:0] value);
    @(negedge core_clk);
    air_load_value = value;
    air_load = 1'b1;
    @(negedge core_clk);
    air_load = 1'b0;
    cycles(20);
  endtask

  task automatic acquire();
    logic [19:0] period;
    period = exchange_period;
    exchange_period = 20'd1500;
    while (state != LINK_ACQUIRING) cycles(1);
    exchange(4808, EX_SEED, 4808);
    exchange(4808, EX_ACCEPTED, 4808);
    exchange(4808, EX_ACCEPTED, 4808);
    exchange_period = period;
    exchange(4808, EX_ACCEPTED, 4808);
    expect_event(LINK_ACQUIRED, EV_ACQUIRED);
  endtask

  // a receive reset in the middle of a fragment on the wire
  task automatic reset_during_fragment(input logic [31:0] symbol);
    send_opt_t o;
    o = opts();
    o.no_expect = 1'b1;
    fork
      send_fragment(symbol, 1440, o);
      begin
        repeat (600) @(posedge rx_clk);
        rx_rst_n = 1'b0;
        repeat (10) @(posedge rx_clk);
        rx_rst_n <= 1'b1;
      end
    join
  endtask

  // a frame from the first receive cycle after a reset may be dropped, never corrupted
  task automatic frame_after_reset(input logic [31:0] symbol);
    send_opt_t o;
    o = opts();
    o.optional = 1'b1;
    o.any_reason = 1'b1;
    fork
      send_fragment(symbol, 1024, o);
      begin
        cycles(50);
        store_mode = 0;
      end
    join
  endtask

  // a core reset while a fragment arrives and another waits in the stalled store path
  task automatic core_reset_during_fragment(input logic [31:0] symbol);
    send_opt_t o;
    o = opts();
    o.no_expect = 1'b1;
    fork
      send_fragment(symbol, 1440, o);
      begin
        repeat (300) @(posedge rx_clk);
        core_rst_n = 1'b0;
        cycles(3);
        if (st_wr_valid !== 1'b0 || ins_valid !== 1'b0 || ev_valid !== 1'b0) fail("core outputs active in reset");
        expected.delete();
        records.delete();
        requests.delete();
        cycles(2);
        store_mode = 0;
        core_rst_n <= 1'b1;
      end
    join
  endtask

  // test body
  initial begin
    request_t r;
    logic [127:0] rec;
    logic [31:0] a_ref;
    logic [31:0] a_pred;
    logic [31:0] sym;
    logic [31:0] d;
    send_opt_t o;
    int n;

    // every output is idle during reset
    repeat (5) @(posedge core_clk);
    if (st_wr_valid !== 1'b0 || ins_valid !== 1'b0 || ev_valid !== 1'b0 || gmii_tx_en !== 1'b0)
      fail("outputs active in reset");
    @(posedge core_clk) core_rst_n <= 1'b1;
    @(posedge rx_clk) rx_rst_n <= 1'b1;
    @(posedge tx_clk) tx_rst_n <= 1'b1;
    repeat (20) rx_idle_byte();
    cycles(50);
    expect_eq("state after reset", state, LINK_DISABLED);

    $display("phase: enable and request format");
    link_enable[LINK] = 1'b1;
    expect_event(LINK_ACQUIRING, EV_REGISTER);
    expect_eq("state", state, LINK_ACQUIRING);

    // the receive stamp lag at the aligned phase, from a first seed
    $display("phase: stamp calibration");
    wait_request(r);
    start_frame(72, 1'b1, a_ref);
    drive_frame(response_frame({16'd0, r.seq}, r.t1, r.t1 + 32'd500, r.t1 + 32'd520), SEND_GOOD, 12);
    wait_record(rec);
    expect_eq("calibration result", rec[15:8], EX_SEED);
    rx_lag = a_ref - rec[95:64];
    $display("receive stamp lag at the aligned phase: %0d ticks", rx_lag);
    if (rx_lag < 1 || rx_lag > 3) fail("receive copy lag outside one to three ticks");
    expect_eq("seed estimate", int'(rec[127:96]), 8 * (int'(rec[95:64] - r.t1) - 20));

    // the second request goes unanswered and counts as missed when the third is sent
    $display("phase: missed response while acquiring");
    wait_request(r);
    wait_request(r);
    cycles(10);
    expect_eq("estimate cleared by a miss", estimate_valid, 0);
    expect_eq("estimate value after a miss", estimate, 0);

    // hand-computed cases; limit 50 ticks is 800 sixteenths
    $display("phase: estimator arithmetic");
    gain = 8'd64;
    exchange(8000, EX_SEED, 8000);
    exchange(7200, EX_ACCEPTED, 7800);             // -800 sits on the limit: 64 * -800 / 256 = -200
    exchange(8600, EX_ACCEPTED, 8000);             // +800 sits on the limit
    gain = 8'd33;
    exchange(7992, EX_ACCEPTED, 7998);             // 33 * -8 / 256 = -1.03 floors to -2
    expect_event(LINK_ACQUIRED, EV_ACQUIRED);
    expect_eq("state", state, LINK_ACQUIRED);
    expect_eq("estimate output", estimate, 7998);
    exchange(7998 + 810, EX_OUTLIER, 7998);        // 810 is outside
    gain = 8'd255;
    exchange(8248, EX_ACCEPTED, 8247);             // 255 * 250 / 256 = 249.02
    gain = 8'd0;
    exchange(8000, EX_ACCEPTED, 8247);
    outlier_limit = 12'd4095;
    gain = 8'd255;
    exchange(8248 - 65520, EX_ACCEPTED, 8247 - 65264);  // 255 * -65519 / 256 = -65263.07 floors
    outlier_limit = 12'd50;
    gain = 8'd32;
    d = estimate;
    // the record of the outlier that makes the link lost carries the cleared estimate
    for (int i = 0; i < 4; i++) exchange((int'(d) & ~7) + 1600, EX_OUTLIER, (i == 3) ? 32'd0 : d);
    expect_event(LINK_ACQUIRING, EV_OUTLIERS);
    expect_eq("estimate invalid after loss", estimate_valid, 0);
    exchange(4000, EX_SEED, 4000);
    exchange(4808, EX_RESEED, 4808);
    exchange(4808, EX_ACCEPTED, 4808);
    exchange(4808 + 256, EX_ACCEPTED, 4808 + 32);
    exchange(4840 - 264, EX_ACCEPTED, 4840 - 33);  // 32 * -264 / 256 = -33
    expect_event(LINK_ACQUIRED, EV_ACQUIRED);

    $display("phase: unexpected and missed responses");
    snapshot();
    exchange(4808, EX_UNEXPECTED, estimate, 1'b0);
    expect_eq("unexpected counted", delta(LC_UNEXPECTED), 1);
    for (int i = 0; i < 3; i++) wait_request(r);
    expect_event(LINK_ACQUIRING, EV_MISSED);
    expect_eq("losses counted", delta(LC_LOSSES), 1);
    exchange_period = 20'd1_000_000;
    acquire();
    expect_eq("responses counted", delta(LC_RESPONSES), 4);
    expect_eq("requests counted", count_seen[LC_REQUESTS], request_total);

    // judge edges, each exactly on the edge and one tick either side
    $display("phase: judge edges");
    d = 32'(int'(estimate) >>> 4);
    origin = 32'd7140;
    sym = origin + 32'd3570 * 200;
    load_air(sym - 32'd1000);
    snapshot();
    for (int k = -1; k <= 1; k++) begin
      // late edge: a = T + d + window_late + k
      plan_aligned(1024, a_ref, a_pred);
      sym = schedule_before(a_pred - 32'd200);
      window_late = a_pred - sym - d - 32'(k);
      deadline_offset = window_late + d + 32'd50;
      aligned_fragment(sym, a_ref, a_pred, R_STORED, k != 0);

      // early edge: a = T + d - window_early - k
      plan_aligned(1024, a_ref, a_pred);
      sym = schedule_after(a_pred + 32'd4000);
      window_early = sym + d - a_pred + 32'(k);
      deadline_offset = 32'd200000;
      hold_limit = 32'h7FFF_FFFF;
      aligned_fragment(sym, a_ref, a_pred, R_STORED, k != 0);

      // deadline: a = T + deadline_offset + k
      plan_aligned(1024, a_ref, a_pred);
      sym = schedule_before(a_pred - 32'd200);
      window_late = 32'd100;
      window_early = 32'd3700;
      deadline_offset = a_pred - sym - 32'(k);
      aligned_fragment(sym, a_ref, a_pred, k == 1 ? R_EXPIRED : R_STORED, k != 0);

      // hold limit on an early fragment: deadline - a = hold_limit + k
      plan_aligned(1024, a_ref, a_pred);
      sym = schedule_after(a_pred + 32'd8000);
      deadline_offset = 32'd20000;
      hold_limit = sym + deadline_offset - a_pred - 32'(k);
      aligned_fragment(sym, a_ref, a_pred, k == 1 ? R_HOLD : R_STORED, k != 0);
    end
    deadline_offset = 32'd5700;
    window_early = 32'd3700;
    window_late = 32'd100;
    hold_limit = 32'd10000;
    expect_eq("late flags at the late edge and deadline", delta(LC_LATE), 1 + 3);
    expect_eq("early flags at the early edge and hold", delta(LC_EARLY), 1 + 3);
    expect_eq("expired counted", delta(LC_EXPIRED), 1);
    expect_eq("stored counted", delta(LC_STORED), 10);
    expect_eq("dropped counted", delta(LC_DROPPED), 2);

    $display("phase: range limit and schedule");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] offset;
      offset = k == 0 ? 32'h3FFF_FFFF : k == 1 ? 32'h4000_0000 : k == 2 ? 32'hC000_0001 : 32'hC000_0000;
      plan_aligned(1024, a_ref, a_pred);
      sym = a_pred + offset;
      origin = sym - 32'd3570 * 5;
      aligned_fragment(sym, a_ref, a_pred, k == 0 ? R_HOLD : k == 2 ? R_EXPIRED : R_RANGE);
    end
    origin = 32'd7140;
    plan_aligned(1024, a_ref, a_pred);
    aligned_fragment(origin + 32'd3570 * 32'((a_pred - origin) / 3570) + 32'd1, a_ref, a_pred, R_SCHEDULE);
    origin = air_time + 32'd3570 * 3;
    send_fragment(origin - 32'd3570, 1024, opts());
    send_fragment(origin - 32'd7140, 1024, opts());
    send_fragment(origin - 32'd3570 * 33, 1024, opts());
    wait_inserted();

    $display("phase: time wrap");
    load_air(32'hFFFF_F800);
    origin = 32'hFFFF_E000;
    for (int i = 0; i < 8; i++) begin
      o = opts();
      o.index = i;
      o.count = 8;
      send_fragment(origin + 32'd7140, 1100, o);
    end
    send_fragment(origin + 32'd3570, 1024, opts());
    send_fragment(origin + 32'd10710, 1024, opts());
    wait_inserted();
    if (int'(air_time) < 1000 || int'(air_time) > 100000) fail("wrap case did not cross zero");
    load_air(32'd100000);
    origin = 32'd7140;

    // wide windows keep every fragment on time from here on
    window_early = 32'd1_000_000;
    window_late = 32'd1_000_000;
    deadline_offset = 32'd2_000_000;
    hold_limit = 32'd4_000_000;
    sym = schedule_after(air_time);

    $display("phase: store outcomes");
    sym = schedule_after(air_time);
    snapshot();
    n = reason_seen[R_NO_SPACE] + reason_seen[R_QUOTA];
    store_status_next = {ST_NO_SPACE, ST_QUOTA};
    for (int i = 0; i < 3; i++) send_fragment(sym, 1024 + 100 * i, opts(R_STORED));
    wait_inserted();
    expect_eq("cut-off fragments", reason_seen[R_NO_SPACE] + reason_seen[R_QUOTA] - n, 2);
    expect_eq("stored after cut-offs", delta(LC_STORED), 1);
    expect_eq("dropped after cut-offs", delta(LC_DROPPED), 2);

    // both classes of one symbol interleaved on the link, each with its own
    // index and count and the other class's count in byte 22
    $display("phase: control fragments");
    sym = schedule_after(air_time);
    snapshot();
    n = tally_control;
    store_status_next = {ST_STORED, ST_STORED, ST_NO_SPACE};
    for (int i = 0; i < 6; i++) begin
      o = opts(R_STORED);
      o.control = i % 2 == 0;
      o.index = i / 2;
      o.count = o.control ? 4 : 3;
      o.other = o.control ? 3 : 4;
      send_fragment(sym, 1024 + 83 * i, o);
    end
    o = opts(R_STORED);
    o.control = 1'b1;
    o.index = 3;
    o.count = 4;
    o.other = 3;
    send_fragment(sym, 1440, o);
    for (int i = 0; i < 3; i++) begin
      o = opts(R_STORED);
      o.control = i != 1;
      o.index = i == 2 ? 1 : 0;
      o.count = o.control ? 2 : 255;
      o.other = o.control ? 255 : 2;
      send_fragment(sym + 32'd3570, 1100, o);
    end
    wait_inserted();
    expect_eq("control fragments inserted", tally_control - n, 6);
    expect_eq("stored of both classes", delta(LC_STORED), 9);
    expect_eq("cut-off control fragment", delta(LC_DROPPED), 1);
    expect_eq("frames of both classes", delta(LC_FRAMES), 10);

    $display("phase: header errors");
    sym = schedule_after(air_time);
    snapshot();
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, HDR_FRAGMENT, 1024, 16'h0800), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, 8'h21, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, HDR_REQUEST, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, 8'h15, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, 8'h24, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 2, 2, HDR_CONTROL, 1024, ETHERTYPE, 5), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 0, HDR_CONTROL, 1024, ETHERTYPE, 5), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1441, 0, 1, HDR_CONTROL, 1441, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1030, 0, 1, HDR_CONTROL, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1030, 0, 1, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1023, 0, 1, HDR_FRAGMENT, 1023, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1441, 0, 1, HDR_FRAGMENT, 1441, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 3, 3, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 0, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_GOOD);
    send_bytes(fragment_frame(next_seq, sym, 1468, 0, 1, HDR_FRAGMENT, 1468, ETHERTYPE), SEND_GOOD);
    begin
      bytes_t frame;
      frame = response_frame(32'd1, 32'd2, 32'd3, 32'd4);
      frame[17] = 8'h08;
      send_bytes(frame, SEND_GOOD);
      frame = response_frame(32'd1, 32'd2, 32'd3, 32'd4);
      for (int i = 0; i < 8; i++) frame.push_back(8'h00);
      send_bytes(frame, SEND_GOOD);
    end
    o = opts(R_STORED);
    o.index = 254;
    o.count = 255;
    send_fragment(sym, 1440, o);
    // a control fragment with the other class count at zero is legal
    o = opts(R_STORED);
    o.control = 1'b1;
    o.index = 254;
    o.count = 255;
    send_fragment(sym, 1440, o);
    wait_inserted();
    expect_eq("header errors", delta(LC_HEADER), 17);
    expect_eq("frames accepted with header errors", delta(LC_FRAMES), 19);
    expect_eq("no record from bad responses", records.size(), 0);

    $display("phase: receive errors");
    sym = schedule_after(air_time);
    snapshot();
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_BAD_FCS);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_RX_ER);
    send_bytes(fragment_frame(next_seq, sym, 1024, 0, 1, HDR_FRAGMENT, 1024, ETHERTYPE), SEND_BAD_PREAMBLE);
    begin
      bytes_t frame;
      frame = response_frame(32'd1, 32'd2, 32'd3, 32'd4);
      frame = frame[0:55];
      send_bytes(frame, SEND_GOOD);
      frame = fragment_frame(next_seq, sym, 1468, 0, 1, HDR_FRAGMENT, 1468, ETHERTYPE);
      frame.push_back(8'h00);
      send_bytes(frame, SEND_GOOD);
    end
    send_fragment(sym, 1024, opts(R_STORED));
    wait_inserted();
    expect_eq("receive errors", delta(LC_FCS), 5);
    expect_eq("frames accepted among receive errors", delta(LC_FRAMES), 1);

    $display("phase: disabled and not acquired");
    sym = schedule_after(air_time);
    snapshot();
    link_enable[LINK] = 1'b0;
    expect_event(LINK_DISABLED, EV_REGISTER);
    send_fragment(sym, 1024, opts(R_DISABLED));
    wait_inserted();
    send_bytes(response_frame(32'd5, 32'd6, 32'd7, 32'd8), SEND_GOOD);
    wait_record(rec);
    expect_eq("response while disabled", rec[15:8], EX_UNEXPECTED);
    expect_eq("estimate while disabled", estimate, 0);
    requests.delete();
    link_enable[LINK] = 1'b1;
    expect_event(LINK_ACQUIRING, EV_REGISTER);
    send_fragment(sym, 1024, opts(R_NOT_ACQUIRED));
    wait_inserted();

    // expired as well, 64 periods further back than the deadline offset reaches
    send_fragment(sym - 32'(symbol_period) * (deadline_offset / 32'(symbol_period) + 32'd64), 1024,
                  opts(R_NOT_ACQUIRED));
    wait_inserted();
    acquire();

    $display("phase: buffer overflow");
    sym = schedule_after(air_time);
    snapshot();
    store_mode = 2;
    for (int i = 0; i < 5; i++) begin
      o = opts(R_STORED);
      o.optional = 1'b1;
      o.no_bound = 1'b1;
      send_fragment(sym, 1440, o);
    end
    cycles(100);
    store_mode = 0;
    wait_inserted();
    $display("overflows %0d, accepted %0d", delta(LC_OVERFLOW), delta(LC_FRAMES));
    expect_eq("every frame accepted or overflowed", delta(LC_OVERFLOW) + delta(LC_FRAMES), 5);
    expect_eq("accepted frames inserted", delta(LC_STORED), delta(LC_FRAMES));
    if (delta(LC_OVERFLOW) == 0) fail("no overflow");
    send_fragment(sym, 1024, opts(R_STORED));
    wait_inserted();

    // worst arbitration: one store grant in eight cycles, 45 cycles for each insertion
    $display("phase: full rate");
    sym = schedule_after(air_time);
    store_mode = 1;
    ins_mode = 1;
    n = insert_total;
    for (int i = 0; i < 24; i++) begin
      o = opts(R_STORED);
      o.control = i % 3 == 0;
      o.other = i % 7;
      send_fragment(sym, i < 12 ? 1440 : 1024, o);
      if (i % 6 == 5) send_bytes(response_frame(32'd9, 32'd6, 32'd7, 32'd8), SEND_GOOD);
    end
    wait_inserted();
    store_mode = 0;
    ins_mode = 0;
    expect_eq("full rate insertions", insert_total - n, 24);
    $display("worst insertion latency so far %0d ticks", insert_latency_max);
    records.delete();

    // Store recovery cut-off: a fragment judged while the cut-off is on is
    // offered with the cut bit on every word and leaves with reason 16, one
    // the judge refuses keeps its reason, and none of them is in custody.
    $display("phase: store recovery cut-off");
    sym = schedule_after(air_time);
    cycles(200);
    snapshot();
    n = recovery_pulses;
    set_cutoff(1'b1, 1'b0, d);
    expect_boundary(LINK_ACQUIRED, EV_RECOVERY_DRAIN, d);
    custody_cycles = 0;
    for (int i = 0; i < 4; i++) begin
      o = opts(R_STORED);
      o.cut_off = 1'b1;
      o.control = i == 2;
      send_fragment(sym, 1024 + 111 * i, o);
    end
    o = opts(R_SCHEDULE);
    o.cut_off = 1'b1;
    send_fragment(sym + 32'd1, 1024, o);
    wait_inserted();
    expect_eq("fragments cut off", recovery_pulses - n, 4);
    expect_eq("cut-off fragments dropped", delta(LC_DROPPED), 5);
    expect_eq("custody while cut off", custody_cycles, 0);
    if (cut_words < 4 * 32) fail($sformatf("only %0d cut words offered", cut_words));
    set_cutoff(1'b0, 1'b0, d);
    expect_boundary(LINK_ACQUIRED, EV_RECOVERY_REBUILT, d);
    send_fragment(sym, 1024, opts(R_STORED));
    wait_inserted();
    if (custody_cycles < 50) fail($sformatf("custody held %0d cycles for a stored fragment", custody_cycles));
    expect_eq("stored after the cut-off", delta(LC_STORED), 1);

    // a failed drain ends with cause 9
    set_cutoff(1'b1, 1'b0, d);
    expect_boundary(LINK_ACQUIRED, EV_RECOVERY_DRAIN, d);
    o = opts(R_STORED);
    o.cut_off = 1'b1;
    send_fragment(sym, 1024, o);
    wait_inserted();
    set_cutoff(1'b0, 1'b1, d);
    expect_boundary(LINK_ACQUIRED, EV_RECOVERY_FAILED, d);

    // boundaries meeting a state change are queued behind its record, with
    // the state that record shows
    begin
      logic [31:0] rise;
      cycles(50);
      @(negedge core_clk);
      recovery_cutoff = 1'b1;
      recovery_failed = 1'b0;
      link_enable[LINK] = 1'b0;
      rise = air_time;
      set_cutoff(1'b0, 1'b0, d);
      expect_event_frames(LINK_DISABLED, EV_REGISTER);
      expect_boundary(LINK_DISABLED, EV_RECOVERY_DRAIN, rise);
      expect_boundary(LINK_DISABLED, EV_RECOVERY_REBUILT, d);
    end
    link_enable[LINK] = 1'b1;
    expect_event(LINK_ACQUIRING, EV_REGISTER);
    acquire();
    expect_eq("recovery cut-off counter", delta(LC_DROPPED), 6);

    $display("phase: carrier");
    sym = schedule_after(air_time);
    frames_check();
    carrier_bit = 1'b0;
    wait (!rx_busy);
    rx_idle_byte();
    expect_event_frames(LINK_DOWN, EV_CARRIER);
    send_fragment(sym, 1024, opts(R_NOT_ACQUIRED));
    wait_inserted();
    carrier_bit = 1'b1;
    rx_idle_byte();
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    acquire();

    $display("phase: receive clock stop");
    rx_stop = 1'b1;
    expect_event_frames(LINK_DOWN, EV_RX_CLOCK);
    cycles(200);
    rx_stop = 1'b0;
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    acquire();

    // receive reset alone in the middle of a frame, then a frame in its first cycle after
    $display("phase: receive reset in mid-frame");
    sym = schedule_after(air_time);
    snapshot();
    reset_during_fragment(sym);
    expect_event(LINK_DOWN, EV_RX_CLOCK);
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    expect_eq("no frame lost, none was complete", delta(LC_FLUSHED), 0);
    frames_base = count_seen[LC_FRAMES];
    acquire();

    // a store in progress is aborted with an abort word, committed frames are counted lost;
    // the store takes four words of the first fragment and then stalls
    $display("phase: receive reset in mid-store");
    sym = schedule_after(air_time);
    snapshot();
    store_mode = 3;
    store_budget = 4;
    o = opts(R_STORED);
    o.must_abort = 1'b1;
    send_fragment(sym, 1440, o);
    o = opts();
    o.no_expect = 1'b1;
    send_fragment(sym, 1440, o);
    send_fragment(sym, 1024, o);
    cycles(100);
    expect_eq("three frames committed", delta(LC_FRAMES), 3);
    n = abort_words;
    pulse_rx_reset(10);
    frame_after_reset(sym);
    expect_event(LINK_DOWN, EV_RX_CLOCK);
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    wait_inserted();
    expect_eq("abort word sent", abort_words - n, 1);
    expect_eq("frames lost in the flush", delta(LC_FLUSHED), 3);
    send_fragment(sym, 1024, opts(R_NOT_ACQUIRED));
    wait_inserted();
    acquire();

    // abort before any store word: the store stalls after the 32 words of the previous fragment
    $display("phase: receive reset before the first store word");
    sym = schedule_after(air_time);
    snapshot();
    store_mode = 3;
    store_budget = 32;
    o = opts(R_STORED);
    o.no_bound = 1'b1;
    send_fragment(sym, 1024, o);
    o = opts(R_STORED);
    o.must_abort = 1'b1;
    send_fragment(sym, 1024, o);
    cycles(200);
    n = abort_words;
    pulse_rx_reset(10);
    cycles(50);
    store_mode = 0;
    wait_inserted();
    expect_eq("no abort word for an empty fragment", abort_words - n, 0);
    expect_eq("one frame lost", delta(LC_FLUSHED), 1);
    expect_event(LINK_DOWN, EV_RX_CLOCK);
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    acquire();

    // core reset alone in mid-frame: nothing from before it is replayed
    $display("phase: core reset in mid-frame");
    sym = schedule_after(air_time);
    store_mode = 2;
    o = opts();
    o.no_expect = 1'b1;
    send_fragment(sym, 1024, o);
    core_reset_during_fragment(sym);
    o = opts();
    o.optional = 1'b1;
    o.any_reason = 1'b1;
    send_fragment(sym, 1024, o);
    // the receive clock is seen running only some ticks after the reset
    expect_event(LINK_DOWN, EV_REGISTER);
    expect_event(LINK_ACQUIRING, EV_LINK_UP);
    exchange_period = 20'd1_000_000;
    acquire();
    send_fragment(sym, 1024, opts(R_STORED));
    wait_inserted();

    // transmit reset during a request: the request is lost and counts as missed
    $display("phase: transmit reset");
    exchange_period = 20'd1500;
    n = request_total;
    wait (gmii_tx_en === 1'b1);
    repeat (20) @(posedge tx_clk);
    tx_cut_allowed = 1'b1;
    tx_rst_n = 1'b0;
    repeat (5) @(posedge tx_clk);
    tx_rst_n <= 1'b1;
    requests.delete();
    auto_respond = 1'b1;
    while (request_total < n + 6) cycles(100);
    auto_respond = 1'b0;
    cycles(2000);
    expect_eq("transmit side resumed, link kept", state, LINK_ACQUIRED);
    expect_eq("cut request seen", tx_cut_seen, 1);

    // receive clock off nominal on both sides, with exchanges running alongside
    $display("phase: drifting receive clock");
    sym = schedule_after(air_time);
    for (int k = 0; k < 2; k++) begin
      rx_half = k == 0 ? 4003 : 3997;
      auto_respond = 1'b1;
      for (int i = 0; i < 8; i++) send_fragment(sym, 1024 + 52 * i, opts(R_STORED));
      wait_inserted();
      auto_respond = 1'b0;
    end
    rx_half = 4000;
    cycles(3000);
    expect_eq("link kept through drift", state, LINK_ACQUIRED);

    // totals against what the testbench saw, with no request on the wire
    link_enable[LINK] = 1'b0;
    cycles(200);
    wait (gmii_tx_en === 1'b0);
    cycles(200);
    expect_eq("stored total", count_seen[LC_STORED], tally_stored);
    expect_eq("dropped total", count_seen[LC_DROPPED], tally_dropped);
    expect_eq("late total", count_seen[LC_LATE], tally_late);
    expect_eq("early total", count_seen[LC_EARLY], tally_early);
    expect_eq("expired total", count_seen[LC_EXPIRED], tally_expired);
    expect_eq("responses total", count_seen[LC_RESPONSES],
              result_seen[EX_SEED] + result_seen[EX_ACCEPTED] + result_seen[EX_RESEED]);
    expect_eq("unexpected total", count_seen[LC_UNEXPECTED], result_seen[EX_UNEXPECTED]);
    expect_eq("outliers total", count_seen[LC_OUTLIERS], result_seen[EX_OUTLIER] + result_seen[EX_RESEED]);
    expect_eq("losses total", count_seen[LC_LOSSES],
              cause_seen[EV_CARRIER] + cause_seen[EV_RX_CLOCK] + cause_seen[EV_MISSED] + cause_seen[EV_OUTLIERS]);
    expect_eq("requests total", count_seen[LC_REQUESTS], request_total + tx_cut_seen);
    expect_eq("missing marks are the sorter's", count_seen[LC_MISSING], 0);
    if (count_seen[LC_OVERFLOW] == 0 || count_seen[LC_FLUSHED] == 0 || count_seen[LC_HEADER] == 0
        || count_seen[LC_FCS] == 0) fail("a counter never moved");

    if (tally_control == 0) fail("no control fragment inserted");
    $display("checks %0d, errors %0d, insertions %0d (%0d control), worst insertion latency %0d ticks",
             checks, errors, insert_total, tally_control, insert_latency_max);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS tb_fh_link");
      $finish;
    end else begin
      $display("FAIL tb_fh_link");
      $fatal(1, "tb_fh_link: %0d errors", errors);
    end
  end

endmodule
