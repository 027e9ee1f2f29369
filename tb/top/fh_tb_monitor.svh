  // air time reference points
  realtime     core_rise = 0.0;
  logic [31:0] air_previous;
  bit          air_pending = 1'b0;
  longint      pending_ps;
  logic [31:0] pending_air;
  int          loads_expected = 0;
  int          core_resets_seen = 0;
  int          core_resets_used = 0;
  longint      core_reset_end_ps = 0;
  // the register block leaves reset a few cycles after the core domain, and
  // the first entry moves to the last edge before air_time counts
  bit          air_counting = 1'b0;

  always @(posedge dut.core_clk) core_rise = $realtime;

  always @(negedge dut.core_clk) begin
    automatic logic [31:0] value = `FH_AIR_TIME;
    automatic longint      edge_ps = longint'(core_rise * 1000.0);
    if (!run_started) begin
      if (`FH_CORE_RST_N && reset_n) begin
        core_reset_end_ps = edge_ps;
        timebase_ps.push_back(edge_ps);
        timebase_air.push_back(value);
        run_started = 1'b1;
        note($sformatf("run starts, air_time %0d", value));
      end
    end else if (value == air_previous + 1) begin
      air_counting = 1'b1;
      if (air_pending) begin
        air_pending = 1'b0;
        timebase_ps.push_back(pending_ps);
        timebase_air.push_back(pending_air);
        if (core_resets_seen > core_resets_used) begin
          core_resets_used = core_resets_seen;
          if (pending_air != 0) error($sformatf("air_time restarts at %0d after a core reset", pending_air));
        end else if (loads_expected > 0) begin
          loads_expected--;
          note($sformatf("air_time loaded with %08x", pending_air));
          load_taken(pending_ps);
        end else begin
          error($sformatf("air_time jumps from %08x to %08x", air_previous, pending_air));
        end
      end
    end else if (!air_counting && value == air_previous) begin
      timebase_ps[0] = edge_ps;
    end else begin
      air_pending = 1'b1;
      pending_ps  = edge_ps;
      pending_air = value;
    end
    air_previous = value;
  end

  // synchronized domain resets at the core
  localparam int DOMAINS = 14;
  wire [DOMAINS-1:0] domain_rst_n = {`FH_HRAM_RST_N, `FH_USB_RST_N, `FH_SCLK_RIGHT_RST_N,
                                     `FH_SCLK_LEFT_RST_N, `FH_CORE_RST_N, `FH_TX_RST_N,
                                     `FH_RX_RST_N};
  string  domain_name[DOMAINS];
  longint domain_fall[DOMAINS];
  longint last_flush_ps = -1;

  initial begin
    for (int link = 0; link < 8; link++) domain_name[link] = $sformatf("rx%0d", link);
    domain_name[8]  = "tx";
    domain_name[9]  = "core";
    domain_name[10] = "sclk_left";
    domain_name[11] = "sclk_right";
    domain_name[12] = "usb";
    domain_name[13] = "hram";
  end

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_reset
    always @(negedge domain_rst_n[domain])
      if (run_started) begin
        domain_fall[domain] = now_ps();
        // the symbols held before a core reset are flushed, never taken
        if (domain == 9) begin
          core_resets_seen++;
          core_in_reset = 1'b1;
          held_flushed();
          class_tallies_clear();
        end
        if (domain == 8) tx_in_reset = 1'b1;
        if (domain == 9 || domain == 13) ring_flushed();
        if (domain == 9) for (int lane = 0; lane < 8; lane++) lane_cut[lane] = 1'b1;
        if (domain == 10) for (int lane = 0; lane < 4; lane++) lane_cut[lane] = 1'b1;
        if (domain == 11) for (int lane = 4; lane < 8; lane++) lane_cut[lane] = 1'b1;
        // a core reset flushes the lane buffers of both sides
        if (domain == 10 || domain == 11) begin
          side_reset_start[domain - 10].push_back(now_ps());
          side_reset_end[domain - 10].push_back(-1);
        end
        if (domain == 9)
          for (int side = 0; side < 2; side++) begin
            side_reset_start[side].push_back(now_ps());
            side_reset_end[side].push_back(-1);
          end
      end

    always @(posedge domain_rst_n[domain])
      if (run_started) begin
        add_event(domain_fall[domain], "reset",
                  $sformatf(", \"domain\": \"%s\", \"end_ps\": %0d", domain_name[domain], now_ps()));
        if (domain == 9 || domain == 13) ring_flushed();
        if (domain == 9) refused_since_core_reset = 0;
        if (domain == 9) begin
          core_reset_end_ps = now_ps();
          core_in_reset     = 1'b0;
          core_settled_ps   = now_ps() + 2_000_000;
        end
        if (domain == 10 || domain == 11)
          side_reset_end[domain - 10][side_reset_end[domain - 10].size() - 1] = now_ps();
        if (domain == 9)
          for (int side = 0; side < 2; side++) side_reset_end[side][side_reset_end[side].size() - 1] = now_ps();
        if (domain == 8) begin
          tx_in_reset   = 1'b0;
          tx_settled_ps = now_ps() + 2_000_000;
        end
      end
  end

  // Ring epochs as the core sees them: an epoch ends in the first core cycle
  // with the record FIFO's bridge inactive. The records of an epoch that a
  // hram reset ended are discarded unless the host receives them, and only
  // those whose last word left from 200 ns before the reset on may be
  // counted as discarded as well.
  localparam longint DISCARD_WINDOW_PS = 200_000;
  int     ring_epoch = 0;
  bit     epoch_active_before = 1'b0;
  int     epoch_admitted[int];
  int     epoch_received[int];
  longint epoch_sent_ps[int][$];
  longint epoch_reset_ps[int];

  always @(posedge dut.core_clk) begin
    automatic bit active = `FH_TRACE_ACTIVE;
    if (epoch_active_before && !active) begin
      epoch_reset_ps[ring_epoch] = (`FH_CORE_RST_N && !`FH_HRAM_RST_N) ? domain_fall[13] : -1;
      ring_epoch++;
    end
    epoch_active_before = active;
  end

  // records the host did not receive from the epochs ended by a hram reset
  // since the last core reset, and those it received late
  function automatic void discarded_expected(output int unread, output int late);
    unread = 0;
    late   = 0;
    foreach (epoch_reset_ps[e]) begin
      if (epoch_reset_ps[e] < 0) begin
        unread = 0;
        late   = 0;
        continue;
      end
      unread += (epoch_admitted.exists(e) ? epoch_admitted[e] : 0)
                - (epoch_received.exists(e) ? epoch_received[e] : 0);
      if (epoch_sent_ps.exists(e))
        foreach (epoch_sent_ps[e][k])
          if (epoch_sent_ps[e][k] >= epoch_reset_ps[e] - DISCARD_WINDOW_PS) late++;
    end
  endfunction

  // trace records at their source
  typedef struct {
    logic [127:0] record;
    longint       time_ps;
    bit           admitted;
    int           epoch;
  } tap_t;

  tap_t        tap_pending[$];
  int          tap_records = 0;
  int          tap_matched = 0;
  int          tap_skipped = 0;
  int          tap_refused = 0;
  int          refused_since_core_reset = 0;
  int          zero_records = 0;
  // a case that fills the ring lets records be refused outside a flush
  bit          ring_loss_allowed = 1'b0;
  logic [1:0]  link_state[8];
  int signed   link_estimate[8];
  longint      link_acquired_ps[8];
  int          link_requests_at_return[8];
  logic [31:0] last_deadline;
  longint      last_take_ps = 0;
  longint      last_release_ps = 0;
  logic [31:0] estimate_t4[8][$];
  int signed   estimate_value[8][$];
  logic [31:0] fragment_arrival[8][$];
  logic [31:0] fragment_deadline[8][$];
  logic [7:0]  fragment_reason[8][$];
  logic [7:0]  fragment_flags[8][$];
  bit          any_stored = 1'b0;
  int          reason_count[8][32];
  // fragment records by class (0 data, 1 control) since the last core reset:
  // reasons, and the late, early, expired and stored flags
  int          class_reason[8][2][32];
  int          class_flag[8][2][4];
  logic [31:0] fragment_seq[8][$];
  bit          fragment_control[8][$];
  int          exchange_count[8][5];

  // store recovery boundary records and other link event records, per link
  typedef struct {
    int          cause;
    int          frames;
    logic [31:0] air;
    logic [1:0]  state;
    longint      time_ps;
  } boundary_t;

  boundary_t   boundary;
  boundary_t   boundaries[8][$];
  int          state_changes[8];

  function automatic void load_taken(input longint load_ps);
    if (any_stored && last_take_ps >= load_ps) error("air_time loaded before the last held symbol was taken");
  endfunction

  function automatic void held_flushed();
    last_take_ps = 0;
  endfunction

  function automatic void class_tallies_clear();
    for (int link = 0; link < 8; link++) begin
      foreach (class_reason[link][c, k]) class_reason[link][c][k] = 0;
      foreach (class_flag[link][c, k]) class_flag[link][c][k] = 0;
    end
  endfunction

  initial
    for (int link = 0; link < 8; link++) begin
      link_state[link]       = 2'd0;
      link_estimate[link]    = 0;
      link_acquired_ps[link] = -1;
      foreach (reason_count[link][k]) reason_count[link][k] = 0;
      foreach (class_reason[link][c, k]) class_reason[link][c][k] = 0;
      foreach (class_flag[link][c, k]) class_flag[link][c][k] = 0;
      foreach (exchange_count[link][k]) exchange_count[link][k] = 0;
      state_changes[link] = 0;
    end

  function automatic void tap_record(input logic [127:0] record, input bit admitted = 1'b1);
    line_t       line;
    tap_t        entry;
    int          link = int'(record[2:0]);
    logic [31:0] deadline;
    line.time_ps  = now_ps();
    line.text     = $sformatf("{\"record\": \"%032h\", \"time_ps\": %0d}", record, line.time_ps);
    if (!recording) return;
    // in host mode the trace is the records the host read
    if (!host_mode) trace_lines.push_back(line);
    entry.record   = record;
    entry.time_ps  = line.time_ps;
    entry.admitted = admitted;
    entry.epoch    = ring_epoch;
    if (admitted) epoch_admitted[ring_epoch]++;
    tap_pending.push_back(entry);
    tap_records++;
    if (!admitted) begin
      tap_refused++;
      refused_since_core_reset++;
      if (!ring_loss_allowed && !ring_in_reset())
        error($sformatf("trace record %032h refused at admission outside a ring reset", record));
    end
    case (record[7:4])
      4'd1: begin
        reason_count[link][record[20:16]]++;
        fragment_arrival[link].push_back(record[95:64]);
        fragment_deadline[link].push_back(record[127:96]);
        fragment_reason[link].push_back(record[23:16]);
        fragment_flags[link].push_back(record[15:8]);
        fragment_seq[link].push_back(record[63:32]);
        fragment_control[link].push_back(record[12]);
        class_reason[link][record[12]][record[20:16]]++;
        for (int k = 0; k < 4; k++) if (record[8 + k]) class_flag[link][record[12]][k]++;
        if (record[23:16] == 8'd8)
          error($sformatf("link %0d seq %0d refused as released", link, record[63:32]));
        // in simulation time, because a later load moves the time base
        if (record[11]) begin
          deadline = record[127:96];
          if (!any_stored || ps_of_air(deadline + 32'd640) > last_release_ps) begin
            last_deadline   = deadline;
            last_take_ps    = ps_of_air(deadline + 32'd512);
            last_release_ps = ps_of_air(deadline + 32'd640);
          end
          any_stored = 1'b1;
        end
      end
      4'd2: begin
        if (record[15:8] < 5) exchange_count[link][record[15:8]]++;
        link_estimate[link] = int'(record[127:96]);
        estimate_t4[link].push_back(record[95:64]);
        estimate_value[link].push_back(int'(record[127:96]));
      end
      4'd3: begin
        link_state[link] = record[9:8];
        // a store recovery boundary carries the state unchanged
        if (record[23:16] >= 8'd7 && record[23:16] <= 8'd9) begin
          boundary.cause   = int'(record[23:16]);
          boundary.frames  = int'(record[47:32]);
          boundary.air     = record[95:64];
          boundary.state   = record[9:8];
          boundary.time_ps = now_ps();
          boundaries[link].push_back(boundary);
        end else begin
          state_changes[link]++;
          if (record[9:8] == 2'd3) link_acquired_ps[link] = now_ps();
        end
      end
      default: error($sformatf("trace record of unknown type %032h", record));
    endcase
  endfunction

  always @(posedge dut.core_clk)
    if (`FH_TAP_VALID) tap_record(`FH_TAP_RECORD, `FH_TAP_ADMIT);

  // estimate left by the last response that ended before a fragment
  function automatic int signed estimate_before(input int link, input logic [31:0] arrival);
    int signed value = 0;
    foreach (estimate_t4[link][k]) if (s32(estimate_t4[link][k] - arrival) < 0) value = estimate_value[link][k];
    return value;
  endfunction

  // a peer on hold starts its next frame as its receive reset ends
  for (genvar link = 0; link < 8; link++) begin : g_hold
    always @(posedge domain_rst_n[link])
      if (peer[link].hold) peer[link].hold = 1'b0;
  end

  // The ring is emptied by a core or a hram reset, and records offered
  // while either lasts, and until the record FIFO's reset bridge is active
  // again, are refused. The next record written goes to ring record 0.
  localparam longint BRIDGE_SETTLE_PS = 500_000;
  longint ring_reset_start_ps = -1;
  int     ring_slot_next = 0;

  function automatic void ring_flushed();
    last_flush_ps  = now_ps();
    ring_slot_next = 0;
  endfunction

  function automatic bit ring_in_reset();
    return !`FH_CORE_RST_N || !`FH_HRAM_RST_N || now_ps() < last_flush_ps + BRIDGE_SETTLE_PS;
  endfunction

  // Records hit in the record FIFO or the readout FIFO. Each must reach the
  // host once in exactly the form given, and is then compared as written.
  typedef struct {
    string        memory;
    logic [127:0] record;
    logic [127:0] received;
    logic [127:0] in_ring;
    bit           seen;
  } trace_damage_t;

  trace_damage_t trace_damage[$];

  function automatic int trace_damage_find(input logic [127:0] received);
    foreach (trace_damage[k])
      if (!trace_damage[k].seen && trace_damage[k].received == received) return k;
    return -1;
  endfunction

  // the host's records must be the tap's, in order, except those emitted
  // before a flush of the ring and those refused at admission
  function automatic void usb_record_read(input record_t entry);
    logic [127:0] record = entry.record;
    logic [127:0] in_ring = entry.record;
    int           damage;
    // A reply cut by a ring reset keeps its length with zero records, which
    // can go on long after the reset for a reply granted before it.
    if (entry.record == '0 && (ring_in_reset() || last_flush_ps >= entry.command_ps)) begin
      zero_records++;
      return;
    end
    damage = trace_damage_find(entry.record);
    if (damage >= 0) begin
      record  = trace_damage[damage].record;
      in_ring = trace_damage[damage].in_ring;
      trace_damage[damage].seen = 1'b1;
      note($sformatf("usb trace record %032h from the %s compared as %032h", entry.record,
                     trace_damage[damage].memory, record));
    end
    while (tap_pending.size() != 0 && tap_pending[0].record != record) begin
      if (tap_pending[0].time_ps > last_flush_ps && tap_pending[0].admitted)
        error($sformatf("usb trace record %032h differs from the tap's %032h", entry.record,
                        tap_pending[0].record));
      tap_skipped++;
      void'(tap_pending.pop_front());
    end
    if (tap_pending.size() == 0) begin
      error($sformatf("usb trace record %032h was never emitted", entry.record));
      return;
    end
    epoch_received[tap_pending[0].epoch]++;
    epoch_sent_ps[tap_pending[0].epoch].push_back(entry.sent_ps);
    void'(tap_pending.pop_front());
    tap_matched++;
    ring_record_read(in_ring);
  endfunction

  // every record the host reads was written into the HyperRAM ring and read
  // back from it, from the ring record after the one read before
  int ring_matched = 0;

  function automatic void ring_record_read(input logic [127:0] record);
    int found = -1;
    foreach (u_hram.fetched[k])
      if (u_hram.fetched[k].record == record) begin
        found = k;
        break;
      end
    if (found < 0) begin
      error($sformatf("usb trace record %032h was never read from the HyperRAM", record));
      return;
    end
    // a record fetched before a ring reset can still reach the host while
    // the reset passes the bridges
    if (!ring_in_reset()) begin
      if (u_hram.fetched[found].slot != ring_slot_next)
        error($sformatf("usb trace record %032h came from ring record %0d, expected %0d", record,
                        u_hram.fetched[found].slot, ring_slot_next));
      ring_slot_next = (u_hram.fetched[found].slot + 1) % 524288;
    end
    repeat (found + 1) void'(u_hram.fetched.pop_front());
    ring_matched++;
  endfunction

  // every word of a read burst that the controller keeps is the word the
  // device sent, so a mis-sampled line fails here even when RWDS passes
  logic [15:0] burst_captured[$];
  int          bursts_checked = 0;
  int          burst_commit_seen = 0;

  // the netlist keeps no name on commit_left, so the gate-level build goes
  // without this check and the host's trace compare stands for it
`ifndef FH_GATE
  always @(negedge hram_cs_n) burst_captured.delete();

  always @(negedge `FH_HRAM.hram_clk) begin
    if (`FH_HRAM.readout_write) burst_captured.push_back(`FH_HRAM.readout_word);
    if (burst_commit_seen == 0 && `FH_HRAM.commit_left != 0) begin
      if (burst_captured.size() == 0 || burst_captured.size() > u_hram.read_words.size())
        error($sformatf("hyperram read burst: %0d words kept, the device sent %0d", burst_captured.size(),
                        u_hram.read_words.size()));
      else
        foreach (burst_captured[k])
          if (burst_captured[k] != u_hram.read_words[k]) begin
            error($sformatf("hyperram read burst from word %08x: word %0d kept as %04x, the device sent %04x",
                            u_hram.read_start, k, burst_captured[k], u_hram.read_words[k]));
            break;
          end
      bursts_checked++;
    end
    burst_commit_seen = int'(`FH_HRAM.commit_left);
  end
`endif

  // From the second cycle in which the controller sees the ring bridge
  // inactive, its pointers stay at zero and no write or read burst runs; the
  // first such cycle is the one that cuts a burst off. The gate-level build
  // goes without this check, because the netlist keeps neither the pointers
  // nor the state encoding.
`ifndef FH_GATE
  int ring_emptied_cycles = 0;

  always @(posedge dut.u_core.hram_clk) begin
    if (dut.hram_rst_n && !`FH_HRAM.ring_active) ring_emptied_cycles++;
    else ring_emptied_cycles = 0;
    if (ring_emptied_cycles >= 2) begin
      if (`FH_HRAM.write_pointer != 0 || `FH_HRAM.fetch_pointer != 0 || `FH_HRAM.read_pointer != 0)
        error($sformatf("ring pointers W %0d, F %0d, R %0d while the ring is emptied", `FH_HRAM.write_pointer,
                        `FH_HRAM.fetch_pointer, `FH_HRAM.read_pointer));
      if (`FH_HRAM.state == 4'd3 && (`FH_HRAM.kind == 3'd1 || `FH_HRAM.kind == 3'd2))
        error($sformatf("%s burst while the ring is emptied", `FH_HRAM.kind == 3'd1 ? "write" : "read"));
    end
  end
`endif

  // the readout FIFO holds 64 records, and a grant stays within the records
  // written and its limit; the netlist keeps its fill under a name that
  // nothing drives
`ifndef FH_GATE
  int readout_offered = 0;

  always @(posedge usb_clk) begin
    if (dut.usb_rst_n && `FH_HRAM.usb_active && `FH_HRAM.usb_held > 64 && `FH_HRAM.usb_held != readout_offered)
      error($sformatf("readout FIFO offers %0d records to the usb bridge", `FH_HRAM.usb_held));
    readout_offered = `FH_HRAM.usb_held;
    if (dut.usb_rst_n && `FH_HRAM.trace_grant
        && (`FH_HRAM.trace_grant_count > `FH_HRAM.trace_available || `FH_HRAM.trace_grant_count > 4096))
      error($sformatf("usb bridge granted %0d records with %0d available", `FH_HRAM.trace_grant_count,
                      `FH_HRAM.trace_available));
  end
`endif

  // every fragment is accepted by the sorter's operation engine within 512
  // ticks of its arrival stamp, counting the five cycles of the operation
  int insert_bound = 512;
  int insert_checked = 0;
  int insert_worst = 0;

  always @(posedge dut.core_clk)
    if (`FH_CORE_RST_N && `FH_INSERT_GO) begin
      automatic int age = s32(`FH_AIR_TIME - `FH_INSERT_DESC.arrival) + 5;
      insert_checked++;
      if (age > insert_worst) insert_worst = age;
      if (age > insert_bound)
        error($sformatf("link %0d seq %0d inserted %0d ticks after its arrival stamp",
                        `FH_INSERT_LINK, `FH_INSERT_DESC.seq, age));
    end

  // the start-up sequence stops the edge clocks
  always @(posedge dut.eclk_stop_left)
    if (run_started) note("edge clocks stopped by a start-up sequence");

  // The netlist keeps none of the sorter and store signals of the next three
  // monitors, so the gate-level build goes without them.
`ifndef FH_GATE
  // an air_time load finds every taken symbol handed to the lane buffers
  always @(posedge dut.core_clk)
    if (dut.core_rst_n && `FH_CORE.load_strobe
        && (`FH_SORTER.ops_busy || `FH_SORTER.ops.take_go || `FH_SORTER.lane_busy != '0
            || `FH_SORTER.sequencer.take_link != '0))
      error($sformatf("air_time load while the sorter takes a symbol (take link %0d, lanes busy %02x)",
                      `FH_SORTER.sequencer.take_link, `FH_SORTER.lane_busy));

  // a load is applied only while no release is pending, so a load and a take
  // request never fall in one cycle
  always @(posedge dut.core_clk)
    if (dut.core_rst_n && `FH_CORE.load_strobe && `FH_SORTER.sequencer.take_request)
      error($sformatf("air_time load in the cycle of a take request (air_time %08x)", `FH_AIR_TIME));

  // store occupancy
  int pages_free_low = 4096;

  always @(posedge dut.core_clk)
    if (dut.core_rst_n && `FH_CORE.store_ready && int'(`FH_CORE.pages_free) < pages_free_low)
      pages_free_low = int'(`FH_CORE.pages_free);

  // Page recovery. The lane engines make at most 8 + W/2 lookups in any W
  // cycles, so the walk port is idle at least once in every 17 cycles and
  // the second read of a failed allocation entry is issued within 17 cycles
  // of the failure. lookup_excess is the largest 2 x lookups - W over the
  // windows that end in this cycle. recovery_delay holds the read back, only
  // to show that the bound check fails.
  localparam int RECOVERY_READ_BOUND = 17;
  int recovery_delay = 0;
  int recovery_waited = 0;
  int recovery_reads = 0;
  int recovery_longest = 0;
  int lookup_excess = 0;

  always @(posedge dut.core_clk)
    if (!dut.core_rst_n) begin
      recovery_waited = 0;
      lookup_excess = 0;
    end else begin
      lookup_excess = lookup_excess + (`FH_STORE.pages.walk_issue ? 1 : -1);
      if (lookup_excess < 0) lookup_excess = 0;
      if (lookup_excess == 17) error("walk port: more than 8 + W/2 lookups in a window of W cycles");
      if (`FH_STORE.pages.recover_wait) begin
        recovery_waited++;
        if (recovery_waited == RECOVERY_READ_BOUND + 1)
          error($sformatf("page recovery read of page %03x not issued within %0d cycles",
                          `FH_STORE.pages.recover_address, RECOVERY_READ_BOUND));
        if (`FH_STORE.pages.recover_issue) begin
          recovery_reads++;
          if (recovery_waited > recovery_longest) recovery_longest = recovery_waited;
          recovery_waited = 0;
        end
      end
    end

  always @(posedge dut.core_clk)
    if (recovery_delay > 0 && dut.core_rst_n && `FH_STORE.pages.pop_failed) begin
      force `FH_STORE.pages.recover_issue = 1'b0;
      repeat (recovery_delay) @(posedge dut.core_clk);
      // A release alone leaves the forced value with the net's readers, so
      // the driver's settled value is forced once first, as a constant
      // because the simulator keeps a forced expression at its first value.
      @(negedge dut.core_clk);
      if (`FH_STORE.pages.recover_wait && !`FH_STORE.pages.walk_issue) force `FH_STORE.pages.recover_issue = 1'b1;
      release `FH_STORE.pages.recover_issue;
    end
`endif

  // no port accepts a transfer while its domain is in reset
  always @(posedge usb_clk)
    if (u_usb.ready && !`FH_USB_RST_N
        && ((!usb_rd_n && !usb_oe_n && !usb_rxf_n) || (!usb_wr_n && !usb_txe_n)))
      error("usb transfer while the usb domain is in reset");

  always @(posedge dut.tx_clk)
    if (!`FH_TX_RST_N && dut.gmii_tx_en != 0)
      error("transmit enable asserted while the tx domain is in reset");

  // nor does it keep the lane buffer and bridge signals of these two
`ifndef FH_GATE
  // a lane buffer write is accepted only while the side's reset bridge is
  // active; the bridge sees a side reset after its synchronizer, so three
  // core cycles are allowed
  int side_in_reset[2] = '{0, 0};

  always @(posedge dut.core_clk) begin
    side_in_reset[0] = dut.sclk_left_rst_n ? 0 : side_in_reset[0] + 1;
    side_in_reset[1] = dut.sclk_right_rst_n ? 0 : side_in_reset[1] + 1;
    if (`FH_SIDE_LEFT.lb_wr_valid && `FH_SIDE_LEFT.lb_active && side_in_reset[0] > 3)
      error("left lane buffer accepted a write while its side is in reset");
    if (`FH_SIDE_RIGHT.lb_wr_valid && `FH_SIDE_RIGHT.lb_active && side_in_reset[1] > 3)
      error("right lane buffer accepted a write while its side is in reset");
  end

  always @(posedge dut.core_clk)
    if (!dut.core_rst_n && `FH_BRIDGE.psel)
      error("register access while the core is in reset");
`endif

  // output pins after reset; this only has teeth in a four-state simulator
  bit outputs_checked = 1'b0;

  always @(posedge dut.core_clk)
    if (run_started && `FH_CORE_RST_N) begin
      outputs_checked = 1'b1;
      if ($isunknown({rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, lvds_left_data, lvds_left_clk,
                      lvds_right_data, lvds_right_clk, hram_ck_p, hram_ck_n, hram_cs_n,
                      hram_reset_n, usb_rd_n, usb_wr_n, usb_oe_n}))
        error("unknown value on an output pin");
    end

  // usb bus turnaround
  always @(posedge usb_clk)
    if (u_usb.contention != 0) begin
      error($sformatf("usb data bus driven from both ends (%0d cycles)", u_usb.contention));
      u_usb.contention = 0;
    end

