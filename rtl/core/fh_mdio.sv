module fh_mdio (
  input  logic        clk,
  input  logic        rst_n,

  // command from MDIO_COMMAND, held while busy
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF = 12;
  localparam int PERIOD = 2 * HALF;
  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND = 46;
  localparam int DATA_FIRST = 48;

  logic [4:0] phase;
  logic [5:0] bit_index;
  logic [5:0] next_index;
  logic       ending;
  logic       rise;
  logic       fall;
  logic       shift;
  logic       mdio_sync;

  // frame bit k, most significant bit of each field first; the read
  // turnaround bits are never driven
  function automatic logic frame_bit(input logic [5:0] index);
    logic value;
    value = 1'b1;
    if (index == 6'd32) value = 1'b0;
    else if (index == 6'd34) value = read;
    else if (index == 6'd35) value = !read;
    else if (index >= 6'd36 && index <= 6'd40) value = phy_address[3'(6'd40 - index)];
    else if (index >= 6'd41 && index <= 6'd45) value = register_address[3'(6'd45 - index)];
    else if (index == 6'd47) value = 1'b0;
    else if (index >= 6'(DATA_FIRST)) value = write_data[4'(6'd63 - index)];
    return value;
  endfunction

  // MDC rises at phase 0 and falls at phase HALF; the next bit goes out one
  // cycle after the falling edge
  assign rise = busy && phase == 5'(PERIOD - 1);
  assign fall = busy && phase == 5'(HALF - 1);
  assign shift = busy && phase == 5'(HALF);
  assign next_index = bit_index + 1'b1;

  cell_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) input_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mdio_in),
    .q    (mdio_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      ending <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b0;
      mdio_oe <= 1'b0;
      read_data <= '0;
    end else begin
      phase <= phase == 5'(PERIOD - 1) ? '0 : phase + 1'b1;

      // start as if one cycle after a falling edge, with the first bit out
      if (start && !busy) begin
        busy <= 1'b1;
        ending <= 1'b0;
        phase <= 5'(HALF + 1);
        bit_index <= '0;
        mdio_out <= 1'b1;
        mdio_oe <= 1'b1;
      end

      // read data is sampled in the last cycle before the rising edge
      if (rise) begin
        if (ending) begin
          busy <= 1'b0;
          mdio_oe <= 1'b0;
        end else begin
          mdc <= 1'b1;
          if (read && bit_index >= 6'(DATA_FIRST)) read_data <= {read_data[14:0], mdio_sync};
        end
      end

      if (fall) mdc <= 1'b0;

      if (shift) begin
        if (bit_index == 6'(FRAME_BITS - 1)) ending <= 1'b1;
        else begin
          bit_index <= next_index;
          mdio_out <= frame_bit(next_index);
          if (read && next_index == 6'(TURNAROUND)) mdio_oe <= 1'b0;
        end
      end
    end

endmodule
