module fh_trace
  import fh_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                usb_clk,
  input  logic                usb_rst_n,

  // record sources, core clock
  input  logic                frag_valid,
  output logic                frag_ready,
  input  logic [127:0]        frag_record,
  input  logic [7:0]          ev_valid,
  output logic [7:0]          ev_ready,
  input  logic [7:0][RECORD_BEAT-1:0] ev_beat,

  output logic                count_lost,

  // host side, usb clock
  output logic [9:0]          rd_available,
  input  logic                rd_en,
  output logic                rd_valid,
  output logic [127:0]        rd_record
);

  localparam int DEPTH = 512;
  localparam int PTR = 10;

  logic         core_active;
  logic         usb_active;

  // source merge
  logic [8:0]   grant;
  logic [3:0]   last_grant;
  logic         merged_valid;
  logic [127:0] merged_record;

  // link records arrive in beats into a register per link
  logic [7:0]        record_full;
  logic [7:0][127:0] record_data;

  /* verilator lint_off PINCONNECTEMPTY */
  fh_beat_collect #(
    .SOURCES(8),
    .BEAT   (RECORD_BEAT),
    .BEATS  (RECORD_BEATS),
    .HEAD   (1)
  ) collect (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    (1'b1),
    .valid     (ev_valid),
    .ready     (ev_ready),
    .beat      (ev_beat),
    .head_in   ('0),
    .take      (grant[8:1]),
    .full      (record_full),
    .full_next (),
    .collecting(),
    .word      (record_data),
    .head      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // fragment records first, so the sorter's operation engine never waits
  // more than a cycle; link records share the rest in turn
  logic [8:1] event_grant;

  always_comb begin
    event_grant = '0;
    for (int step = 1; step <= 8; step++) begin
      int index;
      index = int'(last_grant) + step;
      if (index >= 9) index = index - 8;
      if (record_full[index-1] && event_grant == '0) event_grant[index] = 1'b1;
    end
  end

  assign grant = frag_valid ? 9'b1 : {event_grant, 1'b0};
  assign frag_ready = grant[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_grant <= 4'd8;
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= grant != '0;
      for (int i = 1; i < 9; i++) if (grant[i]) last_grant <= 4'(i);
    end
  end

  always_ff @(posedge core_clk) begin
    merged_record <= frag_record;
    for (int i = 0; i < 8; i++) if (grant[i+1]) merged_record <= record_data[i];
  end

  // two-clock record buffer
  logic [PTR-1:0] wr_ptr;
  logic [PTR-1:0] rd_ptr_in_core;
  logic           full;
  logic           write;

  logic [PTR-1:0] rd_ptr;
  logic [PTR-1:0] wr_ptr_in_usb;

  fh_reset_bridge u_bridge (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_active(core_active),
    .b_clk(usb_clk), .b_rst_n(usb_rst_n), .b_active(usb_active)
  );

  fh_gray_sync #(.WIDTH(PTR)) u_rd_sync (
    .src_clk(usb_clk), .src_rst_n(usb_rst_n), .src_count(rd_ptr),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_count(rd_ptr_in_core)
  );
  assign full = (wr_ptr - rd_ptr_in_core) >= PTR'(DEPTH);
  assign write = merged_valid && core_active && !full;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr <= '0;
      count_lost <= 1'b0;
    end else begin
      count_lost <= merged_valid && !write;
      if (!core_active) begin
        wr_ptr <= '0;
      end else if (write) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  fh_gray_sync #(.WIDTH(PTR)) u_wr_sync (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_count(wr_ptr),
    .dst_clk(usb_clk), .dst_rst_n(usb_rst_n), .dst_count(wr_ptr_in_usb)
  );

  logic read;
  assign rd_available = usb_active ? (wr_ptr_in_usb - rd_ptr) : '0;
  assign read = rd_en && usb_active && rd_available != '0;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rd_ptr <= '0;
    end else if (!usb_active) begin
      rd_ptr <= '0;
    end else if (read) begin
      rd_ptr <= rd_ptr + 1'b1;
    end
  end

  // a corrupted record is passed on as read; the host sees it in the record
  /* verilator lint_off UNUSEDSIGNAL */
  logic single_error;
  logic double_error;
  /* verilator lint_on UNUSEDSIGNAL */

  fh_ecc_sram_2c #(.DEPTH(DEPTH), .DATA(128), .DECODE_REG(1)) u_buffer (
    .wr_clk(core_clk),
    .wr_en(write),
    .wr_addr(wr_ptr[PTR-2:0]),
    .wr_data(merged_record),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_clk(usb_clk),
    .rd_en(read),
    .rd_addr(rd_ptr[PTR-2:0]),
    .rd_valid(rd_valid),
    .rd_data(rd_record),
    .rd_single_error(single_error),
    .rd_double_error(double_error)
  );

endmodule
