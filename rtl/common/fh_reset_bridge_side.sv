module fh_reset_bridge_side (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  input  logic peer_ready,
  output logic ready,
  output logic active
);

  logic link_n;
  logic peer_ready_seen;
  logic requested;
  logic granted;
  logic granted_seen;

  // A reset of either side clears the link at once, however short it is.
  cell_reset_sync link_reset (
    .clk      (clk),
    .rst_n_in (rst_n & peer_rst_n),
    .rst_n_out(link_n)
  );

  // The peer flag copy is cleared with the link, so that no flag raised
  // before a reset of either side survives it.
  cell_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) peer_ready_sync (
    .clk  (clk),
    .rst_n(link_n),
    .d    (peer_ready),
    .q    (peer_ready_seen)
  );

  // Request once the active output has dropped, so the side's pointers are
  // already cleared. The flag follows one edge later, together with the
  // gray register of the cleared pointer.
  always_ff @(posedge clk or negedge link_n)
    if (!link_n) begin
      requested <= 1'b0;
      granted   <= 1'b0;
      ready     <= 1'b0;
    end else begin
      if (!granted_seen) requested <= 1'b1;
      if (requested && peer_ready_seen) granted <= 1'b1;
      ready <= requested;
    end

  // synchronous drop after a peer reset
  cell_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) active_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (granted),
    .q    (granted_seen)
  );

  // The side's own reset clears the grant copy asynchronously, so active
  // drops with it at once without the reset net feeding any logic.
  assign active = granted_seen;

endmodule
