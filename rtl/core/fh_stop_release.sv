module fh_stop_release (
  input  logic       hram_clk,
  input  logic       hram_clk_90,
  input  logic       rst_request_n,
  input  logic       stop_request,
  input  logic [1:0] release_phase,
  output logic       stop
);

  // Each side synchronizes the core reset request on its own, so that the
  // reset of the release flip-flops stays beside their ECLKSYNCB. Shared by
  // both sides, it reached one side's falling-edge flip-flop across half the
  // die, beyond the half hram_clk period that nextpnr times it in.
  logic rst_n;

  cell_reset_sync reset_sync (
    .clk       (hram_clk),
    .rst_n_in  (rst_request_n),
    .rst_n_out (rst_n)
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
  logic late_rise_request;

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

  // The rising hram_clk_90 release takes the request through a falling
  // hram_clk register, so it follows a register 7.5 ns back rather than the
  // request 2.5 ns back. It releases one hram_clk period later, which is
  // three edge clock periods, so its phase against the edge clock is kept.
  // It has no reset, because the cleared register ahead of it clears it on
  // its first edge in reset, and a reset from hram_clk would be a 2.5 ns
  // path again.
  (* keep *)
  always_ff @(negedge hram_clk or negedge rst_n)
    if (!rst_n) late_rise_request <= 1'b0;
    else late_rise_request <= requested && phase == 2'd3;

  (* keep *)
  always_ff @(posedge hram_clk_90)
    stop_late_rise <= late_rise_request;

  assign stop = stop_rise | stop_fall | stop_late_fall | stop_late_rise;

endmodule
