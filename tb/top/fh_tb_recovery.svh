  // store recoveries as the store runs them, one entry per recovery started;
  // times are air_time values of the cycles named in the specification
  typedef struct {
    logic [31:0] request_air;
    logic [31:0] start_air;
    logic [31:0] decision_air;
    logic [31:0] end_air;
    longint      start_ps;
    longint      end_ps;
    int          cause;
    bit          rebuilt;
    bit          failed;
    bit          ended;
    logic [1:0]  state_at_start[8];
    longint      acquired_at_start[8];
    int          changes_at_start[8];
    int signed   estimate_at_start[8];
  } recovery_t;

  recovery_t recoveries[$];
  int        recovery_requests_seen = 0;

`ifndef FH_GATE
  logic [1:0] recovery_state_before = 2'd0;

  always @(posedge dut.core_clk) begin
    automatic logic [1:0]  state = `FH_CORE.recovery_state;
    automatic logic [31:0] air = `FH_AIR_TIME;
    if (!dut.core_rst_n) begin
      if (recoveries.size() != 0 && !recoveries[$].ended) begin
        recoveries[$].ended  = 1'b1;
        recoveries[$].end_ps = now_ps();
      end
      recovery_state_before = 2'd0;
    end else begin
      if (`FH_STORE.recovery.start) begin
        automatic recovery_t entry;
        entry.request_air  = air;
        entry.start_air    = air + 32'd1;
        entry.start_ps     = now_ps() + TICK_PS;
        entry.cause        = int'(`FH_CORE.recovery_cause);
        entry.decision_air = '0;
        entry.end_air      = '0;
        entry.end_ps       = -1;
        entry.rebuilt      = 1'b0;
        entry.failed       = 1'b0;
        entry.ended        = 1'b0;
        for (int link = 0; link < 8; link++) begin
          entry.state_at_start[link]    = link_state[link];
          entry.acquired_at_start[link] = link_acquired_ps[link];
          entry.changes_at_start[link]  = state_changes[link];
          entry.estimate_at_start[link] = link_estimate[link];
        end
        recoveries.push_back(entry);
        note($sformatf("store recovery %0d requested at air_time %08x, cause %0d", recoveries.size(), air,
                       entry.cause));
      end
      if (`FH_CORE.recovery_request) recovery_requests_seen++;
      if (recoveries.size() != 0) begin
        if (recovery_state_before == 2'd1 && state == 2'd2) begin
          recoveries[$].decision_air = air - 32'd1;
          recoveries[$].rebuilt      = 1'b1;
        end
        if (recovery_state_before != 2'd0 && state == 2'd0) begin
          recoveries[$].end_air = air;
          recoveries[$].end_ps  = now_ps();
          recoveries[$].ended   = 1'b1;
          recoveries[$].failed  = recovery_state_before == 2'd1;
          note($sformatf("store recovery %0d ends at air_time %08x, %s, outage %0d ticks", recoveries.size(), air,
                         recoveries[$].failed ? string'("drain failed") : string'("rebuilt"),
                         s32(air - recoveries[$].start_air)));
        end
      end
      recovery_state_before = state;
    end
  end

  // The drain-end decision must find nothing between a link's verdict and a
  // list: no link in custody, the operation engine in its accept stage with
  // its collector empty, and no descriptor offered by a link.
  int drain_ends_checked = 0;

  always @(posedge dut.core_clk)
    if (dut.core_rst_n && `FH_STORE.recovery.drain_end) begin
      drain_ends_checked++;
      if (`FH_SORTER.ops.stage != 0 || `FH_SORTER.ops.input_full || `FH_SORTER.ops.collecting)
        error($sformatf("drain ended while the operation engine holds an operation (stage %0d, collector %0d%0d) at air_time %08x",
                        `FH_SORTER.ops.stage, `FH_SORTER.ops.input_full, `FH_SORTER.ops.collecting, `FH_AIR_TIME));
      if (`FH_CORE.link_custody != '0 || `FH_CORE.ins_valid != '0)
        error($sformatf("drain ended with links %02x in custody and %02x offering a descriptor at air_time %08x",
                        `FH_CORE.link_custody, `FH_CORE.ins_valid, `FH_AIR_TIME));
    end

  // store recovery state in the store: 0 idle, 1 drain, 2 rebuild
  function automatic int recovery_state_now();
    return int'(`FH_CORE.recovery_state);
  endfunction

  task automatic wait_recovery_state(input int state, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (recovery_state_now() != state && $realtime < limit) @(posedge dut.core_clk);
    if (recovery_state_now() != state)
      error($sformatf("store recovery state %0d not reached within %0.0f us (state %0d)", state, timeout_us,
                      recovery_state_now()));
  endtask

  // a whole recovery: one more started than before, and back to idle
  task automatic wait_recovery(input int started_before, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (recoveries.size() <= started_before && $realtime < limit) @(posedge dut.core_clk);
    if (recoveries.size() <= started_before) begin
      error($sformatf("no store recovery started within %0.0f us", timeout_us));
      return;
    end
    while (!recoveries[$].ended && $realtime < limit) @(posedge dut.core_clk);
    if (!recoveries[$].ended) error($sformatf("store recovery %0d did not end within %0.0f us", recoveries.size(),
                                              timeout_us));
  endtask

  // pages and descriptors in the store and the sorter
  function automatic int pages_free_now();
    return int'(`FH_CORE.pages_free);
  endfunction

  function automatic int descriptors_free_now();
    return int'(`FH_CORE.sorter_descriptors_free);
  endfunction

  function automatic int pages_held_now(input int link);
    return int'(`FH_CORE.pages_held[link]);
  endfunction
`endif

  // automatic recovery and the host start, written by name
  bit recovery_auto_value = 1'b1;

  task automatic recovery_control(input bit auto_enable, input bit start = 1'b0);
    recovery_auto_value = auto_enable;
    reg_write("RECOVERY_CONTROL", {30'd0, start, auto_enable});
  endtask

  task automatic recovery_auto_off();
    recovery_control(1'b0);
  endtask

  task automatic recovery_host_start();
    recovery_control(recovery_auto_value, 1'b1);
  endtask

  // What the case expects of its recoveries, for the model's config keys
  // (count, failed, cause, merged, reclaimed_pages, reclaimed_descriptors,
  // audit_found, audit_slot); an absent key is not compared.
  int recovery_expected[string];

  task automatic recovery_expect(input string key, input int value);
    if (!(key inside {"count", "failed", "cause", "merged", "reclaimed_pages", "reclaimed_descriptors",
                      "audit_found", "audit_slot"}))
      error($sformatf("recovery_expect: %s is not a key of the model", key));
    else recovery_expected[key] = value;
  endtask

  function automatic string recovery_config();
    string text = "";
    if (recovery_expected.size() == 0) return "";
    foreach (recovery_expected[key])
      text = {text, text == "" ? "" : ", ",
              key == "audit_found" ? $sformatf("\"%s\": %s", key, json_bool(recovery_expected[key] != 0))
                                   : $sformatf("\"%s\": %0d", key, recovery_expected[key])};
    return {"\"recovery\": {", text, "}, "};
  endfunction

  typedef struct {
    int state;
    int cause;
    bit drain_failed;
    int audit_slot;
    bit audit_found;
    int started;
    int merged;
    int reclaimed_pages;
    int reclaimed_descriptors;
  } recovery_status_t;

  task automatic read_recovery_status(output recovery_status_t view);
    logic [31:0] values[$];
    reg_read_many('{regmap_address("RECOVERY_STATUS"), regmap_address("RECOVERY_COUNT"),
                    regmap_address("RECOVERY_RECLAIMED")}, values);
    view.state                 = int'(values[0][1:0]);
    view.cause                 = int'(values[0][7:4]);
    view.drain_failed          = values[0][8];
    view.audit_slot            = int'(values[0][20:16]);
    view.audit_found           = values[0][21];
    view.started               = int'(values[1][15:0]);
    view.merged                = int'(values[1][31:16]);
    view.reclaimed_pages       = int'(values[2][11:0]);
    view.reclaimed_descriptors = int'(values[2][24:16]);
    note($sformatf("recovery status: state %0d, cause %0d, drain failed %0d, audit found %0d slot %0d, %0d started, %0d merged, reclaimed %0d pages and %0d descriptors",
                   view.state, view.cause, view.drain_failed, view.audit_found, view.audit_slot, view.started,
                   view.merged, view.reclaimed_pages, view.reclaimed_descriptors));
  endtask

`ifndef FH_GATE
  // After the last recovery: the store is idle, the recovery rebuilt, every
  // link that was acquired at its drain start still is, with no state
  // change in between and an estimate within two ticks of the one it had, and
  // every link made its two boundary records in the same cycles.
  task automatic check_recovered(input int cause = -1, input bit links_kept = 1'b1);
    recovery_status_t view;
    recovery_t        last;
    logic [31:0]      estimate;
    if (recoveries.size() == 0) begin
      error("check_recovered: no store recovery was seen");
      return;
    end
    last = recoveries[$];
    if (!last.ended) error($sformatf("store recovery %0d has not ended", recoveries.size()));
    if (last.failed) error($sformatf("store recovery %0d ended with a failed drain", recoveries.size()));
    if (cause >= 0 && last.cause != cause)
      error($sformatf("store recovery %0d has cause %0d, expected %0d", recoveries.size(), last.cause, cause));

    read_recovery_status(view);
    if (view.state != 0 || view.drain_failed)
      error($sformatf("RECOVERY_STATUS shows state %0d, drain failed %0d after the recovery", view.state,
                      view.drain_failed));
    if (view.cause != last.cause)
      error($sformatf("RECOVERY_STATUS.cause reads %0d, the store took cause %0d", view.cause, last.cause));
    if (view.started != recoveries.size())
      error($sformatf("RECOVERY_COUNT.recoveries reads %0d, %0d recoveries seen", view.started, recoveries.size()));

    for (int link = 0; link < 8; link++) begin
      if (last.state_at_start[link] != 2'd3) continue;
      if (!links_kept) begin
        if (link_state[link] != 2'd3) error($sformatf("link %0d is in state %0d after store recovery %0d", link,
                                                      link_state[link], recoveries.size()));
        continue;
      end
      if (link_state[link] != 2'd3 || state_changes[link] != last.changes_at_start[link]
          || link_acquired_ps[link] != last.acquired_at_start[link])
        error($sformatf("link %0d left ACQUIRED during store recovery %0d (state %0d, %0d state changes)", link,
                        recoveries.size(), link_state[link], state_changes[link] - last.changes_at_start[link]));
      reg_read_address(regmap_element("LINK_ESTIMATE", link), estimate);
      if (estimate == 0 || int'(estimate) - last.estimate_at_start[link] > 32
          || last.estimate_at_start[link] - int'(estimate) > 32)
        error($sformatf("link %0d estimate %0d after store recovery %0d, %0d at its drain start", link,
                        int'(estimate), recoveries.size(), last.estimate_at_start[link]));
    end
    check_boundaries(recoveries.size() - 1);
  endtask

  // Each link's cause 7 record comes in the drain's first cycle (D, a cycle
  // after the store takes the request) and its end record two cycles after
  // the cut-off falls, both carrying the link's state; the records are read
  // from the trace tap, so a record not yet out of its collector is waited
  // for.
  task automatic check_boundaries(input int index);
    recovery_t last = recoveries[index];
    int        found;
    realtime   limit = $realtime + 20_000.0;
    for (int link = 0; link < 8; link++) begin
      found = 0;
      while ($realtime < limit) begin
        found = 0;
        foreach (boundaries[link][k])
          if (boundaries[link][k].time_ps >= last.start_ps && (last.end_ps < 0 || boundaries[link][k].time_ps
                                                                < last.end_ps + 2_000_000))
            found++;
        if (found >= 2 || !last.ended) break;
        wait_us(1.0);
      end
      foreach (boundaries[link][k]) begin
        automatic boundary_t entry = boundaries[link][k];
        if (entry.time_ps < last.start_ps || (last.ended && entry.time_ps >= last.end_ps + 2_000_000)) continue;
        if (entry.cause == 7 && entry.air != last.start_air + 32'd1)
          error($sformatf("link %0d drain start record at air_time %08x, the drain starts at %08x", link, entry.air,
                          last.start_air));
        if (entry.cause != 7 && last.ended && entry.air != last.end_air + 32'd1)
          error($sformatf("link %0d recovery end record (cause %0d) at air_time %08x, the cut-off falls at %08x", link,
                          entry.cause, entry.air, last.end_air));
        if ((entry.cause == 8 && last.failed) || (entry.cause == 9 && !last.failed))
          error($sformatf("link %0d recovery end record with cause %0d", link, entry.cause));
      end
      if (last.ended && found != 2)
        error($sformatf("link %0d made %0d boundary records for store recovery %0d, expected 2", link, found,
                        index + 1));
    end
  endtask

  // each link's largest page count before the first recovery and after the
  // last one
  int pages_peak_before[8] = '{default: 0};
  int pages_peak_after[8] = '{default: 0};

  always @(posedge dut.core_clk)
    if (dut.core_rst_n)
      for (int link = 0; link < 8; link++) begin
        automatic int held = int'(`FH_CORE.pages_held[link]);
        if (recoveries.size() == 0) begin
          if (held > pages_peak_before[link]) pages_peak_before[link] = held;
        end else if (recoveries[$].ended && held > pages_peak_after[link]) begin
          pages_peak_after[link] = held;
        end
      end

  // After the recovery no fragment judged on any link is refused for over
  // quota, no space or no descriptor, and every link holds as many pages at
  // its peak as before the leak, within one fragment of 23 pages.
  function automatic void check_quota_after(input logic [31:0] from_air);
    int refused = 0;
    for (int link = 0; link < 8; link++) begin
      note($sformatf("link %0d holds at most %0d pages before the recovery and %0d after it", link,
                     pages_peak_before[link], pages_peak_after[link]));
      if (pages_peak_after[link] + 23 < pages_peak_before[link])
        error($sformatf("link %0d holds at most %0d pages after the recovery, %0d before it", link,
                        pages_peak_after[link], pages_peak_before[link]));
    end
    for (int link = 0; link < 8; link++)
      foreach (fragment_reason[link][k])
        if (s32(fragment_arrival[link][k] - from_air) > 0 && fragment_reason[link][k] inside {8'd10, 8'd11, 8'd12})
        begin
          refused++;
          if (refused <= 4)
            error($sformatf("link %0d seq %0d refused with reason %0d after the store recovery", link,
                            fragment_seq[link][k], fragment_reason[link][k]));
        end
    if (refused > 4) error($sformatf("%0d fragments refused for resources after the store recovery", refused));
  endfunction

  // With nothing held (every symbol released and the peers silent): every
  // page and descriptor free and no page counted against a link.
  task automatic check_store_whole(input real timeout_us = 200.0);
    realtime limit = $realtime + timeout_us * 1000.0;
    int      held;
    do begin
      held = 0;
      for (int link = 0; link < 8; link++) held += pages_held_now(link);
      if (pages_free_now() == 3071 && descriptors_free_now() == 256 && held == 0 && recovery_state_now() == 0)
        break;
      wait_us(1.0);
    end while ($realtime < limit);
    note($sformatf("store at rest: %0d pages free, %0d descriptors free, %0d pages held", pages_free_now(),
                   descriptors_free_now(), held));
    if (pages_free_now() != 3071) error($sformatf("%0d pages free at rest, expected 3,071", pages_free_now()));
    if (descriptors_free_now() != 256)
      error($sformatf("%0d descriptors free at rest, expected 256", descriptors_free_now()));
    for (int link = 0; link < 8; link++)
      if (pages_held_now(link) != 0) error($sformatf("link %0d holds %0d pages at rest", link, pages_held_now(link)));
  endtask

  // the recovery's outage against the reference model's bound, as the store
  // counts it
  function automatic void check_outage(input int index, input int bound);
    int outage = s32(recoveries[index].end_air - recoveries[index].start_air);
    note($sformatf("store recovery %0d: outage %0d ticks, bound %0d", index + 1, outage, bound));
    if (outage > bound) error($sformatf("store recovery %0d outage %0d ticks exceeds %0d", index + 1, outage, bound));
  endfunction
`endif

`ifndef FH_GATE
  // Register reads aimed at the first cycle after a store recovery ends, the
  // cycle in which the state reads idle again. Cycles are counted here
  // rather than named by air_time, because a pending load may be applied in
  // that very cycle.
  localparam int REBUILD_STATE_CYCLES = 3074;

  longint     core_cycle = 0;
  longint     recovery_drain_cycle = -1;
  longint     recovery_rebuild_cycle = -1;
  longint     recovery_idle_cycle = -1;
  logic [31:0] recovery_rebuild_air = '0;
  longint     recovery_limit = 0;
  bit         recovery_lists_held = 1'b0;
  longint     end_read_setup = -1;
  int         end_read_latency = -1;
  // a self-test aims the read this many cycles off
  int         end_read_offset = 0;
  logic [1:0] end_state_before = 2'd0;

  always @(posedge dut.core_clk) begin
    #1;
    core_cycle++;
    if (!dut.core_rst_n) end_state_before = 2'd0;
    else begin
      automatic logic [1:0] state = `FH_CORE.recovery_state;
      if (state == 2'd1 && end_state_before == 2'd0) begin
        recovery_drain_cycle = core_cycle;
        recovery_limit       = longint'(`FH_REGS.hold_limit) + longint'(`FH_REGS.recovery_margin);
        recovery_lists_held  = `FH_SORTER.symbols_valid;
      end
      if (state == 2'd2 && end_state_before != 2'd2) begin
        recovery_rebuild_cycle = core_cycle;
        recovery_rebuild_air   = `FH_AIR_TIME;
      end
      if (state == 2'd0 && end_state_before != 2'd0) recovery_idle_cycle = core_cycle;
      end_state_before = state;
      if (`FH_REGS.psel && !`FH_REGS.penable && !`FH_REGS.pwrite && int'(`FH_REGS.paddr) == regmap_address("RECOVERY_STATUS"))
        end_read_setup = core_cycle;
    end
  end

  task automatic cycle_step();
    @(posedge dut.core_clk);
    #2;
  endtask

  // cycles from the last word of a register read to its setup phase, in
  // which the register block takes the value
  task automatic end_read_measure();
    logic [15:0] reply[$];
    bit          ok;
    longint      push;
    aimed_prepare('{16'hA502});
    cycle_step();
    push = core_cycle;
    end_read_setup = -1;
    aimed_last(16'(regmap_address("RECOVERY_STATUS")));
    host_receive(3, reply, ok);
    host_release();
    if (end_read_setup < 0) error("the setup phase of a RECOVERY_STATUS read was not seen");
    else begin
      end_read_latency = int'(end_read_setup - push);
      note($sformatf("usb: register read setup %0d cycles after the last command word", end_read_latency));
    end
  endtask

  // Reads RECOVERY_STATUS in the first cycle after the running (or next)
  // recovery ends, checks it there, and then reads the rest of the status.
  // The end is taken as the specification and the store give it: the drain
  // time limit after the drain's first cycle, or the rebuild's length after
  // its first cycle, and the read follows the drain if it ends first.
  task automatic access_after_recovery_end(output recovery_status_t view, input real timeout_us = 1000.0);
    logic [15:0] reply[$];
    logic [31:0] value;
    realtime     limit = $realtime + timeout_us * 1000.0;
    longint      target;
    longint      push = -1;
    bit          prepared = 1'b0;
    bit          saved_drain = trace_drain;
    bit          ok;
    int          state;
    int          index;

    if (end_read_latency < 0) end_read_measure();
    while (recovery_state_now() == 0 && $realtime < limit) cycle_step();
    if (recovery_state_now() == 0) begin
      error("access_after_recovery_end: no store recovery runs");
      return;
    end
    index = recoveries.size();

    forever begin
      state = recovery_state_now();
      if (state == 0) break;
      target = (state == 2 ? recovery_rebuild_cycle + REBUILD_STATE_CYCLES : recovery_drain_cycle + recovery_limit)
               + end_read_offset;
      // the background trace read gives the bus up within one reply
      if (!prepared && target - core_cycle <= 3200) begin
        trace_drain = 1'b0;
        aimed_prepare('{16'hA502});
        prepared = 1'b1;
        continue;
      end
      if (prepared && core_cycle >= target - end_read_latency) begin
        if (core_cycle != target - end_read_latency)
          error($sformatf("the RECOVERY_STATUS read was ready %0d cycles too late for its aim",
                          core_cycle - (target - end_read_latency)));
        end_read_setup = -1;
        push = core_cycle;
        aimed_last(16'(regmap_address("RECOVERY_STATUS")));
        break;
      end
      if ($realtime > limit) break;
      cycle_step();
    end
    if (push < 0) begin
      if (prepared) begin
        aimed_last(16'(regmap_address("RECOVERY_STATUS")));
        host_receive(3, reply, ok);
        host_release();
      end
      trace_drain = saved_drain;
      error($sformatf("store recovery %0d ended before the read aimed at its end could be given", index));
      read_recovery_status(view);
      return;
    end
    host_receive(3, reply, ok);
    host_release();
    trace_drain = saved_drain;
    while (recoveries.size() >= index && !recoveries[index - 1].ended && $realtime < limit) cycle_step();
    value = ok ? {reply[1], reply[2]} : '1;
    note($sformatf("RECOVERY_STATUS %08x read in cycle %0d, store recovery %0d ended in cycle %0d", value,
                   end_read_setup, index, recovery_idle_cycle));
    if (end_read_setup != recovery_idle_cycle)
      error($sformatf("the RECOVERY_STATUS read fell %0d cycles after the end of store recovery %0d, aimed at 0",
                      end_read_setup - recovery_idle_cycle, index));
    if (value[1:0] != 2'd0)
      error($sformatf("RECOVERY_STATUS read in the first cycle after store recovery %0d shows state %0d", index,
                      value[1:0]));
    if (int'(value[7:4]) != recoveries[index - 1].cause || value[8] != recoveries[index - 1].failed)
      error($sformatf("RECOVERY_STATUS read in the first cycle after store recovery %0d shows cause %0d, drain failed %0d; the store took cause %0d and %s",
                      index, value[7:4], value[8], recoveries[index - 1].cause,
                      recoveries[index - 1].failed ? "failed" : "rebuilt"));
    read_recovery_status(view);
  endtask

  // Checks after one recovery: the end as the case expects it, each link
  // outside skip still in the state and acquisition it had at the drain
  // start with its estimate, its boundary records in the right cycles, and
  // RECOVERY_COUNT against the recoveries since the last core reset.
  task automatic modes_check_recovery(input int index, input int cause, input bit failed, input int started,
                                      input int merged, input logic [7:0] skip = '0, input bit records = 1'b1);
    recovery_status_t view;
    recovery_t        entry = recoveries[index];
    logic [31:0]      estimate;
    if (!entry.ended) error($sformatf("store recovery %0d has not ended", index + 1));
    if (entry.failed != failed)
      error($sformatf("store recovery %0d %s, expected it to %s", index + 1,
                      entry.failed ? "failed its drain" : "rebuilt", failed ? "fail" : "rebuild"));
    if (entry.cause != cause)
      error($sformatf("store recovery %0d has cause %0d, expected %0d", index + 1, entry.cause, cause));
    read_recovery_status(view);
    if (view.state != 0 || view.drain_failed != failed || view.cause != cause || view.started != started
        || view.merged != merged)
      error($sformatf("after store recovery %0d: state %0d, cause %0d, drain failed %0d, %0d started, %0d merged; expected 0, %0d, %0d, %0d, %0d",
                      index + 1, view.state, view.cause, view.drain_failed, view.started, view.merged, cause,
                      failed, started, merged));
    for (int link = 0; link < 8; link++) begin
      if (skip[link] || entry.state_at_start[link] != 2'd3) continue;
      if (link_state[link] != 2'd3 || state_changes[link] != entry.changes_at_start[link])
        error($sformatf("link %0d left ACQUIRED during store recovery %0d (state %0d, %0d state changes)", link,
                        index + 1, link_state[link], state_changes[link] - entry.changes_at_start[link]));
      reg_read_address(regmap_element("LINK_ESTIMATE", link), estimate);
      if (int'(estimate) - entry.estimate_at_start[link] > 32 || entry.estimate_at_start[link] - int'(estimate) > 32)
        error($sformatf("link %0d estimate %0d after store recovery %0d, %0d at its drain start", link,
                        int'(estimate), index + 1, entry.estimate_at_start[link]));
    end
    if (records) check_boundaries(index);
  endtask

  // the boundary records of one link for one recovery, in order
  function automatic void modes_boundaries(input int index, input int link, output boundary_t found[$]);
    recovery_t entry = recoveries[index];
    found.delete();
    foreach (boundaries[link][k])
      if (boundaries[link][k].time_ps >= entry.start_ps
          && (!entry.ended || boundaries[link][k].time_ps < entry.end_ps + 2_000_000))
        found.push_back(boundaries[link][k]);
  endfunction

  // fragment records of a link with arrival stamps in [from, to), by reason
  function automatic int modes_reasons(input int link, input logic [31:0] from_air, input logic [31:0] to_air,
                                       input int reason);
    int count = 0;
    foreach (fragment_reason[link][k])
      if (s32(fragment_arrival[link][k] - from_air) >= 0 && s32(fragment_arrival[link][k] - to_air) < 0
          && int'(fragment_reason[link][k]) == reason)
        count++;
    return count;
  endfunction

  // pages and fragments stored per link and symbol, for a leaked list
  int stored_pages[longint];
  int stored_fragments[longint];

  always @(posedge dut.core_clk)
    if (dut.core_rst_n && `FH_INSERT_GO && `FH_INSERT_DESC.store) begin
      automatic longint key = (longint'(`FH_INSERT_LINK) << 32) | longint'(`FH_INSERT_DESC.symbol_time);
      stored_pages[key] = (stored_pages.exists(key) ? stored_pages[key] : 0) + int'(`FH_INSERT_DESC.pages);
      stored_fragments[key] = (stored_fragments.exists(key) ? stored_fragments[key] : 0) + 1;
    end

  function automatic longint stored_key(input int link, input logic [31:0] symbol);
    return (longint'(link) << 32) | longint'(symbol);
  endfunction

  // A list entry made uncorrectable as the link's data fragment of the given
  // index and symbol (or of the next symbol with symbol 0) is written, so
  // that the symbol's take reads it and leaks the list.
  task automatic modes_list_take_error(input int link, input int index, input logic [31:0] symbol,
                                       output logic [31:0] hit);
    longint limit = now_ps() + 100_000_000;
    do wait_insertion(link, index, 0);
    while (symbol != 0 && inserted.symbol_time != symbol && now_ps() < limit);
    hit = inserted.symbol_time;
    `FH_SORTER.ops.list_table.macro.flip_next_write(flip_mask(1'b1), 8 * int'(inserted.slot) + link);
    while (`FH_SORTER.ops.list_table.macro.flips_done != `FH_SORTER.ops.list_table.macro.flip_requests
           && now_ps() < limit)
      @(posedge dut.core_clk);
    memory_error_event("sorter_list_take", 1'b1, link, inserted.seq, inserted.symbol_time);
  endtask

  // An empty list entry of the link made uncorrectable during a rebuild,
  // between the next symbol's deadline and its take, so that only the take
  // reads it.
  task automatic modes_empty_entry_error(input int link, output logic [31:0] symbol);
    int slot;
    do @(negedge dut.core_clk);
    while (!(`FH_SORTER.ops.take_go && `FH_SORTER.sequencer.take_link == 3'(link)));
    slot = (int'(`FH_SORTER.sequencer.take_slot) + 1) % 32;
    symbol = next_symbol(`FH_AIR_TIME - 32'(reg_value["DEADLINE_OFFSET"]) - 32'd612) + 32'(period());
    wait_air(symbol + 32'(reg_value["DEADLINE_OFFSET"]) + 32'd200);
    `FH_SORTER.ops.list_table.macro.flip_word(8 * slot + link, flip_mask(1'b1));
    memory_error_event("sorter_list_take", 1'b1, link, -1, symbol);
  endtask

  // every link's traffic at the short period, the links acquired
  task automatic modes_bring_up();
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
  endtask

  // a core reset by its pin, with a RECOVERY_STATUS read waiting at the
  // bridge across the reset's end, and the links brought back
  task automatic modes_core_reset();
    core_reset_n = 1'b0;
    wait_us(1.5);
    fork
      begin
        logic [31:0] value;
        reg_read("RECOVERY_STATUS", value);
        if (value != 0) error($sformatf("RECOVERY_STATUS reads %08x across the core reset", value));
        reg_read("RECOVERY_COUNT", value);
        if (value != 0) error($sformatf("RECOVERY_COUNT reads %08x after the core reset", value));
      end
    join_none
    wait_us(0.5);
    core_reset_n = 1'b1;
    control_value = '0;
    recovery_auto_value = 1'b1;
    stop_peers();
    for (int lane = 0; lane < 8; lane++) lane_rearm[lane] = 1'b1;
    wait_offset_valid_and_store();
    rewrite_parameters();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 300.0);
    start_peers();
    wait_periods(3);
  endtask

  // after the run: no resource refusal after the last rebuild and the store
  // whole at rest
  task automatic modes_finish(input logic [31:0] quota_from);
    check_quota_after(quota_from);
    check_store_whole();
    conclude();
  endtask
`endif

`ifndef FH_GATE
  // The reference model's outage bound in ticks, from the registers as the
  // run configures them: the longest hold, the take, the last lane entry,
  // the return tail and the rebuild with its clear and end decision.
  function automatic int recovery_outage_bound();
    int hold = int'(config_value("HOLD_LIMIT"));
    int early = int'(config_value("DEADLINE_OFFSET") + config_value("WINDOW_EARLY"));
    int budget = int'(config_value("LANE_BUDGET"));
    int lane_fill = 128 + (budget - 2048 + 2) / 3;
    int lane_take = 40 + (budget + 3) / 4;
    if (early > hold) hold = early;
    return hold + 512 + (lane_fill > lane_take ? lane_fill : lane_take) + 34 + 3_074;
  endfunction

  // Fragment records of a run with one store recovery: every fragment is
  // stored, cut off by the recovery or refused by the judge for one of the
  // reasons allowed, and the fragments cut off on a link are one run of its
  // frame order. Returns the fragments cut off per link.
  function automatic void check_cut_off_run(input logic [7:0] allowed[$], output int cut[8]);
    for (int link = 0; link < 8; link++) begin
      int first_cut = -1;
      int last_cut = -1;
      cut[link] = 0;
      foreach (fragment_reason[link][k]) begin
        if (fragment_reason[link][k] == 8'd16) begin
          cut[link]++;
          if (first_cut < 0) first_cut = k;
          last_cut = k;
          if (fragment_flags[link][k][3])
            error($sformatf("link %0d seq %0d cut off with the stored flag", link, fragment_seq[link][k]));
        end else if (fragment_reason[link][k] != 8'd0) begin
          bit listed;
          listed = 1'b0;
          foreach (allowed[r]) if (fragment_reason[link][k] == allowed[r]) listed = 1'b1;
          if (!listed)
            error($sformatf("link %0d seq %0d dropped for reason %0d", link, fragment_seq[link][k],
                            fragment_reason[link][k]));
        end
      end
      if (cut[link] != 0 && last_cut - first_cut + 1 != cut[link])
        error($sformatf("link %0d: %0d fragments cut off between its records %0d and %0d", link, cut[link],
                        first_cut, last_cut));
    end
    note($sformatf("fragments cut off by store recoveries: %0d %0d %0d %0d %0d %0d %0d %0d", cut[0], cut[1], cut[2],
                   cut[3], cut[4], cut[5], cut[6], cut[7]));
  endfunction

  // Link states and estimates one exchange period after the first recovery's
  // end. A host-mode run ends with every PHY link dropped, so the links are
  // judged here rather than at the end of the run.
  logic [1:0] host_recovery_state[8];
  int         host_recovery_changes[8];
  longint     host_recovery_acquired[8];
  int signed  host_recovery_estimate[8];
  bit         host_recovery_seen = 1'b0;

  task automatic watch_host_recovery();
    wait (recoveries.size() != 0 && recoveries[0].ended);
    wait_ticks(int'(config_value("EXCHANGE_PERIOD")));
    for (int link = 0; link < 8; link++) begin
      host_recovery_state[link]    = link_state[link];
      host_recovery_changes[link]  = state_changes[link];
      host_recovery_acquired[link] = link_acquired_ps[link];
      host_recovery_estimate[link] = link_estimate[link];
    end
    host_recovery_seen = 1'b1;
  endtask

  // A host-mode run in which the tool's recover command started the one
  // store recovery under traffic on every link. The bench reads no register
  // of its own here, so every check is made on the trace tap and the store.
  task automatic check_host_recovery();
    int cut[8];
    if (recoveries.size() != 1) begin
      error($sformatf("%0d store recoveries, the host started one", recoveries.size()));
      return;
    end
    if (recoveries[0].cause != 1 || !recoveries[0].ended || recoveries[0].failed || !recoveries[0].rebuilt)
      error($sformatf("store recovery cause %0d, ended %0d, rebuilt %0d; expected a host start that rebuilt",
                      recoveries[0].cause, recoveries[0].ended, recoveries[0].rebuilt));
    check_boundaries(0);
    check_outage(0, recovery_outage_bound());
    if (!host_recovery_seen) error("the links were not seen an exchange period after the recovery's end");
    else
      for (int link = 0; link < 8; link++) begin
        if (recoveries[0].state_at_start[link] != 2'd3) begin
          error($sformatf("link %0d was not acquired at the drain start", link));
          continue;
        end
        if (host_recovery_state[link] != 2'd3 || host_recovery_changes[link] != recoveries[0].changes_at_start[link]
            || host_recovery_acquired[link] != recoveries[0].acquired_at_start[link])
          error($sformatf("link %0d left ACQUIRED during the recovery (state %0d, %0d state changes)", link,
                          host_recovery_state[link], host_recovery_changes[link] - recoveries[0].changes_at_start[link]));
        if (host_recovery_estimate[link] - recoveries[0].estimate_at_start[link] > 32
            || recoveries[0].estimate_at_start[link] - host_recovery_estimate[link] > 32)
          error($sformatf("link %0d estimate %0d after the recovery, %0d at its drain start", link,
                          host_recovery_estimate[link], recoveries[0].estimate_at_start[link]));
        note($sformatf("link %0d estimate %0d at the drain start, %0d after the recovery (sixteenths)", link,
                       recoveries[0].estimate_at_start[link], host_recovery_estimate[link]));
      end

    // before the bring-up's enable and acquisition the judge refuses for
    // those reasons
    check_cut_off_run('{8'd3, 8'd4}, cut);
    for (int link = 0; link < 8; link++)
      if (cut[link] == 0) error($sformatf("link %0d had no fragment cut off by the recovery", link));
    check_quota_after(recoveries[0].end_air);

    // every stored fragment has left
    if (any_stored)
      while (now_ps() < last_release_ps + longint'(period() + 100) * TICK_PS) wait_us(1.0);
    check_store_whole();
  endtask
`endif

`ifndef FH_GATE
  // Leak cases: every link carries traffic at the short period, the leak is
  // injected in the second period and recovered automatically, and the run
  // goes on for a few periods after the recovery.
  task automatic leak_case_start();
    fast_profile();
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(1);
  endtask

  task automatic leak_case_finish(input int cause, input int periods_after = 4, input bit links_kept = 1'b1);
    wait_recovery(0, 400.0);
    check_recovered(cause, links_kept);
    wait_periods(periods_after);
    end_run();
    if (recoveries.size() != 0) check_quota_after(recoveries[$].end_air);
    check_store_whole();
  endtask
`endif

`ifndef FH_GATE
  // the most pages each link held while a case watches
  bit pages_peak_on = 1'b0;
  int pages_peak[8] = '{8{0}};

  always @(posedge dut.core_clk)
    if (pages_peak_on)
      for (int link = 0; link < 8; link++)
        if (int'(`FH_CORE.pages_held[link]) > pages_peak[link]) pages_peak[link] = int'(`FH_CORE.pages_held[link]);
`endif

`ifndef FH_GATE
  // requests that reach the store while a recovery runs and that the
  // specification merges, with their causes, since the last core reset
  int merges_seen = 0;
  int merge_causes[$];

  always @(posedge dut.core_clk) begin
    #1;
    if (!dut.core_rst_n) begin
      merges_seen = 0;
      merge_causes.delete();
    end else if (`FH_CORE.recovery_request && (`FH_CORE.recovery_auto || `FH_CORE.recovery_cause == 4'd1)
                 && `FH_CORE.recovery_state != 2'd0) begin
      merges_seen++;
      merge_causes.push_back(int'(`FH_CORE.recovery_cause));
      note($sformatf("store recovery request with cause %0d during recovery state %0d", `FH_CORE.recovery_cause,
                     `FH_CORE.recovery_state));
    end
  end
`endif

`ifndef FH_GATE
  function automatic bit merged_cause(input int cause);
    foreach (merge_causes[k]) if (merge_causes[k] == cause) return 1'b1;
    return 1'b0;
  endfunction
`endif
