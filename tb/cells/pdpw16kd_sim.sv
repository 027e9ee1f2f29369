// Simulation model of the ECP5 PDPW16KD pseudo dual-port block RAM, limited to
// the modes of the cell mapping: 36-bit write and read ports, REGMODE NOREG or
// OUTREG, chip selects decoded as 0b000, and RST with RESETMODE SYNC in OUTREG
// mode only. The reference for its behaviour is Lattice's ECP5 and ECP5-5G
// Memory Usage Guide, section on the pseudo dual-port RAM, whose text was not
// available when the model was written. It follows the primitive's port and
// parameter list, and these points are assumptions: the 36-bit read port takes
// its word address on ADR[13:5], as the DP16KD address alignment used by the
// Yosys block RAM mapping, the output register is loaded by OCER alone
// (EBR_OUTREG_NEEDS_CER also requires CER), and RST clears the output register
// alone, before a load on the same edge, whatever OCER is
// (EBR_RESET_NEEDS_ENABLE requires the load enable as well). A read and a
// write of the same word on one edge are not modelled, and the initial
// contents (INITVAL) must be zero.
module PDPW16KD #(
  parameter DATA_WIDTH_W        = 36,
  parameter DATA_WIDTH_R        = 36,
  parameter GSR                 = "ENABLED",
  parameter REGMODE             = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W          = "0b000",
  parameter CSDECODE_R          = "0b000",
  parameter CLKWMUX             = "CLKW",
  parameter CLKRMUX             = "CLKR",
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00          = 320'h0,
  parameter INITVAL_01          = 320'h0,
  parameter INITVAL_02          = 320'h0,
  parameter INITVAL_03          = 320'h0,
  parameter INITVAL_04          = 320'h0,
  parameter INITVAL_05          = 320'h0,
  parameter INITVAL_06          = 320'h0,
  parameter INITVAL_07          = 320'h0,
  parameter INITVAL_08          = 320'h0,
  parameter INITVAL_09          = 320'h0,
  parameter INITVAL_0A          = 320'h0,
  parameter INITVAL_0B          = 320'h0,
  parameter INITVAL_0C          = 320'h0,
  parameter INITVAL_0D          = 320'h0,
  parameter INITVAL_0E          = 320'h0,
  parameter INITVAL_0F          = 320'h0,
  parameter INITVAL_10          = 320'h0,
  parameter INITVAL_11          = 320'h0,
  parameter INITVAL_12          = 320'h0,
  parameter INITVAL_13          = 320'h0,
  parameter INITVAL_14          = 320'h0,
  parameter INITVAL_15          = 320'h0,
  parameter INITVAL_16          = 320'h0,
  parameter INITVAL_17          = 320'h0,
  parameter INITVAL_18          = 320'h0,
  parameter INITVAL_19          = 320'h0,
  parameter INITVAL_1A          = 320'h0,
  parameter INITVAL_1B          = 320'h0,
  parameter INITVAL_1C          = 320'h0,
  parameter INITVAL_1D          = 320'h0,
  parameter INITVAL_1E          = 320'h0,
  parameter INITVAL_1F          = 320'h0,
  parameter INITVAL_20          = 320'h0,
  parameter INITVAL_21          = 320'h0,
  parameter INITVAL_22          = 320'h0,
  parameter INITVAL_23          = 320'h0,
  parameter INITVAL_24          = 320'h0,
  parameter INITVAL_25          = 320'h0,
  parameter INITVAL_26          = 320'h0,
  parameter INITVAL_27          = 320'h0,
  parameter INITVAL_28          = 320'h0,
  parameter INITVAL_29          = 320'h0,
  parameter INITVAL_2A          = 320'h0,
  parameter INITVAL_2B          = 320'h0,
  parameter INITVAL_2C          = 320'h0,
  parameter INITVAL_2D          = 320'h0,
  parameter INITVAL_2E          = 320'h0,
  parameter INITVAL_2F          = 320'h0,
  parameter INITVAL_30          = 320'h0,
  parameter INITVAL_31          = 320'h0,
  parameter INITVAL_32          = 320'h0,
  parameter INITVAL_33          = 320'h0,
  parameter INITVAL_34          = 320'h0,
  parameter INITVAL_35          = 320'h0,
  parameter INITVAL_36          = 320'h0,
  parameter INITVAL_37          = 320'h0,
  parameter INITVAL_38          = 320'h0,
  parameter INITVAL_39          = 320'h0,
  parameter INITVAL_3A          = 320'h0,
  parameter INITVAL_3B          = 320'h0,
  parameter INITVAL_3C          = 320'h0,
  parameter INITVAL_3D          = 320'h0,
  parameter INITVAL_3E          = 320'h0,
  parameter INITVAL_3F          = 320'h0
) (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0,
  input  logic CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  logic [35:0] data_in;
  logic [8:0]  write_address;
  logic [3:0]  byte_enable;
  logic [13:0] read_address;
  logic [35:0] memory [512];
  logic [35:0] array_data;
  logic [35:0] output_data;
  logic [35:0] data_out;

  assign data_in       = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign byte_enable   = {BE3, BE2, BE1, BE0};
  assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) $fatal(1, "PDPW16KD model: only 36/36 is modelled");
    if (REGMODE != "NOREG" && REGMODE != "OUTREG") $fatal(1, "PDPW16KD model: REGMODE %s", REGMODE);
    if (CSDECODE_W != "0b000" || CSDECODE_R != "0b000") $fatal(1, "PDPW16KD model: only CSDECODE 0b000");
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07
         | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F
         | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17
         | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F
         | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27
         | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F
         | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37
         | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 0)
      $fatal(1, "PDPW16KD model: initial contents are not modelled");
    for (int index = 0; index < 512; index++) memory[index] = '0;
    array_data = '0;
    output_data = '0;
  end

  // write port
  always @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == 3'b000) begin
      for (int lane = 0; lane < 4; lane++)
        if (byte_enable[lane]) memory[write_address][lane*9 +: 9] <= data_in[lane*9 +: 9];
    end

  // output register enables
  logic output_load;
  logic output_reset;

`ifdef EBR_OUTREG_NEEDS_CER
  assign output_load = OCER && CER;
`else
  assign output_load = OCER;
`endif
`ifdef EBR_RESET_NEEDS_ENABLE
  assign output_reset = RST && output_load;
`else
  assign output_reset = RST;
`endif

  // read port and output register
  always @(posedge CLKR) begin
    if (RST && REGMODE != "OUTREG") $fatal(1, "PDPW16KD model: RST is modelled only with REGMODE OUTREG");
    if (output_reset) output_data <= '0;
    else if (output_load) output_data <= array_data;
    if (CER && {CSR2, CSR1, CSR0} == 3'b000) begin
      array_data <= memory[read_address[13:5]];
    end
  end

  assign data_out = REGMODE == "OUTREG" ? output_data : array_data;

endmodule
