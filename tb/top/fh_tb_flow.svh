  // control register as last written
  logic [31:0] control_value = '0;
  longint      release_enabled_ps = -1;

  function automatic void control_written(input logic [31:0] value, input longint time_ps);
    if (control_value[0] && !value[0])
      for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;
    if (value[0] && !control_value[0]) release_enabled_ps = time_ps;
    control_value = value & 32'h0000_FF01;
  endfunction

  task automatic wait_ticks(input int ticks);
    repeat (ticks) @(posedge dut.core_clk);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // wait until air time reaches value, with signed arithmetic
  task automatic wait_air(input logic [31:0] value);
    while (s32(air_at(now_ps()) - value) < 0) @(posedge dut.core_clk);
  endtask

  task automatic wait_state(input logic [7:0] links, input logic [1:0] state, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    forever begin
      bit done = 1'b1;
      for (int link = 0; link < 8; link++) if (links[link] && link_state[link] != state) done = 1'b0;
      if (done) return;
      if ($realtime > limit) begin
        error($sformatf("links %02x did not reach state %0d within %0.0f us", links, state, timeout_us));
        return;
      end
      wait_us(1.0);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read("STATUS", status);
  endtask

  // set-up common to every case
  task automatic power_up();
    reset_n = 1'b0;
    wait_us(1.0);
    reset_n = 1'b1;
    wait (run_started);
    wait_us(0.5);
  endtask

  task automatic write_parameters();
    logic [31:0] value;
    reg_read("ID", value);
    if (value != 32'h4648_0001) error($sformatf("ID reads %08x", value));
    foreach (reg_order[k]) reg_write(reg_order[k], reg_value[reg_order[k]]);
  endtask

  task automatic start_egress();
    logic [31:0] status;
    realtime     limit;
    reg_write("CONTROL", control_value | 32'h2);
    limit = $realtime + 200_000.0;
    do begin
      wait_us(2.0);
      read_status(status);
    end while ((status[1] || !status[0] || !status[4]) && $realtime < limit);
    if (!status[0] || !status[4] || status[2])
      error($sformatf("start-up did not complete, STATUS %08x", status));
  endtask

  bit respond_config[8];
  bit respond_taken = 1'b0;

  task automatic enable_links(input logic [7:0] links, input bit release_on);
    if (!respond_taken)
      for (int link = 0; link < 8; link++) respond_config[link] = peer[link].respond;
    respond_taken = 1'b1;
    reg_write("CONTROL", (control_value & 32'h0000_00FF) | {16'd0, links, 8'd0} | 32'(release_on));
  endtask

  // The store builds its free list for about 3,072 core cycles after a core
  // reset, and the design holds a link enable back until it has. The model
  // accepts a register event only within 2,000 ticks of its CONTROL write,
  // so the cases enable their links after the build, except smoke, which
  // enables them at once.
  task automatic wait_store_built();
    while (now_ps() < core_reset_end_ps + 3_200 * TICK_PS) wait_us(1.0);
  endtask

  task automatic bring_up(input logic [7:0] links = 8'hFF, input bit at_once = 1'b0);
    power_up();
    write_parameters();
    start_egress();
    if (!at_once) wait_store_built();
    enable_links(links, 1'b1);
  endtask

  task automatic start_peers(input logic [7:0] links = 8'hFF);
    for (int link = 0; link < 8; link++) if (links[link]) peer[link].send = 1'b1;
  endtask

  task automatic stop_peers();
    for (int link = 0; link < 8; link++) peer[link].send = 1'b0;
  endtask

  function automatic bit peers_idle();
    foreach (peer_busy[link]) if (peer_busy[link]) return 1'b0;
    return 1'b1;
  endfunction

  // default peers: delays from 30 to 170 ticks, light load
  task automatic default_peers();
    int ppm[8] = '{-100, 73, 0, 100, -37, 12, -88, 55};
    for (int link = 0; link < 8; link++) begin
      peer[link].rx_delay_ps   = longint'(30 + 20 * link) * TICK_PS + 3_300 * link;
      peer[link].tx_delay_ps   = peer[link].rx_delay_ps;
      peer[link].ppm           = ppm[link];
      peer[link].respond       = 1'b1;
      peer[link].send          = 1'b0;
      peer[link].frag_count    = 3;
      peer[link].frag_length   = 1024;
      peer[link].control_count = 0;
      peer[link].control_length = 0;
      peer[link].control_first = 1'b0;
      peer[link].view_offset   = 0;
      peer[link].turnaround_ps = 400_000;
      peer[link].carrier       = 1'b1;
      peer[link].clock_running = 1'b1;
      peer[link].hold          = 1'b0;
      peer[link].lead_ticks    = 200;
      peer[link].symbol_stride = 1;
    end
  endtask

  // short symbol period for the CI cases: two 1,024-byte fragments fill a
  // period on a link and a lane, and the deadline covers the largest delay
  task automatic fast_profile();
    reg_value["SYMBOL_PERIOD"]   = 1024;
    reg_value["DEADLINE_OFFSET"] = 500;
    reg_value["WINDOW_EARLY"]    = 1100;
    reg_value["WINDOW_LATE"]     = 100;
    reg_value["HOLD_LIMIT"]      = 3000;
    reg_value["LANE_BUDGET"]     = 3000;
    reg_value["EXCHANGE_PERIOD"] = 1000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count = 2;
      peer[link].lead_ticks = 100;
    end
  endtask

  // reference symbol period and lane budget with a deadline for the short
  // delays of the CI cases
  task automatic reference_profile();
    reg_value["DEADLINE_OFFSET"] = 800;
    reg_value["EXCHANGE_PERIOD"] = 1000;
    reg_value["ESTIMATOR"]       = 'h4220;
    for (int link = 0; link < 8; link++) peer[link].frag_count = 3;
  endtask

  // Twice the short period, so that a lane carries two data fragments and
  // one control fragment of 1,024 bytes a symbol within a budget that keeps
  // both classes' reserves. The early window covers the longer period. A
  // response can wait behind a 1,440-byte frame for 604 ticks, so the
  // exchange period is doubled to keep it ahead of the next request.
  task automatic control_profile();
    fast_profile();
    reg_value["SYMBOL_PERIOD"]   = 2048;
    reg_value["WINDOW_EARLY"]    = 2200;
    reg_value["LANE_BUDGET"]     = 6000;
    reg_value["EXCHANGE_PERIOD"] = 2000;
    for (int link = 0; link < 8; link++) begin
      peer[link].frag_count    = 2;
      peer[link].control_count = 1;
    end
  endtask

  // symbol time of a peer's symbol ordinal, once the peer has scheduled it
  function automatic logic [31:0] symbol_of(input int link, input int ordinal);
    if (!peer_symbol[link].exists(ordinal)) begin
      error($sformatf("link %0d never scheduled symbol ordinal %0d", link, ordinal));
      return '0;
    end
    return peer_symbol[link][ordinal];
  endfunction

  function automatic int peer_symbols(input int link);
    return peer_symbol[link].size();
  endfunction

  // the lines of one symbol on one lane, by class
  function automatic void expect_lane(input int link, input int ordinal, input int control_fragments,
                                      input int data_fragments, input int control_marks,
                                      input int data_marks, input int empty_marks);
    logic [31:0]   symbol = symbol_of(link, ordinal);
    lane_classes_t seen = classes_of(link, symbol);
    if (seen.control_fragments != control_fragments || seen.data_fragments != data_fragments
        || seen.control_marks != control_marks || seen.data_marks != data_marks
        || seen.empty_marks != empty_marks)
      error($sformatf("lane %0d symbol %08x: %0d control and %0d data fragments, %0d control, %0d data and %0d count-0 marks; expected %0d, %0d, %0d, %0d and %0d",
                      link, symbol, seen.control_fragments, seen.data_fragments, seen.control_marks,
                      seen.data_marks, seen.empty_marks, control_fragments, data_fragments, control_marks,
                      data_marks, empty_marks));
  endfunction

  task automatic wait_periods(input int count);
    wait_us(real'(count * period()) * 0.02);
  endtask

  // parameter values restored after a core reset, equal to those the run
  // started with
  task automatic rewrite_parameters();
    list_parameters = 1'b1;
    foreach (reg_order[k]) reg_write(reg_order[k], reg_value[reg_order[k]]);
    list_parameters = 1'b0;
  endtask

  task automatic wait_offset_valid_and_store();
    wait_offset_valid();
    wait_store_built();
  endtask

  task automatic wait_offset_valid();
    logic [31:0] status;
    realtime     limit = $realtime + 100_000.0;
    do begin
      wait_us(1.0);
      read_status(status);
    end while (!status[4] && $realtime < limit);
    if (!status[4] || !status[0]) error($sformatf("egress not running after a reset, STATUS %08x", status));
  endtask

  task automatic soft_reset_pulse(input logic [12:0] domains, input real us);
    reg_write("SOFT_RESET", {19'd0, domains});
    wait_us(us);
    reg_write("SOFT_RESET", 32'd0);
  endtask

  // hyperram ring and controller over usb
  typedef struct {
    logic [31:0] write;
    logic [31:0] read;
    logic [31:0] fill;
    logic [31:0] status;
  } ring_view_t;

  // The three registers are read one after another, so the fill is held to
  // W - R only when W and R read the same again after it; the pointers only
  // move forward, so they stood still in between.
  task automatic read_ring(output ring_view_t view);
    logic [31:0] values[$];
    logic [31:0] again[$];
    reg_read_many('{reg_address("TRACE_RING_WRITE"), reg_address("TRACE_RING_READ"), reg_address("TRACE_RING_FILL"),
                    reg_address("HRAM_STATUS")}, values);
    reg_read_many('{reg_address("TRACE_RING_WRITE"), reg_address("TRACE_RING_READ")}, again);
    view.write  = values[0];
    view.read   = values[1];
    view.fill   = values[2];
    view.status = values[3];
    note($sformatf("ring: write %0d, read %0d, fill %0d, HRAM_STATUS %08x (tap %0d, run %0d, %0d calibrations, %0d data misses%s)",
                   view.write, view.read, view.fill, view.status, view.status[9:3], 4 * view.status[15:10],
                   view.status[23:16], view.status[29:24], view.status[30] ? ", RWDS alone" : ""));
    if (view.fill > 32'd524288)
      error($sformatf("TRACE_RING_FILL %0d is above the ring size", view.fill));
    if (again[0] == view.write && again[1] == view.read
        && view.fill != 32'(20'(view.write - view.read)) && view.fill != 32'd524288)
      error($sformatf("TRACE_RING_FILL %0d is not TRACE_RING_WRITE - TRACE_RING_READ", view.fill));
  endtask

  // the controller is calibrated and every record compares at the end
  task automatic check_calibrated();
    ring_view_t view;
    read_ring(view);
    if (!view.status[0] || view.status[1])
      error($sformatf("HyperRAM controller not ready after calibration, HRAM_STATUS %08x", view.status));
    if (view.status[15:10] < 6'd2)
      error($sformatf("calibration chose a run of %0d sampled taps, under 2", view.status[15:10]));
  endtask

  // faults planted with +hram_plant, each of which a check of the HyperRAM
  // controller cases must report
  string hram_plant_override = "";

  function automatic bit hram_planted(input string name);
    string plant = hram_plant_override;
    void'($value$plusargs("hram_plant=%s", plant));
    return plant == name;
  endfunction

  // HRAM_STATUS once the calibration count has reached count
  task automatic wait_calibrations(input int count, input real timeout_us, output logic [31:0] status);
    realtime limit = $realtime + timeout_us * 1000.0;
    do begin
      wait_us(2.0);
      reg_read("HRAM_STATUS", status);
    end while (int'(status[23:16]) < count && $realtime < limit);
    if (int'(status[23:16]) != count)
      error($sformatf("HRAM_STATUS %08x after %0.0f us, expected %0d calibrations", status, timeout_us, count));
  endtask

  // a calibration that passed on the pattern in the normal pairing with a
  // run of samples, no data miss and the tap given
  function automatic void check_calibration_passed(input logic [31:0] status, input int count, input int tap,
                                                   input int samples);
    logic [31:0] want = {8'd0, 8'(count), 6'(samples), 7'(tap), 3'b001};
    if (status != want)
      error($sformatf("HRAM_STATUS %08x, expected %08x (ready, normal pairing, tap %0d, run of %0d taps)", status,
                      want, tap, 4 * samples));
  endfunction

  // the longest run is part of the status of a failed calibration as well
  function automatic void check_calibration_failed(input logic [31:0] status, input int count, input int samples);
    if (status[1:0] != 2'b10 || int'(status[23:16]) != count || int'(status[15:10]) != samples
        || status[31:24] != 8'd0)
      error($sformatf("HRAM_STATUS %08x, expected calibration %0d failed and not ready with a run of %0d samples",
                      status, count, samples));
  endfunction

  // every calibration the model saw wrote its pattern into the ring record
  // at W, and one that passed read it 33 times (32 taps and the check read)
  function automatic void check_calibration_reads(input int passed);
    if (u_hram.calibration_sequences < passed)
      error($sformatf("the model saw %0d calibrations, expected at least %0d", u_hram.calibration_sequences, passed));
    for (int k = 0; k < passed && k < u_hram.calibration_sequences; k++)
      if (u_hram.calibration_length[k] != 33)
        error($sformatf("calibration %0d read the pattern %0d times, expected 33", k + 1,
                        u_hram.calibration_length[k]));
  endfunction

  // a ring read retried: the model's planted fault is taken, the read is
  // counted in ERROR_COUNT[15] and read again at the same word after the
  // calibration that the retry starts
  task automatic wait_ring_fault(input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (u_hram.ring_faults != 0 && $realtime < limit) wait_us(1.0);
    if (u_hram.ring_faults != 0) error($sformatf("no ring read within %0.0f us took the planted fault", timeout_us));
  endtask

  task automatic check_retried(input int count, input real timeout_us = 30.0);
    logic [31:0] values[$];
    int          faulted = -1;
    int          retry = -1;
    int          seen = 0;
    realtime     limit = $realtime + timeout_us * 1000.0;
    foreach (u_hram.ring_log[k])
      if (u_hram.ring_log[k].faulted) begin
        seen++;
        if (seen == count) faulted = k;
      end

    // write bursts due after the calibration go first
    while (faulted >= 0 && retry < 0) begin
      for (int k = faulted + 1; k < u_hram.ring_log.size() && retry < 0; k++)
        if (u_hram.ring_log[k].read) retry = k;
      if (retry >= 0 || $realtime > limit) break;
      wait_us(1.0);
    end
    if (hram_planted("retry_word") && retry >= 0) u_hram.ring_log[retry].word += 8;
    if (hram_planted("retry_uncalibrated")) u_hram.calibration_start_ps.delete();
    if (retry < 0) begin
      error($sformatf("ring read fault %0d is not followed by another ring read", count));
    end else begin
      automatic hram_access_t bad = u_hram.ring_log[faulted];
      automatic hram_access_t next = u_hram.ring_log[retry];
      automatic bit calibrated = 1'b0;
      foreach (u_hram.calibration_start_ps[k])
        if (u_hram.calibration_start_ps[k] > bad.time_ps && u_hram.calibration_start_ps[k] < next.time_ps)
          calibrated = 1'b1;
      if (next.word != bad.word || next.faulted)
        error($sformatf("the ring read after the failed read of word %08x is of word %08x", bad.word, next.word));
      if (!calibrated) error($sformatf("the failed read of word %08x was read again without a calibration", bad.word));
    end
    reg_read_many('{regmap_element("ERROR_COUNT", 15)}, values);
    if (values[0] != 32'(count)) error($sformatf("ERROR_COUNT[15] reads %0d after %0d read faults", values[0], count));
  endtask

  // HyperRAM self-tests: the rising CK edge of one CA clock in the next
  // transaction, and a 0.1 ns inversion of DQ[0] at the controller's output
  task automatic wait_ca_edge(input int clock, output realtime rise);
    realtime limit = $realtime + 50_000.0;
    rise = 0.0;
    while ($realtime < limit) begin
      @(posedge hram_ck_p);
      #0.05;
      if (!hram_cs_n && u_hram.active && u_hram.clock == clock && !`FH_HRAM_DQ_T) begin
        rise = $realtime - 0.05;
        return;
      end
    end
    error($sformatf("no CA clock %0d within 50 us", clock));
  endtask

  task automatic glitch_dq(input realtime at);
    logic [7:0] value;
    if (at > $realtime) #(at - $realtime);
    value = dut.hram_dq_pad_out;
    force dut.hram_dq_pad_out = value ^ 8'h01;
    #0.1;

    // a release alone leaves the forced value on the net until the driver
    // changes, so the value is forced back first
    force dut.hram_dq_pad_out = value;
    #0.1;
    release dut.hram_dq_pad_out;
  endtask

  task automatic expect_violations(input int count);
    wait_us(1.0);
    if (u_hram.violations != count)
      error($sformatf("%0d HyperRAM rule violations, %0d planted", u_hram.violations, count));
    conclude();
  endtask

  task automatic hram_traffic(input int periods);
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(periods);
    check_calibrated();
    if (u_hram.violations != 0) error("the HyperRAM model saw bus rule violations");
    finish_run();
  endtask

  // end of a run
  longint end_ps;
  longint drain_start_ps = 0;

  task automatic drain_and_stop();
    int          received;
    realtime     limit;

    stop_peers();
    limit = $realtime + 2_000_000.0;
    while (!peers_idle() && $realtime < limit) wait_us(1.0);
    if (!peers_idle()) error("peers did not drain");

    // every stored fragment leaves at its release, one period is added
    if (any_stored && control_value[0]) begin
      note($sformatf("waiting for the release of deadline %08x", last_deadline));
      while (now_ps() < last_release_ps + longint'(period() + 100) * TICK_PS) wait_us(1.0);
    end else begin
      wait_us(20.0);
    end

    // a record can wait 1,024 hram_clk cycles for its write burst and as long
    // again for its read burst
    trace_drain = 1'b0;
    drain_start_ps = now_ps();
    wait_us(25.0);
    do trace_read(256, received);
    while (received != 0);
  endtask

  // The end registers are read with the peers silent, so that the frame
  // counters and the stimulus agree. Requests that go unanswered meanwhile
  // count as misses in the model as in the design.
  task automatic quiesce_peers();
    bit      answering;
    realtime limit;
    longint  trip_ps = 0;
    // a response already queued can still be one round trip away
    for (int link = 0; link < 8; link++) begin
      peer[link].respond = 1'b0;
      if (peer[link].rx_delay_ps + peer[link].tx_delay_ps > trip_ps)
        trip_ps = peer[link].rx_delay_ps + peer[link].tx_delay_ps;
    end
    limit = $realtime + 100_000.0 + real'(trip_ps) / 1000.0;
    do begin
      wait_us(1.0);
      answering = 1'b0;
      foreach (peer_responses[link]) if (peer_responses[link] != 0) answering = 1'b1;
    end while (answering && $realtime < limit);
    if (answering) error("peer responses still waiting for their lines");
    wait_us(1.0);
  endtask

  logic [31:0] ring_full_lost = '0;
  logic [31:0] read_retries = '0;
  logic [31:0] link_count[8][16];
  logic [31:0] class_count[8][8];
  logic [31:0] global_count[16];

  // address of counter word w of the register block's scan
  function automatic int counter_address(input int word);
    if (word < 128) return regmap_element("LINK_COUNT", word / 16, word % 16);
    if (word < 144) return regmap_element("COUNT", word - 128);
    if (word < 160) return regmap_element("ERROR_COUNT", word - 144);
    return regmap_element("CLASS_COUNT", (word - 160) / 8, (word - 160) % 8);
  endfunction

  string recovery_end_names[11] = '{"RECOVERY_STATUS", "RECOVERY_COUNT", "RECOVERY_RECLAIMED", "RECOVERY_CUTOFF[0]",
                                   "RECOVERY_CUTOFF[1]", "RECOVERY_CUTOFF[2]", "RECOVERY_CUTOFF[3]",
                                   "RECOVERY_CUTOFF[4]", "RECOVERY_CUTOFF[5]", "RECOVERY_CUTOFF[6]",
                                   "RECOVERY_CUTOFF[7]"};

  task automatic read_end_registers();
    logic [31:0] value;
    logic [31:0] values[$];
    logic [31:0] counters[224];
    int          addresses[$];
    int          index;
    string       text;
    int          fd;
    longint      read_ps;
    longint      started_ps = now_ps();

    // the states first, right after the last response, and the recording
    // ends with them, so that a link lost to the missing responses later is
    // not part of the run
    read_ps = now_ps();
    reg_read("STATUS", value);
    text = $sformatf("\"STATUS\": %0d", value);
    for (int link = 0; link < 8; link++) begin
      reg_read_address(regmap_element("LINK_STATE", link), value);
      text = {text, $sformatf(", \"LINK_STATE[%0d]\": %0d", link, value)};
      reg_read_address(regmap_element("LINK_ESTIMATE", link), value);
      text = {text, $sformatf(", \"LINK_ESTIMATE[%0d]\": %0d", link, value)};
    end
    recording        = 1'b0;
    recording_end_ps = now_ps();

    // The register block answers a counter read only when its scan passes
    // that counter, so reads sent back to back in address order would each
    // wait for a whole turn of the scan. They are sent in a stride that
    // keeps ahead of the scan, over the scan's 224 counter words. The
    // counters the model compares no longer move once the peers are silent.
    for (int step = 0; step < 224; step++) addresses.push_back(counter_address((step * counter_stride) % 224));
    reg_read_many(addresses, values);
    foreach (addresses[k]) counters[(k * counter_stride) % 224] = values[k];
    for (int link = 0; link < 8; link++)
      for (int k = 0; k < 16; k++) begin
        link_count[link][k] = counters[16 * link + k];
        text = {text, $sformatf(", \"LINK_COUNT[%0d][%0d]\": %0d", link, k, counters[16 * link + k])};
      end
    for (int k = 0; k < 16; k++) begin
      global_count[k] = counters[128 + k];
      text = {text, $sformatf(", \"COUNT[%0d]\": %0d", k, counters[128 + k])};
    end
    for (int link = 0; link < 8; link++)
      for (int k = 0; k < 8; k++) begin
        class_count[link][k] = counters[160 + 8 * link + k];
        text = {text, $sformatf(", \"CLASS_COUNT[%0d][%0d]\": %0d", link, k, class_count[link][k])};
      end
    // store recovery status and cut-off counts
    addresses.delete();
    foreach (recovery_end_names[k])
      addresses.push_back(k < 3 ? regmap_address(recovery_end_names[k]) : regmap_element("RECOVERY_CUTOFF", k - 3));
    reg_read_many(addresses, values);
    foreach (recovery_end_names[k]) text = {text, $sformatf(", \"%s\": %0d", recovery_end_names[k], values[k])};
    if (counters[128 + 3] != 0) error($sformatf("%0d released refusals counted", counters[128 + 3]));
    // every record refused at admission is counted, as lost to a full FIFO
    // or to a full ring
    reg_read_many('{regmap_element("ERROR_COUNT", 14), regmap_element("ERROR_COUNT", 15)}, values);
    ring_full_lost = values[0];
    read_retries   = values[1];
    if (counters[128 + 8] + ring_full_lost != refused_since_core_reset)
      error($sformatf("%0d records refused since the last core reset, %0d counted lost to a full FIFO and %0d to a full ring",
                      refused_since_core_reset, counters[128 + 8], ring_full_lost));
    note($sformatf("trace records lost: %0d to a full FIFO, %0d to a full ring; %0d read bursts retried",
                   counters[128 + 8], ring_full_lost, read_retries));
    check_discarded();
    note($sformatf("end registers read in %0d ns", (now_ps() - started_ps) / 1000));
    fd = $fopen({run_dir, "/registers_end.json"}, "w");
    $fwrite(fd, "{\"time_ps\": %0d, \"registers\": {%s}}\n", read_ps, text);
    $fclose(fd);
  endtask

  // TRACE_RING_DISCARDED holds every record of a ring emptied by a hram
  // reset that the host never received, and at most the late ones besides
  int ring_discarded_read = 0;

  task automatic check_discarded();
    logic [31:0] value;
    int          unread;
    int          late;
    reg_read("TRACE_RING_DISCARDED", value);
    ring_discarded_read = value;
    discarded_expected(unread, late);
    note($sformatf("TRACE_RING_DISCARDED %0d: %0d records of emptied rings never received, %0d received from 200 ns before their reset on",
                   value, unread, late));
    if (int'(value) < unread || int'(value) > unread + late)
      error($sformatf("TRACE_RING_DISCARDED reads %0d, expected %0d to %0d", value, unread, unread + late));
  endtask

  task automatic write_config();
    int    fd;
    string text;
    line_t ordered[$];
    fd = $fopen({run_dir, "/config.json"}, "w");
    $fwrite(fd, "{\"case\": \"%s\", \"tick_ps\": %0d, \"timebase\": [", case_name, TICK_PS);
    foreach (timebase_ps[k])
      $fwrite(fd, "%s{\"time_ps\": %0d, \"air_time\": %0d}", comma(k == 0), timebase_ps[k],
              timebase_air[k]);
    $fwrite(fd, "], \"registers\": {");
    foreach (reg_order[k])
      $fwrite(fd, "%s\"%s\": %0d", comma(k == 0), reg_order[k], config_value(reg_order[k]));
    $fwrite(fd, "}, \"links\": [");
    for (int link = 0; link < 8; link++)
      $fwrite(fd, "%s{\"link\": %0d, \"delay_ps\": %0d, \"ppm\": %0d, \"respond\": %s}",
              comma(link == 0), link, peer[link].rx_delay_ps, peer[link].ppm,
              json_bool(respond_taken ? respond_config[link] : peer[link].respond));
    $fwrite(fd, "], \"expect_no_drop\": %s, %s\"events\": [", json_bool(expect_no_drop), recovery_config());
    // events in time order, stable for equal times
    foreach (events[k]) begin
      int position = ordered.size();
      while (position > 0 && ordered[position-1].time_ps > events[k].time_ps) position--;
      ordered.insert(position, events[k]);
    end
    foreach (ordered[k]) $fwrite(fd, "%s%s", comma(k == 0), ordered[k].text);
    $fwrite(fd, "], \"end_ps\": %0d}\n", end_ps);
    $fclose(fd);
  endtask

  task automatic write_run();
    int fd;
    write_config();
    write_merged("stimulus.jsonl", stimulus_lines);
    write_merged("requests.jsonl", request_lines);
    write_merged("egress.jsonl", egress_lines);
    fd = $fopen({run_dir, "/trace.jsonl"}, "w");
    foreach (trace_lines[k]) $fwrite(fd, "%s\n", trace_lines[k].text);
    $fclose(fd);
  endtask

  // A case that counts marks clears release_enable once the last symbol has
  // gone out, between two symbols, so that no count-0 mark leaves while the
  // counters are read.
  bit release_off_at_end = 1'b0;

  task automatic release_off_between_symbols();
    logic [31:0] symbol = next_symbol(air_at(now_ps()) - 32'(reg_value["DEADLINE_OFFSET"]) - 32'd740);
    wait_air(symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd740);
    reg_write("CONTROL", control_value & ~32'h1);
    wait_periods(1);
  endtask

  task automatic end_run();
    drain_and_stop();
    if (release_off_at_end) release_off_between_symbols();
    quiesce_peers();
    read_end_registers();
    end_ps = recording_end_ps;

    foreach (tap_pending[k])
      if (tap_pending[k].time_ps > last_flush_ps && tap_pending[k].time_ps < drain_start_ps
          && tap_pending[k].admitted)
        error($sformatf("trace record %032h was never read by the host", tap_pending[k].record));
    if (!outputs_checked) error("output pins were never checked");
    if (clock_gates.size() != 0)
      foreach (clock_gates[k]) error($sformatf("clock gate %s has no hold check", clock_gates[k]));
    if (insert_checked == 0) error("no insertion was observed");

    u_left.report();
    u_right.report();
    write_run();
    for (int link = 0; link < 8; link++)
      note($sformatf("link %0d: %0d frames sent, %0d requests, state %0d, estimate %0d",
                     link, peer_frames[link], peer_requests[link], link_state[link], link_estimate[link]));
    note($sformatf("trace: %0d records at the tap, %0d read by the host, %0d flushed, %0d refused",
                   tap_records, tap_matched, tap_skipped, tap_refused));
    note($sformatf("hyperram: %0d records written, %0d read back, %0d matched to the host's, %0d writes, %0d reads, %0d with doubled latency, %0d calibration reads",
                   u_hram.records_written, u_hram.records_read, ring_matched, u_hram.memory_writes,
                   u_hram.memory_reads, u_hram.doubled, u_hram.calibration_reads));
    note($sformatf("hyperram: %0d read bursts checked word by word", bursts_checked));
    if (ring_matched != tap_matched) error("not every record the host read was matched to a ring read");
    note($sformatf("insertions: %0d checked, worst %0d ticks against %0d", insert_checked,
                   insert_worst, insert_bound));
    note($sformatf("egress: %0d symbols on all lanes, worst lane spread %0d ps, side skew %0d ps",
                   symbols_aligned, worst_lane_spread_ps, worst_side_skew_ps));
    note($sformatf("usb: %0d commands, %0d trace reads", host_commands, usb_trace_reads));
    if (symbols_aligned == 0) error("no symbol was seen on all eight lanes");
  endtask

  // sorter refusals: table conflict, released, lane budget, no descriptor,
  // list table error
  int refusal_reasons[5] = '{7, 8, 9, 10, 15};

  // Class counters against the fragment records at the tap and the marks
  // decoded on the lanes. Marks and symbols are counted as they leave, and
  // release is off while the counters are read, so every count is exact.
  function automatic void check_class_counters();
    int expected[8];
    int marks;
    for (int link = 0; link < 8; link++) begin
      expected[0] = class_flag[link][1][3];
      expected[1] = class_flag[link][1][0];
      expected[2] = class_flag[link][1][1];
      expected[3] = class_flag[link][1][2];
      expected[4] = 0;
      expected[6] = 0;
      foreach (refusal_reasons[r]) begin
        expected[4] += class_reason[link][1][refusal_reasons[r]];
        expected[6] += class_reason[link][0][refusal_reasons[r]];
      end
      expected[5] = 0;
      expected[7] = 0;
      foreach (lane_classes[key])
        if (int'(key >> 32) == link) begin
          expected[5] += lane_classes[key].control_marks;
          expected[7] += lane_classes[key].data_marks + lane_classes[key].empty_marks;
        end
      for (int k = 0; k < 8; k++)
        if (int'(class_count[link][k]) != expected[k])
          error($sformatf("CLASS_COUNT[%0d][%0d] reads %0d, expected %0d", link, k, class_count[link][k],
                          expected[k]));
      marks = expected[5] + expected[7];
      if (int'(link_count[link][14]) != marks)
        error($sformatf("LINK_COUNT[%0d][14] reads %0d, %0d marks left on the lane", link,
                        link_count[link][14], marks));
    end

    // symbols with a line on any lane
    if (int'(global_count[14]) != symbol_lanes.size())
      error($sformatf("COUNT[14] reads %0d symbols released, %0d symbols left on the lanes", global_count[14],
                      symbol_lanes.size()));
  endfunction

  // Lines decoded on each lane so far, the symbol each lane is still sending
  // included, and the symbols with a line on any lane. Two tallies give what
  // the lanes carried between them.
  typedef struct {
    int lines[8];
    int control_marks[8];
    int data_marks[8];
    int symbols;
  } lane_tally_t;

  function automatic void tally_add(ref lane_tally_t tally, input int link, input lane_classes_t classes);
    tally.lines[link] += classes.control_fragments + classes.data_fragments + classes.control_marks
                         + classes.data_marks + classes.empty_marks;
    tally.control_marks[link] += classes.control_marks;
    tally.data_marks[link] += classes.data_marks + classes.empty_marks;
  endfunction

  function automatic lane_tally_t empty_tally();
    lane_tally_t tally;
    for (int link = 0; link < 8; link++) begin
      tally.lines[link] = 0;
      tally.control_marks[link] = 0;
      tally.data_marks[link] = 0;
    end
    tally.symbols = 0;
    return tally;
  endfunction

  function automatic lane_tally_t lane_tally();
    lane_tally_t tally = empty_tally();
    bit          seen[logic [31:0]];
    logic [31:0] symbol;
    foreach (lane_classes[key]) tally_add(tally, int'(key >> 32), lane_classes[key]);
    foreach (symbol_lanes[start]) seen[start] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      tally_add(tally, lane, u_left.open_classes(lane));
      tally_add(tally, lane + 4, u_right.open_classes(lane));
      if (u_left.open_symbol(lane, symbol)) seen[symbol] = 1'b1;
      if (u_right.open_symbol(lane, symbol)) seen[symbol] = 1'b1;
    end
    tally.symbols = seen.size();
    return tally;
  endfunction

  // Every link acquired with release off, and one symbol of two fragments
  // from link 0, which the sequencer takes unsent, so that the model has a
  // fragment to judge. Release is then enabled with the write that
  // measures the latency of aimed writes, and every lane sends one count-0
  // mark a symbol from the first symbol taken after it.
  task automatic count_zero_marks_up();
    logic [31:0] symbol;
    logic [31:0] seen;

    power_up();
    write_parameters();
    start_egress();
    wait_store_built();
    enable_links(8'hFF, 1'b0);
    wait_state(8'hFF, 2'd3, 200.0);

    start_peers(8'h01);
    while (peer_symbols(0) == 0) wait_us(1.0);
    stop_peers();
    symbol = symbol_of(0, 0);
    wait_air(symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640);

    reg_write_aimed("CONTROL", 32'h0000_FF01, 1'b1, '0, seen);
  endtask

  // Wait until each of the lanes given has sent the number of data marks
  // given, and return the release tick of the symbol that brought the last
  // of them, from its symbol time on the first of those lanes.
  task automatic wait_lane_marks(input logic [7:0] links, input int marks, input real timeout_us,
                                 output logic [31:0] release_tick);
    lane_tally_t tally;
    logic [31:0] symbol;
    int          first = -1;
    bit          behind;
    realtime     limit = $realtime + timeout_us * 1000.0;
    release_tick = '0;
    do begin
      wait_us(1.0);
      tally = lane_tally();
      behind = 1'b0;
      for (int link = 0; link < 8; link++) if (links[link] && tally.data_marks[link] < marks) behind = 1'b1;
    end while (behind && $realtime < limit);
    for (int link = 0; link < 8; link++)
      if (links[link]) begin
        if (first < 0) first = link;
        if (tally.data_marks[link] != marks || tally.control_marks[link] != 0)
          error($sformatf("lane %0d sent %0d data and %0d control marks, the case needs exactly %0d data marks",
                          link, tally.data_marks[link], tally.control_marks[link], marks));
      end
    if (first < 0 || !(first < 4 ? u_left.open_symbol(first, symbol) : u_right.open_symbol(first - 4, symbol))) begin
      error("no lane is sending a symbol to take the release tick from");
      return;
    end
    release_tick = symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd640;
  endtask

  // The counters the egress sides feed, by the word of the register
  // block's scan: LINK_COUNT[L][14], COUNT[9], [10], [14] and [15],
  // ERROR_COUNT[2] and [3], CLASS_COUNT[L][5] and [7].
  function automatic bit side_counter(input int word);
    if (word < 128) return word % 16 == 14;
    if (word < 144) return (word - 128) inside {9, 10, 14, 15};
    if (word < 160) return (word - 144) inside {2, 3};
    return ((word - 160) % 8) inside {5, 7};
  endfunction

  function automatic string counter_name(input int word);
    if (word < 128) return $sformatf("LINK_COUNT[%0d][%0d]", word / 16, word % 16);
    if (word < 144) return $sformatf("COUNT[%0d]", word - 128);
    if (word < 160) return $sformatf("ERROR_COUNT[%0d]", word - 144);
    return $sformatf("CLASS_COUNT[%0d][%0d]", (word - 160) / 8, (word - 160) % 8);
  endfunction

  // The register block answers a counter read once its scan has passed the
  // counter. A read whose counter lies 8 words after the one read before it
  // waits a whole turn of the scan (224 cycles), and one 16 words after it
  // does not, so the words are read in an order that steps at least 16
  // words at a time, starting ahead of the scan. Words not read return as 0.
  function automatic int scan_ahead(input int word, input int position);
    return (word - position + 2 * 224) % 224;
  endfunction

  task automatic read_counter_words(input int words[$], output logic [31:0] counters[224]);
    int          left[$] = words;
    int          order[$];
    int          addresses[$];
    int          position = 0;
    int          best;
    logic [31:0] values[$];
`ifndef FH_GATE
    position = int'(`FH_REGS.scan) + 16;
`endif
    while (left.size() != 0) begin
      best = 0;
      foreach (left[k]) if (scan_ahead(left[k], position) < scan_ahead(left[best], position)) best = k;
      order.push_back(left[best]);
      position = left[best] + 16;
      left.delete(best);
    end
    foreach (counters[word]) counters[word] = '0;
    foreach (order[k]) addresses.push_back(counter_address(order[k]));
    reg_read_many(addresses, values);
    foreach (order[k]) counters[order[k]] = values[k];
  endtask

  // Side counters against the values read at an earlier point and what the
  // lanes carried since then. A mark counts by its class, and COUNT[14]
  // counts the symbols with a line on any lane. No lane in the cases that
  // use this starts a symbol late or reads a damaged entry, so the late
  // start and lane event counters must stay where they were.
  function automatic void compare_side_counters(input string when, input string since, input int words[$],
                                                input logic [31:0] counters[224], input logic [31:0] base[224],
                                                input lane_tally_t from, input lane_tally_t to);
    int    link;
    int    carried;
    string what;
    foreach (words[k]) begin
      int word = words[k];
      if (word < 128) begin
        link = word / 16;
        carried = to.control_marks[link] - from.control_marks[link] + to.data_marks[link] - from.data_marks[link];
        what = $sformatf("marks lane %0d sent", link);
      end else if (word == 128 + 14) begin
        carried = to.symbols - from.symbols;
        what = "symbols with a line on any lane";
      end else if (word < 160) begin
        carried = 0;
        what = "late starts or lane events expected";
      end else begin
        link = (word - 160) / 8;
        carried = (word - 160) % 8 == 5 ? to.control_marks[link] - from.control_marks[link]
                                        : to.data_marks[link] - from.data_marks[link];
        what = $sformatf("%s marks lane %0d sent", (word - 160) % 8 == 5 ? "control" : "data and count-0", link);
      end
      if (counters[word] != base[word] + 32'(carried))
        error($sformatf("%s: %s reads %0d, expected %0d, the %0d %s since %s%s", when, counter_name(word),
                        counters[word], base[word] + 32'(carried), carried, what, since,
                        base[word] != 0 ? $sformatf(" on top of %0d read then", base[word]) : ""));
    end
  endfunction

  task automatic conclude();
    if (errors == 0) $display("fh_tb: PASS %s", case_name);
    else $display("fh_tb: FAIL %s, %0d errors", case_name, errors);
    $finish;
  endtask

  task automatic finish_run();
    end_run();
    conclude();
  endtask

  int counter_stride = 17;

  // run; each case is its own process, because the simulator copies every
  // task a process calls into that process
  real timeout_us = 20000.0;
  bit  case_start = 1'b0;
  bit  case_known = 1'b0;

  initial begin : main
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("fh_tb: FAIL, no +case given");
      $finish;
    end
    void'($value$plusargs("run_dir=%s", run_dir));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("insert_bound=%d", insert_bound));
    void'($value$plusargs("flip_usb_record=%d", flip_usb_record));
    void'($value$plusargs("counter_stride=%d", counter_stride));
    set_reference_registers();
    default_peers();
    case_known = 1'b0;
    case_start = 1'b1;
    #0.001;
    if (!case_known) begin
      $display("fh_tb: FAIL, unknown case %s", case_name);
      $finish;
    end
  end

  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    error($sformatf("time-out after %0.0f us", timeout_us));
    $display("fh_tb: FAIL %s, time-out", case_name);
    $finish;
  end
