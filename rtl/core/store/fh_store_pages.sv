module fh_store_pages
  import fh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [11:0]                  link_page_quota,
  output logic                         ready,
  output logic                         built,

  // recovery rebuild
  input  logic                         rebuild_start,
  output logic                         idle,

  // allocation
  output logic                         page_available,
  output logic [PAGE_BITS-1:0]         page_next,
  output logic                         free_empty,
  output logic                         pop_hold,
  output logic [LINKS-1:0]             over_quota,
  input  logic [LINKS-1:0]             alloc,

  // chain link and own returns from the write path
  input  logic                         chain_valid,
  input  logic [PAGE_BITS-1:0]         chain_page,
  input  logic [PAGE_BITS-1:0]         chain_next,
  input  logic                         return_valid,
  input  logic [2:0]                   return_link,
  input  logic [PAGE_BITS-1:0]         return_first,
  input  logic [PAGE_BITS-1:0]         return_last,
  input  logic [4:0]                   return_pages,

  // returns from the sorter
  input  logic                         free_valid,
  output logic                         free_ready,
  input  logic [2:0]                   free_link,
  input  logic [PAGE_BITS-1:0]         free_first,
  input  logic [PAGE_BITS-1:0]         free_last,
  input  logic [4:0]                   free_pages,

  // walk port
  input  logic                         walk_valid,
  input  logic [PAGE_BITS-1:0]         walk_page,
  output logic                         walk_next_valid,
  output logic [PAGE_BITS-1:0]         walk_next,
  output logic                         walk_next_error,

  output logic [PAGE_BITS-1:0]         pages_free,
  output logic [LINKS-1:0][PAGE_BITS-1:0] pages_held,
  output logic [PAGE_BITS-1:0]         pages_leaked,
  output logic                         leak_free_list,
  output logic                         table_corrected,
  output logic                         table_uncorrectable
);

  localparam int CHECK = fh_secded_pkg::secded_check_bits(PAGE_BITS);
  localparam int ENTRY = PAGE_BITS + CHECK;
  localparam int QUEUE = 8;
  localparam logic [3:0] LAST_BANK = 4'd11;
  localparam logic [PAGE_BITS-1:0] LAST_PAGE = 12'hBFF;
  localparam logic [PAGE_BITS-1:0] USABLE = PAGE_BITS'(PAGES_USED - 1);

  // Initialization walk, after a reset and again for a recovery's rebuild,
  // which starts it over the same table with nothing in use.
  logic                 init_busy;
  logic [3:0]           init_bank;
  logic [7:0]           init_index;
  logic [PAGE_BITS-1:0] init_page;
  logic [PAGE_BITS-1:0] init_successor;

  assign init_page = {init_bank, init_index};

  // free list order is bank-major within each page index
  always_comb
    if (init_page == LAST_PAGE) init_successor = LAST_PAGE;
    else if (init_bank == LAST_BANK) init_successor = {4'd0, init_index + 8'd1};
    else init_successor = {init_bank + 4'd1, init_index};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_bank <= '0;
      init_index <= '0;
    end else if (rebuild_start) begin
      init_busy <= 1'b1;
      init_bank <= '0;
      init_index <= '0;
    end else if (init_busy) begin
      if (init_page == LAST_PAGE) init_busy <= 1'b0;
      if (init_bank == LAST_BANK) begin
        init_bank <= '0;
        init_index <= init_index + 8'd1;
      end else begin
        init_bank <= init_bank + 4'd1;
      end
    end

  assign ready = !init_busy;

  // the first build after a reset; only a reset clears it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) built <= 1'b0;
    else if (!init_busy) built <= 1'b1;

  // sorter return holding register
  logic                 hold_valid;
  logic [2:0]           hold_link;
  logic [PAGE_BITS-1:0] hold_first;
  logic [PAGE_BITS-1:0] hold_last;
  logic [4:0]           hold_pages;
  logic                 hold_go;

  // the write path owns the table port when it has an operation
  assign hold_go = hold_valid && !init_busy && !chain_valid && !return_valid;
  assign free_ready = !init_busy && (!hold_valid || hold_go);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hold_valid <= 1'b0;
    else if (free_valid && free_ready) hold_valid <= 1'b1;
    else if (hold_go) hold_valid <= 1'b0;

  always_ff @(posedge clk)
    if (free_valid && free_ready) begin
      hold_link <= free_link;
      hold_first <= free_first;
      hold_last <= free_last;
      hold_pages <= free_pages;
    end

  // splice onto the tail
  logic                 splice;
  logic [2:0]           splice_link;
  logic [PAGE_BITS-1:0] splice_first;
  logic [PAGE_BITS-1:0] splice_last;
  logic [4:0]           splice_pages;
  logic [PAGE_BITS-1:0] tail;

  assign splice = return_valid || hold_go;
  assign splice_link = return_valid ? return_link : hold_link;
  assign splice_first = return_valid ? return_first : hold_first;
  assign splice_last = return_valid ? return_last : hold_last;
  assign splice_pages = return_valid ? return_pages : hold_pages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tail <= LAST_PAGE;
    else if (rebuild_start) tail <= LAST_PAGE;
    else if (splice) tail <= splice_last;

  // Recovery of a failed allocation entry. The entry is read again from the
  // walk copy in a cycle without a lookup, and popping waits for it. A list
  // whose entry fails in both copies is abandoned, and the next return
  // starts a new one with its own last page as the sentinel.
  logic                 pop_failed;
  logic                 recover_wait;
  logic                 recover_issue;
  logic [1:0]           recover_pending;
  logic [PAGE_BITS-1:0] recover_address;
  logic                 recover_good;
  logic                 lose;
  logic                 list_lost;
  logic                 restart;
  logic [PAGE_BITS-1:0] splice_add;
  logic [PAGE_BITS-1:0] avail_add;
  logic [PAGE_BITS-1:0] lost_pages;
  logic                 defer_valid;

  // walk copy
  logic                 walk_issue;
  logic [PAGE_BITS-1:0] walk_address;
  logic [1:0]           walk_pending;
  logic [ENTRY-1:0]     walk_entry;
  logic [PAGE_BITS-1:0] walk_decoded;
  logic                 walk_single;
  logic                 walk_double;

  assign restart = list_lost && splice;
  assign splice_add = splice ? PAGE_BITS'(splice_pages) : '0;
  assign avail_add = restart ? splice_add - 1'b1 : splice_add;
  assign pop_hold = pop_failed || recover_wait || recover_pending != '0 || defer_valid;

  // table write, both copies
  logic                 table_wr_en;
  logic [PAGE_BITS-1:0] table_wr_addr;
  logic [PAGE_BITS-1:0] table_wr_next;
  logic [CHECK-1:0]     table_wr_check;

  always_comb begin
    table_wr_en = init_busy || chain_valid || splice;
    if (init_busy) begin
      table_wr_addr = init_page;
      table_wr_next = init_successor;
    end else if (chain_valid) begin
      table_wr_addr = chain_page;
      table_wr_next = chain_next;
    end else begin
      table_wr_addr = tail;
      table_wr_next = splice_first;
    end
  end

  fh_secded_enc #(.DATA(PAGE_BITS)) table_encode (
    .data (table_wr_next),
    .check(table_wr_check)
  );

  // copy A: free list pop
  logic                 pop;
  logic [PAGE_BITS-1:0] pop_address;
  logic                 pop_wait;
  logic                 pop_return;
  logic [ENTRY-1:0]     pop_entry;
  logic [PAGE_BITS-1:0] pop_next;
  logic                 pop_single;
  logic                 pop_double;
  logic [PAGE_BITS-1:0] head;
  logic [PAGE_BITS-1:0] head_now;
  logic [PAGE_BITS-1:0] list_avail;

  cell_sram_1c #(.DEPTH(4096), .WIDTH(ENTRY)) table_alloc (
    .clk,
    .wr_en  (table_wr_en),
    .wr_addr(table_wr_addr),
    .wr_data({table_wr_check, table_wr_next}),
    .rd_en  (pop),
    .rd_addr(head_now),
    .rd_data(pop_entry)
  );

  fh_secded_dec #(.DATA(PAGE_BITS)) pop_decode (
    .data        (pop_entry[PAGE_BITS-1:0]),
    .check       (pop_entry[ENTRY-1:PAGE_BITS]),
    .data_out    (pop_next),
    .single_error(pop_single),
    .double_error(pop_double)
  );

  // prefetch queue; alloc retires the head taken in the previous cycle
  logic [QUEUE-1:0][PAGE_BITS-1:0] queue;
  logic [$clog2(QUEUE)-1:0]        queue_write;
  logic [$clog2(QUEUE)-1:0]        queue_read;
  logic [$clog2(QUEUE):0]          queue_count;
  logic                            taken;

  assign taken = alloc != '0;

  // one pop every two cycles: the next head is forwarded from the table output
  assign head_now = pop_return ? pop_next : head;
  assign pop_failed = pop_return && pop_double;
  assign pop = !init_busy && !pop_wait && !pop_hold && list_avail != '0
               && queue_count != ($clog2(QUEUE)+1)'(QUEUE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pop_wait <= 1'b0;
      pop_return <= 1'b0;
      head <= '0;
      list_avail <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (rebuild_start) begin
      // the queue starts empty, as after a reset
      pop_wait <= 1'b0;
      pop_return <= 1'b0;
      head <= '0;
      list_avail <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      pop_wait <= pop;
      pop_return <= pop_wait;
      if (pop_return && !pop_double) head <= pop_next;
      else if (recover_good) head <= walk_decoded;
      else if (restart) head <= splice_first;
      if (init_busy) list_avail <= init_page == LAST_PAGE ? USABLE : '0;
      else if (lose) list_avail <= '0;
      else list_avail <= list_avail - PAGE_BITS'(pop) + avail_add;
      if (pop) queue_write <= queue_write + 1'b1;
      if (taken) queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + ($clog2(QUEUE)+1)'(pop) - ($clog2(QUEUE)+1)'(taken);
    end

  always_ff @(posedge clk)
    if (pop) begin
      queue[queue_write] <= head_now;
      pop_address <= head_now;
    end

  assign page_available = queue_count > ($clog2(QUEUE)+1)'(taken);
  assign page_next = queue[queue_read + $clog2(QUEUE)'(taken)];

  // accounting
  logic [PAGE_BITS-1:0]            free_count;
  logic [PAGE_BITS-1:0]            free_base;
  logic [LINKS-1:0][PAGE_BITS-1:0] held_base;

  // returns are known from registers early in the cycle, the allocation arrives late
  always_comb begin
    free_base = (lose ? free_count - list_avail : free_count) + (lose ? '0 : avail_add);
    for (int link = 0; link < LINKS; link++)
      held_base[link] = pages_held[link] - PAGE_BITS'(splice && splice_link == 3'(link) ? splice_pages : 5'd0);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_count <= '0;
      pages_held <= '0;
    end else if (rebuild_start) begin
      free_count <= '0;
      pages_held <= '0;
    end else begin
      if (init_busy) free_count <= init_page == LAST_PAGE ? USABLE : '0;
      else free_count <= free_base - PAGE_BITS'(taken);
      for (int link = 0; link < LINKS; link++)
        pages_held[link] <= held_base[link] + PAGE_BITS'(alloc[link]);
    end

  // leaked pages: the abandoned list, returns behind it in the same cycle,
  // and the old sentinel once a return restarts the list
  logic [PAGE_BITS:0] leaked_sum;

  assign lost_pages = lose ? list_avail + splice_add : PAGE_BITS'(restart);
  assign leaked_sum = {1'b0, pages_leaked} + {1'b0, lost_pages};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pages_leaked <= '0;
      list_lost <= 1'b0;
      leak_free_list <= 1'b0;
    end else begin
      pages_leaked <= leaked_sum[PAGE_BITS] ? '1 : leaked_sum[PAGE_BITS-1:0];
      if (lose) list_lost <= 1'b1;
      else if (restart || rebuild_start) list_lost <= 1'b0;
      leak_free_list <= lose;
    end

  assign pages_free = free_count;
  assign free_empty = free_count == '0;

  // the quota flag lags the count by one cycle, so a link can reach its quota plus one page
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) over_quota <= '0;
    else
      for (int link = 0; link < LINKS; link++)
        over_quota[link] <= pages_held[link] >= link_page_quota;

  // copy B: walk port
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walk_issue <= 1'b0;
      walk_pending <= '0;
      walk_next_valid <= 1'b0;
      walk_next_error <= 1'b0;
    end else begin
      walk_issue <= walk_valid;
      walk_pending <= {walk_pending[0], walk_issue};
      walk_next_valid <= walk_pending[1];
      walk_next_error <= walk_pending[1] && walk_double;
    end

  always_ff @(posedge clk) begin
    walk_address <= walk_page;
    if (walk_pending[1]) walk_next <= walk_decoded;
  end

  // the recovery read takes the first cycle without a lookup
  assign recover_issue = recover_wait && !walk_issue;
  assign recover_good = recover_pending[1] && !walk_double;
  assign lose = recover_pending[1] && walk_double;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      recover_wait <= 1'b0;
      recover_pending <= '0;
    end else begin
      if (pop_failed) recover_wait <= 1'b1;
      else if (recover_issue) recover_wait <= 1'b0;
      recover_pending <= {recover_pending[0], recover_issue};
    end

  always_ff @(posedge clk)
    if (pop_failed) recover_address <= pop_address;

  // A page is popped before its entry is read, so it can be allocated, cut
  // off and returned as a chain's last page while the recovery read waits,
  // and the next return writes its entry. Such a write is held back from
  // the walk copy until the read is out, or else the free list's pointer is
  // lost from both copies.
  logic                 defer_hit;
  logic                 defer_write;
  logic                 address_match;
  logic [ENTRY-1:0]     defer_entry;
  logic                 walk_wr_en;
  logic [PAGE_BITS-1:0] walk_wr_addr;
  logic [ENTRY-1:0]     walk_wr_data;

  assign address_match = table_wr_en && table_wr_addr == recover_address;
  assign defer_hit = recover_wait && address_match;
  assign defer_write = defer_valid && !recover_wait && !table_wr_en;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) defer_valid <= 1'b0;
    else if (defer_hit) defer_valid <= 1'b1;
    else if (defer_write || address_match) defer_valid <= 1'b0;

  always_ff @(posedge clk)
    if (defer_hit) defer_entry <= {table_wr_check, table_wr_next};

  assign walk_wr_en = (table_wr_en && !defer_hit) || defer_write;
  assign walk_wr_addr = table_wr_en ? table_wr_addr : recover_address;
  assign walk_wr_data = table_wr_en ? {table_wr_check, table_wr_next} : defer_entry;

  cell_sram_1c #(.DEPTH(4096), .WIDTH(ENTRY)) table_walk (
    .clk,
    .wr_en  (walk_wr_en),
    .wr_addr(walk_wr_addr),
    .wr_data(walk_wr_data),
    .rd_en  (walk_issue || recover_issue),
    .rd_addr(walk_issue ? walk_address : recover_address),
    .rd_data(walk_entry)
  );

  fh_secded_dec #(.DATA(PAGE_BITS)) walk_decode (
    .data        (walk_entry[PAGE_BITS-1:0]),
    .check       (walk_entry[ENTRY-1:PAGE_BITS]),
    .data_out    (walk_decoded),
    .single_error(walk_single),
    .double_error(walk_double)
  );

  // nothing of the allocator is under way: no return or chain write, no pop
  // issued or in flight and no page recovery
  assign idle = !hold_valid && !splice && !chain_valid && !pop && !pop_wait && !pop_return
                && !recover_wait && recover_pending == '0 && !defer_valid;

  // table errors
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_corrected <= 1'b0;
      table_uncorrectable <= 1'b0;
    end else begin
      table_corrected <= (pop_return && pop_single)
                         || ((walk_pending[1] || recover_pending[1]) && walk_single);
      table_uncorrectable <= (pop_return && pop_double)
                             || ((walk_pending[1] || recover_pending[1]) && walk_double);
    end

`ifndef SYNTHESIS
  int held_total;
  logic [11:0] quota_last;
  logic [11:0] quota_decided;
  logic [PAGE_BITS-1:0] leaked_built;

  // a rebuild takes the leaked pages back, though the count keeps them
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) leaked_built <= '0;
    else if (rebuild_start) leaked_built <= pages_leaked;

  // an allocation retires one cycle after the grant that was judged on the quota of the cycle before
  always_ff @(posedge clk) begin
    quota_last <= link_page_quota;
    quota_decided <= quota_last;
  end

  always_comb begin
    held_total = 0;
    for (int link = 0; link < LINKS; link++)
      held_total += int'(pages_held[link]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(table_wr_en && pop && table_wr_addr == head_now))
        else $error("fh_store: free list read of page %h while it is written", head_now);
      assert (!(walk_wr_en && walk_issue && walk_wr_addr == walk_address))
        else $error("fh_store: walk of page %h while it is written", walk_address);
      assert (!(walk_wr_en && recover_issue && walk_wr_addr == recover_address))
        else $error("fh_store: recovery read of page %h while it is written", recover_address);
      assert (!(defer_valid && walk_issue && walk_address == recover_address))
        else $error("fh_store: walk of page %h before its held-back write", walk_address);
      assert (!(pop_failed && (recover_wait || recover_pending != '0 || defer_valid)))
        else $error("fh_store: allocation entry failed during a recovery");
      assert (init_busy || pages_leaked == '1
              || int'(free_count) + held_total + int'(PAGE_BITS'(pages_leaked - leaked_built)) == PAGES_USED - 1)
        else $error("fh_store: %0d free, %0d held and %0d leaked pages", free_count, held_total,
                    pages_leaked - leaked_built);
      assert (!(rebuild_start && (init_busy || !idle)))
        else $error("fh_store: rebuild started with the allocator busy");
      for (int link = 0; link < LINKS; link++)
        assert (!alloc[link] || int'(pages_held[link]) + 1 <= int'(quota_decided) + 1)
          else $error("fh_store: link %0d past its quota", link);
      assert (!(taken && queue_count == '0))
        else $error("fh_store: allocation from an empty queue");
      assert ($onehot0(alloc))
        else $error("fh_store: two allocations in one cycle");
      assert (!(init_busy && (chain_valid || return_valid)))
        else $error("fh_store: table operation during initialization");
      assert (!(free_valid && free_ready) || (free_pages != '0 && free_first[11:8] <= LAST_BANK
                                              && free_last[11:8] <= LAST_BANK))
        else $error("fh_store: bad chain return");
      assert (!walk_valid || walk_page[11:8] <= LAST_BANK)
        else $error("fh_store: walk of page %h", walk_page);
    end
`endif

endmodule
