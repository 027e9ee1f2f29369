module fh_link_judge
  import fh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  link_index,

  // schedule division, started once the symbol time is known
  input  logic        div_start,
  output logic        div_busy,
  input  logic [31:0] origin,
  input  logic [15:0] symbol_period,

  // fragment from the parser
  input  logic        judge_request,
  output logic        judge_accept,
  output logic        judge_done,
  output logic        judge_store,
  input  logic        abort_direct,
  input  logic        abort_ecc,
  input  logic        cutoff,
  output logic        cut,
  output logic        custody,
  input  logic [31:0] arrival,
  input  logic [31:0] seq,
  input  logic [31:0] symbol_time,
  input  logic [10:0] length,
  input  logic        control,
  input  logic [7:0]  frag_index,
  input  logic [7:0]  frag_count,
  input  logic [7:0]  other_count,

  // link state and configuration at the verdict
  input  link_state_t state,
  input  logic [27:0] delay,
  input  logic        estimator_busy,
  input  logic [31:0] deadline_offset,
  input  logic [31:0] window_early,
  input  logic [31:0] window_late,
  input  logic [31:0] hold_limit,

  // store outcome
  input  logic        st_done_valid,
  input  logic [2:0]  st_done_status,
  input  logic [11:0] st_done_first,
  input  logic [11:0] st_done_last,
  input  logic [4:0]  st_done_pages,

  output logic        ins_valid,
  input  logic        ins_ready,
  output desc_t       ins_desc,

  output logic        count_stored,
  output logic        count_late,
  output logic        count_early,
  output logic        count_expired,
  output logic        count_dropped,
  output logic        count_recovery
);

  // The schedule divides T - origin by restoring division, one quotient bit a
  // cycle. A negative difference x is divided as ~x = -x - 1, so that
  // floor(x / p) is ~q and x mod p is p - 1 - r, and nothing is negated.
  // last_residue tracks r == p - 1, which holds on while ones are shifted in
  // and starts whenever the kept value is exactly p - 1 (trial of -1). The slot
  // and the schedule flag are read from the divider registers, which hold from
  // the end of the division until the next header, past the verdict.
  logic [31:0] difference;
  logic [31:0] dividend;
  logic [15:0] divisor;
  logic [15:0] partial;
  logic [16:0] shifted;
  logic [16:0] trial;
  logic        negative;
  logic        last_residue;
  logic [5:0]  div_count;
  logic        div_finish;
  logic        div_done;
  logic        div_valid;
  logic [4:0]  slot;
  logic        off_schedule;

  assign difference = symbol_time - origin;
  assign shifted = {partial, dividend[31]};
  assign trial = shifted - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_count <= '0;
      div_finish <= 1'b0;
      div_done <= 1'b0;
    end else begin
      div_finish <= 1'b0;
      div_done <= 1'b0;
      if (div_start && !div_busy) begin
        div_busy <= 1'b1;
        div_count <= 6'd32;
      end else if (div_busy && div_count != '0) begin
        div_count <= div_count - 1'b1;
        if (div_count == 6'd1) div_finish <= 1'b1;
      end else if (div_finish) begin
        div_busy <= 1'b0;
        div_done <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (div_start && !div_busy) begin
      dividend <= difference ^ {32{difference[31]}};
      negative <= difference[31];
      divisor <= symbol_period;
      partial <= '0;
      last_residue <= 1'b0;
    end else if (div_busy && div_count != '0) begin
      dividend <= dividend << 1;
      slot <= {slot[3:0], trial[16] == negative};
      partial <= trial[16] ? shifted[15:0] : trial[15:0];
      last_residue <= (last_residue && dividend[31]) || trial == '1;
    end

  assign off_schedule = negative ? !last_residue : partial != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) div_valid <= 1'b0;
    else if (div_start) div_valid <= 1'b0;
    else if (div_done) div_valid <= 1'b1;

  // verdict pipeline: capture, comparisons, decision
  logic        queue_full;
  logic        stage_edges;
  logic        stage_decide;
  logic [31:0] offset;
  logic [31:0] v_offset;
  logic [31:0] v_room;
  logic [31:0] v_early;
  logic [31:0] v_late;
  logic [31:0] v_hold;
  link_state_t v_state;
  logic        v_out_of_range;
  logic [31:0] late_margin;
  logic [31:0] early_margin;
  logic        late;
  logic        early;
  logic        expired;
  logic        hold_ok;
  reason_t     reason;
  logic        flag_late;
  logic        flag_early;
  logic        flag_expired;

  assign judge_accept = judge_request && div_valid && !estimator_busy && !stage_edges && !stage_decide
                        && !queue_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_edges <= 1'b0;
      stage_decide <= 1'b0;
    end else begin
      stage_edges <= judge_accept;
      stage_decide <= stage_edges;
    end

  // the arrival and symbol time hold still from the header until the verdict,
  // so their difference is ready long before the divider
  always_ff @(posedge clk)
    offset <= arrival - symbol_time;

  // With r = a - T, a fragment is late when r - d - WINDOW_LATE is after zero
  // and early when -(r - d + WINDOW_EARLY) is, and its hold room is
  // DEADLINE_OFFSET - r.
  always_ff @(posedge clk) begin
    if (judge_accept) begin
      v_state <= state;
      v_offset <= offset - {{4{delay[27]}}, delay};
      v_room <= deadline_offset - offset;
      v_early <= window_early;
      v_late <= window_late;
      v_hold <= hold_limit;
      // in range when the difference lies strictly inside +-2^30
      v_out_of_range <= !(offset[31:30] == 2'b00 || (offset[31:30] == 2'b11 && offset[29:0] != '0));
    end
    if (stage_edges) begin
      late <= !late_margin[31] && late_margin != '0;
      early <= early_margin[31] && early_margin[30:0] != '0;
      expired <= v_room[31] && v_room[30:0] != '0;
      hold_ok <= !($signed(v_hold) < $signed(v_room));
    end
  end

  assign late_margin = v_offset - v_late;
  assign early_margin = v_offset + v_early;

  always_comb begin
    reason = R_STORED;
    flag_late = 1'b0;
    flag_early = 1'b0;
    flag_expired = 1'b0;
    if (v_state == LINK_DISABLED) reason = R_DISABLED;
    else if (v_out_of_range) reason = R_RANGE;
    else if (off_schedule) reason = R_SCHEDULE;
    else if (expired) begin
      reason = R_EXPIRED;
      if (v_state != LINK_ACQUIRED) reason = R_NOT_ACQUIRED;
      flag_late = 1'b1;
      flag_expired = 1'b1;
    end else begin
      flag_late = late;
      flag_early = early && !late;
      if (v_state != LINK_ACQUIRED) reason = R_NOT_ACQUIRED;
      else if (flag_early && !hold_ok) reason = R_HOLD;
    end
  end

  assign judge_done = stage_decide;
  assign judge_store = reason == R_STORED;

  // A fragment judged while the store's recovery cut-off is on is tagged at
  // its verdict. Its words still go to the store, which discards them, and
  // it leaves with reason 16 unless the judge refused it for its own reason.
  logic cut_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cut_tag <= 1'b0;
    else if (judge_accept) cut_tag <= cutoff;

  assign cut = cut_tag;

  // two places in fragment order: a verdict fills the back, the head is offered
  // to the sorter, and a stored fragment waits for its done pulse
  desc_t   head;
  desc_t   back;
  logic [5:0] head_now;
  logic [5:0] back_now;
  logic    head_keep;
  logic    back_keep;
  logic    head_valid;
  logic    head_wait;
  logic    back_valid;
  logic    back_wait;
  logic    done_head;
  logic    done_back;
  logic    abort_head;
  logic    abort_back;
  logic    ecc_head;
  logic    ecc_back;
  logic    move;
  logic    pop;
  reason_t done_reason;

  always_comb
    case (st_done_status)
      ST_NO_SPACE: done_reason = R_NO_SPACE;
      ST_QUOTA:    done_reason = R_QUOTA;
      ST_ABORTED:  done_reason = R_ABORTED;
      ST_RECOVERY: done_reason = R_RECOVERY;
      default:     done_reason = R_STORED;
    endcase

  // the done pulse belongs to the oldest waiting fragment, an abort to the newest
  assign done_head = st_done_valid && head_valid && head_wait;
  assign done_back = st_done_valid && !(head_valid && head_wait);
  assign abort_back = abort_direct && back_valid;
  assign abort_head = abort_direct && !back_valid;
  assign ecc_back = abort_ecc && back_valid;
  assign ecc_head = abort_ecc && !back_valid;

  // Store bit and reason after the store outcome or an abort. A fragment
  // aborted for a link buffer error keeps reason 14 from its abort word until
  // the store reports the abort. A cut-off fragment keeps reason 16 whatever
  // happens to its words, since none of them is stored.
  function automatic logic [5:0] outcome(input logic [5:0] held, input logic done, input logic abort,
                                         input logic ecc);
    logic [5:0] r;
    r = held;
    if (held[4:0] != R_RECOVERY) begin
      if (done && st_done_status != ST_STORED)
        r = {1'b0, st_done_status == ST_ABORTED && held[4:0] == R_LINK_ECC ? R_LINK_ECC : done_reason};
      if (abort) r = {1'b0, ecc ? R_LINK_ECC : R_ABORTED};
      else if (ecc) r = {held[5], R_LINK_ECC};
    end
    return r;
  endfunction

  assign head_now = outcome({head.store, head.reason}, done_head, abort_head, ecc_head);
  assign back_now = outcome({back.store, back.reason}, done_back, abort_back, ecc_back);

  assign ins_valid = head_valid && !head_wait;
  assign ins_desc = head;
  assign pop = ins_valid && ins_ready;
  assign move = back_valid && (!head_valid || pop);
  assign queue_full = back_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_wait <= 1'b0;
      back_valid <= 1'b0;
      back_wait <= 1'b0;
      count_stored <= 1'b0;
      count_late <= 1'b0;
      count_early <= 1'b0;
      count_expired <= 1'b0;
      count_dropped <= 1'b0;
      count_recovery <= 1'b0;
      head_keep <= 1'b0;
      back_keep <= 1'b0;
      custody <= 1'b0;
    end else begin
      if (move) begin
        head_valid <= 1'b1;
        head_wait <= back_wait && !done_back && !abort_back;
      end else begin
        if (pop) head_valid <= 1'b0;
        head_wait <= head_wait && !done_head && !abort_head;
      end

      if (stage_decide) begin
        back_valid <= 1'b1;
        back_wait <= judge_store;
      end else begin
        if (move) back_valid <= 1'b0;
        back_wait <= back_wait && !done_back && !abort_back;
      end

      count_stored <= pop && head.reason == R_STORED;
      count_late <= pop && head.late;
      count_early <= pop && head.early;
      count_expired <= pop && head.expired;
      count_dropped <= pop && head.reason != R_STORED;
      count_recovery <= pop && head.reason == R_RECOVERY;

      // custody of a fragment that may hold pages, from its verdict until
      // its descriptor's last beat has left
      if (move) head_keep <= back_keep;
      if (stage_decide) back_keep <= judge_store && !cut_tag;
      custody <= (judge_accept && !cutoff) || ((stage_edges || stage_decide) && !cut_tag)
                 || (back_valid && back_keep) || (head_valid && head_keep);
    end

  // the page fields take the done pulse directly; the other fields move as a whole
  always_ff @(posedge clk) begin
    if (move) head <= back;
    {head.store, head.reason} <= move ? back_now : head_now;
    if (done_head || (move && done_back)) begin
      head.first_page <= st_done_first;
      head.last_page <= st_done_last;
      head.pages <= st_done_pages;
    end

    if (judge_accept) back.deadline <= symbol_time + deadline_offset;
    if (stage_decide) begin
      back.link <= link_index;
      back.store <= judge_store && !cut_tag;
      back.reason <= judge_store && cut_tag ? R_RECOVERY : reason;
      back.late <= flag_late;
      back.early <= flag_early;
      back.expired <= flag_expired;
      back.seq <= seq;
      back.symbol_time <= symbol_time;
      back.slot <= slot;
      back.arrival <= arrival;
      back.length <= length;
      back.control <= control;
      back.frag_index <= frag_index;
      back.frag_count <= frag_count;
      back.other_count <= other_count;
      back.first_page <= '0;
      back.last_page <= '0;
      back.pages <= '0;
    end else begin
      {back.store, back.reason} <= back_now;
      if (done_back) begin
        back.first_page <= st_done_first;
        back.last_page <= st_done_last;
        back.pages <= st_done_pages;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (st_done_valid && !(head_valid && head_wait) && !(back_valid && back_wait))
      $error("fh_link_judge: store done without a waiting fragment");

  // a recovery outcome belongs exactly to the fragments cut off at their verdict
  always @(posedge clk)
    if (rst_n && st_done_valid
        && ((st_done_status == ST_RECOVERY) != ((done_head ? head.reason : back.reason) == R_RECOVERY)))
      $error("fh_link_judge: store status %0d for a fragment with reason %0d", st_done_status,
             done_head ? head.reason : back.reason);
`endif

endmodule
