module fh_beat_send #(
  parameter int BEAT = 50,
  parameter int BEATS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // the word, held by its source until the last beat has left
  input  logic                    word_valid,
  output logic                    word_done,
  input  logic [BEAT*BEATS-1:0]   word,

  // beats towards the collector; the handshake sends the first
  output logic                    valid,
  input  logic                    ready,
  output logic [BEAT-1:0]         beat
);

  localparam int COUNT = $clog2(BEATS);

  logic             sending;
  logic [COUNT-1:0] count;

  // count returns to zero after the last beat
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sending <= 1'b0;
      count <= '0;
    end else if (valid && ready) begin
      sending <= 1'b1;
      count <= COUNT'(1);
    end else if (sending) begin
      count <= count + 1'b1;
      if (count == COUNT'(BEATS - 1)) sending <= 1'b0;
    end

  assign valid = word_valid && !sending;
  assign word_done = sending && count == COUNT'(BEATS - 1);
  assign beat = word[int'(count)*BEAT +: BEAT];

endmodule
