module fh_clocks (
  input  logic        eclk_left_in,
  input  logic        eclk_right_in,
  output logic        eclk_left,
  output logic        eclk_right,
  output logic        sclk_left,
  output logic        sclk_right,
  input  logic        eclk_stop_left,
  input  logic        eclk_stop_right,
  input  logic [1:0]  release_phase,
  input  logic        div_reset_left,
  input  logic        div_reset_right,

  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        usb_clk,
  input  logic        hram_clk,
  input  logic        hram_clk_90,
  input  logic [7:0]  rx_clk,
  input  logic        global_rst_n,
  input  logic        core_rst_req_n,
  input  logic [12:0] soft_reset,
  output logic        core_rst_n,
  output logic        core_global_rst_n,
  output logic        tx_rst_n,
  output logic        sclk_left_rst_n,
  output logic        sclk_right_rst_n,
  output logic        usb_rst_n,
  output logic        hram_rst_n,
  output logic [7:0]  rx_rst_n,

  // the requests behind three of the synchronizers, for the reset stages of
  // their units
  output logic        sclk_left_request_n,
  output logic        sclk_right_request_n,
  output logic        hram_request_n
);

  // egress edge clocks and dividers
  logic stop_left;
  logic stop_right;

  cell_clock_stop u_stop_left (
    .clk_in  (eclk_left_in),
    .stop    (stop_left),
    .clk_out (eclk_left)
  );

  cell_clock_stop u_stop_right (
    .clk_in  (eclk_right_in),
    .stop    (stop_right),
    .clk_out (eclk_right)
  );

  cell_clock_div2 u_div_left (
    .clk_in  (eclk_left),
    .rst     (div_reset_left),
    .clk_out (sclk_left)
  );

  cell_clock_div2 u_div_right (
    .clk_in  (eclk_right),
    .rst     (div_reset_right),
    .clk_out (sclk_right)
  );

  // reset requests per domain
  // soft_reset is a core-domain level used only as an asynchronous assert, and
  // the core clears it on its own reset, so a core reset reaches no other domain
  logic        core_request_n;
  logic        tx_request_n;
  logic        usb_request_n;
  logic [7:0]  rx_request_n;

  assign core_request_n       = global_rst_n & core_rst_req_n;
  assign rx_request_n         = {8{global_rst_n}} & ~soft_reset[7:0];
  assign tx_request_n         = global_rst_n & ~soft_reset[8];
  assign sclk_left_request_n  = global_rst_n & ~soft_reset[9];
  assign sclk_right_request_n = global_rst_n & ~soft_reset[10];
  assign usb_request_n        = global_rst_n & ~soft_reset[11];
  assign hram_request_n       = global_rst_n & ~soft_reset[12];

  // stop releases, one per side
  fh_stop_release u_release_left (
    .hram_clk      (hram_clk),
    .hram_clk_90   (hram_clk_90),
    .rst_request_n (core_request_n),
    .stop_request  (eclk_stop_left),
    .release_phase (release_phase),
    .stop          (stop_left)
  );

  fh_stop_release u_release_right (
    .hram_clk      (hram_clk),
    .hram_clk_90   (hram_clk_90),
    .rst_request_n (core_request_n),
    .stop_request  (eclk_stop_right),
    .release_phase (release_phase),
    .stop          (stop_right)
  );

  // synchronizers
  cell_reset_sync u_sync_core (
    .clk       (core_clk),
    .rst_n_in  (core_request_n),
    .rst_n_out (core_rst_n)
  );

  // whole-chip reset alone, for the start-up's alignment flag
  cell_reset_sync u_sync_core_global (
    .clk       (core_clk),
    .rst_n_in  (global_rst_n),
    .rst_n_out (core_global_rst_n)
  );

  cell_reset_sync u_sync_tx (
    .clk       (tx_clk),
    .rst_n_in  (tx_request_n),
    .rst_n_out (tx_rst_n)
  );

  cell_reset_sync u_sync_sclk_left (
    .clk       (sclk_left),
    .rst_n_in  (sclk_left_request_n),
    .rst_n_out (sclk_left_rst_n)
  );

  cell_reset_sync u_sync_sclk_right (
    .clk       (sclk_right),
    .rst_n_in  (sclk_right_request_n),
    .rst_n_out (sclk_right_rst_n)
  );

  cell_reset_sync u_sync_usb (
    .clk       (usb_clk),
    .rst_n_in  (usb_request_n),
    .rst_n_out (usb_rst_n)
  );

  cell_reset_sync u_sync_hram (
    .clk       (hram_clk),
    .rst_n_in  (hram_request_n),
    .rst_n_out (hram_rst_n)
  );

  for (genvar link = 0; link < 8; link++) begin : g_rx
    cell_reset_sync u_sync_rx (
      .clk       (rx_clk[link]),
      .rst_n_in  (rx_request_n[link]),
      .rst_n_out (rx_rst_n[link])
    );
  end

endmodule
