`timescale 1ns / 1ps

module ft600_model
  import fh_tb_pkg::*;
#(
  parameter real HALF_NS   = 5.0,
  parameter real TCO_NS    = 2.0,
  parameter int  TX_WORDS  = 2048
) (
  output logic        clk,
  inout  wire  [15:0] data,
  inout  wire  [1:0]  be,
  output logic        rxf_n,
  output logic        txe_n,
  input  logic        rd_n,
  input  logic        wr_n,
  input  logic        oe_n,
  input  logic        fpga_drives
);

  // host to FPGA words, with the time each was taken
  logic [15:0] to_fpga[$];
  longint      taken_ps[$];
  int          taken = 0;

  // FPGA to host words
  logic [15:0] from_fpga[$];
  longint      from_fpga_ps[$];
  longint      given_ps[$];
  bit          host_stalled = 1'b0;

  bit          debug = 1'b0;
  bit          ready = 1'b0;
  logic [15:0] drive_word = '0;
  logic        drive = 1'b0;
  int          contention = 0;
  int          partial_words = 0;

  assign data = drive ? drive_word : 16'hzzzz;
  assign be   = drive ? 2'b11 : 2'bzz;

  initial begin
    clk   = 1'b0;
    rxf_n = 1'b1;
    txe_n = 1'b0;
    void'($value$plusargs("usb_debug=%d", debug));
    #(HALF_NS * 1.37);
    forever #(HALF_NS) clk = ~clk;
  end

  // the FPGA's strobes mean nothing before its flops have been reset
  initial #200 ready = 1'b1;

  always @(oe_n) drive <= #(TCO_NS) !oe_n;

  // 245 synchronous FIFO mode: the strobes are sampled on the rising edge
  // and the device's outputs change a clock to output delay later. The bus
  // carries the head of the receive buffer while OE_N is low, and the next
  // word follows every edge that finds RD_N and OE_N low with RXF_N low.
  always @(posedge clk) begin
    automatic bit read  = ready && !rd_n && !oe_n && !rxf_n;
    automatic bit write = ready && !wr_n && !txe_n;
    automatic logic [15:0] word = data;
    automatic logic [1:0]  enables = be;

    if (debug && (to_fpga.size() != 0 || !rd_n || !oe_n || !wr_n))
      $display("%0t usb: rxf %b txe %b oe %b rd %b wr %b queue %0d data %04x", $realtime, rxf_n, txe_n,
               oe_n, rd_n, wr_n, to_fpga.size(), data);
    if (!oe_n && fpga_drives) contention++;
    if (read && to_fpga.size() != 0) begin
      if (debug) $display("%0t usb: FPGA takes %04x", $realtime, to_fpga[0]);
      void'(to_fpga.pop_front());
      taken_ps.push_back(now_ps());
      taken++;
    end
    if (write) begin
      if (enables != 2'b11) partial_words++;
      if (debug) $display("%0t usb: FPGA gives %04x be %b", $realtime, word, enables);
      from_fpga.push_back(word);
      from_fpga_ps.push_back(now_ps());
      given_ps.push_back(now_ps());
    end
    #(TCO_NS);
    rxf_n      = to_fpga.size() == 0;
    txe_n      = host_stalled || from_fpga.size() >= TX_WORDS;
    drive_word = to_fpga.size() != 0 ? to_fpga[0] : 16'h0000;
  end

endmodule
