// Simulation model of the Trellis I/O cell that synthesis puts in place of
// the shell's BB and LVDS output buffers. It follows the Yosys model, except
// that T is taken as it is: the Yosys model reads an open T as low through a
// test for z, which Verilator takes for a tristate on T and rejects.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    initial $fatal(1, "TRELLIS_IO model: DIR %s", DIR);
  end

endmodule
