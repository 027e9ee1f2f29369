module fh_gray_sync #(
  parameter int WIDTH = 32,
  // 1 splits the decode over two registers for fast destination clocks
  parameter int PIPELINE = 0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] dst_binary;

  // registered gray code, so only one bit changes per source edge
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_gray <= '0;
    else src_gray <= src_count ^ (src_count >> 1);

  cell_sync #(
    .WIDTH (WIDTH),
    .STAGES(2)
  ) sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_gray),
    .q    (dst_gray)
  );

  // decode
  if (PIPELINE == 0) begin : g_direct
    always_comb
      for (int index = 0; index < WIDTH; index++)
        dst_binary[index] = ^(dst_gray >> index);

    always_ff @(posedge dst_clk or negedge dst_rst_n)
      if (!dst_rst_n) dst_count <= '0;
      else dst_count <= dst_binary;
  end else begin : g_pipelined
    // Four-bit groups keep every cone of the first stage inside one LUT, so
    // the mapper cannot chain the decode across the groups.
    localparam int GROUP = 4;
    localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

    logic [GROUPS*GROUP-1:0] padded;
    logic [GROUPS*GROUP-1:0] suffix;
    logic [GROUPS-1:0]       group_parity;

    assign padded = (GROUPS*GROUP)'(dst_gray);

    // parity of each bit's upper part within its group, and of each group
    always_ff @(posedge dst_clk or negedge dst_rst_n)
      if (!dst_rst_n) begin
        suffix <= '0;
        group_parity <= '0;
      end else begin
        for (int index = 0; index < GROUPS*GROUP; index++)
          suffix[index] <= ^(padded[(index/GROUP)*GROUP +: GROUP] >> (index % GROUP));
        for (int group = 0; group < GROUPS; group++)
          group_parity[group] <= ^padded[group*GROUP +: GROUP];
      end

    always_comb
      for (int index = 0; index < WIDTH; index++)
        dst_binary[index] = suffix[index] ^ ^(group_parity >> (index/GROUP + 1));

    always_ff @(posedge dst_clk or negedge dst_rst_n)
      if (!dst_rst_n) dst_count <= '0;
      else dst_count <= dst_binary;
  end

endmodule
