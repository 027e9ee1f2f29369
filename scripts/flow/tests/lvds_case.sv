module lvds_case (
  input  logic       ref_clk_left,
  input  logic       ref_clk_right,
  input  logic       reset_n,
  input  logic       core_reset_n,
  output logic [7:0] lvds_left_data,
  output logic       lvds_left_clk,
  output logic [7:0] lvds_right_data,
  output logic       lvds_right_clk
);

  // plls as in the top level
  logic eclk_left_pll;
  logic eclk_right_pll;
  logic core_clk;
  logic hram_clk;
  logic hram_clk_90;

  /* verilator lint_off PINCONNECTEMPTY */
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
    .lock    ()
  );

  fh_pll #(
    .CLKFB_DIV (12),
    .CLKOP_DIV (2)
  ) u_pll_right (
    .ref_clk (ref_clk_right),
    .clkop   (eclk_right_pll),
    .clkos   (),
    .clkos2  (),
    .clkos3  (),
    .lock    ()
  );

  logic eclk_left_in;
  logic eclk_right_in;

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

  // Stop requests and their releases as in the top level, one of each per
  // side. SHARED_STOP drives both ECLKSYNCBs from the left release, as the
  // merged stop register of run lvds-01 did.
  logic eclk_stop_left;
  logic eclk_stop_right;
  logic [1:0] release_phase;
  logic div_reset;
  logic stop_left;
  logic stop_right;
  logic stop_right_release;

  // enough core_clk loads for nextpnr to put core_clk on a primary clock
  logic [31:0] core_count;

  always_ff @(posedge core_clk) begin
    core_count <= core_count + 1'b1;
    div_reset <= !(reset_n && core_reset_n) || core_count[31];
  end

  (* keep *)
  always_ff @(posedge core_clk) eclk_stop_left <= !reset_n;

  (* keep *)
  always_ff @(posedge core_clk) eclk_stop_right <= !reset_n;

  assign release_phase = core_count[30:29];

  fh_stop_release u_release_left (
    .hram_clk      (hram_clk),
    .hram_clk_90   (hram_clk_90),
    .rst_request_n (core_reset_n),
    .stop_request  (eclk_stop_left),
    .release_phase (release_phase),
    .stop          (stop_left)
  );

  fh_stop_release u_release_right (
    .hram_clk      (hram_clk),
    .hram_clk_90   (hram_clk_90),
    .rst_request_n (core_reset_n),
    .stop_request  (eclk_stop_right),
    .release_phase (release_phase),
    .stop          (stop_right_release)
  );

`ifdef SHARED_STOP
  assign stop_right = stop_left;
`else
  assign stop_right = stop_right_release;
`endif

  logic eclk_left;
  logic eclk_right;
  logic sclk_left;
  logic sclk_right;

  cell_clock_stop u_stop_right (
    .clk_in  (eclk_right_in),
`ifdef RIGHT_STOP_TIED
    .stop    (1'b0),
`else
    .stop    (stop_right),
`endif
    .clk_out (eclk_right)
  );

  cell_clock_stop u_stop_left (
    .clk_in  (eclk_left_in),
    .stop    (stop_left),
    .clk_out (eclk_left)
  );

  cell_clock_div2 u_div_left (
    .clk_in  (eclk_left),
    .rst     (div_reset),
    .clk_out (sclk_left)
  );

  cell_clock_div2 u_div_right (
    .clk_in  (eclk_right),
    .rst     (div_reset),
    .clk_out (sclk_right)
  );

  // start-up marker hop and side data
  logic [31:0] left_data;
  logic [31:0] right_data;
  logic        marker;
  logic        marker_sample;

  always_ff @(posedge sclk_left) begin
    left_data <= left_data + 1'b1;
    marker <= left_data[8];
  end

  always_ff @(posedge sclk_right) begin
    marker_sample <= marker;
    right_data <= {right_data[30:0], marker_sample};
  end

  fh_lvds_side u_lvds_left (
    .eclk       (eclk_left),
    .sclk       (sclk_left),
    .gear_reset (div_reset),
    .data       (left_data),
    .data_pad   (lvds_left_data),
    .clock_pad  (lvds_left_clk)
  );

  fh_lvds_side u_lvds_right (
    .eclk       (eclk_right),
    .sclk       (sclk_right),
    .gear_reset (div_reset),
    .data       (right_data),
    .data_pad   (lvds_right_data),
    .clock_pad  (lvds_right_clk)
  );

endmodule
