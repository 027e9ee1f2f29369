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
  output logic [LINKS-1:0]                st_done_valid,
  output logic [LINKS-1:0][1:0]           st_done_status,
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
  input  logic                            free_valid,
  output logic                            free_ready,
  input  logic [2:0]                      free_link,
  input  logic [PAGE_BITS-1:0]            free_first,
  input  logic [PAGE_BITS-1:0]            free_last,
  input  logic [4:0]                      free_pages,
  output logic [PAGE_BITS-1:0]            pages_free,
  output logic [LINKS-1:0][PAGE_BITS-1:0] pages_held,
  output logic [PAGE_BITS-1:0]            pages_leaked,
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
    logic                            ecc_inject_single;
    logic                            ecc_inject_double;
  } inputs_t;

  typedef struct packed {
    logic [LINKS-1:0]                st_wr_ready;
    logic [LINKS-1:0]                st_done_valid;
    logic [LINKS-1:0][1:0]           st_done_status;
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
    logic                            free_ready;
    logic [PAGE_BITS-1:0]            pages_free;
    logic [LINKS-1:0][PAGE_BITS-1:0] pages_held;
    logic [PAGE_BITS-1:0]            pages_leaked;
    logic                            count_no_space;
    logic                            count_quota;
    logic                            count_corrected;
    logic                            count_uncorrectable;
  } outputs_t;

  inputs_t  inputs_q;
  outputs_t outputs_d;
  outputs_t outputs_q;

  always_ff @(posedge clk) begin
    inputs_q <= {link_page_quota, st_wr_valid, st_wr_data, st_wr_first, st_wr_last, st_wr_abort,
                 rd_valid, rd_page, rd_word, rd_tag, walk_valid, walk_page, free_valid, free_link,
                 free_first, free_last, free_pages, ecc_inject_single, ecc_inject_double};
    outputs_q <= outputs_d;
  end

  assign {st_wr_ready, st_done_valid, st_done_status, st_done_first, st_done_last, st_done_pages,
          rd_data_valid, rd_data, rd_data_tag, rd_single_error, rd_double_error, walk_next_valid,
          walk_next, free_ready, pages_free, pages_held, pages_leaked, count_no_space, count_quota,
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
    .free_valid         (inputs_q.free_valid),
    .free_ready         (outputs_d.free_ready),
    .free_link          (inputs_q.free_link),
    .free_first         (inputs_q.free_first),
    .free_last          (inputs_q.free_last),
    .free_pages         (inputs_q.free_pages),
    .pages_free         (outputs_d.pages_free),
    .pages_held         (outputs_d.pages_held),
    .pages_leaked       (outputs_d.pages_leaked),
    .ecc_inject_single  (inputs_q.ecc_inject_single),
    .ecc_inject_double  (inputs_q.ecc_inject_double),
    .count_no_space     (outputs_d.count_no_space),
    .count_quota        (outputs_d.count_quota),
    .count_corrected    (outputs_d.count_corrected),
    .count_uncorrectable(outputs_d.count_uncorrectable)
  );

endmodule
