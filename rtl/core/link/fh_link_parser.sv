module fh_link_parser
  import fh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  // link buffer words
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_desc,
  input  logic        in_last,
  input  logic        in_error,

  // fragment header towards the judge
  output logic        div_start,
  input  logic        div_busy,
  output logic        judge_request,
  input  logic        judge_accept,
  input  logic        judge_done,
  input  logic        judge_store,
  output logic        abort_direct,
  output logic        abort_ecc,
  output logic [31:0] arrival,
  output logic [31:0] seq,
  output logic [31:0] symbol_time,
  output logic [10:0] length,
  output logic        control,
  output logic [7:0]  frag_index,
  output logic [7:0]  frag_count,
  output logic [7:0]  other_count,

  // delay response towards the estimator
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [31:0] resp_t2,
  output logic [31:0] resp_t3,

  // store words straight from the buffer queue
  input  logic        word_ready,
  input  logic        word_last,
  input  logic        word_error,
  output logic        word_take,
  input  logic        word_sending,
  output logic        st_wr_valid,
  input  logic        st_wr_ready,
  output logic        st_wr_first,
  output logic        st_wr_last,
  output logic        st_wr_abort,

  output logic        verdict,
  output logic [15:0] frames_read,
  output logic        count_header
);

  localparam int HEADER_WORDS = 6;
  localparam int PAIR_BYTES = 60;
  localparam int FRAGMENT_OVERHEAD = 46;

  typedef enum logic [2:0] {
    P_DESC,
    P_HEADER,
    P_CHECK,
    P_JUDGE,
    P_STORE,
    P_SKIP,
    P_ABORT
  } parser_t;

  parser_t     state;
  logic [2:0]  word_index;
  logic [10:0] bytes;
  logic        ethertype_ok;
  logic [7:0]  header_type;
  logic [15:0] length_field;
  logic        flushed;
  logic        first_word;
  logic        fragment_type;
  logic        is_fragment;
  logic        is_response;
  logic        fragment_ok;
  logic        response_ok;
  logic        pop;
  logic        header_error;
  logic        header_damaged;
  logic        word_damaged;

  // wire order is big-endian; buffer lanes hold bytes in ascending order
  function automatic logic [31:0] wire32(input logic [31:0] lanes);
    return {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
  endfunction

  // a control fragment follows every rule of a data fragment
  assign fragment_type = header_type == HDR_FRAGMENT || header_type == HDR_CONTROL;
  assign is_fragment = ethertype_ok && fragment_type;
  assign is_response = ethertype_ok && header_type == HDR_RESPONSE;

  assign fragment_ok = length_field >= 16'(MIN_PAYLOAD) && length_field <= 16'(MAX_PAYLOAD)
                       && 16'(bytes) == length_field + 16'(FRAGMENT_OVERHEAD)
                       && frag_count != 8'd0 && frag_index < frag_count;
  assign response_ok = length_field == 16'd0 && bytes == 11'(PAIR_BYTES);

  // the divider is started at word 3 and must be idle then
  always_comb begin
    in_ready = 1'b0;
    case (state)
      P_DESC:   in_ready = 1'b1;
      P_HEADER: in_ready = !(word_index == 3'd3 && fragment_type && div_busy);
      P_SKIP:   in_ready = 1'b1;
      default:  in_ready = 1'b0;
    endcase
    if (!active) in_ready = 1'b0;
  end

  assign pop = in_valid && in_ready;

  // a verdict is the point at which a frame counts as read
  // a header word with an uncorrectable error makes the frame a header error
  assign header_error = active && state == P_CHECK
                        && (header_damaged || (!(is_fragment && fragment_ok) && !(is_response && response_ok)));
  assign verdict = judge_accept || (resp_valid && resp_ready) || header_error;
  assign judge_request = active && state == P_CHECK && !header_damaged && is_fragment && fragment_ok;
  assign resp_valid = active && state == P_CHECK && !header_damaged && is_response && response_ok;

  // An abort word closes a fragment that has words in the store. A store
  // word with an uncorrectable error is itself sent as the abort word, unless
  // it is the first, in which case nothing reaches the store.
  assign word_damaged = state == P_STORE && word_ready && word_error;
  assign st_wr_valid = (state == P_STORE && word_ready && !(word_error && first_word))
                       || (state == P_ABORT && !word_sending);
  assign st_wr_first = first_word;
  assign st_wr_last = state == P_ABORT || word_last || word_error;
  assign st_wr_abort = state == P_ABORT || word_damaged;
  assign word_take = state == P_STORE && st_wr_valid && st_wr_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= P_DESC;
      word_index <= '0;
      flushed <= 1'b0;
      first_word <= 1'b0;
      frames_read <= '0;
      div_start <= 1'b0;
      count_header <= 1'b0;
      abort_direct <= 1'b0;
      abort_ecc <= 1'b0;
      header_damaged <= 1'b0;
    end else begin
      div_start <= pop && state == P_HEADER && word_index == 3'd3 && fragment_type;
      count_header <= header_error;
      abort_direct <= 1'b0;
      abort_ecc <= 1'b0;

      case (state)
        P_DESC:
          if (pop) begin
            word_index <= '0;
            header_damaged <= 1'b0;
            state <= P_HEADER;
          end

        P_HEADER:
          if (pop) begin
            word_index <= word_index + 1'b1;
            if (in_error) header_damaged <= 1'b1;
            if (word_index == 3'(HEADER_WORDS - 1)) state <= P_CHECK;
          end

        P_CHECK:
          if (judge_accept) begin
            flushed <= 1'b0;
            state <= P_JUDGE;
          end else if (verdict) state <= P_SKIP;

        // the verdict completes even across a flush
        P_JUDGE:
          if (judge_done) begin
            first_word <= 1'b1;
            if (flushed || !active) begin
              abort_direct <= judge_store;
              state <= P_DESC;
            end else state <= parser_t'(judge_store ? P_STORE : P_SKIP);
          end

        // the rest of a frame with a damaged word is skipped
        P_STORE:
          if (word_take) begin
            first_word <= 1'b0;
            abort_ecc <= word_error;
            if (word_last) state <= P_DESC;
            else if (word_error) state <= P_SKIP;
          end else if (word_damaged && first_word) begin
            abort_direct <= 1'b1;
            abort_ecc <= 1'b1;
            state <= P_SKIP;
          end

        P_SKIP:
          if (pop && in_last) state <= P_DESC;

        default:
          if (st_wr_valid && st_wr_ready) state <= P_DESC;
      endcase

      // flush: a fragment with words in the store is closed with an abort word
      if (!active) begin
        frames_read <= '0;
        flushed <= 1'b1;
        case (state)
          P_JUDGE, P_ABORT: ;
          P_STORE:
            if (!first_word) state <= P_ABORT;
            else begin
              abort_direct <= 1'b1;
              state <= P_DESC;
            end
          default: state <= P_DESC;
        endcase
      end else if (verdict) frames_read <= frames_read + 1'b1;
    end

  // header fields
  always_ff @(posedge clk)
    if (pop) begin
      if (state == P_DESC) begin
        arrival <= in_data[31:0];
        bytes <= in_data[42:32];
      end
      if (state == P_HEADER)
        case (word_index)
          3'd1: ethertype_ok <= {in_data[55:48], in_data[63:56]} == ETHERTYPE;
          3'd2: begin
            header_type <= in_data[7:0];
            length_field <= {in_data[23:16], in_data[31:24]};
            seq <= wire32(in_data[63:32]);
          end
          3'd3: begin
            symbol_time <= wire32(in_data[31:0]);
            resp_t2 <= wire32(in_data[63:32]);
          end
          3'd4: begin
            resp_t3 <= wire32(in_data[31:0]);
            frag_index <= in_data[39:32];
            frag_count <= in_data[47:40];
            other_count <= in_data[55:48];
          end
          default: ;
        endcase
    end

  assign length = length_field[10:0];
  assign control = header_type == HDR_CONTROL;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (pop && (in_desc != (state == P_DESC)))
      $error("fh_link_parser: descriptor out of place");
`endif

endmodule
