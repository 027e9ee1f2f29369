module fh_lvds_side #(
  parameter int CLOCK_DELAY_TAPS = 33
) (
  input  logic        eclk,
  input  logic        sclk,
  input  logic        gear_reset,
  input  logic [31:0] data,
  output logic [7:0]  data_pad,
  output logic        clock_pad
);

  // data pairs, bit 4p leaves first. The data is registered once more next to
  // the pins, so the lanes may be placed away from the edge.
  logic [31:0] data_q;
  logic [7:0]  data_serial;

  // cleared with the gearing, which the start-up releases while sclk is stopped
  always_ff @(posedge sclk or posedge gear_reset)
    if (gear_reset) data_q <= '0;
    else data_q <= data;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    ODDRX2F u_oddr (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (gear_reset),
      .D0   (data_q[4*pair]),
      .D1   (data_q[4*pair+1]),
      .D2   (data_q[4*pair+2]),
      .D3   (data_q[4*pair+3]),
      .Q    (data_serial[pair])
    );

    // the complement pin is placed by the LVDS I/O type
    /* verilator lint_off PINCONNECTEMPTY */
    OLVDS u_buffer (
      .A  (data_serial[pair]),
      .Z  (data_pad[pair]),
      .ZN ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // forwarded clock
  // the 1010 pattern gives a 300 MHz clock with edges on the bit boundaries,
  // and the output delay moves them a quarter period later to mid-bit because
  // no PLL output is left for a 90 degree edge clock
  logic clock_serial;
  logic clock_delayed;

  ODDRX2F u_clock_oddr (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (gear_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (clock_serial)
  );

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (CLOCK_DELAY_TAPS)
  ) u_clock_delay (
    .A (clock_serial),
    .Z (clock_delayed)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  OLVDS u_clock_buffer (
    .A  (clock_delayed),
    .Z  (clock_pad),
    .ZN ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
