module fh_stop_release (
  input  logic       hram_clk,
  input  logic       hram_clk_90,
  input  logic       rst_n,
  input  logic       stop_request,
  input  logic [1:0] release_phase,
  output logic       stop
);

  // request from the core
  // release_phase changes a tick or more before the request rises and stays
  // while it is high, so it is held while the synchronized request is low.
  // Each side keeps its own copy because the copies must sit next to their
  // own ECLKSYNCB.
  logic       requested;
  logic [1:0] phase;

  cell_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk   (hram_clk),
    .rst_n (rst_n),
    .d     (stop_request),
    .q     (requested)
  );

  (* keep *)
  always_ff @(posedge hram_clk or negedge rst_n)
    if (!rst_n) phase <= '0;
    else if (!requested) phase <= release_phase;

  // One flip-flop per release edge, and only the selected one follows the
  // request, so the OR below never glitches. The four are kept because they
  // must be placed next to the ECLKSYNCB, and their edges are a quarter edge
  // clock period apart. The reset is released while the request is low, so it
  // needs no recovery margin.
  logic stop_rise;
  logic stop_fall;
  logic stop_late_fall;
  logic stop_late_rise;

  (* keep *)
  always_ff @(posedge hram_clk or negedge rst_n)
    if (!rst_n) stop_rise <= 1'b0;
    else stop_rise <= requested && phase == 2'd0;

  (* keep *)
  always_ff @(negedge hram_clk or negedge rst_n)
    if (!rst_n) stop_fall <= 1'b0;
    else stop_fall <= requested && phase == 2'd1;

  (* keep *)
  always_ff @(negedge hram_clk_90 or negedge rst_n)
    if (!rst_n) stop_late_fall <= 1'b0;
    else stop_late_fall <= requested && phase == 2'd2;

  (* keep *)
  always_ff @(posedge hram_clk_90 or negedge rst_n)
    if (!rst_n) stop_late_rise <= 1'b0;
    else stop_late_rise <= requested && phase == 2'd3;

  assign stop = stop_rise | stop_fall | stop_late_fall | stop_late_rise;

endmodule
