module fh_sorter_lane
  import fh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // list handover
  input  logic                 take_valid,
  input  logic                 take_send,
  input  logic                 take_first_control,
  input  logic [7:0]           take_first_head,
  input  logic [3:0]           take_first_count,
  input  logic [3:0]           take_control_expected,
  input  logic                 take_control_mark,
  input  logic [7:0]           take_data_head,
  input  logic [3:0]           take_data_count,
  input  logic [3:0]           take_data_expected,
  input  logic                 take_data_mark,
  input  logic                 hold,
  input  logic                 stop,
  output logic                 busy,

  // descriptor read
  output logic                 desc_request,
  output logic [7:0]           desc_index,
  input  logic                 desc_grant,
  input  logic                 desc_valid,
  // only the fields kept in the descriptor table are valid
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]           desc_next,
  input  logic                 desc_next_bad,
  output logic                 desc_follow,
  input  logic                 desc_corrected,
  input  logic                 desc_uncorrectable,
  input  logic [11:0]          desc_first_page,
  input  logic [11:0]          desc_last_page,
  input  logic [4:0]           desc_pages,
  input  logic                 desc_pages_bad,

  // next-page lookup
  output logic                 walk_request,
  output logic [PAGE_BITS-1:0] walk_page,
  input  logic                 walk_grant,
  input  logic                 walk_valid,
  input  logic [PAGE_BITS-1:0] walk_next,
  input  logic                 walk_next_error,

  // lane buffer units
  output logic                 unit_request,
  output logic                 unit_payload,
  output logic                 unit_pair,
  output logic                 unit_last,
  output logic [PAGE_BITS-1:0] unit_page,
  output logic                 unit_word,
  output logic                 unit_header,
  output logic                 unit_mark,
  output logic [3:0]           unit_flags,
  output logic [10:0]          unit_length,
  output logic [31:0]          unit_seq,
  output logic [31:0]          unit_arrival,
  output logic [7:0]           unit_index,
  output logic [7:0]           unit_count,
  output logic                 unit_poison,
  output logic                 payload_poison,
  input  logic                 unit_grant,
  input  logic                 unit_consumed,
  input  logic                 read_returned,

  // chain and descriptor return
  output logic                 chain_valid,
  input  logic                 chain_ready,
  output logic [PAGE_BITS-1:0] chain_first,
  output logic [PAGE_BITS-1:0] chain_last,
  output logic [4:0]           chain_pages,
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [7:0]           release_index
);

  typedef enum logic [3:0] {
    IDLE,
    CONTROL,
    DESC,
    DESC_WAIT,
    HEADER,
    PAYLOAD,
    FRAGMENT_END,
    MARK,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    ENTRY_CONTROL,
    ENTRY_HEADER,
    ENTRY_MARK
  } entry_t;

  state_t          state;
  logic            send;

  // the class being walked, control first, and the data list behind it
  logic            on_control;
  logic [3:0]      total;
  logic [3:0]      sent;
  logic [3:0]      control_sent;
  logic [3:0]      data_total;
  logic [7:0]      data_head;
  logic [7:0]      current;
  logic [7:0]      following;
  logic            following_bad;
  logic            list_more;

  // descriptor of the fragment in progress
  logic            late;
  logic            early;
  logic [31:0]     seq;
  logic [31:0]     arrival;
  logic [10:0]     length;
  logic [7:0]      frag_index;
  logic [7:0]      frag_count;
  logic [11:0]     first_page;
  logic [11:0]     last_page;
  logic [4:0]      pages;
  logic            corrected;
  logic            uncorrectable;
  logic            chain_kept;
  logic            from_copy;

  // payload walk
  logic [6:0]      word;
  logic            payload_none;
  logic [5:0]      last_word;
  logic            tail_pair;
  logic [5:0]      page_number;
  logic [11:0]     page;
  logic [11:0]     page_ahead;
  logic            page_ahead_valid;
  logic            walking;
  logic [2:0]      reads_out;
  logic            page_change;
  logic            word_last;
  logic [6:0]      length_less;

  entry_t          entry_kind;
  logic            entry_control;
  logic            entry_busy;

  // marks, control before data
  logic            control_mark_needed;
  logic            data_mark_needed;
  logic [7:0]      control_mark_count;
  logic [7:0]      data_mark_count;
  logic            grant_payload;
  logic            quit;
  logic            keep;

  // fields of the pending direct unit, made into entries by the side
  assign unit_header = entry_kind == ENTRY_HEADER;
  assign unit_mark = entry_kind == ENTRY_MARK;
  assign unit_flags = {entry_control, corrected | uncorrectable, early, late};
  assign unit_length = length;
  assign unit_seq = seq;
  assign unit_arrival = arrival;
  assign unit_index = !unit_mark ? frag_index : {4'd0, entry_control ? control_sent : sent};
  assign unit_count = !unit_mark ? frag_count
                                 : entry_control ? control_mark_count : data_mark_count;

  assign unit_poison = entry_kind == ENTRY_HEADER && uncorrectable;

  // payload position
  assign page_change = word != '0 && !word[0];
  assign word_last = word == 7'(last_word);

  // last word and whether it fills both entries, from the length less one
  assign length_less = 7'((desc_data.length - 1'b1) >> 4);

  always_comb begin
    unit_request = 1'b0;
    unit_payload = 1'b0;
    unit_pair = 1'b1;
    unit_last = 1'b0;
    unit_page = page_change ? page_ahead : page;
    unit_word = word[0];

    // A grant arrives the cycle after the pick, so a request drops before the
    // engine leaves a requesting state. A fragment already started is
    // finished when release is disabled and abandoned when its side stops.
    case (state)
      CONTROL: begin
        unit_request = send && !quit && !entry_busy;
        unit_pair = 1'b0;
      end
      HEADER:
        unit_request = send && !quit && !entry_busy;
      PAYLOAD: begin
        unit_request = send && !stop && (!page_change || page_ahead_valid);
        unit_payload = 1'b1;
        unit_pair = !word_last || tail_pair;
        unit_last = word_last;
      end
      MARK:
        unit_request = send && !quit && !entry_busy
                       && (control_mark_needed || data_mark_needed);
      default: ;
    endcase
  end

  assign grant_payload = unit_grant && state == PAYLOAD;
  assign quit = hold || stop;
  assign keep = send && !quit;

  // descriptor read waits until the previous header has left
  assign desc_request = state == DESC && !(entry_busy && entry_kind == ENTRY_HEADER);
  assign desc_index = current;

  // the next pointer read with a descriptor is used only if the list goes on
  assign list_more = sent + 1'b1 != total;
  assign desc_follow = list_more;

  // next page, one ahead of the page being read
  assign walk_request = (state == HEADER || state == PAYLOAD) && !walking && !page_ahead_valid
                        && !payload_none && page_number < 6'(last_word[5:1]);
  assign walk_page = page;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      send <= 1'b0;
      on_control <= 1'b0;
      total <= '0;
      sent <= '0;
      control_sent <= '0;
      data_total <= '0;
      data_head <= '0;
      control_mark_needed <= 1'b0;
      data_mark_needed <= 1'b0;
      control_mark_count <= '0;
      data_mark_count <= '0;
      current <= '0;
      entry_kind <= ENTRY_CONTROL;
      entry_control <= 1'b0;
      entry_busy <= 1'b0;
      word <= '0;
      payload_none <= 1'b1;
      last_word <= '0;
      tail_pair <= 1'b0;
      page_number <= '0;
      page_ahead_valid <= 1'b0;
      walking <= 1'b0;
      payload_poison <= 1'b0;
      reads_out <= '0;
      chain_valid <= 1'b0;
      release_valid <= 1'b0;
      release_index <= '0;
    end else begin
      if (unit_consumed) entry_busy <= 1'b0;
      if (chain_ready) chain_valid <= 1'b0;
      if (release_ready) release_valid <= 1'b0;
      reads_out <= reads_out + 3'(grant_payload) - 3'(read_returned);

      if (walk_grant) walking <= 1'b1;
      if (walk_valid) begin
        walking <= 1'b0;
        page_ahead_valid <= 1'b1;
      end

      // The rest of the fragment may come from wrong pages, so every entry
      // that arrives from here on is poisoned.
      if (walk_valid && walk_next_error) payload_poison <= 1'b1;

      case (state)
        // A class without a stored fragment marks with its saturated
        // expected count, and otherwise with the count of its first fragment.
        IDLE:
          if (take_valid) begin
            send <= take_send;
            on_control <= take_first_control;
            total <= take_first_count;
            current <= take_first_head;
            sent <= '0;
            control_sent <= '0;
            data_total <= take_data_count;
            data_head <= take_data_head;
            control_mark_needed <= take_control_mark;
            data_mark_needed <= take_data_mark;
            control_mark_count <= 8'(take_control_expected);
            data_mark_count <= 8'(take_data_expected);
            if (take_send) state <= CONTROL;
            else if (take_first_count != '0) state <= DESC;
          end

        CONTROL:
          if (unit_grant) begin
            entry_kind <= ENTRY_CONTROL;
            entry_busy <= 1'b1;
            if (total != '0) state <= DESC;
            else state <= MARK;
          end else if (quit) begin
            send <= 1'b0;
            if (total != '0) state <= DESC;
            else state <= FINISH;
          end

        DESC:
          if (desc_grant) state <= DESC_WAIT;

        DESC_WAIT:
          if (desc_valid) begin
            entry_control <= desc_data.control;
            if (sent == '0 && on_control) control_mark_count <= desc_data.frag_count;
            if (sent == '0 && !on_control) data_mark_count <= desc_data.frag_count;
            word <= '0;
            payload_none <= desc_data.length == '0;
            last_word <= length_less[6:1];
            tail_pair <= length_less[0];
            page_number <= '0;
            if (send) state <= HEADER;
            else state <= FRAGMENT_END;
          end

        HEADER:
          if (unit_grant) begin
            entry_kind <= ENTRY_HEADER;
            entry_busy <= 1'b1;
            if (!payload_none) state <= PAYLOAD;
            else state <= FRAGMENT_END;
          end else if (quit) begin
            send <= 1'b0;
            state <= FRAGMENT_END;
          end

        PAYLOAD:
          if (unit_grant) begin
            word <= word + 1'b1;
            if (page_change) begin
              page_number <= page_number + 1'b1;
              page_ahead_valid <= 1'b0;
            end
            if (word_last) state <= FRAGMENT_END;
          end else if (stop) begin
            send <= 1'b0;
            state <= FRAGMENT_END;
          end

        // Return the fragment once no read or lookup of its chain is out. An
        // uncorrectable next pointer ends the class's list here with a
        // missing mark, and the descriptors behind it stay allocated. A chain
        // whose page fields failed in both tables is kept.
        FRAGMENT_END:
          if (reads_out == '0 && !walking && !chain_valid && !release_valid) begin
            chain_valid <= !chain_kept;
            release_valid <= 1'b1;
            release_index <= current;
            page_ahead_valid <= 1'b0;
            payload_poison <= 1'b0;
            sent <= sent + 1'b1;
            current <= following;
            send <= keep;
            if (list_more && following_bad) begin
              if (on_control) control_mark_needed <= 1'b1;
              else data_mark_needed <= 1'b1;
            end
            if (list_more && !following_bad) state <= DESC;
            else if (on_control) begin
              on_control <= 1'b0;
              control_sent <= sent + 1'b1;
              sent <= '0;
              total <= data_total;
              current <= data_head;
              if (data_total != '0) state <= DESC;
              else if (keep) state <= MARK;
              else state <= FINISH;
            end else if (keep) state <= MARK;
            else state <= FINISH;
          end

        MARK:
          if (unit_grant) begin
            entry_kind <= ENTRY_MARK;
            entry_control <= control_mark_needed;
            entry_busy <= 1'b1;
            control_mark_needed <= 1'b0;
            if (!control_mark_needed) data_mark_needed <= 1'b0;
            if (!control_mark_needed || !data_mark_needed) state <= FINISH;
          end else if (!(control_mark_needed || data_mark_needed) || quit) begin
            send <= keep;
            state <= FINISH;
          end

        default:
          if (!entry_busy && reads_out == '0 && !chain_valid && !release_valid) state <= IDLE;
      endcase
    end

  // fragment fields; the page fields of a failed descriptor come from the copy
  assign from_copy = desc_uncorrectable && !desc_pages_bad;

  always_ff @(posedge clk) begin
    if (state == DESC_WAIT && desc_valid) begin
      late <= desc_data.late;
      early <= desc_data.early;
      seq <= desc_data.seq;
      arrival <= desc_data.arrival;
      length <= desc_data.length;
      frag_index <= desc_data.frag_index;
      frag_count <= desc_data.frag_count;
      first_page <= from_copy ? desc_first_page : desc_data.first_page;
      last_page <= from_copy ? desc_last_page : desc_data.last_page;
      pages <= from_copy ? desc_pages : desc_data.pages;
      corrected <= desc_corrected;
      uncorrectable <= desc_uncorrectable;
      chain_kept <= desc_uncorrectable && desc_pages_bad;
      following <= desc_next;
      following_bad <= desc_next_bad;
      page <= from_copy ? desc_first_page : desc_data.first_page;
    end else if (state == PAYLOAD && unit_grant && page_change) page <= page_ahead;

    if (walk_valid) page_ahead <= walk_next;

    if (state == FRAGMENT_END && !chain_valid) begin
      chain_first <= first_page;
      chain_last <= last_page;
      chain_pages <= pages;
    end
  end

  assign busy = state != IDLE;

endmodule
