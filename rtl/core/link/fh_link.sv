module fh_link
  import fh_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // receive, rx_clk
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [7:0]   gmii_rxd,
  input  logic         gmii_rx_dv,
  input  logic         gmii_rx_er,

  // transmit, tx_clk
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [7:0]   gmii_txd,
  output logic         gmii_tx_en,
  output logic         gmii_tx_er,

  input  logic [2:0]   link_index,

  // configuration bundle
  input  logic [7:0]   link_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // connected with the whole bundle; release and store settings are not used here
  input  logic         release_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  deadline_offset,
  input  logic [31:0]  window_early,
  input  logic [31:0]  window_late,
  input  logic [31:0]  hold_limit,
  input  logic [15:0]  symbol_period,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  symbol_origin,
  input  logic [15:0]  lane_budget,
  input  logic [11:0]  link_page_quota,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]  exchange_period,
  input  logic [11:0]  outlier_limit,
  input  logic [7:0]   gain,
  input  logic [3:0]   acquire_count,
  input  logic [3:0]   loss_count,
  input  logic [31:0]  air_time,

  input  logic [31:0]  origin,

  // store write port
  output logic         st_wr_valid,
  input  logic         st_wr_ready,
  output logic [63:0]  st_wr_data,
  output logic         st_wr_first,
  output logic         st_wr_last,
  output logic         st_wr_abort,
  output logic         st_wr_cut,
  input  logic         st_done_valid,
  input  logic [2:0]   st_done_status,
  input  logic [11:0]  st_done_first,
  input  logic [11:0]  st_done_last,
  input  logic [4:0]   st_done_pages,

  // store recovery
  input  logic         recovery_cutoff,
  input  logic         recovery_failed,
  output logic         custody,

  // sorter insertion
  output logic         ins_valid,
  input  logic         ins_ready,
  output logic [DESC_BEAT-1:0] ins_beat,

  // trace records
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [RECORD_BEAT-1:0] ev_beat,

  output logic [1:0]   state,
  output logic [31:0]  estimate,
  output logic         estimate_valid,
  output logic [15:0]  count_inc,
  output logic         count_recovery,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable
);

  // The link's own copies of its transmit reset and of its configuration.
  // Both are kept, so that synthesis neither merges the copies of the eight
  // links nor shares the logic behind them; merged, each became one net
  // reaching every link of the die. The configuration copies take a register
  // write one cycle later and need no reset: the registers they copy are
  // held in reset as long as the link is.
  logic tx_rst_n_link;

  cell_reset_sync tx_reset_sync (
    .clk      (tx_clk),
    .rst_n_in (tx_rst_n),
    .rst_n_out(tx_rst_n_link)
  );

  logic        cfg_enable;
  logic [31:0] cfg_deadline_offset;
  logic [31:0] cfg_window_early;
  logic [31:0] cfg_window_late;
  logic [31:0] cfg_hold_limit;
  logic [15:0] cfg_symbol_period;
  logic [19:0] cfg_exchange_period;
  logic [11:0] cfg_outlier_limit;
  logic [7:0]  cfg_gain;
  logic [3:0]  cfg_acquire_count;
  logic [3:0]  cfg_loss_count;

  (* keep *)
  always_ff @(posedge core_clk) begin
    cfg_enable          <= link_enable[link_index];
    cfg_deadline_offset <= deadline_offset;
    cfg_window_early    <= window_early;
    cfg_window_late     <= window_late;
    cfg_hold_limit      <= hold_limit;
    cfg_symbol_period   <= symbol_period;
    cfg_exchange_period <= exchange_period;
    cfg_outlier_limit   <= outlier_limit;
    cfg_gain            <= gain;
    cfg_acquire_count   <= acquire_count;
    cfg_loss_count      <= loss_count;
  end

  // the store's recovery cut-off, copied for the same reason
  logic cutoff;
  logic cutoff_failed;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cutoff <= 1'b0;
      cutoff_failed <= 1'b0;
    end else begin
      cutoff <= recovery_cutoff;
      cutoff_failed <= recovery_failed;
    end

  // time copies for the stamps
  logic [31:0] rx_air_gray;
  logic [31:0] tx_air_gray;

  fh_link_gray_copy #(
    .WIDTH(32)
  ) rx_time_copy (
    .src_clk  (core_clk),
    .src_count(air_time),
    .dst_clk  (rx_clk),
    .dst_rst_n(rx_rst_n),
    .dst_gray (rx_air_gray)
  );

  fh_link_gray_copy #(
    .WIDTH(32)
  ) tx_time_copy (
    .src_clk  (core_clk),
    .src_count(air_time),
    .dst_clk  (tx_clk),
    .dst_rst_n(tx_rst_n_link),
    .dst_gray (tx_air_gray)
  );

  // receive MAC
  logic        frame_start;
  logic        word_valid;
  logic [63:0] word_data;
  logic        frame_end;
  logic        frame_good;
  logic [10:0] frame_bytes;
  logic [31:0] frame_arrival;
  logic        link_status;
  logic        clock_toggle;

  fh_link_rx rx (
    .rx_clk,
    .rx_rst_n,
    .gmii_rxd,
    .gmii_rx_dv,
    .gmii_rx_er,
    .air_gray(rx_air_gray),
    .frame_start,
    .word_valid,
    .word_data,
    .frame_end,
    .frame_good,
    .frame_bytes,
    .frame_arrival,
    .link_status,
    .clock_toggle
  );

  // link buffer
  logic        buffer_active;
  logic        buffer_flushing;
  logic        buf_valid;
  logic        buf_ready;
  logic [63:0] buf_data;
  logic        buf_desc;
  logic        buf_last;
  logic        buf_error;
  logic        count_frame;
  logic        count_error;
  logic        count_overflow;
  logic        count_flushed;
  logic        word_ready;
  logic        word_last;
  logic        word_error;
  logic        word_take;
  logic        word_sending;

  fh_link_buffer buffer (
    .rx_clk,
    .rx_rst_n,
    .frame_start,
    .word_valid,
    .word_data,
    .frame_end,
    .frame_good,
    .frame_bytes,
    .frame_arrival,
    .core_clk,
    .core_rst_n,
    .core_active   (buffer_active),
    .flushing      (buffer_flushing),
    .out_valid     (buf_valid),
    .out_ready     (buf_ready),
    .out_data      (buf_data),
    .out_desc      (buf_desc),
    .out_last      (buf_last),
    .out_error     (buf_error),
    .word_ready,
    .word_last,
    .word_error,
    .word_take,
    .word_sending,
    .count_frame,
    .count_error,
    .count_overflow,
    .count_flushed,
    .count_corrected    (ecc_corrected),
    .count_uncorrectable(ecc_uncorrectable)
  );

  // receive clock monitor and in-band status
  localparam int STOP_TICKS = 64;

  logic       toggle_seen;
  logic       toggle_prev;
  logic       carrier;
  logic [6:0] quiet_ticks;
  logic       rx_running;

  cell_sync #(
    .WIDTH (2),
    .STAGES(2)
  ) rx_status_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({link_status, clock_toggle}),
    .q    ({carrier, toggle_seen})
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      toggle_prev <= 1'b0;
      quiet_ticks <= 7'(STOP_TICKS);
    end else begin
      toggle_prev <= toggle_seen;
      if (toggle_seen != toggle_prev) quiet_ticks <= '0;
      else if (quiet_ticks != 7'(STOP_TICKS)) quiet_ticks <= quiet_ticks + 1'b1;
    end

  // a receive reset counts as a stopped clock from its first cycle, the
  // buffer's own flush does not
  assign rx_running = (buffer_active || buffer_flushing) && quiet_ticks != 7'(STOP_TICKS);

  // parser, judge and store stage
  logic        div_start;
  logic        div_busy;
  logic        judge_request;
  logic        judge_accept;
  logic        judge_done;
  logic        judge_store;
  logic        abort_direct;
  logic        abort_ecc;
  logic [31:0] frame_time;
  logic [31:0] frame_seq;
  logic [31:0] symbol_time;
  logic [10:0] length;
  logic        control;
  logic [7:0]  frag_index;
  logic [7:0]  frag_count;
  logic [7:0]  other_count;
  logic        resp_valid;
  logic        resp_ready;
  logic [31:0] resp_t2;
  logic [31:0] resp_t3;
  logic        verdict;
  logic [15:0] frames_read;
  logic        count_header;
  logic        estimator_busy;
  link_state_t link_state;
  logic        count_stored;
  logic        count_late;
  logic        count_early;
  logic        count_expired;
  logic        count_dropped;
  logic        judge_ins_valid;
  logic        record_valid;
  logic        record_ready;
  logic [127:0] ev_record;
  logic        judge_ins_ready;
  desc_t       ins_desc;

  fh_link_parser parser (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .active           (buffer_active),
    .in_valid         (buf_valid),
    .in_ready         (buf_ready),
    .in_data          (buf_data),
    .in_desc          (buf_desc),
    .in_last          (buf_last),
    .in_error         (buf_error),
    .div_start,
    .div_busy,
    .judge_request,
    .judge_accept,
    .judge_done,
    .judge_store,
    .abort_direct,
    .abort_ecc,
    .arrival          (frame_time),
    .seq              (frame_seq),
    .symbol_time,
    .length,
    .control,
    .frag_index,
    .frag_count,
    .other_count,
    .resp_valid,
    .resp_ready,
    .resp_t2,
    .resp_t3,
    .word_ready,
    .word_last,
    .word_error,
    .word_take,
    .word_sending,
    .st_wr_valid,
    .st_wr_ready,
    .st_wr_first,
    .st_wr_last,
    .st_wr_abort,
    .verdict,
    .frames_read,
    .count_header
  );

  fh_link_judge judge (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .link_index,
    .div_start,
    .div_busy,
    .origin,
    .symbol_period  (cfg_symbol_period),
    .judge_request,
    .judge_accept,
    .judge_done,
    .judge_store,
    .abort_direct,
    .abort_ecc,
    .cutoff,
    .cut            (st_wr_cut),
    .custody,
    .arrival        (frame_time),
    .seq            (frame_seq),
    .symbol_time,
    .length,
    .control,
    .frag_index,
    .frag_count,
    .other_count,
    .state          (link_state),
    .delay          (estimate[31:4]),
    .estimator_busy,
    .deadline_offset(cfg_deadline_offset),
    .window_early   (cfg_window_early),
    .window_late    (cfg_window_late),
    .hold_limit     (cfg_hold_limit),
    .st_done_valid,
    .st_done_status,
    .st_done_first,
    .st_done_last,
    .st_done_pages,
    .ins_valid      (judge_ins_valid),
    .ins_ready      (judge_ins_ready),
    .ins_desc,
    .count_stored,
    .count_late,
    .count_early,
    .count_expired,
    .count_dropped,
    .count_recovery
  );

  // descriptors and trace records leave in beats
  fh_link_beat_send #(
    .BEAT(DESC_BEAT)
  ) desc_send (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .word_valid(judge_ins_valid),
    .word_done (judge_ins_ready),
    .word      ({{DESC_PAD{1'b0}}, ins_desc}),
    .valid     (ins_valid),
    .ready     (ins_ready),
    .beat      (ins_beat)
  );

  fh_link_beat_send #(
    .BEAT(RECORD_BEAT)
  ) record_send (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .word_valid(record_valid),
    .word_done (record_ready),
    .word      (ev_record),
    .valid     (ev_valid),
    .ready     (ev_ready),
    .beat      (ev_beat)
  );

  assign st_wr_data = buf_data;

  // transmit handshake
  logic core_tx_active;
  logic tx_active;
  logic req_toggle;
  logic [15:0] req_seq;
  logic req_seen;
  logic ack_toggle;
  logic ack_seen;

  fh_reset_bridge tx_bridge (
    .a_clk   (core_clk),
    .a_rst_n (core_rst_n),
    .a_active(core_tx_active),
    .b_clk   (tx_clk),
    .b_rst_n (tx_rst_n_link),
    .b_active(tx_active)
  );

  cell_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) req_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n_link),
    .d    (req_toggle),
    .q    (req_seen)
  );

  cell_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ack_toggle),
    .q    (ack_seen)
  );

  // estimator
  logic count_responses;
  logic count_unexpected;
  logic count_outliers;
  logic count_losses;
  logic count_requests;

  fh_link_estimator estimator (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_index,
    .enable          (cfg_enable),
    .rx_running,
    .carrier,
    .air_time,
    .exchange_period (cfg_exchange_period),
    .outlier_limit   (cfg_outlier_limit),
    .gain            (cfg_gain),
    .acquire_count   (cfg_acquire_count),
    .loss_count      (cfg_loss_count),
    .resp_valid,
    .resp_ready,
    .resp_seq        (frame_seq),
    .resp_t1         (symbol_time),
    .resp_t2,
    .resp_t3,
    .resp_t4         (frame_time),
    .frames_read,
    .verdict,
    .cutoff,
    .cutoff_failed,
    .tx_active       (core_tx_active),
    .req_toggle,
    .req_seq,
    .ack_toggle      (ack_seen),
    .ev_valid        (record_valid),
    .ev_ready        (record_ready),
    .ev_record,
    .state           (link_state),
    .estimate,
    .estimate_valid,
    .busy            (estimator_busy),
    .count_responses,
    .count_unexpected,
    .count_outliers,
    .count_losses,
    .count_requests
  );

  assign state = link_state;

  fh_link_tx tx (
    .tx_clk,
    .tx_rst_n  (tx_rst_n_link),
    .active    (tx_active),
    .link_index,
    .air_gray  (tx_air_gray),
    .req_toggle(req_seen),
    .req_seq,
    .ack_toggle,
    .gmii_txd,
    .gmii_tx_en,
    .gmii_tx_er
  );

  // per-link counters; missing marks are counted by the sorter
  always_comb begin
    count_inc = '0;
    count_inc[LC_FRAMES] = count_frame;
    count_inc[LC_FCS] = count_error;
    count_inc[LC_HEADER] = count_header;
    count_inc[LC_STORED] = count_stored;
    count_inc[LC_LATE] = count_late;
    count_inc[LC_EARLY] = count_early;
    count_inc[LC_EXPIRED] = count_expired;
    count_inc[LC_DROPPED] = count_dropped;
    count_inc[LC_RESPONSES] = count_responses;
    count_inc[LC_UNEXPECTED] = count_unexpected;
    count_inc[LC_OUTLIERS] = count_outliers;
    count_inc[LC_LOSSES] = count_losses;
    count_inc[LC_OVERFLOW] = count_overflow;
    count_inc[LC_FLUSHED] = count_flushed;
    count_inc[LC_REQUESTS] = count_requests;
  end

endmodule
