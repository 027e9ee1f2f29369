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
  logic        do_change;
  logic        do_response;
  logic        do_request;
  logic [19:0] timer;
  logic        request_due;
  logic        outstanding;
  logic        handshake_free;

  assign idle = !busy && record_count == '0;
  assign handshake_free = !tx_active || req_toggle == ack_toggle;
  assign do_change = idle && change;
  assign resp_ready = idle && !change;
  assign do_response = resp_valid && resp_ready;
  assign do_request = idle && !change && !resp_valid && requests_run && request_due && handshake_free;

  // response pipeline
  logic [3:0]  stage;
  logic [15:0] p_seq;
  logic [31:0] p_t1;
  logic [31:0] p_t4;
  logic [31:0] p_round;
  logic [31:0] p_turn;
  logic [31:0] p_measure;
  logic        p_expected;
  logic [31:0] p_diff;
  logic [16:0] p_limit;
  logic        p_outlier;
  logic signed [26:0] p_product;
  logic signed [17:0] diff_short;
  logic signed [8:0]  gain_signed;
  logic [31:0] updated;

  assign busy = stage != '0;
  assign diff_short = p_diff[17:0];
  assign gain_signed = {1'b0, gain};
  assign updated = estimate + 32'(p_product >>> 8);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else stage <= {stage[2:0], do_response};

  always_ff @(posedge clk) begin
    if (do_response) begin
      p_seq <= resp_seq[15:0];
      p_t1 <= resp_t1;
      p_t4 <= resp_t4;
      p_round <= resp_t4 - resp_t1;
      p_turn <= resp_t3 - resp_t2;
    end
    if (stage[0]) begin
      p_measure <= (p_round - p_turn) << 3;
      p_expected <= requests_run && outstanding && p_seq == req_seq;
    end
    if (stage[1]) begin
      p_diff <= p_measure - estimate;
      p_limit <= {1'b0, outlier_limit, 4'd0};
    end
    if (stage[2]) begin
      p_outlier <= $signed(p_diff) > $signed({15'd0, p_limit}) || $signed(p_diff) < -$signed({15'd0, p_limit});
      p_product <= diff_short * gain_signed;
    end
  end

  // state, estimate and records
  logic [3:0]   accepted;
  logic [3:0]   misses;
  logic [3:0]   acquire_target;
  logic [3:0]   loss_target;
  logic [1:0]   record_push;
  logic [127:0] record_first;
  logic [127:0] record_second;
  logic [127:0] record_held;
  logic [7:0]   link_byte_exchange;
  logic [7:0]   link_byte_event;
  logic [15:0]  frames_now;
  logic         ack_seen;

  assign acquire_target = acquire_count == '0 ? 4'd1 : acquire_count;
  assign loss_target = loss_count == '0 ? 4'd1 : loss_count;
  assign link_byte_exchange = {TR_EXCHANGE, 1'b0, link_index};
  assign link_byte_event = {TR_EVENT, 1'b0, link_index};

  // a frame judged in the same cycle was judged before the change
  assign frames_now = frames_read + 16'(verdict);

  function automatic logic [127:0] event_record(input logic [7:0] head, input link_state_t next,
                                                input logic [7:0] cause, input logic [15:0] frames,
                                                input logic [31:0] now);
    return {32'd0, now, 16'd0, frames, 8'd0, cause, 6'd0, next, head};
  endfunction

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
      count_responses <= 1'b0;
      count_unexpected <= 1'b0;
      count_outliers <= 1'b0;
      count_losses <= 1'b0;
      ack_seen <= ack_toggle;
      count_requests <= tx_active && ack_toggle != ack_seen;
      if (!tx_active) req_toggle <= 1'b0;

      // the period runs from the due time, so a request held back by a
      // response or a pending record does not move the later ones
      if (requests_run) begin
        if (timer != '0) begin
          timer <= timer - 1'b1;
        end else if (!request_due) begin
          request_due <= 1'b1;
          timer <= exchange_period == '0 ? '0 : exchange_period - 1'b1;
        end
      end

      if (do_change) begin
        state <= change_state;
        if (change_state == LINK_DOWN || change_state == LINK_DISABLED) begin
          estimate <= '0;
          estimate_valid <= 1'b0;
          accepted <= '0;
          misses <= '0;
          outstanding <= 1'b0;
          timer <= '0;
          request_due <= 1'b0;
        end
        if (change_cause == EV_CARRIER || change_cause == EV_RX_CLOCK) count_losses <= 1'b1;
      end

      if (do_request) begin
        req_seq <= req_seq + 1'b1;
        outstanding <= 1'b1;
        if (tx_active) req_toggle <= !req_toggle;
        request_due <= 1'b0;
        if (outstanding) begin
          if (state == LINK_ACQUIRING) begin
            estimate <= '0;
            estimate_valid <= 1'b0;
            accepted <= '0;
          end else if (misses + 1'b1 >= loss_target) begin
            state <= LINK_ACQUIRING;
            estimate <= '0;
            estimate_valid <= 1'b0;
            accepted <= '0;
            misses <= '0;
            count_losses <= 1'b1;
          end else misses <= misses + 1'b1;
        end
      end

      if (stage[3]) begin
        if (!p_expected) count_unexpected <= 1'b1;
        else begin
          count_responses <= 1'b1;
          outstanding <= 1'b0;
          // a seed is never an outlier
          if (p_outlier && (state == LINK_ACQUIRED || estimate_valid)) count_outliers <= 1'b1;
          if (state == LINK_ACQUIRING) begin
            estimate_valid <= 1'b1;
            if (!estimate_valid || p_outlier) begin
              estimate <= p_measure;
              accepted <= 4'd1;
              if (acquire_target == 4'd1) begin
                state <= LINK_ACQUIRED;
                misses <= '0;
              end
            end else begin
              estimate <= updated;
              accepted <= accepted + 1'b1;
              if (accepted + 1'b1 >= acquire_target) begin
                state <= LINK_ACQUIRED;
                misses <= '0;
              end
            end
          end else if (p_outlier) begin
            if (misses + 1'b1 >= loss_target) begin
              state <= LINK_ACQUIRING;
              estimate <= '0;
              estimate_valid <= 1'b0;
              accepted <= '0;
              misses <= '0;
              count_losses <= 1'b1;
            end else misses <= misses + 1'b1;
          end else begin
            estimate <= updated;
            misses <= '0;
          end
        end
      end

      if (ev_valid && ev_ready) record_count <= record_count - 1'b1;
      if (record_push != '0) record_count <= record_push;
    end

  // records of this cycle's action; the queue is empty whenever one is pushed
  always_comb begin
    record_push = '0;
    record_first = '0;
    record_second = '0;
    if (do_change) begin
      record_push = 2'd1;
      record_first = event_record(link_byte_event, change_state, change_cause, frames_now, air_time);
    end else if (do_request && outstanding && state == LINK_ACQUIRED && misses + 1'b1 >= loss_target) begin
      record_push = 2'd1;
      record_first = event_record(link_byte_event, LINK_ACQUIRING, EV_MISSED, frames_now, air_time);
    end else if (stage[3]) begin
      record_push = 2'd1;
      record_first[7:0] = link_byte_exchange;
      record_first[31:16] = p_seq;
      record_first[63:32] = p_t1;
      record_first[95:64] = p_t4;
      if (!p_expected) begin
        record_first[15:8] = EX_UNEXPECTED;
        record_first[127:96] = estimate;
      end else if (state == LINK_ACQUIRING) begin
        if (!estimate_valid || p_outlier) begin
          record_first[15:8] = estimate_valid ? EX_RESEED : EX_SEED;
          record_first[127:96] = p_measure;
        end else begin
          record_first[15:8] = EX_ACCEPTED;
          record_first[127:96] = updated;
        end
        if (!estimate_valid || p_outlier ? acquire_target == 4'd1 : accepted + 1'b1 >= acquire_target) begin
          record_push = 2'd2;
          record_second = event_record(link_byte_event, LINK_ACQUIRED, EV_ACQUIRED, frames_now, air_time);
        end
      end else if (p_outlier) begin
        record_first[15:8] = EX_OUTLIER;
        record_first[127:96] = estimate;
        if (misses + 1'b1 >= loss_target) begin
          record_first[127:96] = '0;
          record_push = 2'd2;
          record_second = event_record(link_byte_event, LINK_ACQUIRING, EV_OUTLIERS, frames_now, air_time);
        end
      end else begin
        record_first[15:8] = EX_ACCEPTED;
        record_first[127:96] = updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push != '0) begin
      ev_record <= record_first;
      record_held <= record_second;
    end else if (ev_valid && ev_ready) ev_record <= record_held;
  end

  assign ev_valid = record_count != '0;

endmodule
