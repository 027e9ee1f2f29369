module fh_link_buffer (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        frame_start,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic [10:0] frame_bytes,
  input  logic [31:0] frame_arrival,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_active,
  output logic        flushing,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_desc,
  output logic        out_last,
  output logic        out_error,

  // store words of four queued words, which leave on out_data after word_take
  output logic        word_ready,
  output logic        word_last,
  output logic        word_error,
  input  logic        word_take,
  output logic        word_sending,

  // counter increments, core clock
  output logic        count_frame,
  output logic        count_error,
  output logic        count_overflow,
  output logic        count_flushed,
  output logic        count_corrected,
  output logic        count_uncorrectable
);

  localparam int DEPTH = 512;
  localparam int ADDRESS_BITS = 9;
  localparam int POINTER_BITS = 10;
  localparam int READ_LATENCY = 2;
  localparam int CREDITS = 4;

  logic rx_active;
  logic flush_request;
  logic bridge_rst_n;

  // An uncorrectable descriptor flushes the buffer through the reset bridge,
  // exactly as a core reset of the buffer would. The request clears a reset
  // synchronizer of its own, so that the receive side's link synchronizer is
  // cleared by a synchronizer stage alone.
  cell_reset_sync flush_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n && !flush_request),
    .rst_n_out(bridge_rst_n)
  );

  fh_reset_bridge bridge (
    .a_clk   (rx_clk),
    .a_rst_n (rx_rst_n),
    .a_active(rx_active),
    .b_clk   (core_clk),
    .b_rst_n (bridge_rst_n),
    .b_active(core_active)
  );

  // write side, receive clock
  logic [ADDRESS_BITS-1:0] desc_address;
  logic [POINTER_BITS-1:0] wr_next;
  logic [POINTER_BITS-1:0] rd_seen;
  logic [POINTER_BITS-1:0] wr_first;
  logic [POINTER_BITS-1:0] word_address;
  logic [POINTER_BITS-1:0] word_used;
  logic                    fresh;
  logic [7:0]              commit_count;
  logic                    writing;
  logic                    overflow;
  logic                    error_toggle;
  logic                    overflow_toggle;
  logic                    mem_wr_en;
  logic [ADDRESS_BITS-1:0] mem_wr_addr;
  logic [63:0]             mem_wr_data;
  logic                    commit_pending;
  logic [POINTER_BITS-1:0] commit_to;

  // at most DEPTH words are in use, so bit 9 of the distance says "full"
  assign word_address = fresh ? wr_first : wr_next;
  assign word_used = word_address - rd_seen;

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      desc_address <= '0;
      wr_first <= 10'd1;
      wr_next <= '0;
      commit_count <= '0;
      writing <= 1'b0;
      fresh <= 1'b0;
      overflow <= 1'b0;
      error_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
      mem_wr_en <= 1'b0;
      commit_pending <= 1'b0;
    end else if (!rx_active) begin
      desc_address <= '0;
      wr_first <= 10'd1;
      wr_next <= '0;
      commit_count <= '0;
      writing <= 1'b0;
      fresh <= 1'b0;
      overflow <= 1'b0;
      mem_wr_en <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      mem_wr_en <= 1'b0;
      commit_pending <= 1'b0;

      // commit one cycle after the descriptor write
      if (commit_pending) begin
        desc_address <= commit_to[ADDRESS_BITS-1:0];
        wr_first <= commit_to + 1'b1;
        commit_count <= commit_count + 1'b1;
      end

      if (frame_end && writing) begin
        writing <= 1'b0;
        if (!frame_good) error_toggle <= !error_toggle;
        else if (overflow) overflow_toggle <= !overflow_toggle;
        else begin
          mem_wr_en <= 1'b1;
          commit_pending <= 1'b1;
        end
      end

      // a start may meet the previous end; the slot is placed at the first word
      if (frame_start) begin
        writing <= 1'b1;
        fresh <= 1'b1;
        overflow <= 1'b0;
      end

      if (word_valid && writing && !overflow) begin
        fresh <= 1'b0;
        if (word_used[ADDRESS_BITS]) overflow <= 1'b1;
        else begin
          mem_wr_en <= 1'b1;
          wr_next <= word_address + 1'b1;
        end
      end
    end

  // descriptor: arrival time, byte count without the FCS, address of the
  // next descriptor, upper bits reserved
  always_ff @(posedge rx_clk) begin
    if (frame_end) begin
      mem_wr_addr <= desc_address;
      mem_wr_data <= {12'd0, wr_next[ADDRESS_BITS-1:0], frame_bytes, frame_arrival};
      commit_to <= wr_next;
    end else begin
      mem_wr_addr <= word_address[ADDRESS_BITS-1:0];
      mem_wr_data <= word_data;
    end
  end

  // read side, core clock
  typedef enum logic [1:0] {
    R_IDLE,
    R_DESC,
    R_BODY,
    R_STOP
  } reader_t;

  reader_t                  reader;
  logic [7:0]               committed_seen;
  logic [7:0]               committed_prev;
  logic [7:0]               frames_issued;
  logic [7:0]               frames_consumed;
  logic [POINTER_BITS-1:0]  rd_pointer;
  logic [ADDRESS_BITS-1:0]  body_end;
  logic [POINTER_BITS-1:0]  rd_next;
  logic [2:0]               outstanding;
  logic [READ_LATENCY-1:0]  tag_valid;
  logic [READ_LATENCY-1:0]  tag_desc;
  logic [READ_LATENCY-1:0]  tag_last;
  logic                     issue;
  logic                     issue_desc;
  logic                     issue_last;
  logic                     write;
  logic                     pop;
  logic                     take;
  logic                     beat_pop;
  logic                     advance;
  logic                     core_active_q;
  logic [7:0]               flush_left;
  logic                     error_seen;
  logic                     error_prev;
  logic                     overflow_seen;
  logic                     overflow_prev;

  logic                     mem_rd_valid;
  logic [63:0]              mem_rd_data;
  logic                     mem_single;
  logic                     mem_double;

  // output queue; the last word of a frame is marked by its position
  logic [CREDITS-1:0][63:0] queue_data;
  logic [CREDITS-1:0]       queue_desc;
  logic [CREDITS-1:0]       queue_error;
  logic [CREDITS-1:0]       word_entries;
  logic [1:0]               last_offset;
  logic [1:0]               queue_head;
  logic                     queue_head_high;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic                     last_queued;
  logic [1:0]               last_index;
  logic [1:0]               beat;
  logic                     word_done;

  assign write = tag_valid[READ_LATENCY-1];
  assign rd_next = rd_pointer + 1'b1;
  assign out_last = last_queued && queue_head == last_index;

  // A store word is the head and the next three words, or fewer up to the
  // last. The take pops the head, and each beat after it pops the next word
  // until the last word of the frame has gone.
  assign word_ready = core_active && !word_sending && (queue_count[2] || last_queued);
  assign word_last = last_queued;
  assign take = word_ready && word_take;
  assign beat_pop = take || (word_sending && !word_done);
  // a damaged descriptor at the head is never offered; it flushes the buffer
  assign out_valid = core_active && !beat_pop && queue_count != '0 && !(out_desc && out_error);
  assign pop = out_valid && out_ready;
  assign advance = beat_pop || pop;

  always_comb begin
    issue = 1'b0;
    issue_desc = 1'b0;
    issue_last = 1'b0;
    if (core_active && outstanding < 3'(CREDITS)) begin
      if (reader == R_IDLE && committed_seen != frames_issued) begin
        issue = 1'b1;
        issue_desc = 1'b1;
      end else if (reader == R_BODY) begin
        issue = 1'b1;
        issue_last = rd_next[ADDRESS_BITS-1:0] == body_end;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      reader <= R_IDLE;
      frames_issued <= '0;
      frames_consumed <= '0;
      rd_pointer <= '0;
      body_end <= '0;
      outstanding <= '0;
      tag_valid <= '0;
      tag_desc <= '0;
      tag_last <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      last_queued <= 1'b0;
      last_index <= '0;
    end else if (!core_active) begin
      reader <= R_IDLE;
      frames_issued <= '0;
      frames_consumed <= '0;
      rd_pointer <= '0;
      outstanding <= '0;
      tag_valid <= '0;
      // the queue empties behind the beats of a word already taken
      queue_tail <= queue_head + 2'(advance);
      queue_count <= '0;
      last_queued <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], issue};
      tag_desc <= {tag_desc[READ_LATENCY-2:0], issue_desc};
      tag_last <= {tag_last[READ_LATENCY-2:0], issue_last};
      outstanding <= outstanding + 3'(issue) - 3'(advance);

      if (issue) rd_pointer <= rd_next;

      case (reader)
        R_IDLE:
          if (issue) begin
            frames_issued <= frames_issued + 1'b1;
            reader <= R_DESC;
          end
        R_DESC:
          // the descriptor gives the end of the frame
          if (write && tag_desc[READ_LATENCY-1]) begin
            body_end <= mem_rd_data[43 +: ADDRESS_BITS];
            reader <= reader_t'(mem_double ? R_STOP : R_BODY);
          end
        R_BODY:
          if (issue_last) reader <= R_IDLE;
        default: ;
      endcase

      if (write) queue_tail <= queue_tail + 1'b1;
      queue_count <= queue_count + 3'(write) - 3'(advance);

      if (write && tag_last[READ_LATENCY-1]) begin
        last_queued <= 1'b1;
        last_index <= queue_tail;
      end else if (advance && out_last) last_queued <= 1'b0;

      // a stored frame counts as read once its last word is taken
      if ((take && last_queued) || (pop && out_last)) frames_consumed <= frames_consumed + 1'b1;
    end

  always_ff @(posedge core_clk)
    if (write) begin
      queue_data[queue_tail] <= mem_rd_data;
      queue_desc[queue_tail] <= tag_desc[READ_LATENCY-1];
      queue_error[queue_tail] <= mem_double;
    end

  // The head and its beats go on through a flush, which writes no entry, so
  // a word taken leaves whole. queue_head_high is bit 1 of the head, kept
  // as a register of its own so that the select below maps onto two LUT4s
  // per bit instead of three.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_head_high <= 1'b0;
      word_sending <= 1'b0;
      word_done <= 1'b0;
      beat <= '0;
    end else begin
      if (advance) begin
        queue_head <= queue_head + 1'b1;
        queue_head_high <= queue_head_high ^ queue_head[0];
      end
      if (take) begin
        word_sending <= 1'b1;
        beat <= 2'd1;
      end else if (word_sending) begin
        beat <= beat + 1'b1;
        if (beat == 2'd3) word_sending <= 1'b0;
      end
      if (take) word_done <= out_last;
      else if (beat_pop && out_last) word_done <= 1'b1;
    end

  always_comb
    for (int index = 0; index < 64; index++) begin
      logic low;
      low = queue_head[1] ? queue_head[0] : queue_head[0] ? queue_data[1][index] : queue_data[0][index];
      out_data[index] = !queue_head_high ? low : low ? queue_data[3][index] : queue_data[2][index];
    end

  assign out_desc = queue_desc[queue_head];
  assign out_error = queue_error[queue_head];

  // a store word holds the head and the entries after it up to the last
  // entry of the frame
  assign last_offset = last_index - queue_head;

  always_comb
    for (int entry = 0; entry < CREDITS; entry++)
      word_entries[entry] = !last_queued || 2'(2'(entry) - queue_head) <= last_offset;

  assign word_error = (queue_error & word_entries) != '0;

  // memory

  fh_ecc_sram_2c #(
    .DEPTH     (DEPTH),
    .DATA      (64),
    .DECODE_REG(READ_LATENCY - 2)
  ) memory (
    .wr_clk         (rx_clk),
    .wr_en          (mem_wr_en),
    .wr_addr        (mem_wr_addr),
    .wr_data        (mem_wr_data),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_clk         (core_clk),
    .rd_en          (issue),
    .rd_addr        (rd_pointer[ADDRESS_BITS-1:0]),
    .rd_valid       (mem_rd_valid),
    .rd_data        (mem_rd_data),
    .rd_single_error(mem_single),
    .rd_double_error(mem_double)
  );

`ifndef SYNTHESIS
  always @(posedge core_clk)
    if (core_active && tag_valid[READ_LATENCY-1] && !mem_rd_valid)
      $error("fh_link_buffer: read data missing");
`endif

  // pointer crossings
  // The decode is pipelined because the mapper builds it as one chain of
  // LUTs. The extra receive cycle only understates the free space.
  fh_gray_sync #(
    .WIDTH   (POINTER_BITS),
    .PIPELINE(1)
  ) read_pointer_sync (
    .src_clk  (core_clk),
    .src_rst_n(core_rst_n),
    .src_count(rd_pointer),
    .dst_clk  (rx_clk),
    .dst_rst_n(rx_rst_n),
    .dst_count(rd_seen)
  );

  fh_gray_sync #(
    .WIDTH(8)
  ) commit_sync (
    .src_clk  (rx_clk),
    .src_rst_n(rx_rst_n),
    .src_count(commit_count),
    .dst_clk  (core_clk),
    .dst_rst_n(core_rst_n),
    .dst_count(committed_seen)
  );

  // one stage more than the bridge, so a toggle cleared by a receive reset
  // arrives only after the core side has gone inactive
  cell_sync #(
    .WIDTH (2),
    .STAGES(3)
  ) event_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({overflow_toggle, error_toggle}),
    .q    ({overflow_seen, error_seen})
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) flush_request <= 1'b0;
    else flush_request <= core_active && queue_count != '0 && out_desc && out_error;

  // The flush is flagged from its request until the bridge is active again,
  // so that the link does not take it for a receive reset. The flag gives up
  // after 64 cycles, the receive clock monitor's limit, because a receive
  // reset during the flush keeps the bridge inactive.
  logic       flush_hold;
  logic [5:0] flush_wait;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      flush_hold <= 1'b0;
      flush_wait <= '0;
    end else if (flush_request) begin
      flush_hold <= 1'b1;
      flush_wait <= '0;
    end else if (core_active || flush_wait == '1) flush_hold <= 1'b0;
    else flush_wait <= flush_wait + 1'b1;

  assign flushing = flush_request || flush_hold;

  // counts in the core clock; frames lost are those not consumed at the flush
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_active_q <= 1'b0;
      committed_prev <= '0;
      error_prev <= 1'b0;
      overflow_prev <= 1'b0;
      flush_left <= '0;
      count_frame <= 1'b0;
      count_error <= 1'b0;
      count_overflow <= 1'b0;
      count_flushed <= 1'b0;
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      core_active_q <= core_active;
      error_prev <= error_seen;
      overflow_prev <= overflow_seen;
      committed_prev <= core_active ? committed_seen : '0;
      count_frame <= core_active && committed_seen != committed_prev;
      count_error <= core_active && error_seen != error_prev;
      count_overflow <= core_active && overflow_seen != overflow_prev;
      count_flushed <= flush_left != '0;
      count_corrected <= write && mem_single;
      count_uncorrectable <= write && mem_double;
      if (core_active_q && !core_active) flush_left <= committed_prev - frames_consumed;
      else if (flush_left != '0) flush_left <= flush_left - 1'b1;
    end

endmodule
