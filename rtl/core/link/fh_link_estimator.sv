module fh_link_estimator
  import fh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   link_index,
  input  logic         enable,
  input  logic         rx_running,
  input  logic         carrier,
  input  logic [31:0]  air_time,
  input  logic [19:0]  exchange_period,
  input  logic [11:0]  outlier_limit,
  input  logic [7:0]   gain,
  input  logic [3:0]   acquire_count,
  input  logic [3:0]   loss_count,

  // response from the parser, stamped t4 at arrival
  input  logic         resp_valid,
  output logic         resp_ready,
  // bits 31:16 of a response's sequence field are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  resp_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  resp_t1,
  input  logic [31:0]  resp_t2,
  input  logic [31:0]  resp_t3,
  input  logic [31:0]  resp_t4,
  input  logic [15:0]  frames_read,
  input  logic         verdict,

  // store recovery cut-off, the link's own copy
  input  logic         cutoff,
  input  logic         cutoff_failed,

  // request handshake with the transmit side
  input  logic         tx_active,
  output logic         req_toggle,
  output logic [15:0]  req_seq,
  input  logic         ack_toggle,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_record,

  output link_state_t  state,
  output logic [31:0]  estimate,
  output logic         estimate_valid,
  output logic         busy,

  output logic         count_responses,
  output logic         count_unexpected,
  output logic         count_outliers,
  output logic         count_losses,
  output logic         count_requests
);

  // link conditions
  logic        link_up;
  logic        change;
  link_state_t change_state;
  logic [7:0]  change_cause;
  logic        requests_run;

  assign link_up = rx_running && carrier;
  assign requests_run = state == LINK_ACQUIRING || state == LINK_ACQUIRED;

  always_comb begin
    change = 1'b1;
    change_state = state;
    change_cause = EV_REGISTER;
    if (!enable) begin
      change = state != LINK_DISABLED;
      change_state = LINK_DISABLED;
    end else if (state == LINK_DISABLED) begin
      change_state = link_state_t'(link_up ? LINK_ACQUIRING : LINK_DOWN);
    end else if (requests_run && !link_up) begin
      change_state = LINK_DOWN;
      change_cause = rx_running ? EV_CARRIER : EV_RX_CLOCK;
    end else if (state == LINK_DOWN && link_up) begin
      change_state = LINK_ACQUIRING;
      change_cause = EV_LINK_UP;
    end else change = 1'b0;
  end

  // one action a cycle, each with room for two records
  logic [1:0]  record_count;
  logic        idle;
  logic        boundary_waiting;
  logic        boundary_push;
  logic        do_change;
  logic        do_response;
  logic        do_request;
  logic [19:0] timer;
  logic        request_due;
  logic        outstanding;
  logic        handshake_free;

  // a queued recovery boundary record goes before any other action
  assign idle = !busy && record_count == '0;
  assign handshake_free = !tx_active || req_toggle == ack_toggle;
  assign boundary_push = idle && boundary_waiting;
  assign do_change = idle && !boundary_waiting && change;
  assign resp_ready = idle && !boundary_waiting && !change;
  assign do_response = resp_valid && resp_ready;
  assign do_request = idle && !boundary_waiting && !change && !resp_valid && requests_run && request_due
                      && handshake_free;

  // response pipeline
  logic [4:0]  stage;
  logic [15:0] p_seq;
  logic [31:0] p_t1;
  logic [31:0] p_t4;
  logic        exchange_clear;
  logic [31:0] p_round;
  logic [31:0] p_turn;
  logic [31:0] p_measure;
  logic        p_expected;
  logic [31:0] p_diff;
  logic [11:0] p_limit;
  logic        p_outlier;
  logic signed [26:0] p_product;
  logic signed [17:0] diff_short;
  logic signed [8:0]  gain_signed;
  logic [31:0] updated;
  logic        diff_small;
  logic        diff_negative;
  logic        diff_fraction;
  logic [14:0] limit_side;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the sign of the sum is used
  logic [14:0] limit_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign busy = stage != '0;
  assign diff_short = p_diff[17:0];
  assign gain_signed = {1'b0, gain};
  assign updated = estimate + 32'(p_product >>> 8);

  // outlier test on bits 17:4 of the difference, since 16 * limit < 2^17:
  // d > 16L is d - 16L - 1 >= 0, and d < -16L is d + 16L < 0
  assign diff_small = p_diff[31:17] == {15{p_diff[17]}};
  assign diff_negative = p_diff[17];
  assign diff_fraction = !diff_negative && p_diff[3:0] != '0;
  assign limit_side = {3'd0, p_limit} ^ {15{!diff_negative}};
  assign limit_sum = {p_diff[17], p_diff[17:4]} + limit_side + 15'(diff_fraction);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else stage <= {stage[3:0], do_response};

  always_ff @(posedge clk) begin
    if (do_response) begin
      p_seq <= resp_seq[15:0];
      p_t1 <= resp_t1;
      p_t4 <= resp_t4;
      p_round <= resp_t4 - resp_t1;
      p_turn <= resp_t3 - resp_t2;
    end
    if (exchange_clear) begin
      p_seq[15:8] <= '0;
      p_t1[31:16] <= '0;
    end
    if (stage[0]) begin
      p_measure <= (p_round - p_turn) << 3;
      p_expected <= requests_run && outstanding && p_seq == req_seq;
    end
    if (stage[1]) begin
      p_diff <= p_measure - estimate;
      p_limit <= outlier_limit;
    end
    if (stage[2]) begin
      p_outlier <= !diff_small || limit_sum[14] == diff_negative;
      p_product <= diff_short * gain_signed;
    end
  end

  // state, estimate and records
  logic [3:0]   accepted;
  logic [3:0]   misses;
  logic [3:0]   acquire_target;
  logic [3:0]   loss_target;
  logic [1:0]   record_push;
  logic         event_take;
  logic         event_alone;
  logic [1:0]   exchange_records;
  logic [31:0]  shown_estimate;
  link_state_t  event_next;
  logic [7:0]   event_cause;
  logic [7:0]   result_now;
  logic         show_event;
  link_state_t  shown_next;
  logic [7:0]   shown_cause;
  logic [15:0]  shown_frames;
  logic [31:0]  shown_time;
  logic [7:0]   result;
  logic [15:0]  frames_now;
  logic         ack_seen;

  assign acquire_target = acquire_count == '0 ? 4'd1 : acquire_count;
  assign loss_target = loss_count == '0 ? 4'd1 : loss_count;

  // a frame judged in the same cycle was judged before the change
  assign frames_now = frames_read + 16'(verdict);

  // outcome of this cycle's action
  logic link_lost;
  logic miss_event;
  logic lose;
  logic miss_count;
  logic acquire_now;
  logic accept_acquired;
  logic estimate_clear;
  logic estimate_seed;
  logic estimate_update;
  logic timer_count;
  logic timer_reload;
  logic [31:0] estimate_next;

  assign link_lost = do_change && (change_state == LINK_DOWN || change_state == LINK_DISABLED);

  // a request left unanswered and an outlier both count as misses once acquired
  assign miss_event = (do_request && outstanding && state == LINK_ACQUIRED)
                      || (stage[3] && p_expected && state != LINK_ACQUIRING && p_outlier);

  always_comb begin
    lose = 1'b0;
    miss_count = 1'b0;
    if (miss_event) begin
      if (misses + 1'b1 >= loss_target) begin
        lose = 1'b1;
      end else miss_count = 1'b1;
    end
  end

  assign estimate_seed = stage[3] && p_expected && state == LINK_ACQUIRING && (!estimate_valid || p_outlier);
  assign estimate_update = stage[3] && p_expected && !p_outlier && (state != LINK_ACQUIRING || estimate_valid);
  assign estimate_clear = link_lost || lose || (do_request && outstanding && state == LINK_ACQUIRING);
  assign acquire_now = stage[3] && p_expected && state == LINK_ACQUIRING
                       && (estimate_seed ? acquire_target == 4'd1 : accepted + 1'b1 >= acquire_target);
  assign accept_acquired = stage[3] && p_expected && state != LINK_ACQUIRING && !p_outlier;

  // the period runs from the due time, so a request held back by a response
  // or a pending record does not move the later ones; the timer holds the
  // ticks left plus one, and 0 acts as 1
  assign timer_count = requests_run && timer[19:1] != '0;
  assign timer_reload = requests_run && timer[19:1] == '0 && !request_due;

  // the next estimate is written out, so that each bit maps onto one LUT
  assign estimate_next = {32{!estimate_clear}} & (estimate_seed ? p_measure : updated);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= LINK_DISABLED;
      estimate <= '0;
      estimate_valid <= 1'b0;
      accepted <= '0;
      misses <= '0;
      outstanding <= 1'b0;
      timer <= '0;
      request_due <= 1'b0;
      req_seq <= '0;
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
      record_count <= '0;
      count_responses <= 1'b0;
      count_unexpected <= 1'b0;
      count_outliers <= 1'b0;
      count_losses <= 1'b0;
      count_requests <= 1'b0;
    end else begin
      if (do_change) state <= change_state;
      else if (lose) state <= LINK_ACQUIRING;
      else if (acquire_now) state <= LINK_ACQUIRED;

      if (estimate_clear || estimate_seed || estimate_update) estimate <= estimate_next;

      if (estimate_clear) estimate_valid <= 1'b0;
      else if (stage[3] && p_expected && state == LINK_ACQUIRING) estimate_valid <= 1'b1;

      if (estimate_clear) accepted <= '0;
      else if (estimate_seed) accepted <= 4'd1;
      else if (estimate_update && state == LINK_ACQUIRING) accepted <= accepted + 1'b1;

      if (link_lost || lose || acquire_now || accept_acquired) misses <= '0;
      else if (miss_count) misses <= misses + 1'b1;

      if (link_lost) outstanding <= 1'b0;
      else if (do_request) outstanding <= 1'b1;
      else if (stage[3] && p_expected) outstanding <= 1'b0;

      if (link_lost) timer <= '0;
      else if (timer_reload) timer <= exchange_period;
      else if (timer_count) timer <= timer - 1'b1;

      if (link_lost || do_request) request_due <= 1'b0;
      else if (timer_reload) request_due <= 1'b1;

      if (do_request) req_seq <= req_seq + 1'b1;
      if (!tx_active) req_toggle <= 1'b0;
      else if (do_request) req_toggle <= !req_toggle;
      ack_seen <= ack_toggle;

      if (ev_valid && ev_ready) record_count <= record_count - 1'b1;
      if (record_push != '0) record_count <= record_push;

      // an outlier ignored is a response that was not accepted
      count_responses <= stage[3] && p_expected && (estimate_seed || !p_outlier);
      count_unexpected <= stage[3] && !p_expected;
      // a seed is never an outlier
      count_outliers <= stage[3] && p_expected && p_outlier && (state == LINK_ACQUIRED || estimate_valid);
      count_losses <= lose || (do_change && (change_cause == EV_CARRIER || change_cause == EV_RX_CLOCK));
      count_requests <= tx_active && ack_toggle != ack_seen;
    end

  // Recovery boundaries: the cut-off's rise (cause 7) and fall (cause 8, or 9
  // after a failed drain) are noted with the frames read before that cycle
  // and the air time, two deep, because the next recovery can start before
  // the record of the last one's end has left.
  logic             cutoff_last;
  logic             boundary;
  logic [1:0]       boundary_valid;
  logic             boundary_write;
  logic             boundary_read;
  logic [1:0][1:0]  boundary_kind;
  logic [1:0][15:0] boundary_frames;
  logic [1:0][31:0] boundary_time;
  logic [1:0]       head_kind;
  logic [7:0]       boundary_cause;

  assign boundary = cutoff != cutoff_last;
  assign boundary_waiting = boundary_valid[boundary_read];
  assign head_kind = boundary_kind[boundary_read];
  assign boundary_cause = !head_kind[1] ? EV_RECOVERY_DRAIN
                          : head_kind[0] ? EV_RECOVERY_FAILED : EV_RECOVERY_REBUILT;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cutoff_last <= 1'b0;
      boundary_valid <= '0;
      boundary_write <= 1'b0;
      boundary_read <= 1'b0;
    end else begin
      cutoff_last <= cutoff;
      if (boundary) begin
        boundary_valid[boundary_write] <= 1'b1;
        boundary_write <= !boundary_write;
      end
      if (boundary_push) begin
        boundary_valid[boundary_read] <= 1'b0;
        boundary_read <= !boundary_read;
      end
    end

  always_ff @(posedge clk)
    if (boundary) begin
      boundary_kind[boundary_write] <= {!cutoff, cutoff_failed};
      boundary_frames[boundary_write] <= frames_read;
      boundary_time[boundary_write] <= air_time;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && boundary && boundary_valid[boundary_write])
      $error("fh_link_estimator: link %0d recovery boundary record overwritten", link_index);
`endif

  // A link event record is pushed in the cycle of its change, and the records
  // of a response one cycle after its decision, once the estimate has settled.
  // The queue is empty whenever records are pushed, and a second record is
  // always a link event. A boundary record shows the state at its push, so
  // the state it carries is that of the link's last event record.
  always_comb begin
    event_take = 1'b0;
    event_next = LINK_ACQUIRING;
    event_cause = EV_MISSED;
    result_now = EX_ACCEPTED;
    if (do_change) begin
      event_take = 1'b1;
      event_next = change_state;
      event_cause = change_cause;
    end else if (do_request && lose) begin
      event_take = 1'b1;
    end else if (stage[3]) begin
      if (!p_expected) result_now = EX_UNEXPECTED;
      else if (estimate_seed) result_now = estimate_valid ? EX_RESEED : EX_SEED;
      else if (p_outlier) result_now = EX_OUTLIER;
      if (acquire_now) begin
        event_take = 1'b1;
        event_next = LINK_ACQUIRED;
        event_cause = EV_ACQUIRED;
      end else if (lose) begin
        event_take = 1'b1;
        event_cause = EV_OUTLIERS;
      end
    end
  end

  assign event_alone = (event_take && !stage[3]) || boundary_push;
  assign record_push = event_alone ? 2'd1 : stage[4] ? exchange_records : 2'd0;

  // The exchange fields stay in the response registers, which hold still until
  // the queue is empty. The upper halves of the sequence and t1 and the
  // estimate field are cleared when an event record is shown, because they
  // read as zero there.
  assign exchange_clear = event_alone || (ev_valid && ev_ready);

  always_ff @(posedge clk) begin
    if (boundary_push) begin
      shown_next <= state;
      shown_cause <= boundary_cause;
      shown_frames <= boundary_frames[boundary_read];
      shown_time <= boundary_time[boundary_read];
    end else if (event_take) begin
      shown_next <= event_next;
      shown_cause <= event_cause;
      shown_frames <= frames_now;
      shown_time <= air_time;
    end
    if (stage[3]) begin
      result <= result_now;
      exchange_records <= event_take ? 2'd2 : 2'd1;
    end
    if (exchange_clear) shown_estimate <= '0;
    else if (stage[4]) shown_estimate <= estimate;
    if (event_alone || (ev_valid && ev_ready)) show_event <= 1'b1;
    else if (stage[4]) show_event <= 1'b0;
  end

  always_comb begin
    ev_record[7:0] = {show_event ? TR_EVENT : TR_EXCHANGE, 1'b0, link_index};
    ev_record[15:8] = show_event ? {6'd0, shown_next} : result;
    ev_record[23:16] = show_event ? shown_cause : p_seq[7:0];
    ev_record[31:24] = p_seq[15:8];
    ev_record[47:32] = show_event ? shown_frames : p_t1[15:0];
    ev_record[63:48] = p_t1[31:16];
    ev_record[95:64] = show_event ? shown_time : p_t4;
    ev_record[127:96] = shown_estimate;
  end

  assign ev_valid = record_count != '0;

endmodule
