module cell_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stages;

  // kept, so that synthesis does not merge the synchronizers of several
  // units that share a reset request into one net spanning all of them
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in) stages <= 2'b00;
    else stages <= {stages[0], 1'b1};

  assign rst_n_out = stages[1];

endmodule
