module fh_store
  import fh_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [11:0]                     link_page_quota,

  // link write ports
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

  // read port
  input  logic                            rd_valid,
  input  logic [PAGE_BITS-1:0]            rd_page,
  input  logic                            rd_word,
  input  logic [3:0]                      rd_tag,
  output logic                            rd_data_valid,
  output logic [STORE_WORD-1:0]           rd_data,
  output logic [3:0]                      rd_data_tag,
  output logic                            rd_single_error,
  output logic                            rd_double_error,

  // walk port
  input  logic                            walk_valid,
  input  logic [PAGE_BITS-1:0]            walk_page,
  output logic                            walk_next_valid,
  output logic [PAGE_BITS-1:0]            walk_next,
  output logic                            walk_next_error,

  // chain return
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

  // recovery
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

  logic                 ready;
  logic                 built;
  logic                 rebuild_start;
  logic                 allocator_idle;
  logic                 first_page;
  logic                 page_available;
  logic [PAGE_BITS-1:0] page_next;
  logic                 free_empty;
  logic                 pop_hold;
  logic [LINKS-1:0]     over_quota;
  logic [LINKS-1:0]     alloc;
  logic                 chain_valid;
  logic [PAGE_BITS-1:0] chain_page;
  logic [PAGE_BITS-1:0] chain_next;
  logic                 return_valid;
  logic [2:0]           return_link;
  logic [PAGE_BITS-1:0] return_first;
  logic [PAGE_BITS-1:0] return_last;
  logic [4:0]           return_pages;
  logic                 word_valid;
  logic [PAGE_BITS-1:0] word_page;
  logic                 word_index;
  logic [STORE_BEATS-1:0][STORE_BEAT-1:0] word_quarter;
  logic                 table_corrected;
  logic                 table_uncorrectable;

  fh_store_write write (
    .clk,
    .rst_n,
    .enable(ready),
    .cut_enable(built),
    .rebuild_start,
    .st_wr_valid,
    .st_wr_ready,
    .st_wr_data,
    .st_wr_first,
    .st_wr_last,
    .st_wr_abort,
    .st_wr_cut,
    .st_done_valid,
    .st_done_status,
    .st_done_first,
    .st_done_last,
    .st_done_pages,
    .page_available,
    .page_next,
    .free_empty,
    .pop_hold,
    .pages_free,
    .free_valid,
    .free_ready,
    .over_quota,
    .alloc,
    .chain_valid,
    .chain_page,
    .chain_next,
    .return_valid,
    .return_link,
    .return_first,
    .return_last,
    .return_pages,
    .first_page,
    .word_valid,
    .word_page,
    .word_index,
    .word_quarter,
    .count_no_space,
    .count_quota
  );

  fh_store_pages pages (
    .clk,
    .rst_n,
    .link_page_quota,
    .ready,
    .built,
    .rebuild_start,
    .idle(allocator_idle),
    .page_available,
    .page_next,
    .free_empty,
    .pop_hold,
    .over_quota,
    .alloc,
    .chain_valid,
    .chain_page,
    .chain_next,
    .return_valid,
    .return_link,
    .return_first,
    .return_last,
    .return_pages,
    .free_valid,
    .free_ready,
    .free_link,
    .free_first,
    .free_last,
    .free_pages,
    .walk_valid,
    .walk_page,
    .walk_next_valid,
    .walk_next,
    .walk_next_error,
    .pages_free,
    .pages_held,
    .pages_leaked,
    .leak_free_list,
    .table_corrected,
    .table_uncorrectable
  );

  fh_store_banks banks (
    .clk,
    .rst_n,
    .word_valid,
    .word_page,
    .word_index,
    .word_quarter,
    .ecc_inject_single,
    .ecc_inject_double,
    .rd_valid,
    .rd_page,
    .rd_word,
    .rd_tag,
    .rd_data_valid,
    .rd_data,
    .rd_data_tag,
    .rd_single_error,
    .rd_double_error
  );

  fh_store_recovery recovery (
    .clk,
    .rst_n,
    .recovery_request,
    .recovery_cause,
    .recovery_auto,
    .hold_limit,
    .recovery_margin,
    .first_page,
    .chain_returned(return_valid),
    .sorter_ins_written,
    .sorter_chain_loaded,
    .link_custody,
    .sorter_drain_idle,
    .allocator_idle,
    .list_ready(ready),
    .sorter_pool_ready,
    .pages_free,
    .descriptors_free,
    .rebuild_start,
    .recovery_cutoff,
    .recovery_failed,
    .recovery_state,
    .rebuild,
    .last_cause(recovery_last_cause),
    .recoveries,
    .merged(recoveries_merged),
    .reclaimed_pages,
    .reclaimed_descriptors
  );

`ifndef SYNTHESIS
  // during the rebuild only cut words may arrive, and nothing reads or returns pages
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && recovery_state == RS_REBUILD) begin
      assert ((st_wr_valid & ~st_wr_cut) == '0)
        else $error("fh_store: uncut word from links %b during the rebuild", st_wr_valid & ~st_wr_cut);
      assert (!rd_valid && !walk_valid && !free_valid)
        else $error("fh_store: read %b, walk %b or chain return %b during the rebuild", rd_valid, walk_valid,
                    free_valid);
    end
`endif

  // next-page table errors share the store counters, so one of two events in the same cycle is lost
  assign count_corrected = rd_single_error || table_corrected;
  assign count_uncorrectable = rd_double_error || table_uncorrectable;

endmodule
