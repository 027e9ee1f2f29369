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
  output logic [3:0]      count_poisoned
);

  localparam int LANES = 4;
  localparam int REGION = 128;
  localparam int POINTER_BITS = $clog2(REGION) + 1;
  localparam int DECODE_REG = 3;
  localparam int READ_LATENCY = 2 + DECODE_REG;
  localparam int SETTLE = 4;

  // Lanes measure the release cycle against the count this far ahead, which is
  // their pipeline from the measurement to egress_data.
  localparam logic [31:0] LOOKAHEAD = 32'd6;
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
  pointer_t [LANES-1:0]       write_pointer_next;
  pointer_t [LANES-1:0]       write_gray;
  logic [LANES*POINTER_BITS-1:0] read_gray_core;
  logic [LANES*POINTER_BITS-1:0] read_gray;
  pointer_t [LANES-1:0]       read_copy_core;
  logic [LANES-1:0][7:0]      space_next;
  logic                       core_ready_next;
  logic [POINTER_BITS-2:0]    write_index;
  pointer_t [LANES-1:0]       read_pointer;

  assign write = input_valid && core_ready;
  assign core_ready_next = core_bridge_active && core_settle[SETTLE-2];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      pointer_t used;
      write_pointer_next[lane] = write_pointer[lane];
      if (!core_bridge_active) write_pointer_next[lane] = '0;
      else if (write && input_lane == 2'(lane)) write_pointer_next[lane] = write_pointer[lane] + 1'b1;
      read_copy_core[lane] = from_gray(read_gray_core[lane*POINTER_BITS +: POINTER_BITS]);
      used = write_pointer_next[lane] - read_copy_core[lane];
      space_next[lane] = used > pointer_t'(REGION) ? 8'd0 : 8'(pointer_t'(REGION) - used);
    end

  // entry indices without the wrap bit
  logic [LANES-1:0][POINTER_BITS-2:0] write_indices;
  logic [LANES-1:0][POINTER_BITS-2:0] read_indices;

  for (genvar lane = 0; lane < LANES; lane++) begin : indices
    assign write_indices[lane] = write_pointer[lane][POINTER_BITS-2:0];
    assign read_indices[lane] = read_pointer[lane][POINTER_BITS-2:0];
  end

  assign write_index = write_indices[input_lane];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      lb_space <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      for (int lane = 0; lane < LANES; lane++) write_gray[lane] <= to_gray(write_pointer_next[lane]);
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

  fh_ecc_sram_2c #(
    .DEPTH      (LANES * REGION),
    .DATA       (LANE_ENTRY),
    .DECODE_REG (DECODE_REG)
  ) lane_buffer (
    .wr_clk          (core_clk),
    .wr_en           (write),
    .wr_addr         ({input_lane, write_index}),
    .wr_data         (input_data),
    .inject_single   (1'b0),
    .inject_double   (input_poison),
    .rd_clk          (sclk),
    .rd_en           (read_enable),
    .rd_addr         (read_address),
    // verilator lint_off PINCONNECTEMPTY
    // the read pipeline carries its own lane tags
    .rd_valid        (),
    // verilator lint_on PINCONNECTEMPTY
    .rd_data         (read_data),
    .rd_single_error (read_single),
    .rd_double_error (read_double)
  );

  // read side
  logic [LANES*POINTER_BITS-1:0] write_gray_sclk;
  pointer_t [LANES-1:0]       read_pointer_next;
  logic [LANES-1:0]           available;
  logic [LANES-1:0]           fetch_ready;
  logic [LANES-1:0]           slot;
  logic [LANES-1:0]           grant;
  logic [LANES-1:0]           issue;
  logic [1:0]                 issue_lane;
  logic [POINTER_BITS-2:0]    issue_index;
  logic [READ_LATENCY-1:0][LANES-1:0] fetch_lanes;
  logic [LANES-1:0]           entry_lanes;
  logic [127:0]               entry_data;
  logic                       entry_error;
  logic                       entry_control;
  logic                       entry_header;
  logic                       entry_strict;
  logic [12:0]                entry_payload_entries;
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

  // the read leaves one cycle after the grant, with the address registered
  always_comb begin
    issue_index = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (grant[lane]) issue_index = issue_index | read_indices[lane];
  end

  assign issue_lane = {grant[3] || grant[2], grant[3] || grant[1]};
  assign read_enable = issue != '0;

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      read_pointer_next[lane] = read_pointer[lane];
      if (!sclk_bridge_active) read_pointer_next[lane] = '0;
      else if (issue[lane]) read_pointer_next[lane] = read_pointer[lane] + 1'b1;
    end

  always_ff @(posedge sclk or negedge sclk_rst_n)
    if (!sclk_rst_n) begin
      available <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      slot <= LANES'(1);
      issue <= '0;
      read_address <= '0;
      fetch_lanes <= '0;
      entry_lanes <= '0;
      count_poisoned <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        available[lane] <= write_gray_sclk[lane*POINTER_BITS +: POINTER_BITS]
                           != read_gray[lane*POINTER_BITS +: POINTER_BITS];
        read_gray[lane*POINTER_BITS +: POINTER_BITS] <= to_gray(read_pointer[lane]);
      end
      read_pointer <= read_pointer_next;
      slot <= {slot[LANES-2:0], slot[LANES-1]};
      issue <= grant;
      read_address <= {issue_lane, issue_index};
      fetch_lanes <= sclk_ready ? {fetch_lanes[READ_LATENCY-2:0], issue} : '0;
      entry_lanes <= sclk_ready ? fetch_lanes[READ_LATENCY-1] : '0;
      count_poisoned <= fetch_lanes[READ_LATENCY-1] & {LANES{read_single || read_double}};
    end

  // Entries are classified once for all lanes. A lane that lost its place
  // resumes only at a control entry read without an ECC error.
  always_ff @(posedge sclk) begin
    entry_data <= read_data;
    entry_error <= read_double;
    entry_control <= read_data[7:0] == LANE_CONTROL;
    entry_header <= read_data[7:0] == LANE_DELIMITER;
    entry_strict <= read_data[7:0] == LANE_CONTROL && !read_double;
    entry_payload_entries <= 13'((17'({read_data[55:48], read_data[63:56]}) + 17'd15) >> 4);
  end

  // lanes
  logic [31:0] side_count;
  logic [31:0] count_ahead;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    fh_lane_framer framer (
      .clk         (sclk),
      .rst_n       (sclk_rst_n),
      .flush       (!sclk_ready),
      .enable      (enable_sync),
      .count_ahead (count_ahead),
      .fetch_ready (fetch_ready[lane]),
      .fetch_issue (grant[lane]),
      .entry_valid   (entry_lanes[lane]),
      .entry_data    (entry_data),
      .entry_error   (entry_error),
      .entry_control (entry_control),
      .entry_header  (entry_header),
      .entry_strict  (entry_strict),
      .entry_payload_entries (entry_payload_entries),
      .lane_byte   (egress_data[8*lane +: 8]),
      .late_start  (count_late_start[lane]),
      .underrun    (count_underrun[lane])
    );
  end

  // Side counter. side_clear is changed only while the edge clocks are
  // stopped, so its asynchronous release has no recovery hazard.
  always_ff @(posedge sclk or posedge side_clear)
    if (side_clear) begin
      side_count <= '0;
      count_ahead <= LOOKAHEAD;
      side_count_gray <= '0;
    end else begin
      side_count <= side_count + 1'b1;
      count_ahead <= count_ahead + 1'b1;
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
    // The marker from the other side is taken by one plain register with no
    // synchronizer. Its routed delay is held below half an sclk period.
    (* keep *) logic marker_sample;

    always_ff @(posedge sclk or posedge side_clear)
      if (side_clear) begin
        marker_sample <= 1'b0;
        marker_seen <= 1'b0;
        marker_capture <= '0;
      end else begin
        marker_sample <= marker_in;
        if (marker_sample && !marker_seen) begin
          marker_seen <= 1'b1;
          marker_capture <= side_count;
        end
      end

    assign side_running = marker_seen;
    assign marker_out = 1'b0;
  end

endmodule
