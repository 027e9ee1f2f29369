// request_n must be the request that clears the synchronizer behind rst_n_in,
// so that the stage enters reset with it and leaves one edge after it
module fh_reset_stage (
  input  logic clk,
  input  logic request_n,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic reset;

  // The flop holds the reset high active, so the prototype's clear pins take
  // it without an inverter. It is kept, so that synthesis does not merge the
  // stages of several units back into one net spanning all of them.
  (* keep *)
  always_ff @(posedge clk or negedge request_n)
    if (!request_n) reset <= 1'b1;
    else reset <= !rst_n_in;

  assign rst_n_out = !reset;

endmodule
