  // A host start is aimed so that the earliest cycle in which the drain can
  // end (four cycles after the store takes the request) meets each step of
  // one insertion: the store's done pulse, the hand-over to the sorter, the
  // operation engine's accept and its write stage. Link 0 sends one fragment
  // every sixth symbol and the other links are silent, so the store holds
  // nothing else and only the custody terms keep the drain going. Every
  // fragment must be stored and released from its own pages, and the drain
  // must end only after its take.
  int          edge_fragments = 0;
  logic [31:0] edge_verdict;
  logic [31:0] edge_done;
  logic [31:0] edge_offer;
  logic [31:0] edge_accept;
  logic [31:0] edge_seq;
  bit          edge_offer_before = 1'b0;

  always @(posedge dut.core_clk)
    if (dut.core_rst_n) begin
      if (`FH_LINK(0).judge_accept) edge_verdict = `FH_AIR_TIME;
      if (`FH_CORE.st_done_valid[0]) edge_done = `FH_AIR_TIME;
      if (`FH_CORE.ins_valid[0] && !edge_offer_before) edge_offer = `FH_AIR_TIME;
      edge_offer_before = `FH_CORE.ins_valid[0];
      if (`FH_INSERT_GO && `FH_INSERT_LINK == 3'd0 && `FH_INSERT_DESC.store) begin
        edge_accept = `FH_AIR_TIME;
        edge_seq = `FH_INSERT_DESC.seq;
        edge_fragments++;
      end
    end

  task automatic wait_edge_fragment(input int count, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (edge_fragments < count && $realtime < limit) @(posedge dut.core_clk);
    if (edge_fragments < count) error($sformatf("link 0 fragment %0d was not inserted within %0.0f us", count,
                                                timeout_us));
  endtask

  task automatic case_recovery_drain_edge();
    int          store_latency = 2;
    logic [31:0] seen_air;
    logic [31:0] target;
    int          verdict_to_accept;
    int          done_to_accept;
    int          first_offset;
    int          offset;
    int          reached;
    int          tries;
    int          started;
    logic [31:0] seqs[$];
    bit          covered[int];

    fast_profile();
    peer[0].frag_count    = 1;
    peer[0].symbol_stride = 6;
    peer[0].ppm           = 0;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    reg_write_aimed("RECOVERY_CONTROL", 32'h1, 1'b1, '0, seen_air);
    start_peers(8'h01);

    // one fragment without a recovery gives the steps from the verdict
    wait_edge_fragment(1, 400.0);
    verdict_to_accept = s32(edge_accept - edge_verdict);
    done_to_accept = s32(edge_accept - edge_done);
    note($sformatf("link 0 seq %0d: verdict %0d, done %0d and offer %0d cycles before the accept", edge_seq,
                   verdict_to_accept, done_to_accept, s32(edge_accept - edge_offer)));
    seqs.push_back(edge_seq);

    // the earliest decision from one cycle before the done pulse to two
    // cycles after the write stage
    first_offset = -done_to_accept - 1;
    for (offset = first_offset; offset <= 6; offset++) begin
      for (tries = 0; tries < 3 && !covered.exists(offset); tries++) begin
        started = recoveries.size();
        aimed_write_prepare("RECOVERY_CONTROL", 32'h3);
        while (`FH_LINK(0).judge_accept !== 1'b1) @(posedge dut.core_clk);
        target = `FH_AIR_TIME + 32'(verdict_to_accept + offset - 4 - store_latency);
        aimed_write_fire(1'b0, target, seen_air);
        wait_edge_fragment(seqs.size() + 1, 200.0);
        seqs.push_back(edge_seq);
        wait_recovery(started, 400.0);
        if (recoveries.size() <= started) break;
        reached = s32(recoveries[$].request_air + 32'd4 - edge_accept);
        note($sformatf("offset %0d: request taken at %08x, accept at %08x, earliest decision %0d cycles from the accept, decision at %08x",
                       offset, recoveries[$].request_air, edge_accept, reached, recoveries[$].decision_air));
        // the register block and the core each register the start once
        if (s32(recoveries[$].request_air - seen_air) != store_latency) begin
          note($sformatf("the store took the start %0d cycles after the register access",
                         s32(recoveries[$].request_air - seen_air)));
          store_latency = s32(recoveries[$].request_air - seen_air);
        end
        if (reached >= first_offset && reached <= 6) covered[reached] = 1'b1;
        if (s32(recoveries[$].decision_air - edge_accept) < 4)
          error($sformatf("drain of recovery %0d ended %0d cycles after the accept of link 0 seq %0d", recoveries.size(),
                          s32(recoveries[$].decision_air - edge_accept), edge_seq));
        check_recovered(1);
      end
      if (!covered.exists(offset)) error($sformatf("the earliest decision never met the accept at offset %0d", offset));
    end
    recovery_expect("count", recoveries.size());
    recovery_expect("cause", 1);
    recovery_expect("reclaimed_pages", 0);
    recovery_expect("reclaimed_descriptors", 0);
    note($sformatf("%0d recoveries, %0d drain-end decisions checked", recoveries.size(), drain_ends_checked));

    end_run();
    foreach (seqs[k]) begin
      automatic int found = -1;
      foreach (fragment_seq[0][j]) if (fragment_seq[0][j] == seqs[k]) found = j;
      if (found < 0 || fragment_reason[0][found] != 8'd0)
        error($sformatf("link 0 seq %0d was not stored", seqs[k]));
      else if (!egress_flags[0].exists(seqs[k]))
        error($sformatf("link 0 seq %0d was stored and never sent", seqs[k]));
    end
    check_store_whole();
    conclude();
  endtask
