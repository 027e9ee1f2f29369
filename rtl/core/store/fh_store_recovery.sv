module fh_store_recovery
  import fh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // requests
  input  logic                  recovery_request,
  input  logic [3:0]            recovery_cause,
  input  logic                  recovery_auto,
  input  logic [31:0]           hold_limit,
  input  logic [15:0]           recovery_margin,

  // custody of fragments that hold pages and are not yet in a list
  input  logic                  first_page,
  input  logic                  chain_returned,
  input  logic                  sorter_ins_written,
  input  logic                  sorter_chain_loaded,
  input  logic [LINKS-1:0]      link_custody,

  // drain and rebuild
  input  logic                  sorter_drain_idle,
  input  logic                  allocator_idle,
  input  logic                  list_ready,
  input  logic                  sorter_pool_ready,
  input  logic [PAGE_BITS-1:0]  pages_free,
  input  logic [8:0]            descriptors_free,
  output logic                  rebuild_start,

  output logic                  recovery_cutoff,
  output logic                  recovery_failed,
  output logic [1:0]            recovery_state,
  output logic                  rebuild,
  output logic [3:0]            last_cause,
  output logic [15:0]           recoveries,
  output logic [15:0]           merged,
  output logic [11:0]           reclaimed_pages,
  output logic [8:0]            reclaimed_descriptors
);

  localparam logic [PAGE_BITS-1:0] USABLE = PAGE_BITS'(PAGES_USED - 1);

  // A request is a host start, or a leak or audit report with automatic
  // recovery on. Requests before the first free-list build are ignored.
  logic request;
  logic start;
  logic merge;

  assign request = recovery_request && (recovery_auto || recovery_cause == RC_HOST);
  assign start = request && recovery_state == RS_IDLE && list_ready;
  assign merge = request && recovery_state != RS_IDLE;

  // custody count: up at an uncut fragment's first page, down when the store
  // returns its chain or the sorter writes it into a list or loads it for return
  logic [7:0] custody_count;
  logic [1:0] custody_down;

  assign custody_down = 2'(chain_returned) + 2'(sorter_ins_written) + 2'(sorter_chain_loaded);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) custody_count <= '0;
    else custody_count <= custody_count + 8'(first_page) - 8'(custody_down);

  // The links' custody flags come from across the die and are registered
  // here. A link's verdict in the cycle after the request is still uncut and
  // shows in this register two cycles later, so the drain end is not judged
  // before the drain's fourth cycle.
  logic       links_busy;
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) links_busy <= 1'b0;
    else links_busy <= link_custody != '0;

  // drain time limit, HOLD_LIMIT + RECOVERY_MARGIN ticks from the request
  logic [32:0] drain_left;
  logic        limit_reached;
  logic        drain_end;
  logic        drain_fail;
  logic        rebuild_end;

  assign limit_reached = drain_left[32:1] == '0;
  assign drain_end = recovery_state == RS_DRAIN && settle == 2'd3 && custody_count == '0 && !links_busy
                     && sorter_drain_idle && allocator_idle;
  assign drain_fail = recovery_state == RS_DRAIN && !drain_end && limit_reached;
  assign rebuild_end = recovery_state == RS_REBUILD && !rebuild_start && list_ready && sorter_pool_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      recovery_state <= RS_IDLE;
      recovery_cutoff <= 1'b0;
      recovery_failed <= 1'b0;
      rebuild <= 1'b0;
      rebuild_start <= 1'b0;
      settle <= '0;
      drain_left <= '0;
      last_cause <= RC_NONE;
      recoveries <= '0;
      merged <= '0;
      reclaimed_pages <= '0;
      reclaimed_descriptors <= '0;
    end else begin
      if (settle != 2'd3) settle <= settle + 1'b1;
      if (drain_left != '0) drain_left <= drain_left - 1'b1;

      if (start) begin
        recovery_state <= RS_DRAIN;
        recovery_cutoff <= 1'b1;
        recovery_failed <= 1'b0;
        settle <= '0;
        drain_left <= {1'b0, hold_limit} + 33'(recovery_margin);
        last_cause <= recovery_cause;
        if (recoveries != '1) recoveries <= recoveries + 1'b1;
      end
      if (merge && merged != '1) merged <= merged + 1'b1;

      // The reclaimed counts are what the drain left in use. The free list
      // and the page counts are cleared a cycle later from a register, so
      // that the wide clear does not hang off the drain-end terms.
      rebuild_start <= drain_end;
      if (drain_end) begin
        recovery_state <= RS_REBUILD;
        rebuild <= 1'b1;
        reclaimed_pages <= USABLE - pages_free;
        reclaimed_descriptors <= 9'(DESCRIPTORS) - descriptors_free;
      end

      // a failed drain keeps the leak, because a live fragment may hold any page
      if (drain_fail) begin
        recovery_state <= RS_IDLE;
        recovery_cutoff <= 1'b0;
        recovery_failed <= 1'b1;
      end

      if (rebuild_end) begin
        recovery_state <= RS_IDLE;
        recovery_cutoff <= 1'b0;
        rebuild <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert ({1'b0, custody_count} + 9'(first_page) >= 9'(custody_down))
        else $error("fh_store: custody count below zero (%0d, up %0d, down %0d)", custody_count, first_page,
                    custody_down);
      assert (!(custody_count == '1 && first_page))
        else $error("fh_store: custody count overflow");
      if (drain_end)
        assert (recovery_state == RS_DRAIN && settle == 2'd3 && custody_count == '0 && link_custody == '0
                && !links_busy && sorter_drain_idle && allocator_idle)
          else $error("fh_store: drain ended with custody %0d, links %b, sorter idle %b, allocator idle %b",
                      custody_count, link_custody, sorter_drain_idle, allocator_idle);
      assert (recovery_cutoff == (recovery_state != RS_IDLE))
        else $error("fh_store: cut-off %b in recovery state %0d", recovery_cutoff, recovery_state);
      assert (recovery_state != 2'd3) else $error("fh_store: recovery state 3");
    end
`endif

endmodule
