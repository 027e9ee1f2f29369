  // Link 3's receive domain is reset through SOFT_RESET so that the flush
  // reaches the link buffer's core side one, two and three cycles after the
  // handshake of a fragment's last store word, while that word's beats are
  // still crossing. The fragment must be stored whole and released intact,
  // and the flush must not count it among the frames it lost.
  bit          flush_watch = 1'b0;
  int          flush_firsts = 0;
  logic [31:0] flush_first_air;
  logic [31:0] flush_first_seq;
  logic [31:0] flush_last_air;
  logic [31:0] flush_last_seq;
  bit          flush_fall_seen = 1'b0;
  logic [31:0] flush_fall_air;
  longint      flush_fall_ps;
  bit          flush_active_last = 1'b1;
  logic [31:0] flush_aborted[$];
  logic [7:0]  flush_reason[logic [31:0]];
  longint      flush_frame_end[$];
  logic [31:0] flush_frame_seq[$];
  int          flush_frames_seen = 0;

  always @(posedge dut.core_clk)
    if (flush_watch) begin
      automatic bit shake = `FH_LINK(3).st_wr_valid && `FH_LINK(3).st_wr_ready;

      if (shake && `FH_LINK(3).st_wr_first && !`FH_LINK(3).st_wr_abort) begin
        flush_firsts++;
        flush_first_air = `FH_AIR_TIME;
        flush_first_seq = `FH_LINK(3).parser.seq;
      end
      if (shake && `FH_LINK(3).st_wr_last && !`FH_LINK(3).st_wr_abort) begin
        flush_last_air = `FH_AIR_TIME;
        flush_last_seq = `FH_LINK(3).parser.seq;
      end
      if (shake && `FH_LINK(3).st_wr_abort) flush_aborted.push_back(`FH_LINK(3).parser.seq);

      if (!`FH_LINK(3).buffer_active && flush_active_last) begin
        flush_fall_seen = 1'b1;
        flush_fall_air = `FH_AIR_TIME;
        flush_fall_ps = now_ps();
      end
      flush_active_last = `FH_LINK(3).buffer_active;

      if (`FH_TRACE.merged_valid && `FH_TRACE.merged_record[7:0] == 8'h13)
        flush_reason[`FH_TRACE.merged_record[63:32]] = `FH_TRACE.merged_record[23:16];

      // frames that left the peer's pins, fragments with their sequence number
      if (peer_frames[3] != flush_frames_seen) begin
        flush_frames_seen = peer_frames[3];
        flush_frame_end.push_back(now_ps());
        flush_frame_seq.push_back(g_peer[3].u_peer.current.response ? 32'hFFFF_FFFF
                                  : get_be32(g_peer[3].u_peer.current.bytes, 18));
      end
    end

  // frames of link 3 that ended after fragment seq and before time_ps
  function automatic int frames_after(input logic [31:0] seq, input longint time_ps);
    int count = 0;
    bit found = 1'b0;
    foreach (flush_frame_end[k]) begin
      if (found && flush_frame_end[k] < time_ps) count++;
      if (flush_frame_seq[k] == seq) found = 1'b1;
    end
    return found ? count : -1;
  endfunction

  task automatic case_flush_last_word();
    logic [31:0] seen_air;
    logic [31:0] flushed_before;
    logic [31:0] flushed_after;
    logic [31:0] hit_seq[3];
    bit          hit[3] = '{1'b0, 1'b0, 1'b0};
    int          span = -1;
    int          reset_delay = 3;
    int          wanted;
    int          offset;
    int          least;
    int          most;
    int          firsts;
    longint      limit;

    fast_profile();
    for (int link = 0; link < 8; link++) peer[link].frag_count = 1;
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    flush_watch = 1'b1;
    start_peers(8'h08);

    // the first store word to the last one of a fragment, with no other link
    // writing to the store
    for (int fragment = 0; fragment < 2; fragment++) begin
      firsts = flush_firsts;
      while (flush_firsts == firsts) @(posedge dut.core_clk);
      while (flush_last_seq != flush_first_seq) @(posedge dut.core_clk);
      if (span >= 0 && span != int'(flush_last_air - flush_first_air))
        note($sformatf("fragment store words span %0d cycles, before %0d", flush_last_air - flush_first_air, span));
      span = int'(flush_last_air - flush_first_air);
    end
    note($sformatf("link 3: last store word %0d cycles after the first", span));
    reg_write_aimed("SOFT_RESET", 32'd0, 1'b1, '0, seen_air);

    for (int attempt = 0; attempt < 8 && !(hit[0] && hit[1] && hit[2]); attempt++) begin
      wanted = !hit[0] ? 1 : !hit[1] ? 2 : 3;
      wait_state(8'h08, 2'd3, 300.0);
      reg_read_address(regmap_element("LINK_COUNT", 3, 13), flushed_before);

      // the reset request waits in the bridge for the next fragment
      aimed_write_prepare("SOFT_RESET", 32'h8);
      firsts = flush_firsts;
      limit = now_ps() + 100_000_000;
      while (flush_firsts == firsts && now_ps() < limit) @(posedge dut.core_clk);
      flush_fall_seen = 1'b0;
      aimed_write_fire(1'b0, flush_first_air + 32'(span + wanted - reset_delay), seen_air);
      while (!flush_fall_seen) @(posedge dut.core_clk);
      reset_delay = int'(flush_fall_air - seen_air);

      offset = flush_last_seq == flush_first_seq ? int'(flush_fall_air - flush_last_air) : -1;
      note($sformatf("attempt %0d: flush %0d cycles after the last word of seq %0d, aimed at %0d",
                     attempt, offset, flush_first_seq, wanted));
      wait_us(1.0);
      reg_write("SOFT_RESET", 32'd0);
      wait_us(2.0);
      reg_read_address(regmap_element("LINK_COUNT", 3, 13), flushed_after);

      if (offset >= 1 && offset <= 3 && !hit[offset - 1]) begin
        hit[offset - 1] = 1'b1;
        hit_seq[offset - 1] = flush_first_seq;

        // frames behind the fragment are lost if they were committed, and a
        // commit within about three ticks of the reset may go either way
        least = frames_after(flush_first_seq, flush_fall_ps - 10 * TICK_PS);
        most = frames_after(flush_first_seq, flush_fall_ps);
        if (least < 0) error($sformatf("fragment seq %0d was never seen at the pins", flush_first_seq));
        else if (int'(flushed_after - flushed_before) < least || int'(flushed_after - flushed_before) > most)
          error($sformatf("the flush %0d cycles after seq %0d counted %0d lost frames, expected %0d to %0d",
                          offset, flush_first_seq, flushed_after - flushed_before, least, most));
      end
    end

    foreach (hit[k]) if (!hit[k]) error($sformatf("no flush landed %0d cycles after a last store word", k + 1));
    end_run();
    flush_watch = 1'b0;

    foreach (hit[k])
      if (hit[k]) begin
        automatic bit sent = 1'b0;
        foreach (egress_whole[3][i]) if (egress_whole[3][i] == hit_seq[k]) sent = 1'b1;
        foreach (flush_aborted[i])
          if (flush_aborted[i] == hit_seq[k]) error($sformatf("seq %0d was aborted by the flush", hit_seq[k]));
        if (!flush_reason.exists(hit_seq[k])) error($sformatf("seq %0d has no fragment record", hit_seq[k]));
        else if (flush_reason[hit_seq[k]] != 8'd0)
          error($sformatf("seq %0d flushed %0d cycles after its last word has reason %0d", hit_seq[k], k + 1,
                          flush_reason[hit_seq[k]]));
        if (!sent) error($sformatf("seq %0d was not released whole on lane 3", hit_seq[k]));
      end
    conclude();
  endtask
