module tb_fh_sorter;
  import fh_pkg::*;

  localparam int PERIOD = 3570;
  localparam int OFFSET = 5700;
  localparam int BUDGET = 10694;
  localparam logic [31:0] ORIGIN = 32'h0000_1000;
  localparam logic [31:0] EGRESS = 32'h8765_4321;
  localparam int REGION = 128;
  localparam int CREDIT_DELAY = 3;
  localparam int SYMBOLS = 28;

  class Fragment;
    desc_t d;
    bit    chain;
    int    page_list[$];
    int    bad_word;
    int    reason;
    bit    done;
    // page whose next-page lookup returned uncorrectable, -1 for none
    int    walk_bad;
  endclass

  class Expected;
    logic [127:0] data;
    bit           poison;
    bit           mark;
    bit           start;
    Fragment      frag;
    int           page_index = -1;
  endclass

  class ListModel;
    Fragment frags[$];
    int      bytes;
    int      expected;
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // ports
  logic                       release_enable;
  logic [31:0]                deadline_offset;
  logic [15:0]                symbol_period;
  logic [31:0]                symbol_origin;
  logic [15:0]                lane_budget;
  logic [31:0]                air_time;
  logic [LINKS-1:0]           ins_valid;
  logic [LINKS-1:0]           ins_ready;
  logic [LINKS-1:0][DESC_BEAT-1:0] ins_beat;
  // beats of an accepted descriptor still to be driven, after its handshake
  int                         beats_left[LINKS];
  desc_t                      beat_desc[LINKS];
  bit                         beat_now[LINKS];
  logic                       rd_valid;
  logic [PAGE_BITS-1:0]       rd_page;
  logic                       rd_word;
  logic [3:0]                 rd_tag;
  logic                       rd_data_valid;
  logic [STORE_WORD-1:0]      rd_data;
  logic [3:0]                 rd_data_tag;
  logic                       rd_single_error;
  logic                       rd_double_error;
  logic                       walk_valid;
  logic [PAGE_BITS-1:0]       walk_page;
  logic                       walk_next_valid;
  logic [PAGE_BITS-1:0]       walk_next;
  logic                       free_valid;
  logic                       free_ready;
  logic [2:0]                 free_link;
  logic [PAGE_BITS-1:0]       free_first;
  logic [PAGE_BITS-1:0]       free_last;
  logic [4:0]                 free_pages;
  logic                       lb_left_wr_valid;
  logic [1:0]                 lb_left_wr_lane;
  logic [LANE_ENTRY-1:0]      lb_left_wr_data;
  logic                       lb_left_wr_poison;
  logic [3:0][7:0]            lb_left_space;
  logic                       lb_left_active;
  logic                       lb_right_wr_valid;
  logic [1:0]                 lb_right_wr_lane;
  logic [LANE_ENTRY-1:0]      lb_right_wr_data;
  logic                       lb_right_wr_poison;
  logic [3:0][7:0]            lb_right_space;
  logic                       lb_right_active;
  logic [31:0]                egress_offset;
  logic                       egress_ready;
  logic [31:0]                origin;
  logic                       frag_valid;
  logic                       frag_ready;
  logic [127:0]               frag_record;
  logic                       empty;
  logic                       count_conflict;
  logic                       count_released;
  logic                       count_budget;
  logic                       count_no_desc;
  logic [1:0]                 count_skipped;
  logic                       count_list_corrected;
  logic                       count_list_uncorrectable;
  logic                       count_table_corrected;
  logic                       count_table_uncorrectable;
  logic [7:0]                 chains_kept;
  logic                       walk_next_error;
  logic                       ins_written;
  logic [4:0]                 ins_written_slot;
  logic [4:0]                 ins_written_pages;
  logic                       chain_loaded;
  logic                       drain_idle;
  logic                       rebuild;
  logic                       pool_ready;
  logic [8:0]                 descriptors_free;
  logic                       leak_valid;
  logic [3:0]                 leak_cause;
  logic                       take_written;
  logic [4:0]                 take_written_slot;
  logic [2:0]                 take_written_link;
  logic                       return_chain;
  logic [4:0]                 return_chain_pages;
  logic                       return_descriptor;
  logic [4:0]                 return_slot;
  logic [LINKS-1:0]           lanes_busy;

  fh_sorter dut (.*);

  // slot audit on the sorter's strobes; one page return can be hidden from it
  logic                       audit_mask = 1'b0;
  logic                       audit_leak_valid;
  logic [4:0]                 audit_leak_slot;

  fh_slot_audit audit (
    .clk,
    .rst_n,
    .ins_written,
    .ins_written_slot,
    .ins_written_pages,
    .take_written,
    .take_written_slot,
    .take_written_link,
    .return_chain      (return_chain && !audit_mask),
    .return_chain_pages,
    .return_descriptor,
    .return_slot,
    .lanes_busy,
    .leak_valid        (audit_leak_valid),
    .leak_slot         (audit_leak_slot)
  );

  int cycle;
  int errors;
  bit released_test;

  // schedule
  logic [31:0] first_symbol;
  bit          running;
  int          generated;

  // link drivers
  Fragment     queue[LINKS][$];
  int          due[LINKS][$];
  Fragment     accepted[$];
  Fragment     held[LINKS][$];
  Fragment     by_key[longint];
  int          next_seq[LINKS];

  // store model
  logic [STORE_WORD-1:0] memory[int];
  int          owner[int];
  int          next_page[int];
  bit          bad[int];
  int          free_pool[$];
  Fragment     chains[int];
  int          read_time[$];
  int          read_key[$];
  int          read_tag[$];
  int          walk_time[$];
  int          walk_key[$];

  // symbol model
  ListModel    lists[longint];
  bit          slot_valid[SLOTS];
  logic [31:0] slot_symbol[SLOTS];
  bit          side_send[longint];
  bit          disturbed[longint];
  logic [31:0] taken[$];
  int          in_use;
  bit          rescheduled;
  int          origin_settled;
  int          ecc_mode;
  int          ecc_forced;
  bit          truncatable[longint];
  bit          late_symbol[logic [31:0]];
  Fragment     boundary[2];
  int          written[longint];
  int          prefetch_worst;
  int          cut_at_boundary;
  int          returned_at[int];
  bit          exhausting;
  bit          was_taken[logic [31:0]];
  Fragment     page_frag[int];

  // store recovery: fragments holding pages not yet reported written or
  // loaded, descriptors lost, and the strobes waiting for their record
  int          custody;
  int          lost_descriptors;
  int          strobe_kind[$];
  int          strobe_slot[$];
  int          strobe_pages[$];
  bit          last_append;
  bit          last_refuse;
  logic [11:0] last_refuse_first;
  bit          rebuild_at_edge;
  bit          rebuild_before;
  // the free count is registered, so it shows a refill a few cycles late
  int          free_settled;
  int          drained_checks;
  int          drained_tight;
  int          last_custody_fall;
  int          expected_leaks[$];
  int          leaks_seen;
  int          expected_audit[$];
  int          audit_leaks_seen;
  int          audit_checks;
  bit          plant_drop;
  bit          plant_insert_list;
  bit          plant_take_list;
  bit          plant_audit;
  bit          plant_drain_gap;
  bit          plant_walk_silent;
  bit          plant_kept;
  bit          plant_next;
  bit          forced_drop;
  bit          forced_list;
  bit          forced_kept;
  bit          forced_next;
  int          leaked_pages[$];
  int          leaked_in_use;
  bit          walk_injecting;
  int          walk_errors;
  int          walk_poisoned;
  int          rebuild_takes;
  int          rebuild_records;

  // lane sinks and checkers
  int          occupancy[LINKS];
  // writes of the last observed cycle, which the side's lb_space does not show yet
  int          recent[LINKS];
  int          pop_time[LINKS][$];
  bit          stall[2];
  Expected     expect_q[LINKS][$];
  bit          in_symbol[LINKS];
  logic [31:0] lane_symbol[LINKS];
  logic [31:0] lane_sent[LINKS][$];

  // counters
  int conflicts, releases, budgets, no_descs, skipped[2], symbols;
  int seen_conflict, seen_released, seen_budget, seen_no_desc, seen_skipped[2];
  int stat_stored, stat_refused, stat_trace, stat_entries, stat_poisoned, stat_returns;
  int stat_marks;
  int stat_written, stat_loaded;
  int late_take;
  int cut_lanes;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint list_key(logic [31:0] symbol, int link);
    return {symbol, 32'(link)};
  endfunction

  function automatic longint side_key(logic [31:0] symbol, int side);
    return {symbol, 32'(side)};
  endfunction

  function automatic int slot_of(logic [31:0] symbol);
    int difference = $signed(symbol - symbol_origin);
    int period = int'(symbol_period);
    longint quotient;
    if (difference >= 0) quotient = difference / period;
    else quotient = -((longint'(-difference) + period - 1) / period);
    return int'(quotient & 31);
  endfunction

  function automatic logic [31:0] take_time(logic [31:0] symbol);
    return symbol + OFFSET + INSERT_BOUND;
  endfunction

  function automatic logic [31:0] release_cycle(logic [31:0] symbol);
    logic [31:0] release_tick = symbol + OFFSET + RELEASE_LATENCY;
    return release_tick * 3 + EGRESS;
  endfunction

  function automatic logic [31:0] symbol_at(int index);
    return first_symbol + index * int'(symbol_period);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) value[part*32 +: 32] = $urandom;
    return value;
  endfunction

  // egress header, byte k of the wire order in bits 8k+7..8k
  function automatic logic [255:0] header(logic [7:0] flags, int link, int length,
                                          logic [31:0] symbol, logic [31:0] seq,
                                          logic [31:0] arrival, int index, int count,
                                          logic [31:0] deadline);
    byte unsigned bytes[32];
    logic [255:0] value;
    foreach (bytes[k]) bytes[k] = 0;
    bytes[0] = 8'h55; bytes[1] = 8'h55; bytes[2] = 8'h55; bytes[3] = 8'hD5;
    bytes[4] = flags;
    bytes[5] = 8'(link);
    bytes[6] = 8'(length >> 8);
    bytes[7] = 8'(length);
    for (int k = 0; k < 4; k++) begin
      bytes[8 + k] = symbol[31 - 8*k -: 8];
      bytes[12 + k] = seq[31 - 8*k -: 8];
      bytes[16 + k] = arrival[31 - 8*k -: 8];
      bytes[24 + k] = deadline[31 - 8*k -: 8];
    end
    bytes[20] = 8'(index);
    bytes[21] = 8'(count);
    foreach (bytes[k]) value[8*k +: 8] = bytes[k];
    return value;
  endfunction

  function automatic logic [127:0] record_of(Fragment f);
    logic [127:0] value = '0;
    value[7:0] = 8'h10 | 8'(f.d.link);
    value[8] = f.d.late;
    value[9] = f.d.early;
    value[10] = f.d.expired;
    value[11] = f.reason == 0;
    value[23:16] = 8'(f.reason);
    value[31:24] = f.d.frag_index;
    value[63:32] = f.d.seq;
    value[95:64] = f.d.arrival;
    value[127:96] = f.d.deadline;
    return value;
  endfunction

  // fragment with its page chain in the store model
  function automatic Fragment make_fragment(int link, logic [31:0] symbol, int length,
                                            int index, int count, bit chain, int reason);
    Fragment f = new;
    int pages = (length + 63) / 64;
    f.d = '0;
    f.d.link = 3'(link);
    f.d.store = chain;
    f.d.reason = reason_t'(reason);
    f.d.late = 1'($urandom_range(0, 3) == 0);
    f.d.early = !f.d.late && $urandom_range(0, 3) == 0;
    f.d.expired = reason == R_EXPIRED;
    f.d.seq = next_seq[link]++;
    f.d.symbol_time = symbol;
    f.d.slot = 5'(slot_of(symbol));
    f.d.arrival = $urandom;
    f.d.deadline = symbol + OFFSET;
    f.d.length = 11'(length);
    f.d.frag_index = 8'(index);
    f.d.frag_count = 8'(count);
    f.chain = chain;
    f.bad_word = -1;
    f.walk_bad = -1;
    f.reason = -1;
    if (chain) begin
      custody++;
      if (free_pool.size() < pages)
        $fatal(1, "page pool exhausted at cycle %0d, %0d chains out", cycle, chains.size());
      for (int p = 0; p < pages; p++) begin
        int pick = $urandom_range(0, free_pool.size() - 1);
        int page = free_pool[pick];
        free_pool.delete(pick);
        f.page_list.push_back(page);
        owner[page] = 1;
        page_frag[page] = f;
        memory[2*page] = random_word();
        memory[2*page + 1] = random_word();
        bad[2*page] = 1'b0;
        bad[2*page + 1] = 1'b0;
      end
      for (int p = 0; p + 1 < pages; p++) next_page[f.page_list[p]] = f.page_list[p + 1];
      if ($urandom_range(0, 19) == 0) begin
        int word = $urandom_range(0, (length + 31) / 32 - 1);
        f.bad_word = word;
        bad[2*f.page_list[word / 2] + word % 2] = 1'b1;
      end
      f.d.first_page = 12'(f.page_list[0]);
      f.d.last_page = 12'(f.page_list[pages - 1]);
      f.d.pages = 5'(pages);
      chains[f.page_list[0]] = f;
    end
    by_key[{32'(link), f.d.seq}] = f;
    return f;
  endfunction

  function automatic void enqueue(Fragment f, int when);
    int link = f.d.link;
    int position = due[link].size();
    while (position > 0 && due[link][position - 1] > when) position--;
    queue[link].insert(position, f);
    due[link].insert(position, when);
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 5))
      0: return 1024;
      1: return 1025;
      2: return 1040;
      3: return 1440;
      default: return $urandom_range(1024, 1440);
    endcase
  endfunction

  // traffic of one symbol, due before its take
  function automatic void generate_symbol(int index);
    logic [31:0] symbol = symbol_at(index);
    int latest = int'(take_time(symbol) - air_time) + cycle - 800;
    int heavy = index == 8 ? 0 : $urandom_range(4, LINKS + 2) % LINKS;
    for (int link = 0; link < LINKS; link++) begin
      int count;
      int dice = $urandom_range(0, 99);
      // lists that end one byte inside and one byte outside the budget
      if ((index == 6 || index == 7) && link == 3) begin
        for (int k = 0; k < 11; k++) begin
          int length = k == 9 ? (index == 6 ? 1038 : 1039) : 1024;
          Fragment f = make_fragment(link, symbol, length, k, 11, 1'b1, 0);
          enqueue(f, cycle + 10 * k);
          if (k == 9) boundary[index - 6] = f;
        end
        continue;
      end
      if (link == heavy) count = $urandom_range(8, 11);
      else if (dice < 15) count = 0;
      else count = $urandom_range(1, 3);
      for (int k = 0; k < count; k++) begin
        int length = link == heavy && $urandom_range(0, 1) == 0 ? 1024 : random_length();
        int reported = $urandom_range(0, 9) == 0 ? count + 1 : count;
        Fragment f = make_fragment(link, symbol, length, k, reported, 1'b1, 0);
        enqueue(f, $urandom_range(cycle, latest));
      end
      if ($urandom_range(0, 9) == 0) begin
        int reasons[9] = '{1, 2, 3, 4, 5, 6, 11, 12, 13};
        logic [31:0] other = symbol - ($urandom_range(0, 1) ? PERIOD * 3 : 0);
        Fragment f = make_fragment(link, other, 1024, 0, 1, 1'b0,
                                   reasons[$urandom_range(0, 8)]);
        enqueue(f, $urandom_range(cycle, latest));
      end
      if ($urandom_range(0, 29) == 0) begin
        Fragment f = make_fragment(link, symbol, random_length(), 0, 1, 1'b1, R_EXPIRED);
        enqueue(f, $urandom_range(cycle, latest));
      end
    end
    if (index == 5) begin
      Fragment f = make_fragment(1, symbol, 1100, 0, 1, 1'b1, 0);
      enqueue(f, cycle);
      f = make_fragment(2, symbol + 32 * PERIOD, 1100, 0, 1, 1'b1, 0);
      enqueue(f, latest);
    end
  endfunction

  // model of one operation, in trace order
  function automatic void apply(Fragment f);
    longint key = list_key(f.d.symbol_time, f.d.link);
    int slot = f.d.slot;
    if (!f.d.store) f.reason = f.d.reason;
    else if (f.d.reason != 0) f.reason = f.d.reason;
    else if (slot_valid[slot] && slot_symbol[slot] != f.d.symbol_time) f.reason = R_CONFLICT;
    else if (was_taken.exists(f.d.symbol_time)) f.reason = R_RELEASED;
    else begin
      ListModel list;
      int expected;
      int reserve;
      if (!lists.exists(key)) begin
        list = new;
        list.bytes = 0;
        list.expected = 0;
        lists[key] = list;
      end
      list = lists[key];
      // data fragments alone, so only the data mark is reserved, while the
      // class stays short of the count of its first fragment
      expected = list.frags.size() == 0 ? f.d.frag_count : list.expected;
      reserve = list.frags.size() + 1 < (expected > 15 ? 15 : expected) ? LANE_MARK_BYTES : 0;
      if (list.frags.size() >= 14
          || list.bytes + f.d.length + LANE_MARK_BYTES + reserve > lane_budget)
        f.reason = R_BUDGET;
      else if (in_use >= DESCRIPTORS) f.reason = R_NO_DESC;
      else begin
        in_use++;
        if (in_use > DESCRIPTORS - 40 && !exhausting)
          fail("descriptors close to exhaustion outside the exhaustion test");
        f.reason = R_STORED;
        if (list.frags.size() == 0) list.expected = f.d.frag_count;
        list.frags.push_back(f);
        list.bytes += f.d.length + LANE_MARK_BYTES;
        slot_valid[slot] = 1'b1;
        slot_symbol[slot] = f.d.symbol_time;
      end
    end
  endfunction

  // lane stream of one list
  function automatic void expect_list(int link, logic [31:0] symbol);
    longint key = list_key(symbol, link);
    int count = 0;
    int expected_count = 0;
    int ecc = 0;
    Expected e;
    e = new;
    e.data = '0;
    e.data[7:0] = LANE_CONTROL;
    e.data[63:32] = release_cycle(symbol);
    e.poison = 1'b0;
    expect_q[link].push_back(e);
    if (symbol == symbol_at(22)) ecc = 1;
    if (symbol == symbol_at(23)) ecc = 2;
    if (lists.exists(key)) begin
      ListModel list = lists[key];
      count = list.frags.size();
      expected_count = list.expected;
      foreach (list.frags[n]) begin
        Fragment f = list.frags[n];
        logic [255:0] h = header({4'd0, ecc != 0, 1'b0, f.d.early, f.d.late}, link,
                                 f.d.length, symbol, f.d.seq, f.d.arrival, f.d.frag_index,
                                 f.d.frag_count, symbol + OFFSET);
        int entries = (f.d.length + 15) / 16;
        for (int half = 0; half < 2; half++) begin
          e = new;
          e.data = h[128*half +: 128];
          e.poison = ecc == 2;
          e.start = half == 0;
          e.frag = f;
          expect_q[link].push_back(e);
        end
        for (int k = 0; k < entries; k++) begin
          int word_key = 2*f.page_list[k / 4] + (k / 2) % 2;
          e = new;
          e.data = memory[word_key][128*(k % 2) +: 128];
          e.poison = bad[word_key];
          e.frag = f;
          e.page_index = k / 4;
          expect_q[link].push_back(e);
        end
      end
    end
    if (count == 0 || count < expected_count) begin
      logic [255:0] h = header(8'h04, link, 0, symbol, 0, 0, count, expected_count,
                               symbol + OFFSET);
      for (int half = 0; half < 2; half++) begin
        e = new;
        e.data = h[128*half +: 128];
        e.poison = 1'b0;
        e.mark = half == 0;
        e.start = half == 0;
        expect_q[link].push_back(e);
      end
    end
  endfunction

  // one lane buffer write
  task automatic lane_write(int side, int lane, logic [127:0] data, bit poison);
    int link = 4 * side + lane;
    bit active = side == 0 ? lb_left_active : lb_right_active;
    if (!active) return;
    if (occupancy[link] >= REGION) fail($sformatf("lane %0d region overflow", link));
    occupancy[link]++;
    recent[link]++;
    stat_entries++;
    if (poison) stat_poisoned++;
    if (in_symbol[link] && data[7:0] == LANE_CONTROL
        && truncatable.exists(list_key(lane_symbol[link], link)) && expect_q[link][0].start) begin
      in_symbol[link] = 1'b0;
      cut_at_boundary++;
    end
    if (!in_symbol[link]) begin
      logic [31:0] symbol;
      bit found = 1'b0;
      if (data[7:0] != LANE_CONTROL) begin
        fail($sformatf("lane %0d: entry %032h where a control entry was due", link, data));
        return;
      end
      foreach (taken[n])
        if (release_cycle(taken[n]) == data[63:32]) begin
          symbol = taken[n];
          found = 1'b1;
        end
      if (!found) begin
        fail($sformatf("lane %0d: control entry with unknown release cycle %08h", link,
                       data[63:32]));
        return;
      end
      if (!side_send[side_key(symbol, side)])
        fail($sformatf("lane %0d sent symbol %08h that should have been flushed", link, symbol));
      in_symbol[link] = 1'b1;
      lane_symbol[link] = symbol;
      begin
        int delay = $signed(air_time - take_time(symbol));
        if (delay > late_take) late_take = delay;
        if (delay > 100) late_symbol[symbol] = 1'b1;
      end
      lane_sent[link].push_back(symbol);
      expect_q[link].delete();
      expect_list(link, symbol);
    end
    if (expect_q[link].size() == 0) begin
      fail($sformatf("lane %0d: unexpected entry %032h", link, data));
      return;
    end
    // After an uncorrectable next-page lookup the pages behind it are wrong,
    // so only the poison is checked there. An entry of an earlier page may
    // be poisoned too when it arrives after the lookup.
    if (expect_q[link][0].frag != null && expect_q[link][0].frag.walk_bad >= 0
        && expect_q[link][0].page_index > expect_q[link][0].frag.walk_bad) begin
      walk_poisoned++;
      if (!poison)
        fail($sformatf("lane %0d symbol %08h: entry of page %0d behind a failed lookup not poisoned",
                       link, lane_symbol[link], expect_q[link][0].page_index));
    end else if (expect_q[link][0].data != data
                 || (expect_q[link][0].poison != poison
                     && !(poison && expect_q[link][0].page_index >= 0
                          && expect_q[link][0].frag.walk_bad >= 0)))
      fail($sformatf("lane %0d symbol %08h: entry %032h/%0d, expected %032h/%0d", link,
                     lane_symbol[link], data, poison, expect_q[link][0].data,
                     expect_q[link][0].poison));
    if (expect_q[link][0].mark) stat_marks++;
    void'(expect_q[link].pop_front());
    if (expect_q[link].size() == 0) in_symbol[link] = 1'b0;
    begin
      longint key = list_key(lane_symbol[link], link);
      written[key] = written.exists(key) ? written[key] + 1 : 1;
      if (written[key] == 5 || (written[key] < 5 && expect_q[link].size() == 0)) begin
        int delay = $signed(air_time - take_time(lane_symbol[link]));
        if (!late_symbol.exists(lane_symbol[link]) && delay > prefetch_worst)
          prefetch_worst = delay;
      end
    end
  endtask

  // a side in reset drops its lanes
  function automatic void side_flush(int side);
    for (int lane = 0; lane < 4; lane++) begin
      int link = 4 * side + lane;
      if (in_symbol[link]) begin
        disturbed[list_key(lane_symbol[link], link)] = 1'b1;
        cut_lanes++;
      end
      in_symbol[link] = 1'b0;
      expect_q[link].delete();
      occupancy[link] = 0;
      recent[link] = 0;
      pop_time[link].delete();
    end
  endfunction

  // take of a symbol as seen from the schedule
  function automatic void note_take(logic [31:0] symbol);
    int slot = slot_of(symbol);
    taken.push_back(symbol);
    was_taken[symbol] = 1'b1;
    begin
      int distance = $signed(symbol - origin);
      if (distance < 0 || distance >= 32 * int'(symbol_period)
          || distance / int'(symbol_period) != slot)
        fail($sformatf("symbol %08h taken with origin %08h", symbol, origin));
    end
    for (int side = 0; side < 2; side++) begin
      bit active = egress_ready && (side == 0 ? lb_left_active : lb_right_active);
      side_send[side_key(symbol, side)] = release_enable && active;
      if (release_enable && !active) skipped[side]++;
    end
    if (release_enable && egress_ready) symbols++;
    if (slot_valid[slot] && slot_symbol[slot] == symbol) slot_valid[slot] = 1'b0;
  endfunction

  // after a take every operation of the symbol must have been traced
  function automatic void check_take(logic [31:0] symbol);
    for (int link = 0; link < LINKS; link++)
      foreach (queue[link][n])
        if (queue[link][n].d.store && queue[link][n].d.reason == 0
            && queue[link][n].d.symbol_time == symbol)
          fail($sformatf("link %0d seq %0d for symbol %08h still queued at its take", link,
                         queue[link][n].d.seq, symbol));
    for (int link = 0; link < LINKS; link++)
      foreach (held[link][n])
        if (held[link][n].d.store && held[link][n].d.reason == 0
            && held[link][n].d.symbol_time == symbol)
          fail($sformatf("link %0d seq %0d for symbol %08h still held at its take", link,
                         held[link][n].d.seq, symbol));
  endfunction

  // drive the inputs of one cycle
  task automatic drive();
    for (int link = 0; link < LINKS; link++) begin
      beat_now[link] = beats_left[link] != 0;
      if (beats_left[link] != 0) begin
        logic [DESC_BEAT*DESC_BEATS-1:0] bits = (DESC_BEAT*DESC_BEATS)'(beat_desc[link]);
        ins_valid[link] = 1'b0;
        ins_beat[link] = bits[(DESC_BEATS - beats_left[link]) * DESC_BEAT +: DESC_BEAT];
        beats_left[link]--;
      end else if (queue[link].size() != 0 && due[link][0] <= cycle) begin
        logic [DESC_BEAT*DESC_BEATS-1:0] bits = (DESC_BEAT*DESC_BEATS)'(queue[link][0].d);
        ins_valid[link] = 1'b1;
        ins_beat[link] = bits[DESC_BEAT-1:0];
      end else begin
        ins_valid[link] = 1'b0;
        ins_beat[link] = DESC_BEAT'($urandom);
      end
    end

    // store read and walk ports with their fixed latencies
    rd_data_valid = 1'b0;
    rd_data = 'x;
    rd_data_tag = 'x;
    rd_single_error = 1'b0;
    rd_double_error = 1'b0;
    if (read_time.size() != 0 && read_time[0] == cycle) begin
      int key = read_key.pop_front();
      void'(read_time.pop_front());
      rd_data_valid = 1'b1;
      rd_data_tag = 4'(read_tag.pop_front());
      if (!owner.exists(key / 2)) begin
        fail($sformatf("read of page %0d after its return", key / 2));
        rd_data = '0;
      end else begin
        rd_data = memory[key];
        rd_double_error = bad[key];
        rd_single_error = !bad[key] && $urandom_range(0, 9) == 0;
      end
    end
    walk_next_valid = 1'b0;
    walk_next = 'x;
    walk_next_error = 1'b0;
    if (walk_time.size() != 0 && walk_time[0] == cycle) begin
      int page = walk_key.pop_front();
      void'(walk_time.pop_front());
      walk_next_valid = 1'b1;
      if (!owner.exists(page) || !next_page.exists(page)) begin
        fail($sformatf("walk from page %0d outside a live chain", page));
        walk_next = '0;
      end else if (walk_injecting && $urandom_range(0, 149) == 0 && page_frag.exists(page)
                   && page_frag[page].walk_bad < 0) begin
        // an uncorrectable walk copy entry, read as the fragment's first page
        Fragment f = page_frag[page];
        foreach (f.page_list[p]) if (f.page_list[p] == page) f.walk_bad = p;
        walk_next = 12'(f.page_list[0]);
        walk_next_error = !plant_walk_silent;
        walk_errors++;
      end else walk_next = 12'(next_page[page]);
    end

    free_ready = $urandom_range(0, 9) < 7;
    frag_ready = $urandom_range(0, 9) < 8;

    for (int link = 0; link < LINKS; link++) begin
      int side = link / 4;
      bit active = side == 0 ? lb_left_active : lb_right_active;
      int space;
      while (pop_time[link].size() != 0 && pop_time[link][0] <= cycle)
        void'(pop_time[link].pop_front());
      space = active ? REGION - occupancy[link] + recent[link] - pop_time[link].size() : 0;
      if (side == 0) lb_left_space[link % 4] = 8'(space);
      else lb_right_space[link % 4] = 8'(space);
    end
  endtask

  // observe the outputs of one cycle; transfers complete at the next edge
  task automatic observe();
    for (int link = 0; link < LINKS; link++) recent[link] = 0;

    // write and load strobes, one cycle after the list write or the load of
    // the free port, each waiting for the record of its insertion
    if (ins_written != last_append)
      fail($sformatf("ins_written %0d, list write of a stored insertion %0d a cycle before",
                     ins_written, last_append));
    if (chain_loaded != last_refuse)
      fail($sformatf("chain_loaded %0d, refused chain load %0d a cycle before", chain_loaded,
                     last_refuse));
    if (chain_loaded && (!free_valid || free_first != last_refuse_first))
      fail("chain_loaded without the refused chain in the free port");
    if (ins_written) begin
      strobe_kind.push_back(1);
      strobe_slot.push_back(ins_written_slot);
      strobe_pages.push_back(ins_written_pages);
      stat_written++;
    end
    if (chain_loaded) begin
      strobe_kind.push_back(0);
      strobe_slot.push_back(0);
      strobe_pages.push_back(0);
      stat_loaded++;
    end
    last_append = dut.ops.write_go && dut.ops.dec_append;
    last_refuse = dut.ops.refuse_load;
    last_refuse_first = dut.ops.refuse_first;
    if (pool_ready != (rebuild_at_edge && rebuild_before))
      fail($sformatf("pool_ready %0d after rebuild %0d and %0d", pool_ready, rebuild_before,
                     rebuild_at_edge));
    // the sorter registers each descriptor it accepts and takes it in later
    if (dut.ops.ins_go) begin
      if ($countones(dut.ops.ins_grant) != 1) fail("insertion taken without exactly one grant");
      for (int link = 0; link < LINKS; link++)
        if (dut.ops.ins_grant[link]) begin
          if (held[link].size() == 0) fail($sformatf("link %0d taken with no descriptor held", link));
          else accepted.push_back(held[link].pop_front());
        end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (ins_ready[link] && (held[link].size() != 0 || beat_now[link]))
        fail($sformatf("link %0d ready while its descriptor is held", link));
      if (ins_valid[link] && ins_ready[link]) begin
        Fragment f = queue[link].pop_front();
        void'(due[link].pop_front());
        held[link].push_back(f);
        beats_left[link] = DESC_BEATS - 1;
        beat_desc[link] = f.d;
      end
    end

    if (frag_valid && frag_ready) begin
      if (accepted.size() == 0) fail("trace record without an insertion");
      else begin
        Fragment f = accepted.pop_front();
        apply(f);
        if (frag_record != record_of(f))
          fail($sformatf("record %032h, expected %032h", frag_record, record_of(f)));
        if (f.d.store) begin
          if (strobe_kind.size() == 0)
            fail($sformatf("link %0d seq %0d traced without a write or load strobe", f.d.link,
                           f.d.seq));
          else begin
            int kind = strobe_kind.pop_front();
            int slot = strobe_slot.pop_front();
            int pages = strobe_pages.pop_front();
            if (f.reason == R_STORED && (kind != 1 || slot != f.d.slot || pages != f.d.pages))
              fail($sformatf("link %0d seq %0d stored, strobe %0d slot %0d pages %0d", f.d.link,
                             f.d.seq, kind, slot, pages));
            if (f.reason != R_STORED && kind != 0)
              fail($sformatf("link %0d seq %0d refused, but its write was strobed", f.d.link,
                             f.d.seq));
          end
        end
        case (f.reason)
          R_STORED: stat_stored++;
          R_CONFLICT: conflicts++;
          R_BUDGET: budgets++;
          R_RELEASED: releases++;
          R_NO_DESC: no_descs++;
          default: ;
        endcase
        if (f.d.store && f.reason != R_STORED) stat_refused++;
        if (!f.d.store) stat_trace++;
        if (!f.chain) f.done = 1'b1;
      end
    end

    if (rd_valid) begin
      read_time.push_back(cycle + STORE_RD_LATENCY);
      read_key.push_back(2 * rd_page + rd_word);
      read_tag.push_back(rd_tag);
      if (!owner.exists(rd_page)) fail($sformatf("read request for free page %0d", rd_page));
    end
    if (walk_valid) begin
      walk_time.push_back(cycle + STORE_WALK_LATENCY);
      walk_key.push_back(walk_page);
    end

    if (free_valid && free_ready) begin
      int first = free_first;
      if (!chains.exists(first)) begin
        fail($sformatf("return of unknown chain %0d link %0d", first, free_link));
        if (returned_at.exists(first))
          $display("  chain %0d returned before at cycle %0d", first, returned_at[first]);
      end
      else begin
        Fragment f = chains[first];
        if (free_link != f.d.link || free_last != f.d.last_page || free_pages != f.d.pages)
          fail($sformatf("chain %0d returned as link %0d last %0d pages %0d", first,
                         free_link, free_last, free_pages));
        foreach (f.page_list[p]) begin
          owner.delete(f.page_list[p]);
          next_page.delete(f.page_list[p]);
          free_pool.push_back(f.page_list[p]);
        end
        chains.delete(first);
        returned_at[first] = cycle;
        if (f.reason == R_STORED) in_use--;
        f.done = 1'b1;
        stat_returns++;
      end
    end

    if (lb_left_wr_valid) lane_write(0, lb_left_wr_lane, lb_left_wr_data, lb_left_wr_poison);
    if (lb_right_wr_valid) lane_write(1, lb_right_wr_lane, lb_right_wr_data, lb_right_wr_poison);

    // lanes drain and return credit a few cycles later
    for (int link = 0; link < LINKS; link++)
      if (!stall[link / 4] && occupancy[link] > 0 && $urandom_range(0, 1) == 0) begin
        occupancy[link]--;
        pop_time[link].push_back(cycle + CREDIT_DELAY);
      end

    if (count_conflict) seen_conflict++;
    if (count_released) seen_released++;
    if (count_budget) seen_budget++;
    if (count_no_desc) seen_no_desc++;
    for (int side = 0; side < 2; side++) if (count_skipped[side]) seen_skipped[side]++;

    if (running && cycle >= origin_settled) begin
      int distance = $signed(origin - symbol_origin);
      if (distance % (32 * int'(symbol_period)) != 0)
        fail($sformatf("origin %08h off the schedule", origin));
    end

    // A drain may end when the store counts no fragment in its custody and
    // drain_idle is high, both registers, so every chain must be back by
    // then. The store's count falls in the cycle after a strobe.
    if (drain_idle && custody == 0) begin
      drained_checks++;
      if (cycle - last_custody_fall <= 4) drained_tight++;
      if (chains.size() != 0)
        fail($sformatf("drain idle with no fragment in custody, but %0d chains held",
                       chains.size()));
      if (cycle > free_settled && descriptors_free != 9'(DESCRIPTORS - lost_descriptors))
        fail($sformatf("drain idle with %0d descriptors free, expected %0d", descriptors_free,
                       DESCRIPTORS - lost_descriptors));
    end
    if (ins_written || chain_loaded) begin
      custody--;
      if (custody < 0) fail("more write and load strobes than fragments with pages");
      if (custody == 0) last_custody_fall = cycle;
    end

    // leak reports, exactly the planted ones
    if (leak_valid) begin
      leaks_seen++;
      if (expected_leaks.size() == 0) fail($sformatf("leak cause %0d reported", leak_cause));
      else if (leak_cause != 4'(expected_leaks.pop_front()))
        fail($sformatf("leak cause %0d reported, another was planted", leak_cause));
    end
    if (audit_leak_valid) begin
      audit_leaks_seen++;
      if (expected_audit.size() == 0)
        fail($sformatf("slot audit reports slot %0d", audit_leak_slot));
      else if (audit_leak_slot != 5'(expected_audit.pop_front()))
        fail($sformatf("slot audit reports slot %0d, another was planted", audit_leak_slot));
    end
    if (audit.armed && audit.lanes_idle) audit_checks++;

    // planted errors, each forced for the edge that ends this cycle
    if (plant_drop && dut.free_list.fetch_valid) begin
      force dut.free_list.fetch_double = 1'b1;
      forced_drop = 1'b1;
      plant_drop = 1'b0;
      expected_leaks.push_back(7);
      lost_descriptors++;
    end
    if (dut.ops.stage == 2 && !dut.ops.op_take && !dut.ops.op_desc.store && plant_insert_list) begin
      force dut.ops.list_rd_double = 1'b1;
      forced_list = 1'b1;
      plant_insert_list = 1'b0;
      expected_leaks.push_back(4);
    end
    if (dut.ops.stage == 2 && dut.ops.op_take && plant_take_list
        && !lists.exists(list_key(dut.schedule_symbol, dut.ops.op_link))) begin
      bit listed = 1'b0;
      for (int link = 0; link < LINKS; link++)
        if (lists.exists(list_key(dut.schedule_symbol, link))) listed = 1'b1;
      if (listed) begin
        force dut.ops.list_rd_double = 1'b1;
        forced_list = 1'b1;
        plant_take_list = 1'b0;
        expected_leaks.push_back(5);
      end
    end
    if (plant_audit && return_chain) begin
      audit_mask = 1'b1;
      plant_audit = 1'b0;
      expected_audit.push_back(return_slot);
    end

    // A descriptor read of a lane engine that returns in this cycle belongs
    // to the first fragment header still expected on its lane, because the
    // engine reads a descriptor only after the fragment before it has gone.
    if ((plant_kept || (plant_next && dut.next_followed)) && dut.table_pipe_valid[2]) begin
      int lane = dut.table_pipe_lane[2];
      int position = -1;
      foreach (expect_q[lane][n])
        if (position < 0 && expect_q[lane][n].start && !expect_q[lane][n].mark) position = n;
      if (in_symbol[lane] && position >= 0 && expect_q[lane][position].frag != null) begin
        Fragment f = expect_q[lane][position].frag;
        if (plant_kept) begin
          // descriptor and page copy both uncorrectable: the fragment is
          // sent from its fields as read with a poisoned header, its
          // descriptor is returned and its chain kept
          force dut.entry_rd_double = 1'b1;
          force dut.pages_rd_double = 1'b1;
          forced_kept = 1'b1;
          plant_kept = 1'b0;
          expect_q[lane][position].data[39:32] |= 8'h08;
          expect_q[lane][position].poison = 1'b1;
          expect_q[lane][position + 1].poison = 1'b1;
          chains.delete(f.page_list[0]);
          foreach (f.page_list[p]) leaked_pages.push_back(f.page_list[p]);
          f.done = 1'b1;
          in_use--;
          expected_leaks.push_back(3);
          expected_audit.push_back(return_slot);
        end else begin
          // next pointer uncorrectable: the list ends at this fragment with
          // a missing mark, and the fragments behind it stay allocated
          ListModel list = lists[list_key(lane_symbol[lane], lane)];
          int index = -1;
          int entries = (f.d.length + 15) / 16;
          logic [255:0] h;
          foreach (list.frags[n]) if (list.frags[n] == f) index = n;
          force dut.next_rd_double = 1'b1;
          forced_next = 1'b1;
          plant_next = 1'b0;
          for (int n = index + 1; n < list.frags.size(); n++) begin
            Fragment lost = list.frags[n];
            chains.delete(lost.page_list[0]);
            foreach (lost.page_list[p]) leaked_pages.push_back(lost.page_list[p]);
            lost.done = 1'b1;
            lost_descriptors++;
            leaked_in_use++;
          end
          while (expect_q[lane].size() > position + 2 + entries) void'(expect_q[lane].pop_back());
          h = header(8'h04, lane, 0, lane_symbol[lane], 0, 0, index + 1, list.expected,
                     lane_symbol[lane] + OFFSET);
          for (int half = 0; half < 2; half++) begin
            Expected e = new;
            e.data = h[128*half +: 128];
            e.poison = 1'b0;
            e.mark = half == 0;
            e.start = half == 0;
            expect_q[lane].push_back(e);
          end
          expected_leaks.push_back(6);
          expected_audit.push_back(return_slot);
        end
      end
    end
  endtask

  function automatic int event_index(int offset);
    int distance = $signed(air_time - (take_time(first_symbol) + offset));
    if (distance < 0 || distance % int'(symbol_period) != 0) return -1;
    return distance / int'(symbol_period);
  endfunction

  // events of the schedule, by symbol index
  function automatic void schedule();
    int index;
    if (!running) return;
    index = event_index(0);
    if (index >= 0) note_take(symbol_at(index));
    index = event_index(100);
    if (index >= 0) check_take(symbol_at(index));
    if (rescheduled) return;
    index = event_index(-2 * PERIOD);
    if (index >= 2 && index < SYMBOLS) generate_symbol(index);
    index = event_index(-300);
    if (index >= 0) begin
      release_enable = !(index < 2 || index == 20);
      egress_ready = index != 16;
    end
    if (event_index(-100) == 8) stall[0] = 1'b1;
    if (event_index(400) == 9) stall[0] = 1'b0;
    if (event_index(60) == 12) begin
      lb_right_active = 1'b0;
      side_flush(1);
      for (int link = 4; link < LINKS; link++)
        disturbed[list_key(symbol_at(12), link)] = 1'b1;
    end
    if (event_index(-500) == 14) lb_right_active = 1'b1;
    if (event_index(-10) == 22) ecc_mode = 1;
    if (event_index(-10) == 23) ecc_mode = 2;
    if (event_index(-10) == 24) ecc_mode = 0;
    if (event_index(50) == 10) plant_drop = 1'b1;
    if (event_index(-1000) == 11) plant_insert_list = 1'b1;
    if (event_index(-5) == 13) plant_take_list = 1'b1;
    if (event_index(200) == 15) plant_audit = 1'b1;
    if (event_index(20) == 17) plant_kept = 1'b1;
    if (event_index(20) == 19) plant_next = 1'b1;
    if (event_index(200) == 24) begin
      release_enable = 1'b0;
      for (int link = 0; link < LINKS; link++) truncatable[list_key(symbol_at(24), link)] = 1'b1;
    end
  endfunction

  task automatic step();
    schedule();
    if (ecc_mode != ecc_forced) begin
      release dut.entry_rd_single;
      release dut.entry_rd_double;
      if (ecc_mode == 1) force dut.entry_rd_single = 1'b1;
      if (ecc_mode == 2) force dut.entry_rd_double = 1'b1;
      ecc_forced = ecc_mode;
    end
    rebuild_before = rebuild_at_edge;
    rebuild_at_edge = rebuild;
    @(posedge clk);
    #1;
    if (forced_drop) release dut.free_list.fetch_double;
    if (forced_list) release dut.ops.list_rd_double;
    if (forced_kept) begin
      release dut.entry_rd_double;
      release dut.pages_rd_double;
    end
    if (forced_next) release dut.next_rd_double;
    forced_drop = 1'b0;
    forced_list = 1'b0;
    forced_kept = 1'b0;
    forced_next = 1'b0;
    audit_mask = 1'b0;
    cycle++;
    air_time = air_time + 1;
    drive();
    #1;
    observe();
  endtask

  task automatic run_until(int when);
    while (cycle < when) step();
  endtask

  // distance of a time past the last scheduled symbol before it
  function automatic int slot_distance(logic [31:0] when, logic [31:0] base, int period);
    int difference = $signed(when - base);
    int remainder = difference % period;
    return remainder < 0 ? remainder + period : remainder;
  endfunction

  function automatic int ticks_to(logic [31:0] when);
    return $signed(when - air_time);
  endfunction

  task automatic reschedule(int new_period, logic [31:0] new_origin);
    logic [31:0] symbol;
    if (!empty) fail("sorter not empty before the schedule change");
    // keep the first new take clear of the search
    while (new_period - slot_distance(air_time - OFFSET - INSERT_BOUND, new_origin,
                                      new_period) < 20)
      step();
    rescheduled = 1'b1;
    symbol_period = 16'(new_period);
    symbol_origin = new_origin;
    // the origin follows once the serial division has run
    origin_settled = cycle + 100;
    symbol = air_time - OFFSET - INSERT_BOUND;
    first_symbol = symbol + 32'(new_period - slot_distance(symbol, new_origin, new_period));
    for (int k = 1; k <= 3; k++)
      for (int link = 0; link < LINKS; link++) begin
        Fragment f = make_fragment(link, symbol_at(k), random_length(), 0, 1, 1'b1, 0);
        enqueue(f, cycle + 100);
      end
    run_until(cycle + ticks_to(take_time(symbol_at(5))) + 1500);
  endtask

  task automatic main_sequence();
    int seed;
    logic [31:0] jump;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    released_test = $test$plusargs("released");
    plant_drain_gap = $test$plusargs("plant_drain_gap");
    plant_walk_silent = $test$plusargs("plant_walk_silent");
    void'($urandom(seed));
    $display("tb_fh_sorter: seed %0d", seed);

    for (int page = 0; page < PAGES_USED; page++) free_pool.push_back(page);
    for (int link = 0; link < LINKS; link++) next_seq[link] = $urandom_range(0, 1000);

    release_enable = 1'b0;
    deadline_offset = OFFSET;
    symbol_period = 16'(PERIOD);
    symbol_origin = ORIGIN;
    lane_budget = 16'(BUDGET);
    air_time = '0;
    egress_offset = EGRESS;
    egress_ready = 1'b1;
    lb_left_active = 1'b1;
    lb_right_active = 1'b1;
    ins_valid = '0;
    ins_beat = '0;
    free_ready = 1'b0;
    frag_ready = 1'b0;
    rd_data_valid = 1'b0;
    walk_next_valid = 1'b0;
    walk_next_error = 1'b0;
    rebuild = 1'b0;
    stall = '{1'b0, 1'b0};
    for (int link = 0; link < LINKS; link++) begin
      occupancy[link] = 0;
      in_symbol[link] = 1'b0;
    end
    lb_left_space = {4{8'(REGION)}};
    lb_right_space = {4{8'(REGION)}};

    // a drain-end term left out: the symbol table no longer holds the lists
    if (plant_drain_gap) force dut.symbols_valid = 1'b0;

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    air_time = '0;

    // load air_time a little before the wrap
    repeat (300) step();
    first_symbol = ORIGIN - 20 * PERIOD;
    jump = take_time(first_symbol) - 1500;
    air_time = jump;
    running = 1'b1;
    walk_injecting = 1'b1;
    if (!empty) fail("sorter not empty before traffic");
    generate_symbol(0);
    generate_symbol(1);

    run_until(cycle + ticks_to(take_time(symbol_at(SYMBOLS + 2))) + 1500);

    // Rebuild of the descriptor pool as the store's rebuild runs it, with a
    // take and trace-only insertions in it, on a drained sorter that lost a
    // descriptor
    begin
      int takes_before = taken.size();
      int records_before = stat_trace;
      walk_injecting = 1'b0;
      if (!drain_idle || custody != 0) fail("sorter not drained before the rebuild");
      if (lost_descriptors == 0) fail("no descriptor lost before the rebuild");
      if (descriptors_free != 9'(DESCRIPTORS - lost_descriptors))
        fail($sformatf("%0d descriptors free before the rebuild", descriptors_free));
      for (int k = 0; k < 16; k++) begin
        Fragment f = make_fragment(k % LINKS, symbol_at(SYMBOLS + 4), 1024, 0, 1, 1'b0,
                                   R_RECOVERY);
        enqueue(f, cycle + 100 + 150 * k);
      end
      rebuild = 1'b1;
      lost_descriptors = 0;
      free_settled = cycle + 3;
      // the store's rebuild takes back the pages of the leaked chains
      foreach (leaked_pages[n]) begin
        owner.delete(leaked_pages[n]);
        next_page.delete(leaked_pages[n]);
        free_pool.push_back(leaked_pages[n]);
      end
      in_use -= leaked_in_use;
      repeat (3072) step();
      rebuild = 1'b0;
      repeat (4) step();
      if (descriptors_free != 9'(DESCRIPTORS))
        fail($sformatf("%0d descriptors free after the rebuild", descriptors_free));
      rebuild_takes = taken.size() - takes_before;
      rebuild_records = stat_trace - records_before;
      if (rebuild_takes == 0) fail("no take during the rebuild");
      if (rebuild_records != 16) fail("trace-only insertions of the rebuild not all traced");
    end

    // descriptor exhaustion on a quiet sorter
    begin
      int index = SYMBOLS + 3;
      int start = cycle;
      int accepted_before = stat_stored;
      exhausting = 1'b1;
      $display("exhaustion from cycle %0d with %0d descriptors in use", cycle, in_use);
      if (!empty) fail("sorter not empty after the random traffic");
      while (ticks_to(take_time(symbol_at(index))) < 3000) index++;
      for (int k = 0; k < DESCRIPTORS; k++) begin
        int link = k % LINKS;
        int symbol_index = index + (k / LINKS) % 4;
        Fragment f = make_fragment(link, symbol_at(symbol_index), $urandom_range(32, 200),
                                   k / 32, 8, 1'b1, 0);
        enqueue(f, start);
      end
      begin
        Fragment f = make_fragment(0, symbol_at(index), 100, 8, 8, 1'b1, 0);
        enqueue(f, start + 1);
      end
      while (accepted.size() != 0 || queue[0].size() != 0 || queue[LINKS - 1].size() != 0
             || held[0].size() != 0 || held[LINKS - 1].size() != 0)
        step();
      if (empty) fail("sorter empty while it holds fragments");
      repeat (20) step();
      if (stat_stored - accepted_before != DESCRIPTORS || no_descs != 1)
        fail($sformatf("exhaustion: %0d stored, %0d refused", stat_stored - accepted_before,
                       no_descs));
      run_until(cycle + ticks_to(take_time(symbol_at(index + 4))) + 1500);

      // an insertion after the take of its symbol
      if (released_test) begin
        Fragment f = make_fragment(3, symbol_at(index + 4), 1024, 0, 1, 1'b1, 0);
        enqueue(f, cycle);
      end
      run_until(cycle + ticks_to(take_time(symbol_at(index + 5))) + 1500);
    end

    // a new period, then a new origin, on an empty sorter
    reschedule(3000, ORIGIN);
    reschedule(3000, ORIGIN + 777);

    // every chain back, every lane stream complete
    if (chains.size() != 0) begin
      fail($sformatf("%0d chains never returned", chains.size()));
      foreach (chains[first]) $display("  chain %0d link %0d seq %0d", first,
                                       chains[first].d.link, chains[first].d.seq);
    end
    if (free_pool.size() != PAGES_USED) fail("page pool incomplete");
    if (accepted.size() != 0) fail($sformatf("%0d insertions never traced", accepted.size()));
    for (int link = 0; link < LINKS; link++)
      if (queue[link].size() != 0) fail($sformatf("link %0d insertions never accepted", link));
    foreach (by_key[key])
      if (!by_key[key].done)
        fail($sformatf("link %0d seq %0d never traced or returned", by_key[key].d.link,
                       by_key[key].d.seq));
    for (int link = 0; link < LINKS; link++) begin
      int position = 0;
      if (in_symbol[link]) fail($sformatf("lane %0d stream ended inside a symbol", link));
      foreach (taken[n]) begin
        longint key = side_key(taken[n], link / 4);
        if (side_send[key] && !disturbed[list_key(taken[n], link)]
            && !truncatable.exists(list_key(taken[n], link))) begin
          while (position < lane_sent[link].size() && lane_sent[link][position] != taken[n])
            position++;
          if (position == lane_sent[link].size())
            fail($sformatf("lane %0d never sent symbol %08h", link, taken[n]));
        end
      end
    end
    if (!empty) fail("sorter not empty at the end");

    // store recovery ports
    if (strobe_kind.size() != 0) fail($sformatf("%0d strobes without a record", strobe_kind.size()));
    if (custody != 0) fail($sformatf("%0d fragments left in custody", custody));
    if (stat_written != stat_stored) fail("write strobes and stored insertions differ");
    if (expected_leaks.size() != 0 || leaks_seen != 5)
      fail($sformatf("%0d leaks reported, %0d planted leaks missing", leaks_seen,
                     expected_leaks.size()));
    if (expected_audit.size() != 0 || audit_leaks_seen != 3)
      fail($sformatf("%0d slot audit reports, %0d planted leaks missing", audit_leaks_seen,
                     expected_audit.size()));
    if (walk_errors == 0 || walk_poisoned == 0) fail("no failed next-page lookup exercised");
    if (drained_tight == 0) fail("drain idle never checked right after a strobe");
    if (audit_checks < SYMBOLS) fail("slot audit checked too few slots");

    // counters against the model
    if (seen_conflict != conflicts || seen_budget != budgets || seen_no_desc != no_descs
        || seen_released != releases)
      fail($sformatf("refusal counts %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d",
                     seen_conflict, seen_budget, seen_no_desc, seen_released, conflicts,
                     budgets, no_descs, releases));
    for (int side = 0; side < 2; side++)
      if (seen_skipped[side] != skipped[side])
        fail($sformatf("side %0d skipped %0d, expected %0d", side, seen_skipped[side],
                       skipped[side]));

    // coverage of the cases this run must reach
    if (boundary[0] == null || boundary[0].reason != R_STORED || boundary[1].reason != R_BUDGET)
      fail("lane budget boundary not met exactly");
    if (conflicts == 0) fail("no table conflict exercised");
    if (budgets == 0) fail("no lane budget refusal exercised");
    if (no_descs == 0) fail("no descriptor exhaustion exercised");
    if (released_test && releases != 1) fail("released refusal not seen");
    if (stat_poisoned == 0) fail("no poisoned entry exercised");
    if (stat_marks == 0) fail("no missing mark exercised");
    if (skipped[0] == 0 || skipped[1] == 0) fail("no skipped symbol exercised");

    $display("tb_fh_sorter: %0d symbols taken, %0d stored, %0d refused, %0d trace only",
             taken.size(), stat_stored, stat_refused, stat_trace);
    $display("tb_fh_sorter: %0d conflicts, %0d budget, %0d no descriptor, %0d released",
             conflicts, budgets, no_descs, releases);
    $display("tb_fh_sorter: %0d lane entries, %0d poisoned, %0d marks, %0d chains returned",
             stat_entries, stat_poisoned, stat_marks, stat_returns);
    $display("tb_fh_sorter: skipped %0d/%0d, symbols taken with release %0d, %0d cycles", skipped[0],
             skipped[1], symbols, cycle);
    $display("tb_fh_sorter: latest control entry %0d ticks after its take", late_take);
    $display("tb_fh_sorter: %0d lanes cut by a side reset", cut_lanes);
    $display("tb_fh_sorter: %0d lanes stopped at a fragment boundary", cut_at_boundary);
    $display("tb_fh_sorter: prefetch done %0d ticks after the take", prefetch_worst);
    $display("tb_fh_sorter: %0d write and %0d load strobes, drain idle checked in %0d cycles, %0d within 4 cycles of the last strobe",
             stat_written, stat_loaded, drained_checks, drained_tight);
    $display("tb_fh_sorter: %0d leaks and %0d slot audit reports as planted, %0d slots audited",
             leaks_seen, audit_leaks_seen, audit_checks);
    $display("tb_fh_sorter: %0d failed lookups, %0d entries behind them poisoned", walk_errors,
             walk_poisoned);
    $display("tb_fh_sorter: rebuild with %0d takes and %0d trace-only records", rebuild_takes,
             rebuild_records);
    if (late_take < 500) fail("no take waited for a busy lane engine");
    if (cut_at_boundary == 0) fail("no lane stopped by a release disable");
    if (prefetch_worst > RELEASE_LATENCY - INSERT_BOUND)
      fail("control entry, header and first payload not written by the release time");
    if (cut_lanes == 0) fail("no side reset within a list");
    if (errors != 0) $fatal(1, "FAIL tb_fh_sorter: %0d errors", errors);
    $display("PASS tb_fh_sorter");
    $finish;
  endtask

  initial main_sequence();

  initial begin
    #200ms;
    $fatal(1, "FAIL tb_fh_sorter: time-out");
  end

endmodule
