module fh_link_stage (
  input  logic         clk,
  input  logic         rst_n,

  // payload words from the parser
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,

  // close the open fragment with an abort word, or drop a part-filled first word
  input  logic         abort_valid,
  output logic         abort_ready,
  input  logic         drop,
  output logic         open,

  output logic         st_wr_valid,
  input  logic         st_wr_ready,
  output logic [63:0]  st_wr_data,
  output logic         st_wr_first,
  output logic         st_wr_last,
  output logic         st_wr_abort
);

  // a fill word behind the word offered to the store; moving it needs no mux
  logic [255:0] fill_data;
  logic [255:0] word_data;
  logic [1:0]   beat;
  logic         sending;
  logic         fill_full;
  logic         fill_first;
  logic         fill_last;
  logic         fill_abort;
  logic [1:0]   lane;
  logic         push;
  logic         close;
  logic         move;

  assign in_ready = !fill_full;
  assign abort_ready = !fill_full;
  assign push = in_valid && in_ready;
  assign close = push && (lane == 2'd3 || in_last);
  // The word leaves in four beats, the first with the handshake and the
  // other three in the cycles after it, whatever st_wr_ready does then.
  assign move = fill_full && !st_wr_valid && (!sending || beat == 2'd3);
  // beat returns to zero after the last one
  assign st_wr_data = word_data[int'(beat)*64 +: 64];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_full <= 1'b0;
      fill_first <= 1'b0;
      fill_last <= 1'b0;
      fill_abort <= 1'b0;
      lane <= '0;
      open <= 1'b0;
      st_wr_valid <= 1'b0;
      st_wr_first <= 1'b0;
      st_wr_last <= 1'b0;
      st_wr_abort <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
    end else begin
      if (st_wr_valid && st_wr_ready) begin
        sending <= 1'b1;
        beat <= 2'd1;
      end else if (sending) begin
        beat <= beat + 1'b1;
        if (beat == 2'd3) sending <= 1'b0;
      end

      if (move) begin
        st_wr_valid <= 1'b1;
        st_wr_first <= fill_first;
        st_wr_last <= fill_last;
        st_wr_abort <= fill_abort;
        fill_full <= 1'b0;
      end else if (st_wr_ready) st_wr_valid <= 1'b0;

      if (push) begin
        lane <= lane + 1'b1;
        if (lane == 2'd0) fill_first <= in_first;
        if (close) begin
          fill_full <= 1'b1;
          fill_last <= in_last;
          fill_abort <= 1'b0;
          lane <= '0;
          open <= !in_last;
        end
      end else if (abort_valid && abort_ready) begin
        fill_full <= 1'b1;
        fill_first <= 1'b0;
        fill_last <= 1'b1;
        fill_abort <= 1'b1;
        lane <= '0;
        open <= 1'b0;
      end else if (drop) begin
        lane <= '0;
      end
    end

  always_ff @(posedge clk) begin
    if (push) fill_data[lane*64 +: 64] <= in_data;
    if (move) word_data <= fill_data;
  end

endmodule
