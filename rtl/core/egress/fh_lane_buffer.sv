// two-clock lane buffer with the library's SECDED code: on the read side the
// macro output goes to the decoder's front register, which holds the word and
// the syndrome trees' first level, then the two-register decode
module fh_lane_buffer #(
  parameter int DEPTH = 512,
  parameter int DATA  = 128
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [DATA-1:0]          wr_data,
  input  logic                     inject_double,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [DATA-1:0]          rd_data,
  output logic                     rd_single_error,
  output logic                     rd_double_error
);

  localparam int STORED = fh_secded_pkg::ecc_stored_bits(DATA);
  localparam int GROUPS = fh_secded_pkg::ecc_groups(DATA);
  localparam int GROUP_CHECK = fh_secded_pkg::ecc_group_check(DATA);

  logic [STORED-1:0] encoded_word;
  logic [STORED-1:0] poison_mask;
  logic [STORED-1:0] write_word;
  logic [STORED-1:0] read_word;
  logic [1:0]        read_pipeline;

  // encode in the write cycle
  fh_ecc_word_encoder #(
    .DATA(DATA)
  ) encoder (
    .data          (wr_data),
    .inject_single (1'b0),
    .inject_double (1'b0),
    .word          (encoded_word)
  );

  // A poisoned entry has hamming bits 0 and 1 of every group flipped, so it
  // reads back as uncorrectable with its data intact. The lane can then still
  // frame a poisoned header, whose delimiter and fields a data flip would break.
  always_comb begin
    poison_mask = '0;
    for (int group = 0; group < GROUPS; group++)
      poison_mask[DATA + group*GROUP_CHECK +: 2] = 2'b11;
  end

  assign write_word = encoded_word ^ (poison_mask & {STORED{inject_double}});

  cell_sram_2c #(
    .DEPTH(DEPTH),
    .WIDTH(STORED)
  ) macro (
    .wr_clk,
    .wr_en,
    .wr_addr,
    .wr_data(write_word),
    .rd_clk,
    .rd_en,
    .rd_addr,
    .rd_data(read_word)
  );

  always_ff @(posedge rd_clk)
    read_pipeline <= {read_pipeline[0], rd_en};

  // front register and two-register decode, the data out on the same cycle
  // as with a fabric register on the macro output before an unsplit decode
  fh_ecc_word_decoder_piped #(
    .DATA  (DATA),
    .SPLIT (1)
  ) decoder (
    .clk         (rd_clk),
    .word_valid  (read_pipeline[1]),
    .word        (read_word),
    // verilator lint_off PINCONNECTEMPTY
    .data_valid  (),
    // verilator lint_on PINCONNECTEMPTY
    .data        (rd_data),
    .single_error(rd_single_error),
    .double_error(rd_double_error)
  );

endmodule
