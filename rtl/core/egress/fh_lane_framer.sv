module fh_lane_framer
  import fh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         enable,
  input  logic [31:0]  count,

  output logic         fetch_ready,
  input  logic         fetch_issue,
  input  logic         entry_valid,
  input  logic [127:0] entry_data,
  input  logic         entry_error,
  input  logic         entry_control,
  input  logic         entry_header,
  input  logic         entry_strict,

  output logic [7:0]   lane_byte,
  output logic         late_start,
  output logic         underrun,
  output logic         control_mark,
  output logic         data_mark,
  output logic         symbol_start,
  output logic [31:0]  symbol_cycle
);

  // The CRC register starts at the value that the four delimiter bytes turn
  // into all ones, so the CRC runs over every header byte without an enable
  // and still covers only bytes 4 onwards.
  localparam logic [31:0] CRC_PRESET = 32'h4773_A037;

  // The release cycle is measured against the count this far ahead, which is
  // the pipeline from the measurement to lane_byte.
  localparam logic [7:0] LOOKAHEAD = 8'd6;

  // one-hot state
  typedef enum int {
    REST,
    CHECK,
    MEASURE,
    DECIDE,
    WAIT,
    LOAD,
    SEND,
    STALL,
    CRC,
    GAP,
    SKIP,
    SKIP_ENTRIES,
    RESYNC,
    STATES
  } state_t;

  typedef enum logic [1:0] {
    HEADER_LOW,
    HEADER_HIGH,
    PAYLOAD
  } part_t;

  // the flush and the shift load are registered in each lane to keep their fan-out local
  logic         flush_lane;
  (* keep *) logic [3:0] load_copy;

  // spare and head entries
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_error;
  logic         spare_control;
  logic         spare_header;
  logic         spare_strict;
  (* keep *) logic [3:0] advance;
  logic         head_valid;
  logic         inflight;
  logic [127:0] head_data;
  logic         head_error;
  logic         head_control;
  logic         head_header;
  logic         head_strict;
  logic [15:0]  head_length;

  // sequencing
  logic [STATES-1:0] state;
  logic [STATES-1:0] state_next;
  logic         go;
  logic         was_stall;
  logic         train;
  logic         pop;
  logic         load;
  logic         load_next;
  logic         between;
  logic         between_last;
  logic         load_due;
  part_t        next_part;
  logic [127:0] shift;
  logic [127:0] shifted;
  logic [3:0]   byte_count;
  logic         byte_last;
  logic         byte_next_last;
  logic         last_entry;
  logic         length_zero;
  logic [12:0]  entries_left;
  logic         tail_partial;
  logic [3:0]   tail_count;
  logic         payload_last;
  logic [3:0]   payload_count;
  logic         payload_count_one;
  logic         payload_single;
  logic [31:0]  crc;
  logic [7:0]   crc_byte;
  logic [31:0]  crc_step;
  logic         fragment_bad;
  logic [1:0]   step;
  logic         skip_last;
  logic [31:0]  target;
  logic [31:0]  distance;
  logic         low_due;
  logic         low_below;
  logic [2:1]   middle_zero;
  logic         high_zero;
  logic         high_one;
  logic         wait_done;
  logic         too_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) flush_lane <= 1'b1;
    else flush_lane <= flush;

  // An entry waits in the spare register until the head is free, so each lane
  // holds one entry ahead of the one it is about to send. The move is decided
  // a cycle ahead, in four copies, because it enables the whole head. The read
  // request may be a cycle stale because the lane's read slot comes round only
  // every fourth cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_valid <= 1'b0;
      head_valid <= 1'b0;
      inflight <= 1'b0;
      fetch_ready <= 1'b0;
      advance <= '0;
    end else if (flush_lane) begin
      spare_valid <= 1'b0;
      head_valid <= 1'b0;
      inflight <= 1'b0;
      fetch_ready <= 1'b0;
      advance <= '0;
    end else begin
      advance <= {4{spare_valid && !head_valid && !advance[0]}};
      fetch_ready <= !inflight && !fetch_issue && !(spare_valid && head_valid);
      if (entry_valid) spare_valid <= 1'b1;
      else if (advance[0]) spare_valid <= 1'b0;
      if (advance[0]) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
      if (fetch_issue) inflight <= 1'b1;
      else if (entry_valid) inflight <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      spare_data <= entry_data;
      spare_error <= entry_error;
      spare_control <= entry_control;
      spare_header <= entry_header;
      spare_strict <= entry_strict;
    end
    for (int quarter = 0; quarter < 4; quarter++)
      if (advance[quarter]) head_data[32*quarter +: 32] <= spare_data[32*quarter +: 32];
    if (advance[1]) begin
      head_error <= spare_error;
      head_control <= spare_control;
      head_header <= spare_header;
      head_strict <= spare_strict;
    end
  end

  // the length is big-endian in bytes 6 and 7
  assign head_length = {head_data[55:48], head_data[63:56]};

  // The distance to the release cycle is tracked every cycle and the lane
  // starts when it reaches the lookahead. A distance less the lookahead that
  // is negative or of 2^24 cycles or more when measured counts as passed, so
  // a stale entry never blocks the lane. The lookahead is taken off only in
  // the byte flags, where a borrow out of the low 24 bits moves the passed
  // test from the high byte being zero to it being one.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      distance <= '0;
      low_due <= 1'b0;
      low_below <= 1'b0;
      middle_zero <= '0;
      high_zero <= 1'b0;
      high_one <= 1'b0;
      wait_done <= 1'b0;
    end else begin
      distance <= target - count;
      low_due <= distance[7:0] == LOOKAHEAD;
      low_below <= distance[7:3] == '0 && distance[2:0] < LOOKAHEAD[2:0];
      for (int part = 1; part < 3; part++) middle_zero[part] <= distance[8*part +: 8] == '0;
      high_zero <= distance[31:24] == 8'd0;
      high_one <= distance[31:24] == 8'd1;
      wait_done <= low_due && (&middle_zero) && high_zero;
    end

  assign too_late = low_below && (&middle_zero) ? !high_one : !high_zero;

  // training cannot change during WAIT
  assign go = state[WAIT] && wait_done;

  // Between fragments, and in the cycle after, the fields of the next fragment
  // follow the head entry, so the load itself only moves the entry into the
  // shift register.
  assign between = state[REST] || state[WAIT] || (state[STALL] && next_part == HEADER_LOW);

  // sequencing
  always_comb begin
    state_next = '0;
    load_next = 1'b0;
    pop = load;

    if (state[REST]) begin
      if (train) state_next[SKIP] = 1'b1;
      else if (!head_valid) state_next[REST] = 1'b1;
      else if (head_control) begin
        pop = 1'b1;
        state_next[CHECK] = 1'b1;
      end else if (head_header) begin
        load_next = 1'b1;
        state_next[LOAD] = 1'b1;
      end else state_next[RESYNC] = 1'b1;
    end

    if (state[CHECK]) state_next[MEASURE] = 1'b1;

    if (state[MEASURE]) state_next[DECIDE] = 1'b1;

    if (state[DECIDE]) begin
      state_next[SKIP] = train || too_late;
      state_next[WAIT] = !(train || too_late);
    end

    if (state[WAIT]) state_next[WAIT] = !wait_done;

    if (go) begin
      load_next = head_valid;
      state_next[LOAD] = head_valid;
      state_next[STALL] = !head_valid;
    end

    if (state[LOAD]) state_next[SEND] = 1'b1;

    if (state[SEND]) begin
      if (!byte_last) state_next[SEND] = 1'b1;
      else if (last_entry) state_next[CRC] = 1'b1;
      else if (load) state_next[SEND] = 1'b1;
      else state_next[STALL] = 1'b1;
      if (load_due) load_next = head_valid;
    end

    if (state[STALL]) begin
      load_next = head_valid;
      state_next[LOAD] = head_valid;
      state_next[STALL] = !head_valid;
    end

    if (state[CRC]) begin
      state_next[CRC] = step != 2'd3;
      state_next[GAP] = step == 2'd3;
    end

    if (state[GAP]) begin
      state_next[GAP] = step != 2'd1;
      state_next[REST] = step == 2'd1;
    end

    // an entry that is neither a control entry nor a header is dropped here
    if (state[SKIP]) begin
      pop = pop || head_valid;
      if (!head_valid) state_next[SKIP] = 1'b1;
      else if (head_control) begin
        state_next[CHECK] = !train;
        state_next[SKIP] = train;
      end else if (head_header) state_next[SKIP_ENTRIES] = 1'b1;
      else state_next[RESYNC] = 1'b1;
    end

    if (state[SKIP_ENTRIES]) begin
      pop = pop || head_valid;
      state_next[SKIP] = head_valid && skip_last;
      state_next[SKIP_ENTRIES] = !(head_valid && skip_last);
    end

    if (state[RESYNC]) begin
      pop = pop || head_valid;
      state_next[CHECK] = head_valid && head_strict;
      state_next[RESYNC] = !(head_valid && head_strict);
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATES'(1) << REST;
      train <= 1'b1;
      load <= 1'b0;
      load_copy <= '0;
      between_last <= 1'b0;
      next_part <= HEADER_LOW;
      step <= '0;
      was_stall <= 1'b0;
      late_start <= 1'b0;
      underrun <= 1'b0;
      control_mark <= 1'b0;
      data_mark <= 1'b0;
      symbol_start <= 1'b0;
    end else if (flush_lane) begin
      state <= STATES'(1) << REST;
      train <= 1'b1;
      load <= 1'b0;
      load_copy <= '0;
      between_last <= 1'b0;
      next_part <= HEADER_LOW;
      step <= '0;
      was_stall <= 1'b0;
      late_start <= 1'b0;
      underrun <= 1'b0;
      control_mark <= 1'b0;
      data_mark <= 1'b0;
      symbol_start <= 1'b0;
    end else begin
      state <= state_next;
      load <= load_next;
      load_copy <= {4{load_next}};
      between_last <= between;
      was_stall <= state[STALL];
      late_start <= state[DECIDE] && !train && too_late;
      underrun <= state[STALL] && !was_stall;

      // A mark is counted as its low header entry is loaded for sending, so
      // the marks that SKIP and SKIP_ENTRIES drop are never counted.
      control_mark <= load && next_part == HEADER_LOW && head_data[34] && head_data[36];
      data_mark <= load && next_part == HEADER_LOW && head_data[34] && !head_data[36];
      symbol_start <= go;

      // training only changes between fragments
      if ((state[REST] && !head_valid) || state[CHECK] || state[GAP] || state[SKIP] || state[SKIP_ENTRIES]
          || state[RESYNC])
        train <= !enable;

      if (load && next_part == HEADER_LOW) next_part <= HEADER_HIGH;
      else if (load) next_part <= PAYLOAD;
      else if (state[REST] || state[WAIT]) next_part <= HEADER_LOW;

      if (state[CRC] && step != 2'd3) step <= step + 1'b1;
      else if (state[GAP] && step != 2'd1) step <= step + 1'b1;
      else step <= '0;
    end

  // output byte
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lane_byte <= LANE_TRAINING;
    else if (flush_lane || train) lane_byte <= LANE_TRAINING;
    else if (state[SEND]) lane_byte <= shift[7:0];
    else if (state[CRC]) lane_byte <= fragment_bad ? crc_byte : ~crc_byte;
    else lane_byte <= LANE_IDLE;

  // target holds from the control entry read until the next one
  assign symbol_cycle = target;

  // the CRC holds after the last byte, and step counts its bytes
  assign crc_byte = crc[8*step +: 8];

  assign shifted = {8'h00, shift[127:8]};

  // CRC byte step over the byte sent
  fh_crc32_term step_lookup (
    .data (crc[7:0] ^ shift[7:0]),
    .term (crc_step)
  );

  // datapath
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++)
      shift[32*quarter +: 32] <= load_copy[quarter] ? head_data[32*quarter +: 32] : shifted[32*quarter +: 32];

    if (load) begin
      byte_last <= next_part == PAYLOAD && payload_single;
      byte_next_last <= next_part == PAYLOAD && payload_count_one;
      byte_count <= next_part == PAYLOAD ? payload_count : 4'd15;
      last_entry <= next_part == PAYLOAD ? payload_last : next_part == HEADER_HIGH && length_zero;
    end else begin
      byte_last <= byte_next_last;
      byte_next_last <= byte_count == 4'd2;
      byte_count <= byte_count - 1'b1;
    end

    // the next cycle is the last byte of an entry that another entry follows
    load_due <= !load && byte_count == 4'd2 && !last_entry;

    // One count serves the payload entries of a fragment being sent and the
    // entries of one being skipped. It starts at the whole entries of the
    // length, so the last entry is found against the partial tail.
    if (between_last || state[SKIP]) begin
      entries_left <= {1'b0, head_length[15:4]};
      tail_partial <= head_length[3:0] != '0;
    end else if ((load && next_part == PAYLOAD) || (state[SKIP_ENTRIES] && head_valid))
      entries_left <= entries_left - 1'b1;

    if (between_last) begin
      tail_count <= head_length[3:0] - 1'b1;
      length_zero <= head_length == '0;
      fragment_bad <= head_error;
    end else if (load) fragment_bad <= head_error || fragment_bad;

    // settle between loads, which are 16 cycles apart
    payload_last <= entries_left == {12'd0, !tail_partial};
    payload_count <= payload_last ? tail_count : 4'd15;
    payload_count_one <= payload_last && tail_count == 4'd1;
    payload_single <= payload_last && tail_count == 4'd0;

    if (between_last) crc <= CRC_PRESET;
    else if (state[SEND]) crc <= {8'h00, crc[31:8]} ^ crc_step;

    if (head_control && (state[REST] || state[SKIP] || state[RESYNC])) target <= head_data[63:32];

    // a skipped fragment ends after its high header entry and its payload
    skip_last <= entries_left == {13{tail_partial}};
  end

endmodule
