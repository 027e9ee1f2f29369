module fh_top (
  input  logic        ref_clk_left,
  input  logic        ref_clk_right,
  input  logic        ref_clk_top,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,

  output logic [7:0]  lvds_left_data,
  output logic        lvds_left_clk,
  output logic [7:0]  lvds_right_data,
  output logic        lvds_right_clk,

  output logic        hram_ck_p,
  output logic        hram_ck_n,
  output logic        hram_cs_n,
  output logic        hram_reset_n,
  inout  wire  [7:0]  hram_dq,
  inout  wire         hram_rwds,

  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  // plls
  logic eclk_left_pll;
  logic eclk_right_pll;
  logic core_clk;
  logic hram_clk;
  logic hram_clk_90;
  logic tx_clk;
  logic lock_left;
  logic lock_right;
  logic lock_top;

  fh_pll #(
    .CLKFB_DIV     (12),
    .CLKOP_DIV     (2),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (12),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (6),
    .CLKOS3_SHIFT  (12)
  ) u_pll_left (
    .ref_clk (ref_clk_left),
    .clkop   (eclk_left_pll),
    .clkos   (core_clk),
    .clkos2  (hram_clk),
    .clkos3  (hram_clk_90),
    .lock    (lock_left)
  );

  // the right and transmit PLLs use CLKOP alone
  /* verilator lint_off PINCONNECTEMPTY */
  fh_pll #(
    .CLKFB_DIV (12),
    .CLKOP_DIV (2)
  ) u_pll_right (
    .ref_clk (ref_clk_right),
    .clkop   (eclk_right_pll),
    .clkos   (),
    .clkos2  (),
    .clkos3  (),
    .lock    (lock_right)
  );

  fh_pll #(
    .CLKFB_DIV (5),
    .CLKOP_DIV (5)
  ) u_pll_top (
    .ref_clk (ref_clk_top),
    .clkop   (tx_clk),
    .clkos   (),
    .clkos2  (),
    .clkos3  (),
    .lock    (lock_top)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // edge clock bridges
  // both sides take the bridge so that their edge clocks see the same path,
  // and on the left it is what carries the clock into banks 6 and 7. CLK1 is
  // left open because a constant on it has no dedicated edge-clock route.
  logic eclk_left_in;
  logic eclk_right_in;

  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_bridge_left (
    .CLK0   (eclk_left_pll),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (eclk_left_in)
  );

  ECLKBRIDGECS u_bridge_right (
    .CLK0   (eclk_right_pll),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (eclk_right_in)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // clocks and resets
  logic        eclk_left;
  logic        eclk_right;
  logic        sclk_left;
  logic        sclk_right;
  logic        eclk_stop_left;
  logic        eclk_stop_right;
  logic [1:0]  release_phase;
  logic        div_reset_left;
  logic        div_reset_right;
  logic [7:0]  rx_clk;
  logic        global_rst_n;
  logic [12:0] soft_reset;
  logic        core_rst_n;
  logic        core_global_rst_n;
  logic        tx_rst_n;
  logic        sclk_left_rst_n;
  logic        sclk_right_rst_n;
  logic        usb_rst_n;
  logic        hram_rst_n;
  logic [7:0]  rx_rst_n;
  logic        sclk_left_request_n;
  logic        sclk_right_request_n;
  logic        hram_request_n;

  assign rx_clk       = rgmii_rxc;
  assign global_rst_n = reset_n & lock_left & lock_right & lock_top;

  fh_clocks u_clocks (
    .eclk_left_in     (eclk_left_in),
    .eclk_right_in    (eclk_right_in),
    .eclk_left        (eclk_left),
    .eclk_right       (eclk_right),
    .sclk_left        (sclk_left),
    .sclk_right       (sclk_right),
    .eclk_stop_left   (eclk_stop_left),
    .eclk_stop_right  (eclk_stop_right),
    .release_phase    (release_phase),
    .div_reset_left   (div_reset_left),
    .div_reset_right  (div_reset_right),
    .core_clk         (core_clk),
    .tx_clk           (tx_clk),
    .usb_clk          (usb_clk),
    .hram_clk         (hram_clk),
    .hram_clk_90      (hram_clk_90),
    .rx_clk           (rx_clk),
    .global_rst_n     (global_rst_n),
    .core_rst_req_n   (core_reset_n),
    .soft_reset       (soft_reset),
    .core_rst_n       (core_rst_n),
    .core_global_rst_n (core_global_rst_n),
    .tx_rst_n         (tx_rst_n),
    .sclk_left_rst_n  (sclk_left_rst_n),
    .sclk_right_rst_n (sclk_right_rst_n),
    .usb_rst_n        (usb_rst_n),
    .hram_rst_n       (hram_rst_n),
    .rx_rst_n         (rx_rst_n),
    .sclk_left_request_n  (sclk_left_request_n),
    .sclk_right_request_n (sclk_right_request_n),
    .hram_request_n       (hram_request_n)
  );

  // core
  logic [7:0][7:0] gmii_rxd;
  logic [7:0]      gmii_rx_dv;
  logic [7:0]      gmii_rx_er;
  logic [7:0][7:0] gmii_txd;
  logic [7:0]      gmii_tx_en;
  logic [7:0]      gmii_tx_er;
  logic [31:0]     egress_left_data;
  logic [31:0]     egress_right_data;
  logic [15:0]     usb_data_in;
  logic [15:0]     usb_data_out;
  logic [15:0]     usb_data_oe_n;
  logic [1:0]      usb_be_in;
  logic [1:0]      usb_be_out;
  logic [1:0]      usb_be_oe_n;
  logic            usb_rxf_delayed_n;
  logic            usb_txe_delayed_n;
  logic            core_hram_cs_n;
  logic            core_hram_ck_en;
  logic            core_hram_reset_n;
  logic [15:0]     hram_dq_out;
  logic            hram_dq_oe;
  logic [15:0]     hram_dq_in;
  logic [1:0]      hram_rwds_out;
  logic            hram_rwds_oe;
  logic [1:0]      hram_rwds_in;
  logic [6:0]      hram_read_delay;
  logic            hram_delay_ready;
  logic            mdio_out;
  logic            mdio_oe;
  logic            mdio_in;

  // side_clear acts inside the core, and SIWU# has no pin because the right
  // banks hold only 24 of the 25 FT600 signals (the board pulls it high).
  // The pads take the core's per-pad data enables, and its single enable is
  // left open.
  /* verilator lint_off PINCONNECTEMPTY */
  fh_core u_core (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_global_rst_n (core_global_rst_n),
    .global_rst_n      (global_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .sclk_left         (sclk_left),
    .sclk_left_rst_n   (sclk_left_rst_n),
    .sclk_right        (sclk_right),
    .sclk_right_rst_n  (sclk_right_rst_n),
    .usb_clk           (usb_clk),
    .usb_rst_n         (usb_rst_n),
    .hram_clk          (hram_clk),
    .hram_rst_n        (hram_rst_n),
    .sclk_left_request_n  (sclk_left_request_n),
    .sclk_right_request_n (sclk_right_request_n),
    .hram_request_n    (hram_request_n),
    .gmii_rxd          (gmii_rxd),
    .gmii_rx_dv        (gmii_rx_dv),
    .gmii_rx_er        (gmii_rx_er),
    .gmii_txd          (gmii_txd),
    .gmii_tx_en        (gmii_tx_en),
    .gmii_tx_er        (gmii_tx_er),
    .egress_left_data  (egress_left_data),
    .egress_right_data (egress_right_data),
    .eclk_stop_left    (eclk_stop_left),
    .eclk_stop_right   (eclk_stop_right),
    .release_phase     (release_phase),
    .div_reset_left    (div_reset_left),
    .div_reset_right   (div_reset_right),
    .side_clear        (),
    .soft_reset        (soft_reset),
    .usb_data_in       (usb_data_in),
    .usb_data_out      (usb_data_out),
    .usb_data_oe       (),
    .usb_data_oe_n     (usb_data_oe_n),
    .usb_be_in         (usb_be_in),
    .usb_be_out        (usb_be_out),
    .usb_be_oe_n       (usb_be_oe_n),
    .usb_rxf_n         (usb_rxf_delayed_n),
    .usb_txe_n         (usb_txe_delayed_n),
    .usb_rd_n          (usb_rd_n),
    .usb_wr_n          (usb_wr_n),
    .usb_oe_n          (usb_oe_n),
    .usb_siwu_n        (),
    .hram_cs_n         (core_hram_cs_n),
    .hram_ck_en        (core_hram_ck_en),
    .hram_reset_n      (core_hram_reset_n),
    .hram_dq_out       (hram_dq_out),
    .hram_dq_oe        (hram_dq_oe),
    .hram_dq_in        (hram_dq_in),
    .hram_rwds_out     (hram_rwds_out),
    .hram_rwds_oe      (hram_rwds_oe),
    .hram_rwds_in      (hram_rwds_in),
    .hram_read_delay   (hram_read_delay),
    .hram_delay_ready  (hram_delay_ready),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .mdio_in           (mdio_in)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // rgmii links
  for (genvar link = 0; link < 8; link++) begin : g_link
    fh_rgmii u_rgmii (
      .rxc        (rgmii_rxc[link]),
      .rx_ctl     (rgmii_rx_ctl[link]),
      .rxd        (rgmii_rxd[4*link +: 4]),
      .gmii_rxd   (gmii_rxd[link]),
      .gmii_rx_dv (gmii_rx_dv[link]),
      .gmii_rx_er (gmii_rx_er[link]),
      .tx_clk     (tx_clk),
      .gmii_txd   (gmii_txd[link]),
      .gmii_tx_en (gmii_tx_en[link]),
      .gmii_tx_er (gmii_tx_er[link]),
      .txc        (rgmii_txc[link]),
      .tx_ctl     (rgmii_tx_ctl[link]),
      .txd        (rgmii_txd[4*link +: 4])
    );
  end

  // phy management
  BB u_mdio (
    .I (mdio_out),
    .T (~mdio_oe),
    .O (mdio_in),
    .B (mdio)
  );

  // lvds egress
  fh_lvds_side u_lvds_left (
    .eclk       (eclk_left),
    .sclk       (sclk_left),
    .gear_reset (div_reset_left),
    .data       (egress_left_data),
    .data_pad   (lvds_left_data),
    .clock_pad  (lvds_left_clk)
  );

  fh_lvds_side u_lvds_right (
    .eclk       (eclk_right),
    .sclk       (sclk_right),
    .gear_reset (div_reset_right),
    .data       (egress_right_data),
    .data_pad   (lvds_right_data),
    .clock_pad  (lvds_right_clk)
  );

  // hyperram
  // chip select and clock are forced idle while the domain is in reset, so no
  // access can start before the controller behind the pins is running
  logic       hram_cs_n_idle;
  logic       hram_ck_en;
  logic [7:0] hram_dq_pad_out;
  logic       hram_dq_pad_t;
  logic [7:0] hram_dq_pad_in;
  logic       hram_rwds_pad_out;
  logic       hram_rwds_pad_t;
  logic       hram_rwds_pad_in;

  // the pins take the domain reset through a stage of their own, as the
  // hyperram units of the core do
  logic       hram_pin_rst_n;

  fh_reset_stage hram_pin_stage (
    .clk       (hram_clk),
    .request_n (hram_request_n),
    .rst_n_in  (hram_rst_n),
    .rst_n_out (hram_pin_rst_n)
  );

  assign hram_cs_n_idle = core_hram_cs_n | ~hram_pin_rst_n;
  assign hram_ck_en     = core_hram_ck_en;

  fh_hram_phy u_hram_phy (
    .hram_clk     (hram_clk),
    .hram_clk_90  (hram_clk_90),
    .hram_rst_n   (hram_pin_rst_n),
    .cs_n         (hram_cs_n_idle),
    .ck_en        (hram_ck_en),
    .reset_n      (core_hram_reset_n),
    .dq_out       (hram_dq_out),
    .dq_oe        (hram_dq_oe),
    .rwds_out     (hram_rwds_out),
    .rwds_oe      (hram_rwds_oe),
    .dq_in        (hram_dq_in),
    .rwds_in      (hram_rwds_in),
    .read_delay   (hram_read_delay),
    .delay_ready  (hram_delay_ready),
    .ck_p_pad     (hram_ck_p),
    .ck_n_pad     (hram_ck_n),
    .cs_n_pad     (hram_cs_n),
    .reset_n_pad  (hram_reset_n),
    .dq_pad_out   (hram_dq_pad_out),
    .dq_pad_t     (hram_dq_pad_t),
    .dq_pad_in    (hram_dq_pad_in),
    .rwds_pad_out (hram_rwds_pad_out),
    .rwds_pad_t   (hram_rwds_pad_t),
    .rwds_pad_in  (hram_rwds_pad_in)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_hram_dq
    BB u_dq (
      .I (hram_dq_pad_out[bit_index]),
      .T (hram_dq_pad_t),
      .O (hram_dq_pad_in[bit_index]),
      .B (hram_dq[bit_index])
    );
  end

  BB u_rwds (
    .I (hram_rwds_pad_out),
    .T (hram_rwds_pad_t),
    .O (hram_rwds_pad_in),
    .B (hram_rwds)
  );

  // usb fifo
  // Every register of these pads sits in the pad's I/O cell. The inputs are
  // delayed by about the usb_clk insertion delay, so that the input
  // registers hold against the FT600's minimum clock to output.
  localparam int USB_INPUT_DELAY_TAPS = 88;

  logic [15:0] usb_data_pad_in;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_usb_data
    BB u_data (
      .I (usb_data_out[bit_index]),
      .T (usb_data_oe_n[bit_index]),
      .O (usb_data_pad_in[bit_index]),
      .B (usb_data[bit_index])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (USB_INPUT_DELAY_TAPS)
    ) u_delay (
      .A (usb_data_pad_in[bit_index]),
      .Z (usb_data_in[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_usb_be
    BB u_be (
      .I (usb_be_out[bit_index]),
      .T (usb_be_oe_n[bit_index]),
      .O (usb_be_in[bit_index]),
      .B (usb_be[bit_index])
    );
  end

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (USB_INPUT_DELAY_TAPS)
  ) u_rxf_delay (
    .A (usb_rxf_n),
    .Z (usb_rxf_delayed_n)
  );

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (USB_INPUT_DELAY_TAPS)
  ) u_txe_delay (
    .A (usb_txe_n),
    .Z (usb_txe_delayed_n)
  );

endmodule
