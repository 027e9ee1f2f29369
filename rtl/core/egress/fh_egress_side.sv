module fh_egress_side
  import fh_pkg::*;
#(
  parameter bit LEFT = 1'b1
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            sclk,
  input  logic            sclk_rst_n,
  input  logic            side_clear,

  input  logic            lb_wr_valid,
  input  logic [1:0]      lb_wr_lane,
  input  logic [127:0]    lb_wr_data,
  input  logic            lb_wr_poison,
  output logic [3:0][7:0] lb_space,
  output logic            lb_active,

  output logic [31:0]     egress_data,
  input  logic            release_enable,

  output logic [31:0]     side_count_gray,
  output logic            side_running,
  output logic            marker_out,
  input  logic            marker_in,
  output logic [31:0]     marker_capture,
  output logic            marker_seen,

  output logic [3:0]      count_late_start,
  output logic [3:0]      count_underrun,
  output logic [3:0]      count_poisoned,
  output logic [3:0]      count_control_mark,
  output logic [3:0]      count_data_mark,
  output logic            symbol_start,
  output logic [31:0]     symbol_cycle,
  output logic            ecc_corrected,
  output logic            ecc_uncorrectable
);

  localparam int LANES = 4;
  localparam int REGION = 128;
  localparam int POINTER_BITS = $clog2(REGION) + 1;
  // macro read, its output register and two decode registers
  localparam int READ_LATENCY = 5;
  localparam int SETTLE = 4;

  localparam logic [7:0] LANE_DELIMITER = 8'h55;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) result[bit_index] = ^(value >> bit_index);
    return result;
  endfunction

  // reset bridge
  logic core_bridge_active;
  logic sclk_bridge_active;

  fh_reset_bridge bridge (
    .a_clk    (core_clk),
    .a_rst_n  (core_rst_n),
    .a_active (core_bridge_active),
    .b_clk    (sclk),
    .b_rst_n  (sclk_rst_n),
    .b_active (sclk_bridge_active)
  );

  // Each side waits a few cycles after the bridge turns active before it uses
  // the other side's pointer, so no pointer from before the flush is seen.
  logic [SETTLE-1:0] core_settle;
  logic [SETTLE-1:0] sclk_settle;
  logic              core_ready;
  logic              sclk_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_settle <= '0;
    else if (!core_bridge_active) core_settle <= '0;
    else core_settle <= {core_settle[SETTLE-2:0], 1'b1};

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) sclk_settle <= '0;
    else if (!sclk_bridge_active) sclk_settle <= '0;
    else sclk_settle <= {sclk_settle[SETTLE-2:0], 1'b1};

  assign core_ready = core_settle[SETTLE-1];
  assign sclk_ready = sclk_settle[SETTLE-1];
  assign lb_active = core_ready;

  // Lane buffer writes are registered on arrival because the sorter sits
  // across the die. lb_space then counts every entry written up to two
  // cycles before, and the sorter holds its credit that much longer.
  logic                       input_valid;
  logic [1:0]                 input_lane;
  logic [127:0]               input_data;
  logic                       input_poison;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) input_valid <= 1'b0;
    else input_valid <= lb_wr_valid && core_ready;

  always_ff @(posedge core_clk) begin
    input_lane <= lb_wr_lane;
    input_data <= lb_wr_data;
    input_poison <= lb_wr_poison;
  end

  // write side
  logic                       write;
  pointer_t [LANES-1:0]       write_pointer;
  pointer_t                   write_current;
  pointer_t                   write_advanced;
  logic [LANES-1:0]           write_lanes;
  pointer_t [LANES-1:0]       write_gray;
  logic [LANES*POINTER_BITS-1:0] read_gray_core;
  logic [LANES*POINTER_BITS-1:0] read_gray;
  pointer_t [LANES-1:0]       read_copy_core;
  logic [LANES-1:0][7:0]      space_next;
  logic                       core_ready_next;
  pointer_t [LANES-1:0]       read_pointer;

  assign write = input_valid && core_ready;
  assign core_ready_next = core_bridge_active && core_settle[SETTLE-2];

  // The space is the read copy plus the region less the write pointer, and
  // the entry written in this cycle is taken off through the carry in. It
  // never exceeds the region, because the read copy never passes the write
  // pointer and the writer stays within the space.
  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      write_lanes[lane] = write && input_lane == 2'(lane);
      read_copy_core[lane] = from_gray(read_gray_core[lane*POINTER_BITS +: POINTER_BITS]);
      space_next[lane] = 8'((read_copy_core[lane] ^ pointer_t'(REGION)) + ~write_pointer[lane]
                              + pointer_t'(!write_lanes[lane]));
    end

  // one lane is written per cycle, so the lanes share one increment
  assign write_current = write_pointer[input_lane];
  assign write_advanced = write_current + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      lb_space <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (!core_bridge_active) begin
          write_pointer[lane] <= '0;
          write_gray[lane] <= '0;
        end else if (write_lanes[lane]) begin
          write_pointer[lane] <= write_advanced;
          write_gray[lane] <= to_gray(write_advanced);
        end
      lb_space <= core_ready_next ? space_next : '0;
    end

  cell_sync #(
    .WIDTH  (LANES * POINTER_BITS),
    .STAGES (2)
  ) read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // lane buffer
  logic                 read_enable;
  logic [8:0]           read_address;
  logic [127:0]         read_data;
  logic                 read_single;
  logic                 read_double;

  fh_lane_buffer #(
    .DEPTH (LANES * REGION),
    .DATA  (LANE_ENTRY)
  ) lane_buffer (
    .wr_clk          (core_clk),
    .wr_en           (write),
    .wr_addr         ({input_lane, write_current[POINTER_BITS-2:0]}),
    .wr_data         (input_data),
    .inject_double   (input_poison),
    .rd_clk          (sclk),
    .rd_en           (read_enable),
    .rd_addr         (read_address),
    .rd_data         (read_data),
    .rd_single_error (read_single),
    .rd_double_error (read_double)
  );

  // read side
  logic [LANES*POINTER_BITS-1:0] write_gray_sclk;
  pointer_t                   grant_pointer;
  logic                       issue_wrap;
  pointer_t                   read_advanced;
  logic [LANES-1:0]           available;
  logic [LANES-1:0]           fetch_ready;
  logic [LANES-1:0]           slot;
  logic [LANES-1:0]           grant;
  logic [LANES-1:0]           issue;
  logic [1:0]                 issue_lane;
  logic [READ_LATENCY-2:0][LANES-1:0] fetch_lanes;
  logic [LANES-1:0]           entry_lanes;
  logic                       entry_control;
  logic                       entry_header;
  logic                       entry_strict;
  logic                       enable_sync;

  cell_sync #(
    .WIDTH  (LANES * POINTER_BITS),
    .STAGES (2)
  ) write_pointer_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (write_gray),
    .q     (write_gray_sclk)
  );

  cell_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) release_enable_sync (
    .clk   (sclk),
    .rst_n (sclk_rst_n),
    .d     (release_enable),
    .q     (enable_sync)
  );

  // Each lane owns every fourth read slot, which is ample for one entry per
  // 16 cycles. A lane asks only while it has room and no read in flight, so
  // the registered availability may lag its own reads.
  assign grant = slot & fetch_ready & available & {LANES{sclk_ready}};

  // The read leaves one cycle after the grant, with the address registered.
  // One lane issues per cycle, so the lanes share one increment.
  always_comb begin
    grant_pointer = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (grant[lane]) grant_pointer = grant_pointer | read_pointer[lane];
  end

  assign issue_lane = {grant[3] || grant[2], grant[3] || grant[1]};
  assign read_enable = issue != '0;
  assign read_advanced = {issue_wrap, read_address[POINTER_BITS-2:0]} + 1'b1;

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      available <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      slot <= LANES'(1);
      issue_wrap <= 1'b0;
      issue <= '0;
      read_address <= '0;
      fetch_lanes <= '0;
      entry_lanes <= '0;
      count_poisoned <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        available[lane] <= write_gray_sclk[lane*POINTER_BITS +: POINTER_BITS]
                           != read_gray[lane*POINTER_BITS +: POINTER_BITS];
        if (!sclk_bridge_active) begin
          read_pointer[lane] <= '0;
          read_gray[lane*POINTER_BITS +: POINTER_BITS] <= '0;
        end else if (issue[lane]) begin
          read_pointer[lane] <= read_advanced;
          read_gray[lane*POINTER_BITS +: POINTER_BITS] <= to_gray(read_advanced);
        end
      end
      slot <= {slot[LANES-2:0], slot[LANES-1]};
      issue <= grant;
      issue_wrap <= grant_pointer[POINTER_BITS-1];
      read_address <= {issue_lane, grant_pointer[POINTER_BITS-2:0]};
      fetch_lanes <= sclk_ready ? {fetch_lanes[READ_LATENCY-3:0], issue} : '0;
      entry_lanes <= sclk_ready ? fetch_lanes[READ_LATENCY-2] : '0;
      count_poisoned <= entry_lanes & {LANES{read_single || read_double}};
      ecc_corrected <= entry_lanes != '0 && read_single;
      ecc_uncorrectable <= entry_lanes != '0 && read_double;
    end

  // Entries are classified once for all lanes, as the decoder output holds
  // them. A lane that lost its place resumes only at a control entry read
  // without an ECC error.
  assign entry_control = read_data[7:0] == LANE_CONTROL;
  assign entry_header = read_data[7:0] == LANE_DELIMITER;
  assign entry_strict = entry_control && !read_double;

  // lanes
  logic [31:0]            side_count;
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0][31:0] lane_cycle;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    fh_lane_framer framer (
      .clk         (sclk),
      .rst_n       (sclk_rst_n),
      .flush       (!sclk_ready),
      .enable      (enable_sync),
      .count       (side_count),
      .fetch_ready (fetch_ready[lane]),
      .fetch_issue (grant[lane]),
      .entry_valid   (entry_lanes[lane]),
      .entry_data    (read_data),
      .entry_error   (read_double),
      .entry_control (entry_control),
      .entry_header  (entry_header),
      .entry_strict  (entry_strict),
      .lane_byte   (egress_data[8*lane +: 8]),
      .late_start  (count_late_start[lane]),
      .underrun    (count_underrun[lane]),
      .control_mark (count_control_mark[lane]),
      .data_mark    (count_data_mark[lane]),
      .symbol_start (lane_start[lane]),
      .symbol_cycle (lane_cycle[lane])
    );
  end

  // Every lane that starts a symbol starts it in its release cycle, so the
  // lanes of one side start together and carry one release cycle. The cycle
  // is written with the start pulse and holds until the next symbol, so the
  // core takes it as a held bus behind the start event. It has no reset,
  // because a side reset must not change it while a start that came before
  // the reset is still crossing, and the core reads it only behind a start.
  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) symbol_start <= 1'b0;
    else symbol_start <= lane_start != '0;

  always_ff @(posedge sclk)
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (lane_start[lane]) symbol_cycle <= lane_cycle[lane];

  // Side counter. side_clear is changed only while the edge clocks are
  // stopped, so its asynchronous release has no recovery hazard.
  always_ff @(posedge sclk or posedge side_clear)
    if (side_clear) begin
      side_count <= '0;
      side_count_gray <= '0;
    end else begin
      side_count <= side_count + 1'b1;
      side_count_gray <= (side_count + 1'b1) ^ ((side_count + 1'b1) >> 1);
    end

  // The marker fires once after side_clear, so the low byte of the count is
  // enough to find MARKER_COUNT. It crosses the die through a chain of relay
  // registers, which the placer spreads along the way so that the last hop
  // to the other side is short. It starts early by the length of the chain,
  // so marker_out still rises in the cycle the count reads MARKER_COUNT.
  if (LEFT) begin : left_marker
    logic marker_next;
    logic marker_done;
    (* keep *) logic [MARKER_RELAYS-1:0] marker_relay;

    always_ff @(posedge sclk or posedge side_clear)
      if (side_clear) begin
        marker_next <= 1'b0;
        marker_relay <= '0;
        marker_done <= 1'b0;
      end else begin
        marker_next <= side_count[7:0] == 8'(MARKER_COUNT - 1 - MARKER_RELAYS);
        marker_relay <= {marker_relay[MARKER_RELAYS-2:0], marker_next && !marker_done};
        if (marker_next) marker_done <= 1'b1;
      end

    assign marker_out = marker_relay[MARKER_RELAYS-1];

    assign side_running = marker_done;
    assign marker_capture = '0;
    assign marker_seen = 1'b0;

    // verilator lint_off UNUSEDSIGNAL
    // the left side has no marker input
    logic unused_marker_in;
    assign unused_marker_in = marker_in;
    // verilator lint_on UNUSEDSIGNAL
  end else begin : right_marker
    // The marker from the other side is taken by plain registers on both
    // sclk edges, with no synchronizer, because its routed delay is held below
    // half an sclk period. A slip of either divider by one edge clock cycle
    // then moves the first sample to see it by one half cycle. The capture
    // counts half cycles, plus one when the falling edge saw it first.
    (* keep *) logic marker_sample;
    (* keep *) logic marker_sample_falling;

    always_ff @(negedge sclk or posedge side_clear)
      if (side_clear) marker_sample_falling <= 1'b0;
      else marker_sample_falling <= marker_in;

    always_ff @(posedge sclk or posedge side_clear)
      if (side_clear) begin
        marker_sample <= 1'b0;
        marker_seen <= 1'b0;
        marker_capture <= '0;
      end else begin
        marker_sample <= marker_in;
        if ((marker_sample || marker_sample_falling) && !marker_seen) begin
          marker_seen <= 1'b1;
          marker_capture <= {side_count[30:0], !marker_sample};
        end
      end

    assign side_running = marker_seen;
    assign marker_out = 1'b0;
  end

endmodule
