module tb_fh_sorter_classes;
  import fh_pkg::*;

  localparam int PERIOD = 3570;
  localparam int OFFSET = 5700;
  localparam int BUDGET = 10694;
  localparam logic [31:0] ORIGIN = 32'h0000_0000;
  localparam logic [31:0] EGRESS = 32'h1234_5678;
  localparam int REGION = 128;

  // The link side of a 1,440-byte fragment takes at most 45 ticks for the
  // header and the divider, 45 store words at one per eight cycles and 10
  // ticks for the stamp, the FCS and the pointer crossing before it raises
  // ins_valid.
  localparam int LINK_LATENCY = 45 + 45 * 8 + 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic                       release_enable;
  logic [31:0]                deadline_offset;
  logic [15:0]                symbol_period;
  logic [31:0]                symbol_origin;
  logic [15:0]                lane_budget;
  logic [31:0]                air_time;
  logic [LINKS-1:0]           ins_valid;
  logic [LINKS-1:0]           ins_ready;
  logic [LINKS-1:0][DESC_BEAT-1:0] ins_beat;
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

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // descriptors waiting at each link, driven in four beats after the handshake
  desc_t queue[LINKS][$];
  desc_t sending[LINKS];
  int    beats_left[LINKS];
  int    next_seq[LINKS];
  int    next_page = 0;
  int    stored_records = 0;
  int    refused_records = 0;

  function automatic desc_t fragment(input int link, input logic [31:0] symbol, input bit control,
                                     input int length, input int index, input int count,
                                     input int other);
    desc_t d = '0;
    int    pages = (length + 63) / 64;
    d.link        = 3'(link);
    d.store       = 1'b1;
    d.seq         = 32'(next_seq[link]++);
    d.symbol_time = symbol;
    d.slot        = 5'(int'((symbol - ORIGIN) / PERIOD) % SLOTS);
    d.arrival     = air_time - 32'd100;
    d.deadline    = symbol + OFFSET;
    d.length      = 11'(length);
    d.control     = control;
    d.frag_index  = 8'(index);
    d.frag_count  = 8'(count);
    d.other_count = 8'(other);
    d.first_page  = 12'(next_page);
    d.last_page   = 12'(next_page + pages - 1);
    d.pages       = 5'(pages);
    next_page += pages;
    return d;
  endfunction

  // link inputs and the store's ports, one cycle at a time
  int read_due[$];
  int read_tag_due[$];
  int walk_due[$];
  int walk_page_due[$];
  int record_hold = 1;
  int record_wait = 0;

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    air_time = air_time + 1'b1;

    for (int link = 0; link < LINKS; link++) begin
      logic [DESC_BEAT * DESC_BEATS - 1:0] bits;
      if (beats_left[link] != 0) begin
        bits = (DESC_BEAT * DESC_BEATS)'(sending[link]);
        ins_valid[link] = 1'b0;
        ins_beat[link] = bits[(DESC_BEATS - beats_left[link]) * DESC_BEAT +: DESC_BEAT];
        beats_left[link]--;
      end else if (queue[link].size() != 0) begin
        bits = (DESC_BEAT * DESC_BEATS)'(queue[link][0]);
        ins_valid[link] = 1'b1;
        ins_beat[link] = bits[DESC_BEAT-1:0];
      end else begin
        ins_valid[link] = 1'b0;
        ins_beat[link] = '0;
      end
    end

    rd_data_valid = 1'b0;
    if (read_due.size() != 0 && read_due[0] == cycle) begin
      void'(read_due.pop_front());
      rd_data_valid = 1'b1;
      rd_data_tag = 4'(read_tag_due.pop_front());
    end
    walk_next_valid = 1'b0;
    if (walk_due.size() != 0 && walk_due[0] == cycle) begin
      void'(walk_due.pop_front());
      walk_next_valid = 1'b1;
      walk_next = 12'(walk_page_due.pop_front() + 1);
    end

    // The trace merge takes a record after record_hold cycles. The design
    // allows one, and a self-test plants a longer hold.
    if (frag_valid) record_wait++;
    frag_ready = frag_valid && record_wait > record_hold;
  endtask

  // transfers of the cycle just driven, seen before the next edge
  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++)
      if (ins_valid[link] && ins_ready[link]) begin
        sending[link] = queue[link].pop_front();
        beats_left[link] = DESC_BEATS - 1;
      end
    if (rd_valid) begin
      read_due.push_back(cycle + STORE_RD_LATENCY);
      read_tag_due.push_back(int'(rd_tag));
    end
    if (walk_valid) begin
      walk_due.push_back(cycle + STORE_WALK_LATENCY);
      walk_page_due.push_back(int'(walk_page));
    end
    if (frag_valid && frag_ready) begin
      record_wait = 0;
      if (frag_record[11]) stored_records++;
      else begin
        refused_records++;
        fail($sformatf("link %0d seq %0d refused with reason %0d", frag_record[2:0], frag_record[63:32],
                       frag_record[23:16]));
      end
    end
  end

  // Classes of the headers written for symbol watched, per lane: control
  // fragments, data fragments, control mark, data mark
  logic [31:0] watched = '1;
  int          phase[LINKS];
  string       order[LINKS];

  function automatic void lane_entry(input int side, input int lane, input logic [127:0] entry);
    int          link = 4 * side + lane;
    logic [31:0] symbol = {entry[71:64], entry[79:72], entry[87:80], entry[95:88]};
    int          kind;
    if (entry[31:0] != 32'hD555_5555 || symbol != watched) return;
    kind = entry[34] ? (entry[36] ? 2 : 3) : (entry[36] ? 0 : 1);
    order[link] = {order[link], kind == 0 ? "C" : kind == 1 ? "D" : kind == 2 ? "c" : "d"};
    if (kind < phase[link])
      fail($sformatf("lane %0d symbol %08x: class order %s", link, symbol, order[link]));
    phase[link] = kind;
  endfunction

  always @(negedge clk) begin
    if (lb_left_wr_valid) lane_entry(0, int'(lb_left_wr_lane), lb_left_wr_data);
    if (lb_right_wr_valid) lane_entry(1, int'(lb_right_wr_lane), lb_right_wr_data);
  end

  // operations of the engine, from the accept cycle on
  int takes_seen = 0;
  int controls_ahead = 0;

  always @(negedge clk)
    if (rst_n) begin
      if (dut.ops.take_go) takes_seen++;
      if (dut.ops.ins_go && dut.ops.input_desc.control) controls_ahead++;
    end

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic settle(input int limit);
    int start = cycle;
    bit busy;
    while (cycle - start < limit) begin
      busy = frag_valid;
      for (int link = 0; link < LINKS; link++) busy |= queue[link].size() != 0 || beats_left[link] != 0;
      if (!busy && !dut.ops.busy) return;
      step();
    end
    fail("the sorter did not finish its insertions");
  endtask

  initial begin
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] take_tick;
    desc_t       probe;
    int          rise;
    int          accept;
    int          age;
    int          takes_before;
    int          controls_before;
    string       want;

    void'($value$plusargs("record_hold=%d", record_hold));
    release_enable = 1'b1;
    deadline_offset = OFFSET;
    symbol_period = 16'(PERIOD);
    symbol_origin = ORIGIN;
    lane_budget = 16'(BUDGET);
    air_time = '0;
    egress_offset = EGRESS;
    egress_ready = 1'b1;
    lb_left_active = 1'b1;
    lb_right_active = 1'b1;
    lb_left_space = {4{8'(REGION)}};
    lb_right_space = {4{8'(REGION)}};
    ins_valid = '0;
    ins_beat = '0;
    rd_data_valid = 1'b0;
    rd_data = '0;
    rd_data_tag = '0;
    rd_single_error = 1'b0;
    rd_double_error = 1'b0;
    walk_next_valid = 1'b0;
    walk_next = '0;
    walk_next_error = 1'b0;
    rebuild = 1'b0;
    free_ready = 1'b1;
    frag_ready = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      beats_left[link] = 0;
      next_seq[link] = 100 * link;
      phase[link] = 0;
      order[link] = "";
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    run(400);

    // symbol first is taken while the fragments of symbol second meet it
    first  = ORIGIN + 32'(4 * PERIOD);
    second = first + 32'(PERIOD);
    take_tick = first + 32'(OFFSET + INSERT_BOUND);
    air_time = take_tick - 32'd3000;
    run(100);

    // lists of the symbol taken, one data fragment on every link
    for (int link = 0; link < LINKS; link++) queue[link].push_back(fragment(link, first, 1'b0, 1024, 0, 1, 0));
    settle(2000);

    // mixed lists of the next symbol, a control and a data fragment on
    // links 1 to 7, and link 0 served last
    for (int link = 1; link < LINKS; link++) begin
      queue[link].push_back(fragment(link, second, 1'b1, 1024, 0, 3, 2));
      queue[link].push_back(fragment(link, second, 1'b0, 1024, 0, 2, 3));
    end
    settle(2000);
    queue[0].push_back(fragment(0, second, 1'b0, 1024, 0, 2, 0));
    settle(2000);
    if (dut.ops.input_link != 3'd0) fail($sformatf("round robin left at link %0d", dut.ops.input_link));

    // the meeting: the take is due as seven control insertions and the
    // 1,440-byte data fragment of link 0 arrive
    while (air_time != take_tick - 32'd1) step();
    takes_before = takes_seen;
    controls_before = controls_ahead;
    for (int link = 1; link < LINKS; link++) queue[link].push_back(fragment(link, second, 1'b1, 1024, 1, 3, 2));
    probe = fragment(0, second, 1'b0, 1440, 1, 2, 0);
    probe.arrival = air_time + 32'd1 - 32'(LINK_LATENCY);
    queue[0].push_back(probe);
    step();
    rise = cycle;
    while (!(dut.ops.ins_go && dut.ops.ins_index == 3'd0) && cycle - rise < 1000) step();
    accept = cycle;
    age = int'(air_time - probe.arrival) + 5;
    $display("insertion of link 0 accepted %0d cycles after ins_valid, behind %0d takes and %0d control insertions; %0d ticks from its arrival stamp against %0d",
             accept - rise, takes_seen - takes_before, controls_ahead - controls_before, age, INSERT_BOUND);
    if (takes_seen - takes_before != LINKS || controls_ahead - controls_before != LINKS - 1)
      fail("the meeting did not put eight takes and seven control insertions ahead of link 0");
    if (age > INSERT_BOUND)
      fail($sformatf("link 0 seq %0d inserted %0d ticks after its arrival stamp, above the bound of %0d",
                     probe.seq, age, INSERT_BOUND));
    settle(2000);

    // the next symbol leaves control first on every lane
    watched = second;
    while (air_time != second + 32'(OFFSET + INSERT_BOUND + 2000)) step();
    for (int link = 0; link < LINKS; link++) begin
      want = link == 0 ? "DD" : "CCDcd";
      if (order[link] != want)
        fail($sformatf("lane %0d sent %s for symbol %08x, expected %s", link, order[link], second, want));
    end

    $display("%0d insertions stored, %0d refused", stored_records, refused_records);
    if (errors == 0) $display("PASS tb_fh_sorter_classes");
    else $display("FAIL tb_fh_sorter_classes, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_fh_sorter_classes, time-out");
    $finish;
  end

endmodule
