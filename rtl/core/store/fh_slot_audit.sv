module fh_slot_audit
  import fh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // stored insertions
  input  logic                 ins_written,
  input  logic [4:0]           ins_written_slot,
  input  logic [4:0]           ins_written_pages,

  // takes that found their symbol
  input  logic                 take_written,
  input  logic [4:0]           take_written_slot,
  input  logic [2:0]           take_written_link,

  // returns of the lane engines
  input  logic                 return_chain,
  input  logic [4:0]           return_chain_pages,
  input  logic                 return_descriptor,
  // checked in simulation only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]           return_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINKS-1:0]     lanes_busy,

  output logic                 leak_valid,
  output logic [4:0]           leak_slot
);

  localparam int PAGE_COUNT_BITS = PAGE_BITS;
  localparam int DESC_COUNT_BITS = $clog2(DESCRIPTORS) + 1;

  typedef struct packed {
    logic [PAGE_COUNT_BITS-1:0] pages;
    logic [DESC_COUNT_BITS-1:0] descriptors;
  } count_t;

  // pages and descriptors stored per slot and not yet taken; an entry not
  // written since reset reads as zero
  count_t             stored [SLOTS];
  logic [SLOTS-1:0]   stored_valid;
  count_t             entry;
  count_t             entry_next;
  logic [4:0]         entry_slot;
  logic               first_take;
  logic               last_take;

  // the slot whose lists the lane engines hold, less what they returned
  count_t             held;
  count_t             held_next;
  logic [4:0]         held_slot;
  logic               armed;
  logic               lanes_idle;

  // Insertions and takes both come from the operation engine, one operation
  // at a time, so one read port serves both.
  assign first_take = take_written && take_written_link == '0;
  assign last_take = take_written && take_written_link == 3'(LINKS - 1);
  assign entry_slot = first_take ? take_written_slot : ins_written_slot;
  assign entry = stored_valid[entry_slot] ? stored[entry_slot] : '0;

  always_comb begin
    entry_next.pages = entry.pages + PAGE_COUNT_BITS'(ins_written_pages);
    entry_next.descriptors = entry.descriptors + 1'b1;
    if (first_take) entry_next = '0;
  end

  always_ff @(posedge clk)
    if (ins_written || first_take) stored[entry_slot] <= entry_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stored_valid <= '0;
    else if (ins_written || first_take) stored_valid[entry_slot] <= 1'b1;

  // a first take moves the slot's counts to the held ones
  always_comb begin
    held_next = first_take ? entry : held;
    held_next.pages = held_next.pages - (return_chain ? PAGE_COUNT_BITS'(return_chain_pages) : '0);
    held_next.descriptors = held_next.descriptors - DESC_COUNT_BITS'(return_descriptor);
  end

  // The returns reach here before the lane that made them shows idle, so
  // the check sees every return of the slot.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= '0;
      held_slot <= '0;
      armed <= 1'b0;
      lanes_idle <= 1'b1;
      leak_valid <= 1'b0;
      leak_slot <= '0;
    end else begin
      held <= held_next;
      if (first_take) held_slot <= take_written_slot;
      lanes_idle <= lanes_busy == '0;
      leak_valid <= 1'b0;
      if (last_take) armed <= 1'b1;
      else if (armed && lanes_idle) begin
        armed <= 1'b0;
        leak_valid <= held != '0;
        leak_slot <= held_slot;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && ins_written && take_written)
      $error("fh_slot_audit: insertion and take written in one cycle");

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && first_take && armed)
      $error("fh_slot_audit: slot %0d taken before slot %0d was checked", take_written_slot,
             held_slot);

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && (return_chain || return_descriptor) && return_slot != held_slot)
      $error("fh_slot_audit: return of slot %0d while slot %0d is held", return_slot, held_slot);
`endif

endmodule
