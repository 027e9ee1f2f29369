`timescale 1ns / 1ps

`include "fh_tb_paths.svh"

module fh_tb;
  import fh_tb_pkg::*;

  // board
  logic        ref_clk      = 1'b0;
  logic        reset_n      = 1'b0;
  logic        core_reset_n = 1'b1;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire         mdc;
  wire         mdio;
  wire  [7:0]  lvds_left_data;
  wire         lvds_left_clk;
  wire  [7:0]  lvds_right_data;
  wire         lvds_right_clk;
  wire         hram_ck_p;
  wire         hram_ck_n;
  wire         hram_cs_n;
  wire         hram_reset_n;
  wire  [7:0]  hram_dq;
  wire         hram_rwds;
  wire         usb_clk;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;

`ifdef FH_GATE
  `include "fh_tb_probes_gate.svh"
`endif

  // one oscillator feeds the three PLL input pins
  always #20.0 ref_clk = ~ref_clk;

  fh_top dut (
    .ref_clk_left    (ref_clk),
    .ref_clk_right   (ref_clk),
    .ref_clk_top     (ref_clk),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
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
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n)
  );

  // The right PLL's static phase error, set before lock. A case that sets it
  // makes the right side lead, because the marker path from the left side
  // has no delay in simulation: a right side that lags captures the marker in
  // the launch cycle, and every start-up then reports a slip. The other cases
  // keep both sides in phase, which also saves the simulator time steps.
  task automatic right_side_leads(input real skew_ns);
    `FH_PLL_RIGHT_OFFSET = -skew_ns;
  endtask

  // rgmii peers, each behind the link of its PHY
  wire [7:0] phy_link;

  for (genvar link = 0; link < 8; link++) begin : g_peer
    rgmii_peer #(.LINK(link)) u_peer (
      .rxc     (rgmii_rxc[link]),
      .rx_ctl  (rgmii_rx_ctl[link]),
      .rxd     (rgmii_rxd[4*link +: 4]),
      .txc     (rgmii_txc[link]),
      .tx_ctl  (rgmii_tx_ctl[link]),
      .txd     (rgmii_txd[4*link +: 4]),
      .link_up (phy_link[link])
    );
  end

  // lvds receivers; the right side can be delayed and a left pair inverted,
  // only to show that the checks fail
  real        right_shift_ns = 0.0;
  logic [7:0] corrupt_left = '0;
  logic [8:0] right_delayed;
  logic [7:0] left_data_seen;
  logic [7:0] right_data_seen;
  logic       right_clk_seen;

  transport_delay #(.WIDTH(9)) u_right_delay (
    .a        ({lvds_right_clk, lvds_right_data}),
    .delay_ns (right_shift_ns),
    .z        (right_delayed)
  );

  assign left_data_seen  = lvds_left_data ^ corrupt_left;
  assign right_data_seen = right_shift_ns == 0.0 ? lvds_right_data : right_delayed[7:0];
  assign right_clk_seen  = right_shift_ns == 0.0 ? lvds_right_clk : right_delayed[8];

  lvds_decoder #(.RIGHT(1'b0)) u_left (.clk(lvds_left_clk), .data(left_data_seen));
  lvds_decoder #(.RIGHT(1'b1)) u_right (.clk(right_clk_seen), .data(right_data_seen));

  // hyperram at the pins
  hyperram_model u_hram (
    .ck               (hram_ck_p),
    .ck_n             (hram_ck_n),
    .cs_n             (hram_cs_n),
    .reset_n          (hram_reset_n),
    .dq               (hram_dq),
    .rwds             (hram_rwds),
    .host_drives_dq   (!`FH_HRAM_DQ_T),
    .host_drives_rwds (!`FH_HRAM_RWDS_T)
  );

  // Sample window and tap size of the nine capture lines. The defaults keep
  // the ideal sampler of the primitive models, and a case sets the budget's
  // figures.
  real capture_window_ns = 0.0;
  real capture_tap_ns = 0.025;

  // the gate-level build keeps the models' defaults, because the netlist's
  // capture cells have names that a generate loop cannot index
`ifndef FH_GATE
  for (genvar line = 0; line < 9; line++) begin : g_capture_timing
    always @(capture_window_ns or capture_tap_ns) begin
      `FH_HRAM_CAPTURE(line).u_capture.window_ns = capture_window_ns;
      `FH_HRAM_CAPTURE(line).u_delay.tap_ns = capture_tap_ns;
    end
  end
`endif

  // usb device
  ft600_model u_usb (
    .clk         (usb_clk),
    .data        (usb_data),
    .be          (usb_be),
    .rxf_n       (usb_rxf_n),
    .txe_n       (usb_txe_n),
    .rd_n        (usb_rd_n),
    .wr_n        (usb_wr_n),
    .oe_n        (usb_oe_n),
    .fpga_drives (!`FH_USB_DATA_T)
  );

  // phy management: the board's pull-up and the eight PHYs; the bench can
  // take over MDC and drive MDIO only to show that the PHY checks fail
  logic bench_mdc       = 1'b0;
  bit   bench_mdc_on    = 1'b0;
  logic bench_mdio      = 1'b1;
  bit   bench_mdio_on   = 1'b0;
  wire  phy_mdc         = bench_mdc_on ? bench_mdc : mdc;

  pullup (mdio);
  assign mdio = bench_mdio_on ? bench_mdio : 1'bz;

  mdio_phy_model u_phys (
    .mdc           (phy_mdc),
    .mdio          (mdio),
    .master_drives (`FH_MDIO_DRIVES || bench_mdio_on),
    .link          (phy_link)
  );

`ifndef FH_GATE
  // a clock gate of the bench, idle, for the gate check's self-test
  logic gate_probe_clock;

  cell_clock_gate u_probe_gate (
    .clk         (1'b0),
    .enable      (1'b0),
    .test_enable (1'b0),
    .gclk        (gate_probe_clock)
  );
`endif

  `include "fh_tb_host.svh"
  `include "fh_tb_monitor.svh"
  `include "fh_tb_flow.svh"
  `include "fh_tb_cosim.svh"
`ifndef FH_GATE
  `include "fh_tb_inject.svh"
`endif
  `include "fh_tb_recovery.svh"
  `include "cases.svh"

endmodule
