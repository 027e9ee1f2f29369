// Testbench stub of fh_core for the shell unit test, not the core. Its outputs
// come from variables that the testbench sets through hierarchical references,
// and it keeps only the core's soft reset register, which the reset plan
// depends on.


module fh_core (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            core_global_rst_n,
  input  logic            global_rst_n,
  input  logic            tx_clk,
  input  logic            tx_rst_n,
  input  logic [7:0]      rx_clk,
  input  logic [7:0]      rx_rst_n,
  input  logic            sclk_left,
  input  logic            sclk_left_rst_n,
  input  logic            sclk_right,
  input  logic            sclk_right_rst_n,
  input  logic            usb_clk,
  input  logic            usb_rst_n,
  input  logic            hram_clk,
  input  logic            hram_rst_n,
  input  logic            sclk_left_request_n,
  input  logic            sclk_right_request_n,
  input  logic            hram_request_n,

  input  logic [7:0][7:0] gmii_rxd,
  input  logic [7:0]      gmii_rx_dv,
  input  logic [7:0]      gmii_rx_er,
  output logic [7:0][7:0] gmii_txd,
  output logic [7:0]      gmii_tx_en,
  output logic [7:0]      gmii_tx_er,

  output logic [31:0]     egress_left_data,
  output logic [31:0]     egress_right_data,

  output logic            eclk_stop_left,
  output logic            eclk_stop_right,
  output logic [1:0]      release_phase,
  output logic            div_reset_left,
  output logic            div_reset_right,
  output logic            side_clear,

  output logic [12:0]     soft_reset,

  input  logic [15:0]     usb_data_in,
  output logic [15:0]     usb_data_out,
  output logic            usb_data_oe,
  output logic [15:0]     usb_data_oe_n,
  input  logic [1:0]      usb_be_in,
  output logic [1:0]      usb_be_out,
  output logic [1:0]      usb_be_oe_n,
  input  logic            usb_rxf_n,
  input  logic            usb_txe_n,
  output logic            usb_rd_n,
  output logic            usb_wr_n,
  output logic            usb_oe_n,
  output logic            usb_siwu_n,

  output logic            hram_cs_n,
  output logic            hram_ck_en,
  output logic            hram_reset_n,
  output logic [15:0]     hram_dq_out,
  output logic            hram_dq_oe,
  input  logic [15:0]     hram_dq_in,
  output logic [1:0]      hram_rwds_out,
  output logic            hram_rwds_oe,
  input  logic [1:0]      hram_rwds_in,
  output logic [6:0]      hram_read_delay,
  input  logic            hram_delay_ready,

  output logic            mdc,
  output logic            mdio_out,
  output logic            mdio_oe,
  input  logic            mdio_in
);

  // settings written by the testbench
  logic [7:0]  tx_enable          = '0;
  logic [7:0]  tx_error_parity    = '0;
  logic        stop_left          = 1'b0;
  logic        stop_right         = 1'b0;
  logic        divider_reset      = 1'b0;
  logic [12:0] soft_reset_request = '0;
  logic [15:0] usb_value          = '0;
  logic [1:0]  usb_be_value       = '0;
  logic        usb_drive          = 1'b0;
  logic [2:0]  usb_strobes        = 3'b111;
  logic        hram_select_n      = 1'b1;
  logic        hram_clock_enable  = 1'b0;
  logic        hram_release       = 1'b0;
  logic [15:0] hram_value         = '0;
  logic [1:0]  hram_strobe        = '0;
  logic        hram_drive         = 1'b0;
  logic [6:0]  hram_delay         = '0;
  logic        mdio_clock         = 1'b0;
  logic        mdio_value         = 1'b0;
  logic        mdio_drive         = 1'b0;

  // transmit counter, one byte per link and cycle
  logic [7:0][7:0] tx_count;

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      for (int link = 0; link < 8; link++) tx_count[link] <= 8'(32 * link);
    end else begin
      for (int link = 0; link < 8; link++) tx_count[link] <= tx_count[link] + 8'd1;
    end

  assign gmii_txd = tx_count;

  for (genvar link = 0; link < 8; link++) begin : g_tx
    assign gmii_tx_en[link] = tx_enable[link];
    assign gmii_tx_er[link] = tx_error_parity[link] & ^tx_count[link];
  end

  // egress nibble counters, pair p sends count + p
  logic [3:0] left_count;
  logic [3:0] right_count;

  always_ff @(posedge sclk_left or negedge sclk_left_rst_n)
    if (!sclk_left_rst_n) left_count <= '0;
    else                  left_count <= left_count + 4'd1;

  always_ff @(posedge sclk_right or negedge sclk_right_rst_n)
    if (!sclk_right_rst_n) right_count <= '0;
    else                   right_count <= right_count + 4'd1;

  for (genvar pair = 0; pair < 8; pair++) begin : g_egress
    assign egress_left_data[4*pair +: 4]  = left_count + 4'(pair);
    assign egress_right_data[4*pair +: 4] = right_count + 4'(pair);
  end

  assign eclk_stop_left  = stop_left;
  assign eclk_stop_right = stop_right;
  assign release_phase   = 2'd0;
  assign div_reset_left  = divider_reset;
  assign div_reset_right = divider_reset;
  assign side_clear      = divider_reset;

  // soft reset register, cleared by the core's own reset
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) soft_reset <= '0;
    else             soft_reset <= soft_reset_request;

  assign usb_data_out  = usb_value;
  assign usb_be_out    = usb_be_value;
  assign usb_data_oe   = usb_drive;
  assign usb_data_oe_n = {16{!usb_drive}};
  assign usb_be_oe_n   = {2{!usb_drive}};
  assign usb_rd_n      = usb_strobes[0];
  assign usb_wr_n      = usb_strobes[1];
  assign usb_oe_n      = usb_strobes[2];
  assign usb_siwu_n    = 1'b1;

  assign hram_cs_n     = hram_select_n;
  assign hram_ck_en    = hram_clock_enable;
  assign hram_reset_n  = hram_release;
  assign hram_dq_out   = hram_value;
  assign hram_dq_oe    = hram_drive;
  assign hram_rwds_out   = hram_strobe;
  assign hram_rwds_oe    = hram_drive;
  assign hram_read_delay = hram_delay;

  assign mdc           = mdio_clock;
  assign mdio_out      = mdio_value;
  assign mdio_oe       = mdio_drive;

endmodule
