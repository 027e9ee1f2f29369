  // Link 0 sends eleven 1,024-byte fragments for one symbol, which a lane
  // budget raised above a period's lane bytes admits, so lane 0 is still
  // sending them at the next symbol's release cycle. The lane must skip that
  // symbol's three fragments, whose payloads fill their last entries, count
  // one late start and resume at the control entry that follows them. Release
  // is turned off and on again once the skipped symbol has left the other
  // lanes, because the model has no rule for a late start and so takes the
  // symbol as optional.
  bit          skip_watch = 1'b0;
  int          skip_late = 0;
  bit          skip_active = 1'b0;
  logic [31:0] skip_target;
  logic [31:0] skip_resume;
  bit          skip_resumed = 1'b0;
  bit          skip_resync = 1'b0;
  int          skip_lengths[$];
  int          skip_entries[$];
  int          skip_count;
  bit          skip_in_fragment = 1'b0;

  // lane framer states as encoded in fh_lane_framer
  localparam int FRAMER_CHECK = 1;
  localparam int FRAMER_DECIDE = 3;
  localparam int FRAMER_SKIP = 10;
  localparam int FRAMER_SKIP_ENTRIES = 11;
  localparam int FRAMER_RESYNC = 12;

  always @(posedge dut.sclk_left)
    if (skip_watch) begin
      if (`FH_SIDE_LEFT.lanes[0].framer.state[FRAMER_DECIDE] && `FH_SIDE_LEFT.lanes[0].framer.too_late
          && !`FH_SIDE_LEFT.lanes[0].framer.train) begin
        skip_late++;
        skip_active = 1'b1;
        skip_target = `FH_SIDE_LEFT.lanes[0].framer.target;
      end else if (skip_active) begin
        if (`FH_SIDE_LEFT.lanes[0].framer.state[FRAMER_SKIP] && `FH_SIDE_LEFT.lanes[0].framer.head_valid
            && `FH_SIDE_LEFT.lanes[0].framer.head_header) begin
          skip_lengths.push_back(int'(`FH_SIDE_LEFT.lanes[0].framer.head_length));
          skip_count = 0;
          skip_in_fragment = 1'b1;
        end
        if (`FH_SIDE_LEFT.lanes[0].framer.state[FRAMER_SKIP_ENTRIES] && `FH_SIDE_LEFT.lanes[0].framer.head_valid) begin
          skip_count++;
          if (`FH_SIDE_LEFT.lanes[0].framer.skip_last) begin
            skip_entries.push_back(skip_count);
            skip_in_fragment = 1'b0;
          end
        end
        if (`FH_SIDE_LEFT.lanes[0].framer.state[FRAMER_RESYNC]) skip_resync = 1'b1;
        if (`FH_SIDE_LEFT.lanes[0].framer.state[FRAMER_CHECK]) begin
          skip_active = 1'b0;
          skip_resumed = 1'b1;
          skip_resume = `FH_SIDE_LEFT.lanes[0].framer.target;
        end
      end
    end

  task automatic case_skip_full_entry();
    symbol_change_t burst;
    logic [31:0]    release_time;
    logic [31:0]    skipped;
    logic [31:0]    late_starts;
    logic [31:0]    period_cycles;
    realtime        limit;

    reference_profile();
    reg_value["LANE_BUDGET"] = 12000;
    burst = no_symbol_change();
    burst.count = 0;
    change_symbol(0, 1, burst);
    burst.count = 11;
    burst.depart_shift = -1400;
    change_symbol(0, 2, burst);
    peer[0].lead_ticks = 1600;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    skip_watch = 1'b1;
    start_peers();

    limit = $realtime + 600_000.0;
    while (skip_late == 0 && $realtime < limit) wait_us(1.0);
    if (skip_late == 0) error("lane 0 never started a symbol late");

    // the release cycle of the skipped symbol gives its time, because
    // 0xAAAAAAAB is the inverse of 3 modulo 2^32
    release_time = (skip_target - `FH_CORE.egress_offset) * 32'hAAAA_AAAB;
    skipped = release_time - reg_value["DEADLINE_OFFSET"] - 32'd640;
    period_cycles = 32'd3 * 32'(period());

    // release off and on between the skipped symbol and the next take
    wait_air(release_time + 32'd1200);
    foreach (skip_lengths[k])
      note($sformatf("lane 0 skipped symbol %08x, fragment %0d of %0d bytes in %0d entries after its first",
                     skipped, k, skip_lengths[k], k < skip_entries.size() ? skip_entries[k] : -1));
    reg_write("CONTROL", control_value & ~32'h1);
    wait_us(1.0);
    reg_write("CONTROL", control_value | 32'h1);
    if (s32(air_at(release_enabled_ps) - (release_time + 32'(period()) - 32'd128 - 32'd40)) > 0)
      error("release was enabled again too close to the next take");
    wait_periods(3);
    reg_read_address(regmap_element("COUNT", 9), late_starts);
    end_run();
    skip_watch = 1'b0;

    if (skip_late != 1) error($sformatf("lane 0 made %0d late starts, expected 1", skip_late));
    if (late_starts != 1) error($sformatf("left side late start counter reads %0d, expected 1", late_starts));
    if (skip_resync) error("lane 0 lost its place while skipping");
    if (skip_lengths.size() != 3 || skip_entries.size() != 3)
      error($sformatf("lane 0 skipped %0d headers and ended %0d fragments, expected 3", skip_lengths.size(),
                      skip_entries.size()));
    foreach (skip_lengths[k]) begin
      if (skip_lengths[k] % 16 != 0)
        error($sformatf("skipped fragment %0d has %0d payload bytes, not whole entries", k, skip_lengths[k]));
      if (k < skip_entries.size() && skip_entries[k] != 1 + skip_lengths[k] / 16)
        error($sformatf("skipped fragment %0d of %0d bytes took %0d entries after its first, expected %0d",
                        k, skip_lengths[k], skip_entries[k], 1 + skip_lengths[k] / 16));
    end
    if (!skip_resumed) error("lane 0 never read a control entry after the skip");
    else if (skip_resume != skip_target + period_cycles)
      error($sformatf("lane 0 resumed at release cycle %08x, expected %08x", skip_resume,
                      skip_target + period_cycles));
    if (symbol_lanes.exists(skipped) && symbol_lanes[skipped][0])
      error($sformatf("lane 0 sent the skipped symbol %08x", skipped));
    if (!symbol_lanes.exists(skipped + 32'(period())) || !symbol_lanes[skipped + 32'(period())][0])
      error($sformatf("lane 0 did not send symbol %08x after the skipped one", skipped + 32'(period())));
    conclude();
  endtask
