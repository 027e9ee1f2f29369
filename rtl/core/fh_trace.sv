module fh_trace
  import fh_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                hram_clk,
  input  logic                hram_rst_n,
  input  logic                global_rst_n,

  // record sources, core clock
  input  logic                frag_valid,
  output logic                frag_ready,
  input  logic [127:0]        frag_record,
  input  logic [7:0]          ev_valid,
  output logic [7:0]          ev_ready,
  input  logic [7:0][RECORD_BEAT-1:0] ev_beat,

  // counts and ring pointers, core clock
  output logic                count_lost,
  output logic                count_ring_full,
  output logic                count_corrected,
  output logic                count_uncorrectable,
  output logic [19:0]         ring_write_core,
  output logic [19:0]         ring_read_core,
  output logic [31:0]         ring_discarded,

  // record FIFO read side and ring pointers, hyperram clock
  output logic                ring_active,
  output logic [9:0]          records_admitted,
  input  logic                record_read,
  input  logic [8:0]          record_address,
  output logic [127:0]        record_data,
  input  logic [19:0]         ring_write,
  input  logic [19:0]         ring_read
);

  logic         merged_valid;
  logic [127:0] merged_record;

  // Link records arrive in beats into a collector per link, so a link hands
  // over its record in four cycles whatever the others do. The collectors
  // are shift registers and are emptied one at a time through a select of
  // their low beat into the assembly register.
  logic [7:0]        accept;
  logic [7:0]        collecting;
  logic [7:0]        collect_next;
  logic [7:0]        record_full;
  logic [7:0]        record_full_next;
  logic [7:0][1:0]   count;
  logic [127:0]      collected [8];
  logic [7:0]        shift;
  logic [7:0]        drain_source;
  logic              draining;
  logic              drain_last;
  logic [1:0]        drain_count;
  logic [7:0]        after_last;
  logic [7:0]        request;
  logic [7:0]        pool;
  logic [7:0]        next_source;
  logic              pick;
  logic              stall;
  logic              drain_step;
  logic [31:0]       drain_beat;
  logic              assembled;
  logic [127:0]      assembly;

  assign accept = ev_valid & ev_ready;

  always_comb
    for (int l = 0; l < 8; l++) begin
      collect_next[l] = accept[l] || (collecting[l] && count[l] != 2'd3);
      record_full_next[l] = (record_full[l] && !(drain_last && drain_source[l]))
                            || (collecting[l] && count[l] == 2'd3);
      shift[l] = accept[l] || collecting[l] || (drain_step && drain_source[l]);
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ev_ready <= '0;
      collecting <= '0;
      record_full <= '0;
      count <= '0;
    end else begin
      ev_ready <= ~(record_full_next | collect_next);
      collecting <= collect_next;
      record_full <= record_full_next;
      for (int l = 0; l < 8; l++)
        if (accept[l]) count[l] <= 2'd1;
        else if (collecting[l]) count[l] <= count[l] + 1'b1;
    end

  for (genvar l = 0; l < 8; l++) begin : g_collector
    always_ff @(posedge core_clk)
      if (shift[l]) collected[l] <= {ev_beat[l], collected[l][127:RECORD_BEAT]};
  end

  // Fragment records go first, so the sorter's operation engine never waits.
  // An assembled record then waits, and so does the next drain.
  assign frag_ready = frag_valid;
  assign stall = assembled && frag_valid;
  assign drain_step = draining && !stall;
  assign drain_last = drain_step && drain_count == 2'd3;

  // drain, round robin from the link after the last one drained, which is
  // the lowest request among the links above it, else the lowest of all
  assign pick = !draining || drain_last;

  assign request = record_full & ~(draining ? drain_source : '0);
  assign pool = (request & after_last) != '0 ? request & after_last : request;
  assign next_source = pool & (~pool + 1'b1);

  always_comb begin
    drain_beat = '0;
    for (int l = 0; l < 8; l++) drain_beat |= collected[l][RECORD_BEAT-1:0] & {RECORD_BEAT{drain_source[l]}};
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      drain_source <= '0;
      draining <= 1'b0;
      drain_count <= '0;
      after_last <= '0;
      assembled <= 1'b0;
    end else begin
      assembled <= drain_last || stall;
      if (drain_step) drain_count <= drain_count + 1'b1;
      if (pick) begin
        draining <= next_source != '0;
        if (next_source != '0) begin
          drain_source <= next_source;
          after_last <= ~(next_source | (next_source - 1'b1));
        end
      end
    end

  always_ff @(posedge core_clk)
    if (drain_step) assembly <= {drain_beat, assembly[127:RECORD_BEAT]};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) merged_valid <= 1'b0;
    else merged_valid <= frag_valid || assembled;

  always_ff @(posedge core_clk)
    merged_record <= frag_valid ? frag_record : assembly;

  // admission: ring room first, then record FIFO room
  localparam int RING_RECORDS = 524288;
  localparam int FIFO_RECORDS = 512;

  logic        core_active;
  logic [19:0] admitted;
  logic [19:0] write_seen;
  logic [19:0] read_seen;
  logic [19:0] ring_used;
  logic [19:0] fifo_used;
  logic        ring_room;
  logic        fifo_room;
  logic        admit;

  fh_reset_bridge u_bridge (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_active(core_active),
    .b_clk(hram_clk), .b_rst_n(hram_rst_n), .b_active(ring_active)
  );

  fh_gray_sync #(.WIDTH(20)) u_write_sync (
    .src_clk(hram_clk), .src_rst_n(hram_rst_n), .src_count(ring_write),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_count(write_seen)
  );

  fh_gray_sync #(.WIDTH(20)) u_read_sync (
    .src_clk(hram_clk), .src_rst_n(hram_rst_n), .src_count(ring_read),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_count(read_seen)
  );

  assign ring_used = admitted - read_seen;
  assign fifo_used = admitted - write_seen;
  assign ring_room = ring_used < 20'(RING_RECORDS);
  assign fifo_room = fifo_used < 20'(FIFO_RECORDS);
  assign admit = merged_valid && core_active && ring_room && fifo_room;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      admitted <= '0;
      count_lost <= 1'b0;
      count_ring_full <= 1'b0;
    end else begin
      count_ring_full <= merged_valid && core_active && !ring_room;
      count_lost <= merged_valid && !admit && !(core_active && !ring_room);
      if (!core_active) admitted <= '0;
      else if (admit) admitted <= admitted + 1'b1;
    end
  end

  assign ring_write_core = core_active ? write_seen : '0;
  assign ring_read_core = core_active ? read_seen : '0;

  // Records discarded by a ring reset alone, taken from the last cycle with
  // the bridge active, a record admitted in that cycle included. The read pointer's synchronizer shows the cleared
  // pointer only from the cycle after the bridge drops, as both follow the
  // same hyperram reset through two stages, so that value is still whole.
  logic        active_before;
  logic [19:0] unread;
  logic [32:0] discarded_sum;

  assign discarded_sum = {1'b0, ring_discarded} + 33'(unread);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      active_before <= 1'b0;
      unread <= '0;
      ring_discarded <= '0;
    end else begin
      active_before <= core_active;
      if (core_active) unread <= admitted + 20'(admit) - read_seen;
      if (active_before && !core_active)
        ring_discarded <= discarded_sum[32] ? '1 : discarded_sum[31:0];
    end

  fh_gray_sync #(.WIDTH(10)) u_admitted_sync (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_count(admitted[9:0]),
    .dst_clk(hram_clk), .dst_rst_n(hram_rst_n), .dst_count(records_admitted)
  );

  // record FIFO
  logic         read_valid;
  logic [127:0] read_data;
  logic         read_single;
  logic         read_double;

  // The decode is pipelined for hram_clk. A record then arrives five cycles
  // after its read, still ahead of the cycle the controller sends it.
  fh_ecc_sram_2c #(.DEPTH(FIFO_RECORDS), .DATA(128), .DECODE_REG(3)) u_fifo (
    .wr_clk(core_clk),
    .wr_en(admit),
    .wr_addr(admitted[8:0]),
    .wr_data(merged_record),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_clk(hram_clk),
    .rd_en(record_read),
    .rd_addr(record_address),
    .rd_valid(read_valid),
    .rd_data(read_data),
    .rd_single_error(read_single),
    .rd_double_error(read_double)
  );

  // An uncorrectable record goes on as a damaged record (type 15). The
  // controller takes the data a fixed number of cycles after its read.
  assign record_data = {read_data[127:8], read_double ? 4'hF : read_data[7:4], read_data[3:0]};

  logic [1:0] fifo_events;

  fh_event_cross #(.WIDTH(2)) u_events (
    .src_clk(hram_clk),
    .src_rst_n(global_rst_n),
    .src_event({read_valid && read_double, read_valid && read_single && !read_double}),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_n),
    .dst_event(fifo_events),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_arriving()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign count_corrected = fifo_events[0];
  assign count_uncorrectable = fifo_events[1];

endmodule
