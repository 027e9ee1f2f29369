`timescale 1ns / 1ps

module fh_tb_gate_probe
  import fh_tb_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic gclk
);

  // Every clock gate announces itself. The bench has no list of the
  // registers behind a gate, so a design with gates fails the run until
  // their hold check is written. The bench's own gate is left out; it only
  // gives the self-test a gate.
  initial begin
    string path = $sformatf("%m");
    if (path.len() < 18 || path.substr(0, 17) != "fh_tb.u_probe_gate") clock_gates.push_back(path);
  end

endmodule

bind cell_clock_gate fh_tb_gate_probe u_gate_probe (.clk(clk), .enable(enable), .gclk(gclk));
