// SECDED decode of a stored word over two registers: syndromes and parity,
// then the correction. SPLIT 1 adds a register in front that takes the word
// straight from the macro output: it holds the word and, for each syndrome
// and parity tree, the XOR of every four of the tree's inputs, so the
// syndrome register sees a tree a quarter the size. With SPLIT 1 the word is
// given one cycle earlier and the output comes on the same cycle as from a
// macro output register followed by SPLIT 0.
module fh_ecc_word_decoder_piped #(
  parameter int DATA  = 64,
  parameter int SPLIT = 0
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

  // Each syndrome bit and the parity of the rest are trees over the group's
  // data and check bits, {check, data}: tree k < HAMMING is syndrome bit k,
  // tree HAMMING the rest parity.
  localparam int TREES    = HAMMING + 1;
  localparam int EXTENDED = GROUP_DATA + GROUP_CHECK;

  typedef logic [EXTENDED-1:0] tree_mask_t;

  function automatic tree_mask_t tree_inputs(int tree);
    tree_mask_t mask = '0;
    if (tree < HAMMING) begin
      mask[GROUP_DATA-1:0] = hamming_mask(tree);
      mask[GROUP_DATA + tree] = 1'b1;
    end else begin
      mask[GROUP_DATA-1:0] = EVEN;
      mask[EXTENDED-1:GROUP_DATA+1] = '1;
    end
    return mask;
  endfunction

  function automatic int tree_size(int tree);
    return $countones(tree_inputs(tree));
  endfunction

  // the inputs of a tree from its four-times-chunk-th on, four of them
  function automatic tree_mask_t chunk_inputs(int tree, int chunk);
    tree_mask_t inputs = tree_inputs(tree);
    tree_mask_t mask = '0;
    int count = 0;
    for (int index = 0; index < EXTENDED; index++)
      if (inputs[index]) begin
        if (count / 4 == chunk) mask[index] = 1'b1;
        count++;
      end
    return mask;
  endfunction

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

  // SPLIT 1: the front register loads with word_valid, the syndrome
  // register one cycle later
  logic syndrome_load;

  if (SPLIT != 0) begin : g_front_valid
    logic front_valid;

    always_ff @(posedge clk)
      front_valid <= word_valid;

    assign syndrome_load = front_valid;
  end else begin : g_no_front_valid
    assign syndrome_load = word_valid;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_DATA-1:0]  group_data;
    logic [GROUP_CHECK-1:0] group_check;
    logic [EXTENDED-1:0]    extended;
    logic [TREES-1:0]       tree;
    logic [GROUP_DATA-1:0]  stage_data;
    logic                   parity;
    logic                   syndrome_valid;

    assign group_data = padded[group*GROUP_DATA +: GROUP_DATA];
    assign group_check = word[DATA + group*GROUP_CHECK +: GROUP_CHECK];
    assign extended = {group_check, group_data};

    if (SPLIT != 0) begin : g_split
      logic [GROUP_DATA-1:0] front_data;

      for (genvar index = 0; index < TREES; index++) begin : g_tree
        localparam int CHUNKS = (tree_size(index) + 3) / 4;
        logic [CHUNKS-1:0] chunk_parity;
        logic [CHUNKS-1:0] chunk_q;

        for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
          localparam tree_mask_t MASK = chunk_inputs(index, chunk);
          assign chunk_parity[chunk] = ^(extended & MASK);
        end

        always_ff @(posedge clk)
          if (word_valid) chunk_q <= chunk_parity;

        assign tree[index] = ^chunk_q;
      end

      always_ff @(posedge clk)
        if (word_valid) front_data <= group_data;

      assign stage_data = front_data;
    end else begin : g_whole
      for (genvar index = 0; index < TREES; index++) begin : g_tree
        localparam tree_mask_t MASK = tree_inputs(index);
        assign tree[index] = ^(extended & MASK);
      end

      assign stage_data = group_data;
    end

    // syndromes
    always_ff @(posedge clk)
      if (syndrome_load) begin
        syndrome_q[group] <= tree[HAMMING-1:0];
        rest_q[group] <= tree[HAMMING];
        data_q[group*GROUP_DATA +: GROUP_DATA] <= stage_data;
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
    stage_valid <= syndrome_load;
    data_valid <= stage_valid;
  end

  always_ff @(posedge clk)
    if (stage_valid) begin
      data <= corrected[DATA-1:0];
      single_error <= |group_single;
      double_error <= |group_double;
    end

endmodule
