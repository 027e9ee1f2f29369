module fh_rgmii #(
  parameter int RX_DELAY_TAPS = 88
) (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic [7:0] gmii_rxd,
  output logic       gmii_rx_dv,
  output logic       gmii_rx_er,

  input  logic       tx_clk,
  input  logic [7:0] gmii_txd,
  input  logic       gmii_tx_en,
  input  logic       gmii_tx_er,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // receive capture
  // the PHY already centres RXC in the data eye, so the data delay only has to
  // match the insertion delay of the RXC clock tree. The tap count is explicit
  // because Trellis leaves the predefined SCLK_CENTERED mode at zero taps.
  logic [4:0] rx_pad;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pad = {rx_ctl, rxd};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rx
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_TAPS)
    ) u_delay (
      .A (rx_pad[bit_index]),
      .Z (rx_delayed[bit_index])
    );

    IDDRX1F u_iddr (
      .D    (rx_delayed[bit_index]),
      .SCLK (rxc),
      .RST  (1'b0),
      .Q0   (rx_rise[bit_index]),
      .Q1   (rx_fall[bit_index])
    );
  end

  // rising edge carries the low nibble and RX_DV, falling edge the high
  // nibble and RX_DV xor RX_ER; registered next to the pins
  always_ff @(posedge rxc) begin
    gmii_rxd   <= {rx_fall[3:0], rx_rise[3:0]};
    gmii_rx_dv <= rx_rise[4];
    gmii_rx_er <= rx_rise[4] ^ rx_fall[4];
  end

  // transmit launch
  logic [5:0] tx_first;
  logic [5:0] tx_second;
  logic [5:0] tx_pad;

  // registered next to the pins, so the link may be placed away from them
  always_ff @(posedge tx_clk) begin
    tx_first  <= {1'b1, gmii_tx_en, gmii_txd[3:0]};
    tx_second <= {1'b0, gmii_tx_en ^ gmii_tx_er, gmii_txd[7:4]};
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_tx
    ODDRX1F u_oddr (
      .SCLK (tx_clk),
      .RST  (1'b0),
      .D0   (tx_first[bit_index]),
      .D1   (tx_second[bit_index]),
      .Q    (tx_pad[bit_index])
    );
  end

  // TXC leaves edge-aligned with the data, the PHY adds the clock delay
  assign txd    = tx_pad[3:0];
  assign tx_ctl = tx_pad[4];
  assign txc    = tx_pad[5];

endmodule
