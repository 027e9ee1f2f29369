`timescale 1ns / 1ps

module fh_tb_xcheck;

  reg         ref_clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         core_reset_n = 1'b1;
  reg  [7:0]  phy_clk = 8'd0;
  wire [7:0]  rgmii_txc;
  wire [7:0]  rgmii_tx_ctl;
  wire [31:0] rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire [7:0]  lvds_left_data;
  wire        lvds_left_clk;
  wire [7:0]  lvds_right_data;
  wire        lvds_right_clk;
  wire        hram_ck_p;
  wire        hram_ck_n;
  wire        hram_cs_n;
  wire        hram_reset_n;
  wire [7:0]  hram_dq;
  wire        hram_rwds;
  reg         usb_clk = 1'b0;
  wire [15:0] usb_data;
  wire [1:0]  usb_be;
  reg         usb_rxf_n = 1'b1;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;

  always #20.0 ref_clk = ~ref_clk;
  always #5.0 usb_clk = ~usb_clk;

  // idle PHYs: link up in the in-band status, RXC running
  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : g_phy
      initial begin
        #(1.0 + 0.7 * link);
        forever #4.0 phy_clk[link] = ~phy_clk[link];
      end
    end
  endgenerate

  fh_top dut (
    .ref_clk_left    (ref_clk),
    .ref_clk_right   (ref_clk),
    .ref_clk_top     (ref_clk),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .rgmii_rxc       (phy_clk),
    .rgmii_rx_ctl    (8'd0),
    .rgmii_rxd       ({8{4'hD}}),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .mdc             (mdc),
    .mdio            (mdio),
    .lvds_left_data  (lvds_left_data),
    .lvds_left_clk   (lvds_left_clk),
    .lvds_right_data (lvds_right_data),
    .lvds_right_clk  (lvds_right_clk),
    .hram_ck_p       (hram_ck_p),
    .hram_ck_n       (hram_ck_n),
    .hram_cs_n       (hram_cs_n),
    .hram_reset_n    (hram_reset_n),
    .hram_dq         (hram_dq),
    .hram_rwds       (hram_rwds),
    .usb_clk         (usb_clk),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (1'b0),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n)
  );

  // the FT600 side: two register writes, start-up and then every link
  reg [15:0] words [0:7];
  integer    next_word = 0;
  reg        drive = 1'b0;

  initial begin
    words[0] = 16'hA501; words[1] = 16'h0004; words[2] = 16'h0000; words[3] = 16'h0002;
    words[4] = 16'hA501; words[5] = 16'h0004; words[6] = 16'h0000; words[7] = 16'hFF01;
  end

  assign usb_data = drive ? words[next_word] : 16'hzzzz;
  assign usb_be   = drive ? 2'b11 : 2'bzz;

  always @(negedge usb_oe_n) #2 drive = 1'b1;
  always @(posedge usb_oe_n) #2 drive = 1'b0;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) begin
      #2;
      next_word = next_word + 1;
      if (next_word == 4 || next_word == 8) usb_rxf_n = 1'b1;
    end
  end

  // unknown output pins after reset, while the host's two writes start the
  // egress and enable every link so that the transmit, LVDS and usb pins move
  integer unknown = 0;
  integer checked = 0;
  reg     armed = 1'b0;

  always @(posedge dut.core_clk)
    if (armed) begin
      checked = checked + 1;
      if (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, lvds_left_data, lvds_left_clk,
            lvds_right_data, lvds_right_clk, hram_ck_p, hram_ck_n, hram_cs_n, hram_reset_n,
            usb_rd_n, usb_wr_n, usb_oe_n} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown output at %0t ns: txc %b ctl %b txd %h lvds %h/%h usb %b%b%b", $time,
                   rgmii_txc, rgmii_tx_ctl, rgmii_txd, lvds_left_data, lvds_right_data,
                   usb_rd_n, usb_wr_n, usb_oe_n);
      end
    end

  initial begin
    #1000;
    reset_n = 1'b1;
    wait (dut.core_rst_n === 1'b1);
    #2000;
    armed = 1'b1;
    usb_rxf_n = 1'b0;
    #20000;
    usb_rxf_n = 1'b0;
    #40000;
    $display("%0d core cycles checked, %0d with an unknown output", checked, unknown);
    if (unknown != 0 || checked == 0 || next_word != 8) begin
      $display("fh_tb_xcheck: FAIL");
      $finish;
    end
    $display("fh_tb_xcheck: PASS");
    $finish;
  end

endmodule
