module fh_sorter_free
  import fh_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // allocation
  output logic       available,
  output logic [7:0] index,
  input  logic       pop,

  // return
  input  logic       push,
  input  logic [7:0] push_index,

  // every descriptor free again, held while high
  input  logic       refill,
  output logic [8:0] free_count,

  output logic       count_corrected,
  output logic       count_uncorrectable
);

  localparam int INDEX_BITS = $clog2(DESCRIPTORS);

  // Descriptors that were never used are handed out from a counter, so the
  // FIFO needs no fill pass after reset.
  logic [INDEX_BITS:0]   fresh;
  logic                  fresh_left;
  logic [INDEX_BITS-1:0] wr_pointer;
  logic [INDEX_BITS-1:0] rd_pointer;
  logic [INDEX_BITS:0]   stored;
  logic                  head_valid;
  logic [7:0]            head;
  logic                  fetch;
  logic                  bypass;
  logic                  fetching;
  logic                  fetch_valid;
  logic [7:0]            fetch_data;
  logic                  fetch_single;
  logic                  fetch_double;

  assign fresh_left = !fresh[INDEX_BITS];
  assign available = fresh_left || head_valid;
  assign index = fresh_left ? fresh[7:0] : head;
  assign fetch = !head_valid && !fetching && stored != '0;

  // a return into an empty list goes straight to the head, so it can be
  // taken by the next decision
  assign bypass = push && !head_valid && !fetching && stored == '0;

  fh_ecc_sram_1c #(
    .DEPTH     (DESCRIPTORS),
    .DATA      (8),
    .DECODE_REG(0)
  ) fifo (
    .clk,
    .wr_en          (push && !bypass),
    .wr_addr        (wr_pointer),
    .wr_data        (push_index),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_en          (fetch),
    .rd_addr        (rd_pointer),
    .rd_valid       (fetch_valid),
    .rd_data        (fetch_data),
    .rd_single_error(fetch_single),
    .rd_double_error(fetch_double)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh <= '0;
      wr_pointer <= '0;
      rd_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      head <= '0;
      fetching <= 1'b0;
      free_count <= 9'(DESCRIPTORS);
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      count_corrected <= fetch_valid && fetch_single;
      count_uncorrectable <= fetch_valid && fetch_double;

      if (pop && fresh_left) fresh <= fresh + 1'b1;

      if (push && !bypass) wr_pointer <= wr_pointer + 1'b1;
      if (fetch) rd_pointer <= rd_pointer + 1'b1;
      stored <= stored + (INDEX_BITS + 1)'(push && !bypass) - (INDEX_BITS + 1)'(fetch);

      if (fetch) fetching <= 1'b1;
      else if (fetch_valid) fetching <= 1'b0;

      // an uncorrectable entry is dropped, and its descriptor with it
      if (fetch_valid) begin
        head_valid <= !fetch_double;
        head <= fetch_data;
      end else if (bypass) begin
        head_valid <= 1'b1;
        head <= push_index;
      end else if (pop && !fresh_left) head_valid <= 1'b0;

      // Refill as after reset. A fetch in flight when the refill starts
      // returns while it is still held, so its entry is dropped too.
      if (refill) begin
        fresh <= '0;
        rd_pointer <= wr_pointer;
        stored <= '0;
        fetching <= 1'b0;
        head_valid <= 1'b0;
      end

      // a fetch in flight still counts as free until it is found bad
      free_count <= 9'(DESCRIPTORS) - fresh + stored + 9'(head_valid) + 9'(fetching);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && pop && !available)
      $error("fh_sorter: descriptor taken from an empty free list");

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && refill && (pop || push))
      $error("fh_sorter: descriptor taken or returned during a refill");
`endif

endmodule
