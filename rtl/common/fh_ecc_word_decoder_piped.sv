// SECDED decode of a stored word over two registers: syndromes and parity,
// then the correction
module fh_ecc_word_decoder_piped #(
  parameter int DATA = 64
) (
  input  logic                                             clk,
  input  logic                                             word_valid,
  input  logic [fh_secded_pkg::ecc_stored_bits(DATA)-1:0] word,
  output logic                                             data_valid,
  output logic [DATA-1:0]                                  data,
  output logic                                             single_error,
  output logic                                             double_error
);

  localparam int GROUP_DATA    = fh_secded_pkg::ecc_group_data(DATA);
  localparam int GROUPS        = fh_secded_pkg::ecc_groups(DATA);
  localparam int GROUP_CHECK   = fh_secded_pkg::ecc_group_check(DATA);
  localparam int HAMMING       = GROUP_CHECK - 1;
  localparam int PADDED        = GROUPS * GROUP_DATA;
  localparam int LAST_POSITION = GROUP_DATA + HAMMING;

  typedef logic [GROUP_DATA-1:0] data_mask_t;
  typedef logic [(1 << HAMMING)-1:0] syndrome_table_t;

  function automatic data_mask_t hamming_mask(int hamming_bit);
    data_mask_t mask;
    for (int index = 0; index < GROUP_DATA; index++)
      mask[index] = ((fh_secded_pkg::secded_position(index) >> hamming_bit) & 1) == 1;
    return mask;
  endfunction

  function automatic data_mask_t even_positions();
    data_mask_t mask;
    for (int index = 0; index < GROUP_DATA; index++)
      mask[index] = (fh_secded_pkg::secded_position(index) & 1) == 0;
    return mask;
  endfunction

  function automatic syndrome_table_t in_word();
    syndrome_table_t table_bits;
    for (int value = 0; value < (1 << HAMMING); value++) table_bits[value] = value <= LAST_POSITION;
    return table_bits;
  endfunction

  localparam data_mask_t      EVEN  = even_positions();
  localparam syndrome_table_t VALID = in_word();

  // The word parity is kept as the parity of the even data positions and the
  // upper check bits, which with syndrome bit 0 gives the whole word. That
  // tree is half the size of the whole-word one.
  logic [PADDED-1:0]              padded;
  logic [PADDED-1:0]              data_q;
  logic [GROUPS-1:0][HAMMING-1:0] syndrome_q;
  logic [GROUPS-1:0]              rest_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED-1:0]              corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0]              group_single;
  logic [GROUPS-1:0]              group_double;

  assign padded = PADDED'(word[DATA-1:0]);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_DATA-1:0]  group_data;
    logic [GROUP_CHECK-1:0] group_check;
    logic [HAMMING-1:0]     syndrome;
    logic                   parity;
    logic                   syndrome_valid;

    assign group_data = padded[group*GROUP_DATA +: GROUP_DATA];
    assign group_check = word[DATA + group*GROUP_CHECK +: GROUP_CHECK];

    for (genvar hamming_bit = 0; hamming_bit < HAMMING; hamming_bit++) begin : g_syndrome
      localparam data_mask_t MASK = hamming_mask(hamming_bit);
      assign syndrome[hamming_bit] = ^(group_data & MASK) ^ group_check[hamming_bit];
    end

    // syndromes
    always_ff @(posedge clk)
      if (word_valid) begin
        syndrome_q[group] <= syndrome;
        rest_q[group] <= ^(group_data & EVEN) ^ ^group_check[GROUP_CHECK-1:1];
        data_q[group*GROUP_DATA +: GROUP_DATA] <= group_data;
      end

    // correction, where a data position fixes syndrome bit 0 and so the parity
    assign parity = syndrome_q[group][0] ^ rest_q[group];
    assign syndrome_valid = VALID[syndrome_q[group]];

    // the low three syndrome bits with the parity and the high bits are
    // decoded apart, so each data bit takes one select of each
    logic [7:0]                    low_select;
    logic [(1 << (HAMMING-3))-1:0] high_select;

    for (genvar value = 0; value < 8; value++) begin : g_low
      assign low_select[value] = syndrome_q[group][2:0] == 3'(value) && rest_q[group] != value[0];
    end

    for (genvar value = 0; value < (1 << (HAMMING-3)); value++) begin : g_high
      assign high_select[value] = syndrome_q[group][HAMMING-1:3] == (HAMMING-3)'(value);
    end

    for (genvar index = 0; index < GROUP_DATA; index++) begin : g_correct
      localparam int POSITION = fh_secded_pkg::secded_position(index);
      assign corrected[group*GROUP_DATA + index] = data_q[group*GROUP_DATA + index]
        ^ (low_select[POSITION % 8] && high_select[POSITION / 8]);
    end

    assign group_single[group] = parity && syndrome_valid;
    assign group_double[group] = (!parity && syndrome_q[group] != '0) || (parity && !syndrome_valid);
  end

  // each stage holds between reads, so the output holds until the next read
  logic stage_valid;

  always_ff @(posedge clk) begin
    stage_valid <= word_valid;
    data_valid <= stage_valid;
  end

  always_ff @(posedge clk)
    if (stage_valid) begin
      data <= corrected[DATA-1:0];
      single_error <= |group_single;
      double_error <= |group_double;
    end

endmodule
