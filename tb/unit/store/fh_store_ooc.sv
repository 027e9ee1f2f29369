// every port passes one register, as it would from the neighbouring units, so the
// out-of-context run also times the paths that start or end at the store's ports
module fh_store_ooc
  import fh_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [11:0]                     link_page_quota,
  input  logic [LINKS-1:0]                st_wr_valid,
  output logic [LINKS-1:0]                st_wr_ready,
  input  logic [LINKS-1:0][STORE_BEAT-1:0] st_wr_data,
  input  logic [LINKS-1:0]                st_wr_first,
  input  logic [LINKS-1:0]                st_wr_last,
  input  logic [LINKS-1:0]                st_wr_abort,
  input  logic [LINKS-1:0]                st_wr_cut,
  output logic [LINKS-1:0]                st_done_valid,
  output logic [LINKS-1:0][2:0]           st_done_status,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_first,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_last,
  output logic [LINKS-1:0][4:0]           st_done_pages,
  input  logic                            rd_valid,
  input  logic [PAGE_BITS-1:0]            rd_page,
  input  logic                            rd_word,
  input  logic [3:0]                      rd_tag,
  output logic                            rd_data_valid,
  output logic [STORE_WORD-1:0]           rd_data,
  output logic [3:0]                      rd_data_tag,
  output logic                            rd_single_error,
  output logic                            rd_double_error,
  input  logic                            walk_valid,
  input  logic [PAGE_BITS-1:0]            walk_page,
  output logic                            walk_next_valid,
  output logic [PAGE_BITS-1:0]            walk_next,
  output logic                            walk_next_error,
  input  logic                            free_valid,
  output logic                            free_ready,
  input  logic [2:0]                      free_link,
  input  logic [PAGE_BITS-1:0]            free_first,
  input  logic [PAGE_BITS-1:0]            free_last,
  input  logic [4:0]                      free_pages,
  output logic [PAGE_BITS-1:0]            pages_free,
  output logic [LINKS-1:0][PAGE_BITS-1:0] pages_held,
  output logic [PAGE_BITS-1:0]            pages_leaked,
  output logic                            leak_free_list,
  input  logic                            recovery_request,
  input  logic [3:0]                      recovery_cause,
  input  logic                            recovery_auto,
  input  logic [31:0]                     hold_limit,
  input  logic [15:0]                     recovery_margin,
  input  logic [LINKS-1:0]                link_custody,
  input  logic                            sorter_drain_idle,
  input  logic                            sorter_ins_written,
  input  logic                            sorter_chain_loaded,
  input  logic                            sorter_pool_ready,
  input  logic [8:0]                      descriptors_free,
  output logic                            recovery_cutoff,
  output logic                            recovery_failed,
  output logic [1:0]                      recovery_state,
  output logic                            rebuild,
  output logic [3:0]                      recovery_last_cause,
  output logic [15:0]                     recoveries,
  output logic [15:0]                     recoveries_merged,
  output logic [11:0]                     reclaimed_pages,
  output logic [8:0]                      reclaimed_descriptors,
  input  logic                            ecc_inject_single,
  input  logic                            ecc_inject_double,
  output logic                            count_no_space,
  output logic                            count_quota,
  output logic                            count_corrected,
  output logic                            count_uncorrectable
);

  typedef struct packed {
    logic [11:0]                     link_page_quota;
    logic [LINKS-1:0]                st_wr_valid;
    logic [LINKS-1:0][STORE_BEAT-1:0] st_wr_data;
    logic [LINKS-1:0]                st_wr_first;
    logic [LINKS-1:0]                st_wr_last;
    logic [LINKS-1:0]                st_wr_abort;
    logic [LINKS-1:0]                st_wr_cut;
    logic                            rd_valid;
    logic [PAGE_BITS-1:0]            rd_page;
    logic                            rd_word;
    logic [3:0]                      rd_tag;
    logic                            walk_valid;
    logic [PAGE_BITS-1:0]            walk_page;
    logic                            free_valid;
    logic [2:0]                      free_link;
    logic [PAGE_BITS-1:0]            free_first;
    logic [PAGE_BITS-1:0]            free_last;
    logic [4:0]                      free_pages;
    logic                            recovery_request;
    logic [3:0]                      recovery_cause;
    logic                            recovery_auto;
    logic [31:0]                     hold_limit;
    logic [15:0]                     recovery_margin;
    logic [LINKS-1:0]                link_custody;
    logic                            sorter_drain_idle;
    logic                            sorter_ins_written;
    logic                            sorter_chain_loaded;
    logic                            sorter_pool_ready;
    logic [8:0]                      descriptors_free;
    logic                            ecc_inject_single;
    logic                            ecc_inject_double;
  } inputs_t;

  typedef struct packed {
    logic [LINKS-1:0]                st_wr_ready;
    logic [LINKS-1:0]                st_done_valid;
    logic [LINKS-1:0][2:0]           st_done_status;
    logic [LINKS-1:0][PAGE_BITS-1:0] st_done_first;
    logic [LINKS-1:0][PAGE_BITS-1:0] st_done_last;
    logic [LINKS-1:0][4:0]           st_done_pages;
    logic                            rd_data_valid;
    logic [STORE_WORD-1:0]           rd_data;
    logic [3:0]                      rd_data_tag;
    logic                            rd_single_error;
    logic                            rd_double_error;
    logic                            walk_next_valid;
    logic [PAGE_BITS-1:0]            walk_next;
    logic                            walk_next_error;
    logic                            free_ready;
    logic [PAGE_BITS-1:0]            pages_free;
    logic [LINKS-1:0][PAGE_BITS-1:0] pages_held;
    logic [PAGE_BITS-1:0]            pages_leaked;
    logic                            leak_free_list;
    logic                            recovery_cutoff;
    logic                            recovery_failed;
    logic [1:0]                      recovery_state;
    logic                            rebuild;
    logic [3:0]                      recovery_last_cause;
    logic [15:0]                     recoveries;
    logic [15:0]                     recoveries_merged;
    logic [11:0]                     reclaimed_pages;
    logic [8:0]                      reclaimed_descriptors;
    logic                            count_no_space;
    logic                            count_quota;
    logic                            count_corrected;
    logic                            count_uncorrectable;
  } outputs_t;

  inputs_t  inputs_q;
  outputs_t outputs_d;
  outputs_t outputs_q;

  always_ff @(posedge clk) begin
    inputs_q <= {link_page_quota, st_wr_valid, st_wr_data, st_wr_first, st_wr_last, st_wr_abort, st_wr_cut,
                 rd_valid, rd_page, rd_word, rd_tag, walk_valid, walk_page, free_valid, free_link,
                 free_first, free_last, free_pages, recovery_request, recovery_cause, recovery_auto, hold_limit,
                 recovery_margin, link_custody, sorter_drain_idle, sorter_ins_written, sorter_chain_loaded,
                 sorter_pool_ready, descriptors_free, ecc_inject_single, ecc_inject_double};
    outputs_q <= outputs_d;
  end

  assign {st_wr_ready, st_done_valid, st_done_status, st_done_first, st_done_last, st_done_pages,
          rd_data_valid, rd_data, rd_data_tag, rd_single_error, rd_double_error, walk_next_valid,
          walk_next, walk_next_error, free_ready, pages_free, pages_held, pages_leaked, leak_free_list,
          recovery_cutoff, recovery_failed, recovery_state, rebuild, recovery_last_cause, recoveries,
          recoveries_merged, reclaimed_pages, reclaimed_descriptors, count_no_space, count_quota,
          count_corrected, count_uncorrectable} = outputs_q;

  fh_store store (
    .clk,
    .rst_n,
    .link_page_quota    (inputs_q.link_page_quota),
    .st_wr_valid        (inputs_q.st_wr_valid),
    .st_wr_ready        (outputs_d.st_wr_ready),
    .st_wr_data         (inputs_q.st_wr_data),
    .st_wr_first        (inputs_q.st_wr_first),
    .st_wr_last         (inputs_q.st_wr_last),
    .st_wr_abort        (inputs_q.st_wr_abort),
    .st_wr_cut          (inputs_q.st_wr_cut),
    .st_done_valid      (outputs_d.st_done_valid),
    .st_done_status     (outputs_d.st_done_status),
    .st_done_first      (outputs_d.st_done_first),
    .st_done_last       (outputs_d.st_done_last),
    .st_done_pages      (outputs_d.st_done_pages),
    .rd_valid           (inputs_q.rd_valid),
    .rd_page            (inputs_q.rd_page),
    .rd_word            (inputs_q.rd_word),
    .rd_tag             (inputs_q.rd_tag),
    .rd_data_valid      (outputs_d.rd_data_valid),
    .rd_data            (outputs_d.rd_data),
    .rd_data_tag        (outputs_d.rd_data_tag),
    .rd_single_error    (outputs_d.rd_single_error),
    .rd_double_error    (outputs_d.rd_double_error),
    .walk_valid         (inputs_q.walk_valid),
    .walk_page          (inputs_q.walk_page),
    .walk_next_valid    (outputs_d.walk_next_valid),
    .walk_next          (outputs_d.walk_next),
    .walk_next_error    (outputs_d.walk_next_error),
    .free_valid         (inputs_q.free_valid),
    .free_ready         (outputs_d.free_ready),
    .free_link          (inputs_q.free_link),
    .free_first         (inputs_q.free_first),
    .free_last          (inputs_q.free_last),
    .free_pages         (inputs_q.free_pages),
    .pages_free         (outputs_d.pages_free),
    .pages_held         (outputs_d.pages_held),
    .pages_leaked       (outputs_d.pages_leaked),
    .leak_free_list     (outputs_d.leak_free_list),
    .recovery_request   (inputs_q.recovery_request),
    .recovery_cause     (inputs_q.recovery_cause),
    .recovery_auto      (inputs_q.recovery_auto),
    .hold_limit         (inputs_q.hold_limit),
    .recovery_margin    (inputs_q.recovery_margin),
    .link_custody       (inputs_q.link_custody),
    .sorter_drain_idle  (inputs_q.sorter_drain_idle),
    .sorter_ins_written (inputs_q.sorter_ins_written),
    .sorter_chain_loaded(inputs_q.sorter_chain_loaded),
    .sorter_pool_ready  (inputs_q.sorter_pool_ready),
    .descriptors_free   (inputs_q.descriptors_free),
    .recovery_cutoff    (outputs_d.recovery_cutoff),
    .recovery_failed    (outputs_d.recovery_failed),
    .recovery_state     (outputs_d.recovery_state),
    .rebuild            (outputs_d.rebuild),
    .recovery_last_cause(outputs_d.recovery_last_cause),
    .recoveries         (outputs_d.recoveries),
    .recoveries_merged  (outputs_d.recoveries_merged),
    .reclaimed_pages    (outputs_d.reclaimed_pages),
    .reclaimed_descriptors(outputs_d.reclaimed_descriptors),
    .ecc_inject_single  (inputs_q.ecc_inject_single),
    .ecc_inject_double  (inputs_q.ecc_inject_double),
    .count_no_space     (outputs_d.count_no_space),
    .count_quota        (outputs_d.count_quota),
    .count_corrected    (outputs_d.count_corrected),
    .count_uncorrectable(outputs_d.count_uncorrectable)
  );

endmodule
