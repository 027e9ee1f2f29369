module fh_sorter_ops
  import fh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:0]             lane_budget,

  // insertion requests
  input  logic [LINKS-1:0]        ins_valid,
  output logic [LINKS-1:0]        ins_ready,
  input  logic [LINKS-1:0][DESC_BEAT-1:0] ins_beat,

  // release sequencer
  input  logic                    take_request,
  input  logic [2:0]              take_link,
  input  logic [4:0]              take_slot,
  input  logic [31:0]             take_symbol,
  input  logic                    schedule_valid,
  input  logic                    take_started,
  output logic                    take_accept,
  output logic                    take_write,

  // list handover, in the write cycle of a take
  input  logic [LINKS-1:0]        lane_busy,
  output logic [LINKS-1:0]        hand_valid,
  output logic                    hand_first_control,
  output logic [7:0]              hand_first_head,
  output logic [3:0]              hand_first_count,
  output logic [3:0]              hand_control_expected,
  output logic                    hand_control_mark,
  output logic [7:0]              hand_data_head,
  output logic [3:0]              hand_data_count,
  output logic [3:0]              hand_data_expected,
  output logic                    hand_data_mark,

  // descriptor and next-descriptor writes
  output logic                    desc_wr_en,
  output logic [7:0]              desc_wr_addr,
  output desc_t                   desc_wr_data,
  output logic                    next_wr_en,
  output logic [7:0]              next_wr_addr,
  output logic [7:0]              next_wr_data,

  // free descriptors
  input  logic                    free_available,
  input  logic [7:0]              free_index,
  output logic                    free_pop,

  // chains of refused fragments, loaded straight into the free port
  input  logic                    port_busy,
  output logic                    refuse_load,
  output logic [2:0]              refuse_link,
  output logic [PAGE_BITS-1:0]    refuse_first,
  output logic [PAGE_BITS-1:0]    refuse_last,
  output logic [4:0]              refuse_pages,

  // trace
  output logic                    frag_valid,
  input  logic                    frag_ready,
  output logic [127:0]            frag_record,

  // write stage of a stored insertion or of a take that found its symbol,
  // and a refused chain loaded into the free port, each a cycle after it
  output logic                    ins_written,
  output logic                    chain_loaded,
  output logic                    take_written,
  output logic [4:0]              written_slot,
  output logic [2:0]              written_link,
  output logic [4:0]              written_pages,

  output logic                    symbols_valid,
  output logic                    busy,
  output logic                    operation_take,
  output logic                    count_conflict,
  output logic                    count_released,
  output logic                    count_budget,
  output logic                    count_no_desc,
  output logic                    count_list_corrected,
  output logic                    count_list_uncorrectable
);

  localparam int LINK_BITS = $clog2(LINKS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LIST_BITS = SLOT_BITS + LINK_BITS;

  // one class of a list entry; an entry of all zeros holds no list
  typedef struct packed {
    logic [3:0] expected;
    logic [3:0] stored;
    logic [7:0] tail;
    logic [7:0] head;
  } class_t;

  typedef struct packed {
    logic [15:0] bytes;
    class_t      data;
    class_t      control;
  } list_t;

  // a class holds at most 14 fragments, so 15 stands for any larger count
  localparam logic [3:0] CLASS_LIMIT = 4'd14;
  localparam int CONTROL_RESERVE = MAX_PAYLOAD + LANE_MARK_BYTES;

  typedef enum logic [2:0] {
    ACCEPT,
    READ,
    DECODE,
    DECIDE,
    WRITE
  } stage_t;

  stage_t                     stage;

  // symbol table, and the clear pass of the list table after reset
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0][31:0]     slot_symbol;
  logic [LIST_BITS:0]         clear_count;
  logic                       clearing;

  // descriptor collector, shared by the links
  logic                       input_full;
  logic                       input_full_next;
  logic                       collecting;
  logic                       collect_next;
  logic [1:0]                 beat_count;
  logic [LINK_BITS-1:0]       input_link;
  logic [DESC_BEAT*DESC_BEATS-1:0] input_word;
  // zero pad above the descriptor in the last beat
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DESC_BEAT*DESC_BEATS-1:$bits(desc_t)] input_pad;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t                      input_desc;
  logic                       input_accept;

  // insertion arbiter
  logic [LINKS-1:0]           ins_grant;
  logic [LINK_BITS-1:0]       ins_index;
  logic [LINK_BITS-1:0]       pick_index;
  logic                       pick_valid;
  logic                       take_go;
  logic                       ins_go;
  logic                       write_go;

  // operation registers
  logic                       op_take;
  logic [LINK_BITS-1:0]       op_link;
  logic [SLOT_BITS-1:0]       op_slot;
  desc_t                      op_desc;
  logic                       op_slot_valid;
  logic [31:0]                op_slot_symbol;
  list_t                      op_list;
  logic                       op_list_valid;
  logic                       op_list_bad;

  // list table
  logic                       list_rd_en;
  logic [LIST_BITS-1:0]       list_rd_addr;
  logic                       list_rd_valid;
  logic [$bits(list_t)-1:0]   list_rd_data;
  list_t                      list_rd;
  logic                       list_rd_single;
  logic                       list_rd_double;
  logic                       list_wr_en;
  logic [LIST_BITS-1:0]       list_wr_addr;
  list_t                      list_wr_data;

  // decision
  logic                       stored_request;
  logic                       conflict;
  logic                       released;
  logic [3:0]                 other_stored;
  logic [3:0]                 first_own_expected;
  logic [3:0]                 first_other_expected;
  logic [3:0]                 own_stored;
  logic [7:0]                 own_head;
  logic [7:0]                 own_tail;
  class_t                     own_after;
  logic [3:0]                 own_expected;
  logic [3:0]                 other_expected;
  logic                       own_short;
  logic                       other_short;
  logic [17:0]                room_none;
  logic [17:0]                room_own;
  logic [17:0]                room_other;
  logic [17:0]                room_both;
  logic [17:0]                room_left;
  logic [15:0]                bytes_after;
  logic                       over_budget;
  reason_t                    reason;
  logic                       append;
  list_t                      list_after;
  logic                       take_match;
  desc_t                      traced;

  logic                       dec_append;
  logic                       dec_create;
  logic                       dec_link_tail;
  logic                       dec_take_clear;
  logic                       dec_take_list;
  logic                       dec_take_bad;
  logic                       dec_refuse;
  reason_t                    dec_reason;
  logic [7:0]                 dec_index;
  logic [3:0]                 hand_control_count;
  list_t                      dec_list;

  // arbitration, the release sequencer first; the takes of a symbol start
  // once every lane engine has finished its previous list
  assign take_go = stage == ACCEPT && !clearing && take_request && !lane_busy[take_link]
                   && (take_link != '0 || lane_busy == '0);

  // One link at a time gets ready, chosen round robin among those with a
  // descriptor waiting. The next descriptor is collected while the current
  // operation runs, so the collector is full again by its next accept cycle.
  assign input_accept = (ins_valid & ins_ready) != '0;
  assign collect_next = input_accept || (collecting && beat_count != 2'(DESC_BEATS - 1));
  assign input_full_next = (input_full && !ins_go)
                           || (collecting && beat_count == 2'(DESC_BEATS - 1));

  always_comb begin
    pick_index = input_link;
    pick_valid = 1'b0;
    for (int step = LINKS; step >= 1; step--) begin
      logic [LINK_BITS-1:0] candidate;
      candidate = LINK_BITS'(int'(input_link) + step);
      if (ins_valid[candidate]) begin
        pick_index = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      input_full <= 1'b0;
      collecting <= 1'b0;
      beat_count <= '0;
      input_link <= LINK_BITS'(LINKS - 1);
      ins_ready <= '0;
    end else begin
      input_full <= input_full_next;
      collecting <= collect_next;
      if (input_accept) beat_count <= 2'd1;
      else if (collecting) beat_count <= beat_count + 1'b1;
      ins_ready <= '0;
      if (!input_full_next && !collect_next) begin
        input_link <= pick_index;
        ins_ready[pick_index] <= pick_valid;
      end
    end

  always_ff @(posedge clk)
    if (input_accept || collecting)
      input_word <= {ins_beat[input_link], input_word[DESC_BEAT*DESC_BEATS-1:DESC_BEAT]};

  if ($bits(desc_t) >= DESC_BEAT * DESC_BEATS) begin : g_beat_check
    $error("fh_sorter_ops: a descriptor leaves no pad bit in its beats");
  end

  assign {input_pad, input_desc} = input_word;
  assign ins_go = stage == ACCEPT && !clearing && !take_go && input_full;
  assign ins_index = input_link;

  always_comb begin
    ins_grant = '0;
    ins_grant[ins_index] = ins_go;
  end

  assign take_accept = take_go;

  // list read in the accept cycle
  assign list_rd_en = take_go || ins_go;
  assign list_rd_addr = take_go ? {take_slot, take_link}
                                : {input_desc.slot, ins_index};

  fh_ecc_sram_1c #(
    .DEPTH     (SLOTS * LINKS),
    .DATA      ($bits(list_t)),
    .DECODE_REG(0)
  ) list_table (
    .clk,
    .wr_en          (list_wr_en),
    .wr_addr        (list_wr_addr),
    .wr_data        (list_wr_data),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_en          (list_rd_en),
    .rd_addr        (list_rd_addr),
    .rd_valid       (list_rd_valid),
    .rd_data        (list_rd_data),
    .rd_single_error(list_rd_single),
    .rd_double_error(list_rd_double)
  );

  // Every list entry is written empty after reset before the first
  // operation, so the stored counts alone tell whether it holds a list.
  assign clearing = !clear_count[LIST_BITS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clear_count <= '0;
    else if (clearing) clear_count <= clear_count + 1'b1;

  assign list_rd = list_t'(list_rd_data);

  // stage sequence
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= ACCEPT;
    else
      case (stage)
        ACCEPT:  if (take_go || ins_go) stage <= READ;
        READ:    stage <= DECODE;
        DECODE:  stage <= DECIDE;
        DECIDE:  stage <= WRITE;
        default: if (write_go) stage <= ACCEPT;
      endcase

  // the first fragment stored sets both expected counts
  function automatic logic [3:0] saturated(input logic [7:0] count);
    return count > 8'd15 ? 4'd15 : count[3:0];
  endfunction

  // accept, and the symbol table entry in the cycle after
  always_ff @(posedge clk) begin
    if (take_go) begin
      op_take <= 1'b1;
      op_link <= take_link;
      op_slot <= take_slot;
      op_desc <= '0;
    end else if (ins_go) begin
      op_take <= 1'b0;
      op_link <= ins_index;
      op_slot <= input_desc.slot;
      op_desc <= input_desc;
    end

    if (stage == READ) begin
      op_slot_valid <= slot_valid[op_slot];
      op_slot_symbol <= slot_symbol[op_slot];
      first_own_expected <= saturated(op_desc.frag_count);
      first_other_expected <= saturated(op_desc.other_count);
    end

    if (stage == DECODE) begin
      op_list <= list_rd;
      op_list_bad <= list_rd_double;
      op_list_valid <= list_rd.control.stored != '0 || list_rd.data.stored != '0;
    end
  end

  // decide
  assign stored_request = op_desc.store && op_desc.reason == R_STORED;
  assign conflict = op_slot_valid && op_slot_symbol != op_desc.symbol_time;
  assign released = schedule_valid
                    && (time_after(take_symbol, op_desc.symbol_time)
                        || (take_symbol == op_desc.symbol_time && take_started));

  // the fragment's own class and the other one
  assign own_stored = op_desc.control ? op_list.control.stored : op_list.data.stored;
  assign own_head = op_desc.control ? op_list.control.head : op_list.data.head;
  assign own_tail = op_desc.control ? op_list.control.tail : op_list.data.tail;
  assign other_stored = op_desc.control ? op_list.data.stored : op_list.control.stored;
  assign own_expected = !op_list_valid ? first_own_expected
                        : op_desc.control ? op_list.control.expected : op_list.data.expected;
  assign other_expected = !op_list_valid ? first_other_expected
                          : op_desc.control ? op_list.data.expected : op_list.control.expected;

  // classes still short after the insertion
  assign own_short = 5'(own_stored) + 5'd1 < 5'(own_expected);
  assign other_short = other_stored < other_expected;

  // Lane bytes left after the fragment, less each reserve that the decision
  // can need: a mark for a short own class, and a mark, or for a data
  // fragment a mark and the control reserve, for a short other class. They
  // are ready before the decision, so the short classes only pick the room
  // and no adder lies between them and the compare.
  localparam logic [17:0] OTHER_CONTROL = 18'(LANE_MARK_BYTES);
  localparam logic [17:0] OTHER_DATA = 18'(LANE_MARK_BYTES + CONTROL_RESERVE);

  always_ff @(posedge clk) begin
    if (stage == READ) room_none <= 18'(lane_budget) - 18'(op_desc.length) - 18'(LANE_MARK_BYTES);

    if (stage == DECODE) begin
      room_own <= room_none - 18'(LANE_MARK_BYTES);
      room_other <= room_none - (op_desc.control ? OTHER_CONTROL : OTHER_DATA);
      room_both <= room_none - 18'(LANE_MARK_BYTES) - (op_desc.control ? OTHER_CONTROL : OTHER_DATA);
    end
  end

  always_comb
    case ({other_short, own_short})
      2'b00:   room_left = room_none;
      2'b01:   room_left = room_own;
      2'b10:   room_left = room_other;
      default: room_left = room_both;
    endcase

  assign over_budget = own_stored >= CLASS_LIMIT || $signed({2'b00, op_list.bytes}) > $signed(room_left);
  assign bytes_after = op_list.bytes + 16'(op_desc.length) + 16'(LANE_MARK_BYTES);

  always_comb begin
    if (!stored_request) reason = reason_t'(op_desc.reason);
    else if (op_list_bad) reason = R_LIST_ECC;
    else if (conflict) reason = R_CONFLICT;
    else if (released) reason = R_RELEASED;
    else if (over_budget) reason = R_BUDGET;
    else if (!free_available) reason = R_NO_DESC;
    else reason = R_STORED;
  end

  assign append = stored_request && reason == R_STORED;

  // the new descriptor goes behind its own class's tail
  always_comb begin
    own_after.expected = own_expected;
    own_after.stored = own_stored + 1'b1;
    own_after.tail = free_index;
    own_after.head = own_stored != '0 ? own_head : free_index;

    list_after = op_list;
    list_after.bytes = bytes_after;
    if (op_desc.control) begin
      list_after.control = own_after;
      list_after.data.expected = other_expected;
    end else begin
      list_after.data = own_after;
      list_after.control.expected = other_expected;
    end
  end

  // a take hands over only the lists of the scheduled symbol
  assign take_match = op_slot_valid && op_slot_symbol == take_symbol;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_append <= 1'b0;
      dec_create <= 1'b0;
      dec_link_tail <= 1'b0;
      dec_take_clear <= 1'b0;
      dec_take_list <= 1'b0;
      dec_take_bad <= 1'b0;
      dec_refuse <= 1'b0;
    end else if (stage == DECIDE) begin
      dec_append <= !op_take && append;
      dec_create <= !op_take && append && !op_slot_valid;
      dec_link_tail <= !op_take && append && own_stored != '0;
      dec_take_clear <= op_take && take_match;
      dec_take_list <= op_take && take_match && !op_list_bad && op_list_valid;
      dec_take_bad <= op_take && op_list_bad;
      dec_refuse <= !op_take && op_desc.store && !append;
    end

  always_ff @(posedge clk)
    if (stage == DECIDE) begin
      dec_index <= free_index;
      dec_list <= op_take ? op_list : list_after;
      dec_reason <= reason;
    end


  // An insertion holds its write cycle until the trace output and, for a
  // refused chain, the free port are empty.
  assign write_go = stage == WRITE
                    && (op_take || (!frag_valid && !(dec_refuse && port_busy)));

  // write, and a take that hands over its list leaves the entry empty; a
  // take that read a damaged entry hands over an empty list and also clears it
  assign list_wr_en = clearing || (write_go && (dec_append || dec_take_clear || dec_take_bad));
  assign list_wr_addr = clearing ? clear_count[LIST_BITS-1:0] : {op_slot, op_link};
  assign list_wr_data = dec_append && !clearing ? dec_list : '0;

  // The descriptor leaves the free list with its write. The head cannot move
  // while the write is held, because nothing else pops it.
  assign free_pop = write_go && dec_append;
  assign desc_wr_en = write_go && dec_append;
  assign desc_wr_addr = dec_index;
  assign desc_wr_data = op_desc;

  assign next_wr_en = write_go && dec_link_tail;
  assign next_wr_addr = own_tail;
  assign next_wr_data = dec_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (write_go) begin
      if (dec_create) slot_valid[op_slot] <= 1'b1;
      if (dec_take_clear && op_link == LINK_BITS'(LINKS - 1)) slot_valid[op_slot] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (write_go && dec_create) slot_symbol[op_slot] <= op_desc.symbol_time;

  assign take_write = write_go && op_take;

  always_comb begin
    hand_valid = '0;
    hand_valid[op_link] = take_write;
  end

  // the lane starts with the control list when it holds a fragment
  assign hand_control_count = dec_take_list ? dec_list.control.stored : 4'd0;
  assign hand_first_control = hand_control_count != '0;
  assign hand_first_head = hand_first_control ? dec_list.control.head : dec_list.data.head;
  assign hand_first_count = hand_first_control ? hand_control_count : hand_data_count;
  assign hand_control_expected = dec_take_list ? dec_list.control.expected : 4'd0;
  assign hand_data_head = dec_list.data.head;
  assign hand_data_count = dec_take_list ? dec_list.data.stored : 4'd0;
  assign hand_data_expected = dec_take_list ? dec_list.data.expected : 4'd0;

  // A short class gets its own mark. An empty list gets one count-0 mark,
  // which goes out as the data mark.
  assign hand_control_mark = hand_control_count < hand_control_expected;
  assign hand_data_mark = hand_data_count < hand_data_expected
                          || (hand_control_count == '0 && hand_data_count == '0);

  // trace record and chain return, in the write cycle
  always_comb begin
    traced = op_desc;
    traced.reason = dec_reason;
  end

  assign refuse_load = write_go && dec_refuse;
  assign refuse_link = op_link;
  assign refuse_first = op_desc.first_page;
  assign refuse_last = op_desc.last_page;
  assign refuse_pages = op_desc.pages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frag_valid <= 1'b0;
      count_conflict <= 1'b0;
      count_released <= 1'b0;
      count_budget <= 1'b0;
      count_no_desc <= 1'b0;
      count_list_corrected <= 1'b0;
      count_list_uncorrectable <= 1'b0;
    end else begin
      count_list_corrected <= stage == DECODE && list_rd_valid && list_rd_single;
      count_list_uncorrectable <= stage == DECODE && list_rd_valid && list_rd_double;
      if (frag_ready) frag_valid <= 1'b0;
      count_conflict <= 1'b0;
      count_released <= 1'b0;
      count_budget <= 1'b0;
      count_no_desc <= 1'b0;

      if (write_go && !op_take) begin
        frag_valid <= 1'b1;
        count_conflict <= stored_request && dec_reason == R_CONFLICT;
        count_released <= stored_request && dec_reason == R_RELEASED;
        count_budget <= stored_request && dec_reason == R_BUDGET;
        count_no_desc <= stored_request && dec_reason == R_NO_DESC;
      end
    end

  always_ff @(posedge clk)
    if (write_go && !op_take) frag_record <= fragment_record(traced);

  // The operation registers hold until the next accept, so they are still
  // valid in the cycle after the write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ins_written <= 1'b0;
      chain_loaded <= 1'b0;
      take_written <= 1'b0;
    end else begin
      ins_written <= write_go && dec_append;
      chain_loaded <= refuse_load;
      take_written <= write_go && dec_take_clear;
    end

  assign written_slot = op_slot;
  assign written_link = op_link;
  assign written_pages = op_desc.pages;
  assign operation_take = op_take;

  assign symbols_valid = |slot_valid;
  assign busy = stage != ACCEPT || input_full || collecting;

`ifndef SYNTHESIS
  // the insertion bound keeps every stored insertion ahead of its take
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && stage == DECIDE && !op_take && stored_request && released)
      $error("fh_sorter: link %0d inserted symbol %08h after its take", op_link,
             op_desc.symbol_time);

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && ins_grant != '0 && !ins_grant[input_desc.link])
      $error("fh_sorter: link %0d sent a descriptor of link %0d", ins_index, input_desc.link);

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && stage == DECODE && !list_rd_valid)
      $error("fh_sorter: list table read did not return in two cycles");
`endif

endmodule
