module fh_core
  import fh_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_global_rst_n,
  input  logic             global_rst_n,
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic [7:0]       rx_clk,
  input  logic [7:0]       rx_rst_n,
  input  logic             sclk_left,
  input  logic             sclk_left_rst_n,
  input  logic             sclk_right,
  input  logic             sclk_right_rst_n,
  input  logic             usb_clk,
  input  logic             usb_rst_n,
  input  logic             hram_clk,
  input  logic             hram_rst_n,
  input  logic             sclk_left_request_n,
  input  logic             sclk_right_request_n,
  input  logic             hram_request_n,

  input  logic [7:0][7:0]  gmii_rxd,
  input  logic [7:0]       gmii_rx_dv,
  input  logic [7:0]       gmii_rx_er,
  output logic [7:0][7:0]  gmii_txd,
  output logic [7:0]       gmii_tx_en,
  output logic [7:0]       gmii_tx_er,

  output logic [31:0]      egress_left_data,
  output logic [31:0]      egress_right_data,

  output logic             eclk_stop_left,
  output logic             eclk_stop_right,
  output logic [1:0]       release_phase,
  output logic             div_reset_left,
  output logic             div_reset_right,
  output logic             side_clear,

  // reset requests by domain: SOFT_RESET, and both sides during the start-up's
  // counter clear
  output logic [12:0]      soft_reset,

  input  logic [15:0]      usb_data_in,
  output logic [15:0]      usb_data_out,
  output logic             usb_data_oe,
  output logic [15:0]      usb_data_oe_n,
  input  logic [1:0]       usb_be_in,
  output logic [1:0]       usb_be_out,
  output logic [1:0]       usb_be_oe_n,
  input  logic             usb_rxf_n,
  input  logic             usb_txe_n,
  output logic             usb_rd_n,
  output logic             usb_wr_n,
  output logic             usb_oe_n,
  output logic             usb_siwu_n,

  output logic             hram_cs_n,
  output logic             hram_ck_en,
  output logic             hram_reset_n,
  output logic [15:0]      hram_dq_out,
  output logic             hram_dq_oe,
  output logic [1:0]       hram_rwds_out,
  output logic             hram_rwds_oe,
  input  logic [15:0]      hram_dq_in,
  input  logic [1:0]       hram_rwds_in,
  output logic [6:0]       hram_read_delay,
  input  logic             hram_delay_ready,

  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_oe,
  input  logic             mdio_in
);

  // configuration
  logic [7:0]  link_enable;
  logic        release_enable;
  logic [31:0] deadline_offset;
  logic [31:0] window_early;
  logic [31:0] window_late;
  logic [31:0] hold_limit;
  logic [15:0] symbol_period;
  logic [31:0] symbol_origin;
  logic [15:0] lane_budget;
  logic [11:0] link_page_quota;
  logic [19:0] exchange_period;
  logic [11:0] outlier_limit;
  logic [7:0]  gain;
  logic [3:0]  acquire_count;
  logic [3:0]  loss_count;
  logic        ecc_inject_single;
  logic        ecc_inject_double;
  logic        startup_request;
  logic [31:0] air_time;
  logic        load_strobe;
  logic [31:0] load_value;
  logic        load_allowed;

  // store recovery between the store, the sorter and the slot audit
  logic        sorter_ins_written;
  logic [4:0]  sorter_ins_written_slot;
  logic [4:0]  sorter_ins_written_pages;
  logic        sorter_chain_loaded;
  logic        sorter_drain_idle;
  logic        store_rebuild;
  logic        sorter_pool_ready;
  logic [8:0]  sorter_descriptors_free;
  logic        sorter_leak_valid;
  logic [3:0]  sorter_leak_cause;
  logic        store_walk_next_error;
  logic        audit_leak_valid;
  logic [4:0]  audit_leak_slot;

  // register bus
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  // every access completes, so the bridge never sees an error
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pslverr;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every unit leaves the core reset through a synchronizer of its own, so
  // each reset net stays inside its unit. All of them release in the same
  // cycle.
  logic [15:0] unit_rst_n;

  for (genvar unit = 0; unit < 16; unit++) begin : g_reset
    cell_reset_sync unit_sync (
      .clk      (core_clk),
      .rst_n_in (core_rst_n),
      .rst_n_out(unit_rst_n[unit])
    );
  end

  // The egress side and hyperram units lie far apart, so each takes its
  // domain reset through a stage of its own, and no reset net of these clocks
  // spans them all. They leave reset one cycle after their synchronizer.
  logic left_side_rst_n;
  logic right_side_rst_n;
  logic trace_hram_rst_n;
  logic hram_unit_rst_n;

  fh_reset_stage left_side_stage (
    .clk(sclk_left), .request_n(sclk_left_request_n), .rst_n_in(sclk_left_rst_n), .rst_n_out(left_side_rst_n)
  );

  fh_reset_stage right_side_stage (
    .clk(sclk_right), .request_n(sclk_right_request_n), .rst_n_in(sclk_right_rst_n), .rst_n_out(right_side_rst_n)
  );

  fh_reset_stage trace_hram_stage (
    .clk(hram_clk), .request_n(hram_request_n), .rst_n_in(hram_rst_n), .rst_n_out(trace_hram_rst_n)
  );

  fh_reset_stage hram_unit_stage (
    .clk(hram_clk), .request_n(hram_request_n), .rst_n_in(hram_rst_n), .rst_n_out(hram_unit_rst_n)
  );

  // links
  logic [7:0]              st_wr_valid;
  logic [7:0]              st_wr_ready;
  logic [7:0][63:0]        st_wr_data;
  logic [7:0]              st_wr_first;
  logic [7:0]              st_wr_last;
  logic [7:0]              st_wr_abort;
  logic [7:0]              st_wr_cut;
  logic [7:0]              st_done_valid;
  logic [7:0][2:0]         st_done_status;
  logic [7:0][11:0]        st_done_first;
  logic [7:0][11:0]        st_done_last;
  logic [7:0][4:0]         st_done_pages;
  logic [7:0]              ins_valid;
  logic [7:0]              ins_ready;
  logic [7:0][DESC_BEAT-1:0] ins_beat;
  logic [7:0]              ev_valid;
  logic [7:0]              ev_ready;
  logic [7:0][RECORD_BEAT-1:0] ev_beat;
  logic [7:0][1:0]         link_state;
  logic [7:0][31:0]        link_estimate;
  logic [7:0]              link_estimate_valid;
  logic [7:0][15:0]        link_count;
  logic [7:0]              link_ecc_corrected;
  logic [7:0]              link_ecc_uncorrectable;
  logic [7:0]              link_custody;
  logic [7:0]              link_count_recovery;
  logic [31:0]             origin;
  logic                    recovery_cutoff;
  logic                    recovery_failed;

  logic       store_ready;
  logic [7:0] link_enable_effective;

  for (genvar l = 0; l < 8; l++) begin : g_link
    fh_link u_link (
      .core_clk(core_clk),
      .core_rst_n(unit_rst_n[l]),
      .rx_clk(rx_clk[l]),
      .rx_rst_n(rx_rst_n[l]),
      .gmii_rxd(gmii_rxd[l]),
      .gmii_rx_dv(gmii_rx_dv[l]),
      .gmii_rx_er(gmii_rx_er[l]),
      .tx_clk(tx_clk),
      .tx_rst_n(tx_rst_n),
      .gmii_txd(gmii_txd[l]),
      .gmii_tx_en(gmii_tx_en[l]),
      .gmii_tx_er(gmii_tx_er[l]),
      .link_index(3'(l)),
      .link_enable(link_enable_effective),
      .release_enable(release_enable),
      .deadline_offset(deadline_offset),
      .window_early(window_early),
      .window_late(window_late),
      .hold_limit(hold_limit),
      .symbol_period(symbol_period),
      .symbol_origin(symbol_origin),
      .lane_budget(lane_budget),
      .link_page_quota(link_page_quota),
      .exchange_period(exchange_period),
      .outlier_limit(outlier_limit),
      .gain(gain),
      .acquire_count(acquire_count),
      .loss_count(loss_count),
      .air_time(air_time),
      .origin(origin),
      .st_wr_valid(st_wr_valid[l]),
      .st_wr_ready(st_wr_ready[l]),
      .st_wr_data(st_wr_data[l]),
      .st_wr_first(st_wr_first[l]),
      .st_wr_last(st_wr_last[l]),
      .st_wr_abort(st_wr_abort[l]),
      .st_wr_cut(st_wr_cut[l]),
      .st_done_valid(st_done_valid[l]),
      .st_done_status(st_done_status[l]),
      .st_done_first(st_done_first[l]),
      .st_done_last(st_done_last[l]),
      .st_done_pages(st_done_pages[l]),
      .recovery_cutoff(recovery_cutoff),
      .recovery_failed(recovery_failed),
      .custody(link_custody[l]),
      .ins_valid(ins_valid[l]),
      .ins_ready(ins_ready[l]),
      .ins_beat(ins_beat[l]),
      .ev_valid(ev_valid[l]),
      .ev_ready(ev_ready[l]),
      .ev_beat(ev_beat[l]),
      .state(link_state[l]),
      .estimate(link_estimate[l]),
      .estimate_valid(link_estimate_valid[l]),
      .count_inc(link_count[l]),
      .count_recovery(link_count_recovery[l]),
      .ecc_corrected(link_ecc_corrected[l]),
      .ecc_uncorrectable(link_ecc_uncorrectable[l])
    );
  end

  // store
  logic              rd_valid;
  logic [11:0]       rd_page;
  logic              rd_word;
  logic [3:0]        rd_tag;
  logic              rd_data_valid;
  logic [255:0]      rd_data;
  logic [3:0]        rd_data_tag;
  logic              rd_single_error;
  logic              rd_double_error;
  logic              walk_valid;
  logic [11:0]       walk_page;
  logic              walk_next_valid;
  logic [11:0]       walk_next;
  logic              free_valid;
  logic              free_ready;
  logic [2:0]        free_link;
  logic [11:0]       free_first;
  logic [11:0]       free_last;
  logic [4:0]        free_pages;
  logic [11:0]       pages_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][11:0]  pages_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]       pages_leaked;
  logic              leak_free_list;
  logic              recovery_auto;
  logic              recovery_start;
  logic [15:0]       recovery_margin;
  logic              recovery_request;
  logic [3:0]        recovery_cause;
  logic [1:0]        recovery_state;
  logic [3:0]        recovery_last_cause;
  logic [15:0]       recoveries;
  logic [15:0]       recoveries_merged;
  logic [11:0]       reclaimed_pages;
  logic [8:0]        reclaimed_descriptors;
  logic              count_no_space;
  logic              count_quota;
  logic              count_corrected;
  logic              count_uncorrectable;

  // Recovery requests of one cycle make one request with the lowest cause,
  // registered on their way to the store.
  always_ff @(posedge core_clk or negedge unit_rst_n[8]) begin
    if (!unit_rst_n[8]) begin
      recovery_request <= 1'b0;
      recovery_cause <= RC_NONE;
    end else begin
      recovery_request <= recovery_start || leak_free_list || sorter_leak_valid || audit_leak_valid;
      if (recovery_start) recovery_cause <= RC_HOST;
      else if (leak_free_list) recovery_cause <= RC_FREE_LIST;
      else if (sorter_leak_valid) recovery_cause <= sorter_leak_cause;
      else recovery_cause <= RC_AUDIT;
    end
  end

  fh_store u_store (
    .clk(core_clk),
    .rst_n(unit_rst_n[8]),
    .link_page_quota(link_page_quota),
    .st_wr_valid(st_wr_valid),
    .st_wr_ready(st_wr_ready),
    .st_wr_data(st_wr_data),
    .st_wr_first(st_wr_first),
    .st_wr_last(st_wr_last),
    .st_wr_abort(st_wr_abort),
    .st_wr_cut(st_wr_cut),
    .st_done_valid(st_done_valid),
    .st_done_status(st_done_status),
    .st_done_first(st_done_first),
    .st_done_last(st_done_last),
    .st_done_pages(st_done_pages),
    .rd_valid(rd_valid),
    .rd_page(rd_page),
    .rd_word(rd_word),
    .rd_tag(rd_tag),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_data_tag(rd_data_tag),
    .rd_single_error(rd_single_error),
    .rd_double_error(rd_double_error),
    .walk_valid(walk_valid),
    .walk_page(walk_page),
    .walk_next_valid(walk_next_valid),
    .walk_next(walk_next),
    .walk_next_error(store_walk_next_error),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_link(free_link),
    .free_first(free_first),
    .free_last(free_last),
    .free_pages(free_pages),
    .pages_free(pages_free),
    .pages_held(pages_held),
    .pages_leaked(pages_leaked),
    .leak_free_list(leak_free_list),
    .recovery_request(recovery_request),
    .recovery_cause(recovery_cause),
    .recovery_auto(recovery_auto),
    .hold_limit(hold_limit),
    .recovery_margin(recovery_margin),
    .link_custody(link_custody),
    .sorter_drain_idle(sorter_drain_idle),
    .sorter_ins_written(sorter_ins_written),
    .sorter_chain_loaded(sorter_chain_loaded),
    .sorter_pool_ready(sorter_pool_ready),
    .descriptors_free(sorter_descriptors_free),
    .recovery_cutoff(recovery_cutoff),
    .recovery_failed(recovery_failed),
    .recovery_state(recovery_state),
    .rebuild(store_rebuild),
    .recovery_last_cause(recovery_last_cause),
    .recoveries(recoveries),
    .recoveries_merged(recoveries_merged),
    .reclaimed_pages(reclaimed_pages),
    .reclaimed_descriptors(reclaimed_descriptors),
    .ecc_inject_single(ecc_inject_single),
    .ecc_inject_double(ecc_inject_double),
    .count_no_space(count_no_space),
    .count_quota(count_quota),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable)
  );

  // a link enable takes effect once the store has built its free list after
  // a core reset, so no fragment waits for the store's first 3,072 cycles
  always_ff @(posedge core_clk or negedge unit_rst_n[8]) begin
    if (!unit_rst_n[8]) store_ready <= 1'b0;
    else if (pages_free != '0) store_ready <= 1'b1;
  end

  assign link_enable_effective = store_ready ? link_enable : '0;

  // sorter
  logic              lb_left_wr_valid;
  logic [1:0]        lb_left_wr_lane;
  logic [127:0]      lb_left_wr_data;
  logic              lb_left_wr_poison;
  logic [3:0][7:0]   lb_left_space;
  logic              lb_left_active;
  logic              lb_right_wr_valid;
  logic [1:0]        lb_right_wr_lane;
  logic [127:0]      lb_right_wr_data;
  logic              lb_right_wr_poison;
  logic [3:0][7:0]   lb_right_space;
  logic              lb_right_active;
  logic [31:0]       egress_offset;
  logic              egress_ready;
  logic              frag_valid;
  logic              frag_ready;
  logic [127:0]      frag_record;
  logic              sorter_empty;
  logic              count_conflict;
  logic              count_released;
  logic              count_budget;
  logic              count_no_desc;
  logic [1:0]        count_skipped;
  logic              count_list_corrected;
  logic              count_list_uncorrectable;
  logic              count_table_corrected;
  logic              count_table_uncorrectable;
  logic [7:0]        chains_kept;

  // strobes of the sorter for the slot audit
  logic        sorter_take_written;
  logic [4:0]  sorter_take_written_slot;
  logic [2:0]  sorter_take_written_link;
  logic        sorter_return_chain;
  logic [4:0]  sorter_return_chain_pages;
  logic        sorter_return_descriptor;
  logic [4:0]  sorter_return_slot;
  logic [7:0]  sorter_lanes_busy;

  fh_sorter u_sorter (
    .clk(core_clk),
    .rst_n(unit_rst_n[9]),
    .release_enable(release_enable),
    .deadline_offset(deadline_offset),
    .symbol_period(symbol_period),
    .symbol_origin(symbol_origin),
    .lane_budget(lane_budget),
    .air_time(air_time),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_beat(ins_beat),
    .rd_valid(rd_valid),
    .rd_page(rd_page),
    .rd_word(rd_word),
    .rd_tag(rd_tag),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_data_tag(rd_data_tag),
    .rd_single_error(rd_single_error),
    .rd_double_error(rd_double_error),
    .walk_valid(walk_valid),
    .walk_page(walk_page),
    .walk_next_valid(walk_next_valid),
    .walk_next(walk_next),
    .walk_next_error(store_walk_next_error),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_link(free_link),
    .free_first(free_first),
    .free_last(free_last),
    .free_pages(free_pages),
    .lb_left_wr_valid(lb_left_wr_valid),
    .lb_left_wr_lane(lb_left_wr_lane),
    .lb_left_wr_data(lb_left_wr_data),
    .lb_left_wr_poison(lb_left_wr_poison),
    .lb_left_space(lb_left_space),
    .lb_left_active(lb_left_active),
    .lb_right_wr_valid(lb_right_wr_valid),
    .lb_right_wr_lane(lb_right_wr_lane),
    .lb_right_wr_data(lb_right_wr_data),
    .lb_right_wr_poison(lb_right_wr_poison),
    .lb_right_space(lb_right_space),
    .lb_right_active(lb_right_active),
    .egress_offset(egress_offset),
    .egress_ready(egress_ready),
    .origin(origin),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_record(frag_record),
    .empty(sorter_empty),
    .count_conflict(count_conflict),
    .count_released(count_released),
    .count_budget(count_budget),
    .count_no_desc(count_no_desc),
    .count_skipped(count_skipped),
    .count_list_corrected(count_list_corrected),
    .count_list_uncorrectable(count_list_uncorrectable),
    .count_table_corrected(count_table_corrected),
    .count_table_uncorrectable(count_table_uncorrectable),
    .chains_kept(chains_kept),
    .ins_written(sorter_ins_written),
    .ins_written_slot(sorter_ins_written_slot),
    .ins_written_pages(sorter_ins_written_pages),
    .chain_loaded(sorter_chain_loaded),
    .drain_idle(sorter_drain_idle),
    .rebuild(store_rebuild),
    .pool_ready(sorter_pool_ready),
    .descriptors_free(sorter_descriptors_free),
    .leak_valid(sorter_leak_valid),
    .leak_cause(sorter_leak_cause),
    .take_written(sorter_take_written),
    .take_written_slot(sorter_take_written_slot),
    .take_written_link(sorter_take_written_link),
    .return_chain(sorter_return_chain),
    .return_chain_pages(sorter_return_chain_pages),
    .return_descriptor(sorter_return_descriptor),
    .return_slot(sorter_return_slot),
    .lanes_busy(sorter_lanes_busy)
  );

  // slot audit, on the sorter's reset because it follows only the sorter
  fh_slot_audit u_slot_audit (
    .clk(core_clk),
    .rst_n(unit_rst_n[9]),
    .ins_written(sorter_ins_written),
    .ins_written_slot(sorter_ins_written_slot),
    .ins_written_pages(sorter_ins_written_pages),
    .take_written(sorter_take_written),
    .take_written_slot(sorter_take_written_slot),
    .take_written_link(sorter_take_written_link),
    .return_chain(sorter_return_chain),
    .return_chain_pages(sorter_return_chain_pages),
    .return_descriptor(sorter_return_descriptor),
    .return_slot(sorter_return_slot),
    .lanes_busy(sorter_lanes_busy),
    .leak_valid(audit_leak_valid),
    .leak_slot(audit_leak_slot)
  );

  // egress sides
  logic [31:0] left_count_gray;
  logic        left_running;
  logic        left_marker;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] right_count_gray;
  logic        right_running;
  logic        right_marker_unused;
  logic [31:0] left_capture_unused;
  logic        left_seen_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] right_capture;
  logic        right_seen;
  logic [3:0]  left_late_start;
  logic [3:0]  left_underrun;
  logic [3:0]  right_late_start;
  logic [3:0]  right_underrun;
  logic        left_ecc_corrected;
  logic        left_ecc_uncorrectable;
  logic        right_ecc_corrected;
  logic        right_ecc_uncorrectable;
  logic [3:0]  left_control_mark;
  logic [3:0]  left_data_mark;
  logic [3:0]  right_control_mark;
  logic [3:0]  right_data_mark;
  logic        left_symbol_start;
  logic        right_symbol_start;
  logic [31:0] left_symbol_cycle;
  logic [31:0] right_symbol_cycle;
  logic        side_clear_core;

  logic lane_enable;

  fh_egress_side #(.LEFT(1'b1)) u_left (
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[10]),
    .sclk(sclk_left),
    .sclk_rst_n(left_side_rst_n),
    .side_clear(side_clear_core),
    .lb_wr_valid(lb_left_wr_valid),
    .lb_wr_lane(lb_left_wr_lane),
    .lb_wr_data(lb_left_wr_data),
    .lb_wr_poison(lb_left_wr_poison),
    .lb_space(lb_left_space),
    .lb_active(lb_left_active),
    .egress_data(egress_left_data),
    .release_enable(lane_enable),
    .side_count_gray(left_count_gray),
    .side_running(left_running),
    .marker_out(left_marker),
    .marker_in(1'b0),
    .marker_capture(left_capture_unused),
    .marker_seen(left_seen_unused),
    .count_late_start(left_late_start),
    .count_underrun(left_underrun),
    /* verilator lint_off PINCONNECTEMPTY */
    .count_poisoned(),
    /* verilator lint_on PINCONNECTEMPTY */
    .count_control_mark(left_control_mark),
    .count_data_mark(left_data_mark),
    .symbol_start(left_symbol_start),
    .symbol_cycle(left_symbol_cycle),
    .ecc_corrected(left_ecc_corrected),
    .ecc_uncorrectable(left_ecc_uncorrectable)
  );

  fh_egress_side #(.LEFT(1'b0)) u_right (
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[11]),
    .sclk(sclk_right),
    .sclk_rst_n(right_side_rst_n),
    .side_clear(side_clear_core),
    .lb_wr_valid(lb_right_wr_valid),
    .lb_wr_lane(lb_right_wr_lane),
    .lb_wr_data(lb_right_wr_data),
    .lb_wr_poison(lb_right_wr_poison),
    .lb_space(lb_right_space),
    .lb_active(lb_right_active),
    .egress_data(egress_right_data),
    .release_enable(lane_enable),
    .side_count_gray(right_count_gray),
    .side_running(right_running),
    .marker_out(right_marker_unused),
    .marker_in(left_marker),
    .marker_capture(right_capture),
    .marker_seen(right_seen),
    .count_late_start(right_late_start),
    .count_underrun(right_underrun),
    /* verilator lint_off PINCONNECTEMPTY */
    .count_poisoned(),
    /* verilator lint_on PINCONNECTEMPTY */
    .count_control_mark(right_control_mark),
    .count_data_mark(right_data_mark),
    .symbol_start(right_symbol_start),
    .symbol_cycle(right_symbol_cycle),
    .ecc_corrected(right_ecc_corrected),
    .ecc_uncorrectable(right_ecc_uncorrectable)
  );

  assign side_clear = side_clear_core;

  // The start-up resets the logic of both sides while it clears their
  // counters, through the same requests as SOFT_RESET. The edge clocks are
  // stopped from before the clear until after it, so the request rises and
  // falls with no sclk edge, and when the clocks run again every lane buffer
  // and lane of both sides has been flushed and sends training bytes. No
  // entry written in the time base before the start-up is read in the new
  // one. Each request leaves one register, so that it reaches its domain's
  // reset synchronizer from a single core register, as SOFT_RESET alone did.
  logic [12:0] soft_reset_host;

  always_ff @(posedge core_clk or negedge unit_rst_n[15])
    if (!unit_rst_n[15]) soft_reset <= '0;
    else soft_reset <= soft_reset_host | {2'b00, {2{side_clear_core}}, 9'd0};

  // start-up and rebase
  logic        startup_busy;
  logic        startup_failed;
  logic [3:0]  startup_attempts;
  logic [15:0] startup_capture;
  logic        count_startup_failure;

  fh_startup u_startup (
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[12]),
    .core_global_rst_n(core_global_rst_n),
    .startup_request(startup_request),
    .air_time(air_time),
    .load_strobe(load_strobe),
    .load_value(load_value),
    .left_count_gray(left_count_gray),
    .left_running(left_running),
    .right_marker_seen(right_seen),
    .right_marker_capture(right_capture),
    .eclk_stop_left(eclk_stop_left),
    .eclk_stop_right(eclk_stop_right),
    .release_phase(release_phase),
    .div_reset_left(div_reset_left),
    .div_reset_right(div_reset_right),
    .side_clear(side_clear_core),
    .egress_offset(egress_offset),
    .egress_ready(egress_ready),
    .startup_busy(startup_busy),
    .startup_failed(startup_failed),
    .startup_attempts(startup_attempts),
    .startup_capture(startup_capture),
    .count_startup_failure(count_startup_failure)
  );

  // The lanes leave training only after a start-up has completed and while
  // release is enabled, so a start-up written together with release_enable
  // still restarts the serializers behind training bytes. egress_ready is
  // not used because it also drops for the rebase of a load, which must not
  // stop the lanes. The gate is registered because it feeds each side's
  // synchronizer.
  always_ff @(posedge core_clk or negedge unit_rst_n[12]) begin
    if (!unit_rst_n[12]) lane_enable <= 1'b0;
    else lane_enable <= release_enable && !startup_busy && !startup_failed;
  end

  // side events into the core: late starts, underruns, lane buffer ECC,
  // the marks of each lane by class and the symbol starts
  localparam int SIDE_EVENTS = 13;
  localparam int EV_CONTROL_MARK = 4;
  localparam int EV_DATA_MARK = 8;
  localparam int EV_SYMBOL = 12;

  logic [SIDE_EVENTS-1:0] left_events;
  logic [SIDE_EVENTS-1:0] right_events;
  logic [SIDE_EVENTS-1:0] left_arriving;
  logic [SIDE_EVENTS-1:0] right_arriving;

  fh_event_cross #(.WIDTH(SIDE_EVENTS)) u_left_events (
    .src_clk(sclk_left),
    .src_rst_n(global_rst_n),
    .src_event({left_symbol_start, left_data_mark, left_control_mark, left_ecc_uncorrectable, left_ecc_corrected,
                |left_underrun, |left_late_start}),
    .dst_clk(core_clk),
    .dst_rst_n(unit_rst_n[13]),
    .dst_event(left_events),
    .dst_arriving(left_arriving)
  );

  fh_event_cross #(.WIDTH(SIDE_EVENTS)) u_right_events (
    .src_clk(sclk_right),
    .src_rst_n(global_rst_n),
    .src_event({right_symbol_start, right_data_mark, right_control_mark, right_ecc_uncorrectable,
                right_ecc_corrected, |right_underrun, |right_late_start}),
    .dst_clk(core_clk),
    .dst_rst_n(unit_rst_n[13]),
    .dst_event(right_events),
    .dst_arriving(right_arriving)
  );

  // marks sent, link by link
  logic [7:0] control_mark_sent;
  logic [7:0] data_mark_sent;

  assign control_mark_sent = {right_events[EV_CONTROL_MARK +: 4], left_events[EV_CONTROL_MARK +: 4]};
  assign data_mark_sent = {right_events[EV_DATA_MARK +: 4], left_events[EV_DATA_MARK +: 4]};

  // The release cycle of a side's last symbol start is held from its start
  // pulse to the next symbol, so it is taken in the cycle its event leaves
  // the synchronizer. Both sides carry the same release cycle for a symbol,
  // and a symbol is counted once, at the first start that brings a release
  // cycle other than the one counted last.
  logic [31:0] left_cycle;
  logic [31:0] right_cycle;
  logic [31:0] counted_cycle;
  logic        counted_any;
  logic        left_new;
  logic        right_new;
  logic        count_symbol;

  always_ff @(posedge core_clk or negedge unit_rst_n[13])
    if (!unit_rst_n[13]) begin
      left_cycle <= '0;
      right_cycle <= '0;
    end else begin
      if (left_arriving[EV_SYMBOL]) left_cycle <= left_symbol_cycle;
      if (right_arriving[EV_SYMBOL]) right_cycle <= right_symbol_cycle;
    end

  assign left_new = left_events[EV_SYMBOL] && !(counted_any && left_cycle == counted_cycle);
  assign right_new = right_events[EV_SYMBOL] && !(counted_any && right_cycle == counted_cycle)
                     && !(left_events[EV_SYMBOL] && right_cycle == left_cycle);
  assign count_symbol = left_new || right_new;

  always_ff @(posedge core_clk or negedge unit_rst_n[13])
    if (!unit_rst_n[13]) begin
      counted_cycle <= '0;
      counted_any <= 1'b0;
    end else if (count_symbol) begin
      counted_cycle <= left_new ? left_cycle : right_cycle;
      counted_any <= 1'b1;
    end

`ifndef SYNTHESIS
  // two symbols in one cycle would need release cycles closer than a period
  always_ff @(posedge core_clk)
    if (unit_rst_n[13] && left_new && right_new)
      $error("fh_core: symbol starts of release cycles %0d and %0d in one cycle", left_cycle, right_cycle);

  // the marks of one lane are a whole mark apart
  always_ff @(posedge core_clk)
    if (unit_rst_n[13] && (control_mark_sent & data_mark_sent) != '0)
      $error("fh_core: a control and a data mark of one lane in one cycle (%02h)",
             control_mark_sent & data_mark_sent);
`endif

  // trace capture and the ring in HyperRAM
  logic         count_trace_lost;
  logic         count_ring_full;
  logic         count_record_corrected;
  logic         count_record_uncorrectable;
  logic         count_readout_corrected;
  logic         count_readout_uncorrectable;
  logic         count_retry;
  logic         ring_active;
  logic [9:0]   records_admitted;
  logic         record_read;
  logic [8:0]   record_address;
  logic [127:0] record_data;
  logic [19:0]  ring_write;
  logic [19:0]  ring_read;
  logic [12:0]  trace_available;
  logic         trace_grant;
  logic [12:0]  trace_grant_count;
  logic         trace_rd_en;
  logic         trace_rd_valid;
  logic [127:0] trace_record;

  // for the register block: ring pointers, HRAM_STATUS and the memory error
  // and trace loss events of ERROR_COUNT 4 to 7, 14 and 15
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]  trace_ring_write;
  logic [19:0]  trace_ring_read;
  logic [31:0]  hram_status;
  logic [31:0]  trace_discarded;
  logic         trace_sent;
  logic [5:0]   hram_error_events;
  /* verilator lint_on UNUSEDSIGNAL */

  fh_trace u_trace (
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[13]),
    .hram_clk(hram_clk),
    .hram_rst_n(trace_hram_rst_n),
    .global_rst_n(global_rst_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_record(frag_record),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_beat(ev_beat),
    .count_lost(count_trace_lost),
    .count_ring_full(count_ring_full),
    .count_corrected(count_record_corrected),
    .count_uncorrectable(count_record_uncorrectable),
    .ring_write_core(trace_ring_write),
    .ring_read_core(trace_ring_read),
    .ring_discarded(trace_discarded),
    .ring_active(ring_active),
    .records_admitted(records_admitted),
    .record_read(record_read),
    .record_address(record_address),
    .record_data(record_data),
    .ring_write(ring_write),
    .ring_read(ring_read)
  );

  fh_hram u_hram (
    .hram_clk(hram_clk),
    .hram_rst_n(hram_unit_rst_n),
    .global_rst_n(global_rst_n),
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[13]),
    .ring_active(ring_active),
    .records_admitted(records_admitted),
    .record_read(record_read),
    .record_address(record_address),
    .record_data(record_data),
    .ring_write(ring_write),
    .ring_read(ring_read),
    .hram_cs_n(hram_cs_n),
    .hram_ck_en(hram_ck_en),
    .hram_reset_n(hram_reset_n),
    .hram_dq_out(hram_dq_out),
    .hram_dq_oe(hram_dq_oe),
    .hram_rwds_out(hram_rwds_out),
    .hram_rwds_oe(hram_rwds_oe),
    .hram_dq_in(hram_dq_in),
    .hram_rwds_in(hram_rwds_in),
    .hram_read_delay(hram_read_delay),
    .hram_delay_ready(hram_delay_ready),
    .trace_available(trace_available),
    .trace_grant(trace_grant),
    .trace_grant_count(trace_grant_count),
    .trace_rd_en(trace_rd_en),
    .trace_rd_valid(trace_rd_valid),
    .trace_record(trace_record),
    .trace_sent(trace_sent),
    .hram_status(hram_status),
    .count_readout_corrected(count_readout_corrected),
    .count_readout_uncorrectable(count_readout_uncorrectable),
    .count_retry(count_retry)
  );

  assign hram_error_events = {count_retry, count_ring_full, count_readout_uncorrectable,
                              count_readout_corrected, count_record_uncorrectable, count_record_corrected};

  // host bridge
  fh_usb_bridge u_usb (
    .usb_clk(usb_clk),
    .usb_rst_n(usb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[14]),
    .usb_data_in(usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe(usb_data_oe),
    .usb_data_oe_n(usb_data_oe_n),
    .usb_be_in(usb_be_in),
    .usb_be_out(usb_be_out),
    .usb_be_oe_n(usb_be_oe_n),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .trace_available(trace_available),
    .trace_grant(trace_grant),
    .trace_grant_count(trace_grant_count),
    .trace_rd_en(trace_rd_en),
    .trace_rd_valid(trace_rd_valid),
    .trace_record(trace_record),
    .trace_sent(trace_sent)
  );

  // registers and counters
  logic [7:0][15:0] link_count_inc;
  logic [15:0]      global_count_inc;

  // the fragment outcome counters follow the final verdict in the fragment
  // record, which includes the sorter's refusals
  logic frag_taken;
  assign frag_taken = frag_valid && frag_ready;

  always_comb begin
    link_count_inc = link_count;
    for (int l = 0; l < 8; l++) begin
      logic        mine;
      logic [15:0] increment;
      mine = frag_taken && frag_record[2:0] == 3'(l);
      increment = link_count[l];
      increment[LC_MISSING] = increment[LC_MISSING] | control_mark_sent[l] | data_mark_sent[l];
      increment[LC_STORED] = mine && frag_record[11];
      increment[LC_DROPPED] = mine && !frag_record[11];
      increment[LC_LATE] = mine && frag_record[8];
      increment[LC_EARLY] = mine && frag_record[9];
      increment[LC_EXPIRED] = mine && frag_record[10];
      link_count_inc[l] = increment;
    end
  end

  // class counters from the record's class bit, and the marks of each class
  logic [7:0][CLASS_COUNTERS-1:0] class_count_inc;

  always_comb
    for (int l = 0; l < 8; l++) begin
      logic                      mine;
      logic                      control;
      logic                      refused;
      logic [CLASS_COUNTERS-1:0] increment;
      mine = frag_taken && frag_record[2:0] == 3'(l);
      control = frag_record[12];
      refused = sorter_refusal(frag_record[20:16]);
      increment = '0;
      increment[CC_STORED] = mine && control && frag_record[11];
      increment[CC_LATE] = mine && control && frag_record[8];
      increment[CC_EARLY] = mine && control && frag_record[9];
      increment[CC_EXPIRED] = mine && control && frag_record[10];
      increment[CC_REFUSED] = mine && control && refused;
      increment[CC_CONTROL_MARKS] = control_mark_sent[l];
      increment[CC_DATA_REFUSED] = mine && !control && refused;
      increment[CC_DATA_MARKS] = data_mark_sent[l];
      class_count_inc[l] = increment;
    end

  assign global_count_inc = {
    |left_events[3:1] | |right_events[3:1],
    count_symbol,
    count_startup_failure,
    count_skipped[1],
    count_skipped[0],
    right_events[0],
    left_events[0],
    count_trace_lost,
    count_uncorrectable,
    count_corrected,
    count_no_desc,
    count_budget,
    count_released,
    count_conflict,
    count_quota,
    count_no_space
  };

  // memory error counters; the links and the sides can meet in one cycle
  logic [15:0] error_count_inc;
  logic        link_corrected;
  logic        link_uncorrectable;
  logic        lane_corrected;
  logic        lane_uncorrectable;
  logic        regs_corrected;
  logic        regs_uncorrectable;

  fh_event_merge #(.SOURCES(8)) u_link_corrected (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .source_event(link_ecc_corrected),
    .merged_event(link_corrected)
  );

  fh_event_merge #(.SOURCES(8)) u_link_uncorrectable (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .source_event(link_ecc_uncorrectable),
    .merged_event(link_uncorrectable)
  );

  fh_event_merge #(.SOURCES(2), .BACKLOG_BITS(2)) u_lane_corrected (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .source_event({right_events[2], left_events[2]}),
    .merged_event(lane_corrected)
  );

  fh_event_merge #(.SOURCES(2), .BACKLOG_BITS(2)) u_lane_uncorrectable (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .source_event({right_events[3], left_events[3]}),
    .merged_event(lane_uncorrectable)
  );

  assign error_count_inc = {
    hram_error_events[5],
    hram_error_events[4],
    regs_uncorrectable,
    regs_corrected,
    count_table_uncorrectable,
    count_table_corrected,
    count_list_uncorrectable,
    count_list_corrected,
    hram_error_events[3:0],
    lane_uncorrectable,
    lane_corrected,
    link_uncorrectable,
    link_corrected
  };

  // phy management
  logic        mdio_start;
  logic [26:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  fh_mdio u_mdio (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .start(mdio_start),
    .read(mdio_command[26]),
    .phy_address(mdio_command[25:21]),
    .register_address(mdio_command[20:16]),
    .write_data(mdio_command[15:0]),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in)
  );

  // A pending load also waits while a store recovery runs, and two cycles
  // after it, because the links take their end records from their own copy
  // of the cut-off one cycle later and both records must be in one time base.
  logic [1:0] cutoff_late;

  always_ff @(posedge core_clk or negedge unit_rst_n[15])
    if (!unit_rst_n[15]) cutoff_late <= '0;
    else cutoff_late <= {cutoff_late[0], recovery_cutoff};

  assign load_allowed = link_enable == '0 && sorter_empty
                        && link_state == {8{LINK_DISABLED}} && recovery_state == RS_IDLE
                        && !recovery_cutoff && cutoff_late == '0;

  fh_regs u_regs (
    .clk(core_clk),
    .rst_n(unit_rst_n[15]),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .link_enable(link_enable),
    .release_enable(release_enable),
    .deadline_offset(deadline_offset),
    .window_early(window_early),
    .window_late(window_late),
    .hold_limit(hold_limit),
    .symbol_period(symbol_period),
    .symbol_origin(symbol_origin),
    .lane_budget(lane_budget),
    .link_page_quota(link_page_quota),
    .exchange_period(exchange_period),
    .outlier_limit(outlier_limit),
    .gain(gain),
    .acquire_count(acquire_count),
    .loss_count(loss_count),
    .soft_reset(soft_reset_host),
    .ecc_inject_single(ecc_inject_single),
    .ecc_inject_double(ecc_inject_double),
    .startup_request(startup_request),
    .recovery_auto(recovery_auto),
    .recovery_start(recovery_start),
    .recovery_margin(recovery_margin),
    .recovery_state(recovery_state),
    .recovery_last_cause(recovery_last_cause),
    .recovery_failed(recovery_failed),
    .recoveries(recoveries),
    .recoveries_merged(recoveries_merged),
    .reclaimed_pages(reclaimed_pages),
    .reclaimed_descriptors(reclaimed_descriptors),
    .audit_leak_valid(audit_leak_valid),
    .audit_leak_slot(audit_leak_slot),
    .recovery_cutoff_inc(link_count_recovery),
    .air_time(air_time),
    .load_strobe(load_strobe),
    .load_value(load_value),
    .load_allowed(load_allowed),
    .egress_running(egress_ready),
    .startup_busy(startup_busy),
    .startup_failed(startup_failed),
    .startup_attempts(startup_attempts),
    .startup_capture(startup_capture),
    .offset_valid(egress_ready),
    .egress_offset(egress_offset),
    .sorter_empty(sorter_empty),
    .store_ready(store_ready),
    .link_state(link_state),
    .link_estimate(link_estimate),
    .link_estimate_valid(link_estimate_valid),
    .trace_ring_write(trace_ring_write),
    .trace_ring_read(trace_ring_read),
    .hram_status(hram_status),
    .pages_leaked(pages_leaked),
    .chains_kept(chains_kept),
    .trace_discarded(trace_discarded),
    .mdio_start(mdio_start),
    .mdio_command(mdio_command),
    .mdio_busy(mdio_busy),
    .mdio_read_data(mdio_read_data),
    .link_count_inc(link_count_inc),
    .global_count_inc(global_count_inc),
    .error_count_inc(error_count_inc),
    .class_count_inc(class_count_inc),
    .ecc_corrected(regs_corrected),
    .ecc_uncorrectable(regs_uncorrectable)
  );

endmodule
