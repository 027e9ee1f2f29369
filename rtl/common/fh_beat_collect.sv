module fh_beat_collect #(
  parameter int SOURCES = 8,
  parameter int BEAT = 64,
  parameter int BEATS = 4,
  parameter int HEAD = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,

  // beats from the sources; the handshake takes the first
  input  logic [SOURCES-1:0]                    valid,
  output logic [SOURCES-1:0]                    ready,
  input  logic [SOURCES-1:0][BEAT-1:0]          beat,
  input  logic [SOURCES-1:0][HEAD-1:0]          head_in,

  // collected words, held until taken
  input  logic [SOURCES-1:0]                    take,
  output logic [SOURCES-1:0]                    full,
  output logic [SOURCES-1:0]                    full_next,
  output logic [SOURCES-1:0]                    collecting,
  output logic [SOURCES-1:0][BEAT*BEATS-1:0]    word,
  output logic [SOURCES-1:0][HEAD-1:0]          head
);

  localparam int COUNT = $clog2(BEATS);

  // The other beats follow the handshake in the next cycles, whatever ready
  // does then, so ready stays low from the handshake until the word is taken.
  // ready is a register, so neither side of the handshake has logic behind
  // the wire between the units.
  logic [SOURCES-1:0]            accept;
  logic [SOURCES-1:0]            collect_next;
  logic [SOURCES-1:0][COUNT-1:0] count;

  assign accept = valid & ready;

  always_comb
    for (int source = 0; source < SOURCES; source++) begin
      collect_next[source] = accept[source]
                             || (collecting[source] && count[source] != COUNT'(BEATS - 1));
      full_next[source] = (full[source] && !take[source])
                          || (collecting[source] && count[source] == COUNT'(BEATS - 1));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full <= '0;
      collecting <= '0;
      count <= '0;
      ready <= '0;
    end else begin
      full <= full_next;
      collecting <= collect_next;
      for (int source = 0; source < SOURCES; source++)
        if (accept[source]) count[source] <= COUNT'(1);
        else if (collecting[source]) count[source] <= count[source] + 1'b1;
      ready <= enable ? ~(full_next | collect_next) : '0;
    end

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    always_ff @(posedge clk) begin
      if (accept[source] || collecting[source])
        word[source] <= {beat[source], word[source][BEAT*BEATS-1:BEAT]};
      if (accept[source]) head[source] <= head_in[source];
    end
  end

endmodule
