module tb_fh_store;
  import fh_pkg::*;

  localparam int USABLE = PAGES_USED - 1;
  localparam int READ_LATENCY = STORE_RD_LATENCY;
  localparam int WALK_LATENCY = STORE_WALK_LATENCY;
  localparam int DONE_LATENCY = 5;

  class Fragment;
    int id;
    int link;
    int words;
    bit aborted;
    logic [STORE_WORD-1:0] data[];
    int inject[];
    int sent;
    bit cut;
    bit cut_quota;
    bit recovery;
    int first_cycle;
    int pages;
    int last_grant;
    int status;
    int first_page;
    int last_page;
    int page_list[$];
    int outstanding;
  endclass

  class ReadRequest;
    Fragment fragment;
    int word;
    int tag;
    int issued;
  endclass

  class WalkJob;
    Fragment fragment;
    bit waiting;
    int issued;
    bit flood;
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [11:0]                     link_page_quota;
  logic [LINKS-1:0]                st_wr_valid;
  logic [LINKS-1:0]                st_wr_ready;
  logic [LINKS-1:0][STORE_BEAT-1:0] st_wr_data;
  // beats of an accepted word still to be driven, after its handshake
  int                              beats_left[LINKS];
  logic [STORE_WORD-1:0]           beat_word[LINKS];
  bit                              beat_now[LINKS];
  logic [LINKS-1:0]                st_wr_first;
  logic [LINKS-1:0]                st_wr_last;
  logic [LINKS-1:0]                st_wr_abort;
  logic [LINKS-1:0]                st_wr_cut;
  logic [LINKS-1:0]                st_done_valid;
  logic [LINKS-1:0][2:0]           st_done_status;
  logic [LINKS-1:0][PAGE_BITS-1:0] st_done_first;
  logic [LINKS-1:0][PAGE_BITS-1:0] st_done_last;
  logic [LINKS-1:0][4:0]           st_done_pages;
  logic                            rd_valid;
  logic [PAGE_BITS-1:0]            rd_page;
  logic                            rd_word;
  logic [3:0]                      rd_tag;
  logic                            rd_data_valid;
  logic [STORE_WORD-1:0]           rd_data;
  logic [3:0]                      rd_data_tag;
  logic                            rd_single_error;
  logic                            rd_double_error;
  logic                            walk_valid;
  logic [PAGE_BITS-1:0]            walk_page;
  logic                            walk_next_valid;
  logic [PAGE_BITS-1:0]            walk_next;
  logic                            walk_next_error;
  logic                            free_valid;
  logic                            free_ready;
  logic [2:0]                      free_link;
  logic [PAGE_BITS-1:0]            free_first;
  logic [PAGE_BITS-1:0]            free_last;
  logic [4:0]                      free_pages;
  logic [PAGE_BITS-1:0]            pages_free;
  logic [LINKS-1:0][PAGE_BITS-1:0] pages_held;
  logic [PAGE_BITS-1:0]            pages_leaked;
  logic                            leak_free_list;
  logic                            recovery_request;
  logic [3:0]                      recovery_cause;
  logic                            recovery_auto;
  logic [31:0]                     hold_limit;
  logic [15:0]                     recovery_margin;
  logic [LINKS-1:0]                link_custody;
  logic                            sorter_drain_idle;
  logic                            sorter_ins_written;
  logic                            sorter_chain_loaded;
  logic                            sorter_pool_ready;
  logic [8:0]                      descriptors_free;
  logic                            recovery_cutoff;
  logic                            recovery_failed;
  logic [1:0]                      recovery_state;
  logic                            rebuild;
  logic [3:0]                      recovery_last_cause;
  logic [15:0]                     recoveries;
  logic [15:0]                     recoveries_merged;
  logic [11:0]                     reclaimed_pages;
  logic [8:0]                      reclaimed_descriptors;
  logic                            ecc_inject_single;
  logic                            ecc_inject_double;
  logic                            count_no_space;
  logic                            count_quota;
  logic                            count_corrected;
  logic                            count_uncorrectable;

  fh_store dut (.*);

  // knobs
  int  writer_percent;
  int  abort_permille;
  int  reader_percent;
  bit  reader_pause;
  int  inject_permille;
  int  active_links;
  bit  one_word = 1'b0;
  bit  returns_paused = 1'b0;
  logic [11:0] quota_setting;

  // model state
  Fragment    current[LINKS];
  Fragment    awaiting[LINKS][$];
  Fragment    pool[$];
  WalkJob     walks[$];
  ReadRequest reads[$];
  ReadRequest read_pipe[$];
  WalkJob     walk_pipe[$];
  Fragment    returns[$];
  int         live[int];
  int         held_stored[LINKS];
  int         last_ready[LINKS];
  Fragment    held[LINKS][$];
  int         held_word[LINKS][$];
  Fragment    first_stored;
  bit         release_pending;

  // Sorter and link side of the recovery. A stored fragment reaches the
  // pool a few cycles after its outcome with the insertion strobe, and in
  // between neither the link nor the sorter side shows it, so only the
  // store's custody count holds the drain.
  int         uncut_open[LINKS];
  Fragment    inserting[$];
  int         insert_due[$];
  int         insert_delay_min = 1;
  int         first_delay = 0;
  bit         request_now;
  logic [3:0] request_cause;
  int         leaked_fragments;
  int         leaked_held[LINKS];

  int cycle;
  int errors;
  int next_id;
  int inject_pending;
  bit expect_quota_pulse;
  bit expect_space_pulse;
  int expect_corrected;
  int expect_uncorrectable;
  int seen_corrected;
  int seen_uncorrectable;
  int max_wait;

  int stat_stored;
  int stat_quota;
  int stat_space;
  int stat_aborted;
  int stat_words_read;
  int stat_walks;
  int stat_returns;
  int stat_single;
  int stat_double;
  int stat_resets;
  int stat_recovery;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [STORE_WORD-1:0] random_word();
    logic [STORE_WORD-1:0] value;
    for (int part = 0; part < STORE_WORD / 32; part++) value[part*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic Fragment new_fragment(int link);
    Fragment fragment = new;
    int length = one_word ? 1 : $urandom_range(32, 45);
    fragment.id = next_id++;
    fragment.link = link;
    // the link tags a fragment at its verdict, here its first cycle
    fragment.recovery = recovery_cutoff;
    fragment.first_cycle = cycle + first_delay;
    if (!fragment.recovery) uncut_open[link]++;
    fragment.aborted = $urandom_range(999) < abort_permille;
    fragment.words = fragment.aborted ? $urandom_range(1, length) : length;
    fragment.data = new[fragment.words];
    fragment.inject = new[fragment.words];
    foreach (fragment.data[word]) begin
      fragment.data[word] = random_word();
      fragment.inject[word] = 0;
    end
    return fragment;
  endfunction

  function automatic void clear_model();
    for (int link = 0; link < LINKS; link++) begin
      current[link] = null;
      awaiting[link].delete();
      held[link].delete();
      held_word[link].delete();
      beats_left[link] = 0;
      beat_now[link] = 1'b0;
      held_stored[link] = 0;
      last_ready[link] = cycle;
      uncut_open[link] = 0;
      leaked_held[link] = 0;
    end
    inserting.delete();
    insert_due.delete();
    request_now = 1'b0;
    leaked_fragments = 0;
    pool.delete();
    walks.delete();
    reads.delete();
    read_pipe.delete();
    walk_pipe.delete();
    returns.delete();
    live.delete();
    inject_pending = 0;
    expect_quota_pulse = 1'b0;
    expect_space_pulse = 1'b0;
    first_stored = null;
    st_wr_valid = '0;
    st_wr_first = '0;
    st_wr_last = '0;
    st_wr_abort = '0;
    st_wr_cut = '0;
    rd_valid = 1'b0;
    walk_valid = 1'b0;
    free_valid = 1'b0;
    ecc_inject_single = 1'b0;
    ecc_inject_double = 1'b0;
  endfunction

  // drive inputs a little after the rising edge
  task automatic drive();
    link_page_quota = quota_setting;
    for (int link = 0; link < LINKS; link++) begin
      Fragment fragment;
      if (current[link] == null && link < active_links && $urandom_range(99) < writer_percent)
        current[link] = new_fragment(link);
      fragment = current[link];
      beat_now[link] = beats_left[link] != 0;
      if (beats_left[link] != 0) begin
        st_wr_valid[link] = 1'b0;
        st_wr_data[link] = beat_word[link][(STORE_BEATS - beats_left[link]) * STORE_BEAT +: STORE_BEAT];
        st_wr_first[link] = 1'($urandom_range(1));
        st_wr_last[link] = 1'($urandom_range(1));
        st_wr_abort[link] = 1'($urandom_range(1));
        st_wr_cut[link] = 1'($urandom_range(1));
        beats_left[link]--;
      end else if (fragment != null && cycle >= fragment.first_cycle && $urandom_range(99) < writer_percent) begin
        st_wr_valid[link] = 1'b1;
        st_wr_data[link] = fragment.data[fragment.sent][STORE_BEAT-1:0];
        st_wr_first[link] = fragment.sent == 0;
        st_wr_last[link] = fragment.sent == fragment.words - 1;
        st_wr_abort[link] = fragment.aborted && fragment.sent == fragment.words - 1;
        st_wr_cut[link] = fragment.recovery;
      end else begin
        st_wr_valid[link] = 1'b0;
        st_wr_data[link] = 'x;
        st_wr_first[link] = 1'b0;
        st_wr_last[link] = 1'b0;
        st_wr_abort[link] = 1'b0;
        st_wr_cut[link] = 1'($urandom_range(1));
      end
      link_custody[link] = uncut_open[link] != 0;
    end

    // error injection
    ecc_inject_single = 1'b0;
    ecc_inject_double = 1'b0;
    if ($urandom_range(999) < inject_permille) begin
      if ($urandom_range(1) == 0) ecc_inject_single = 1'b1;
      else ecc_inject_double = 1'b1;
    end

    // walk port; a flood keeps it busy with lookups of a page held long
    walk_valid = 1'b0;
    walk_page = 'x;
    if (flood_cycles != 0) begin
      WalkJob job = new;
      job.flood = 1'b1;
      job.issued = cycle;
      walk_valid = 1'b1;
      walk_page = 12'(flood_page);
      walk_pipe.push_back(job);
      flood_cycles--;
    end else if (!reader_pause && $urandom_range(99) < reader_percent)
      foreach (walks[index])
        if (!walks[index].waiting && walks[index].fragment.page_list.size() < walks[index].fragment.pages) begin
          walks[index].waiting = 1'b1;
          walks[index].issued = cycle;
          walk_valid = 1'b1;
          walk_page = 12'(walks[index].fragment.page_list[$]);
          walk_pipe.push_back(walks[index]);
          break;
        end

    // read port
    rd_valid = 1'b0;
    rd_page = 'x;
    rd_word = 1'bx;
    rd_tag = 'x;
    if (!reader_pause && reads.size() != 0 && $urandom_range(99) < reader_percent) begin
      int pick = $urandom_range(reads.size() - 1);
      ReadRequest request = reads[pick];
      reads.delete(pick);
      request.issued = cycle;
      request.tag = $urandom_range(15);
      rd_valid = 1'b1;
      rd_page = 12'(request.fragment.page_list[request.word / 2]);
      rd_word = request.word[0];
      rd_tag = 4'(request.tag);
      read_pipe.push_back(request);
    end

    // chain return
    free_valid = 1'b0;
    if (returns.size() != 0 && !returns_paused && $urandom_range(99) < reader_percent) begin
      Fragment fragment = returns[0];
      free_valid = 1'b1;
      free_link = 3'(fragment.link);
      free_first = 12'(fragment.first_page);
      free_last = 12'(fragment.last_page);
      free_pages = 5'(fragment.pages);
    end

    sorter_ins_written = 1'b0;
    if (inserting.size() != 0 && insert_due[0] <= cycle) begin
      pool.push_back(inserting.pop_front());
      void'(insert_due.pop_front());
      sorter_ins_written = 1'b1;
    end
    sorter_chain_loaded = 1'b0;
    sorter_drain_idle = pool.size() == 0 && walks.size() == 0 && reads.size() == 0 && read_pipe.size() == 0
                        && walk_pipe.size() == 0 && returns.size() == 0 && !free_valid;
    descriptors_free = 9'(DESCRIPTORS - leaked_fragments);
    recovery_request = request_now;
    recovery_cause = request_cause;
    request_now = 1'b0;
  endtask

  // check the write handshake and the outcome
  task automatic check_write(input logic [PAGE_BITS-1:0] held_before[LINKS], input logic [11:0] quota_before,
                             input int free_before);
    int grants = 0;

    if (count_quota !== expect_quota_pulse) fail($sformatf("quota pulse %b, expected %b", count_quota, expect_quota_pulse));
    if (count_no_space !== expect_space_pulse) fail($sformatf("no-space pulse %b, expected %b", count_no_space, expect_space_pulse));
    expect_quota_pulse = 1'b0;
    expect_space_pulse = 1'b0;

    // inject pulses count from this cycle on
    if (ecc_inject_double) inject_pending = 2;
    else if (ecc_inject_single && inject_pending == 0) inject_pending = 1;

    for (int link = 0; link < LINKS; link++) begin
      // the store registers each accepted word and grants it later
      if (st_wr_ready[link] && (held[link].size() != 0 || beat_now[link]))
        fail($sformatf("link %0d ready while its word is held", link));
      if (!rst_n && st_wr_ready[link]) fail($sformatf("link %0d ready in reset", link));
      if (!st_wr_valid[link] || st_wr_ready[link]) last_ready[link] = cycle;
      if (cycle - last_ready[link] > max_wait) max_wait = cycle - last_ready[link];
      if (dut.write.grant[link]) begin
        Fragment fragment;
        int word;
        bit last;
        bit abort;
        if (held[link].size() == 0) begin
          fail($sformatf("link %0d granted with no word held", link));
          continue;
        end
        fragment = held[link].pop_front();
        word = held_word[link].pop_front();
        last = word == fragment.words - 1;
        abort = fragment.aborted && last;
        grants++;
        if (!fragment.recovery && !abort && !fragment.cut && word % 2 == 0) begin
          if (int'(held_before[link]) >= int'(quota_before)) begin
            fragment.cut = 1'b1;
            fragment.cut_quota = 1'b1;
            expect_quota_pulse = 1'b1;
          end else if (free_before == 0) begin
            fragment.cut = 1'b1;
            expect_space_pulse = 1'b1;
          end else begin
            fragment.pages++;
          end
        end
        if (!fragment.recovery && !abort && !fragment.cut) begin
          fragment.inject[word] = inject_pending;
          inject_pending = 0;
        end
        if (last) begin
          fragment.last_grant = cycle;
          awaiting[link].push_back(fragment);
        end
      end
      if (st_wr_valid[link] && st_wr_ready[link]) begin
        Fragment fragment = current[link];
        held[link].push_back(fragment);
        held_word[link].push_back(fragment.sent);
        beats_left[link] = STORE_BEATS - 1;
        beat_word[link] = fragment.data[fragment.sent];
        fragment.sent++;
        if (fragment.sent == fragment.words) current[link] = null;
      end
    end
    if (grants > 1) fail($sformatf("%0d grants in one cycle", grants));

    // fragment outcome
    for (int link = 0; link < LINKS; link++)
      if (st_done_valid[link]) begin
        Fragment fragment;
        int expected;
        if (awaiting[link].size() == 0) begin
          fail($sformatf("link %0d outcome without a fragment", link));
          continue;
        end
        fragment = awaiting[link].pop_front();
        if (cycle - fragment.last_grant != DONE_LATENCY)
          fail($sformatf("link %0d outcome %0d cycles after the last word", link, cycle - fragment.last_grant));
        if (!fragment.recovery) uncut_open[link]--;
        if (fragment.recovery) expected = int'(ST_RECOVERY);
        else if (fragment.aborted) expected = int'(ST_ABORTED);
        else if (fragment.cut) expected = fragment.cut_quota ? int'(ST_QUOTA) : int'(ST_NO_SPACE);
        else expected = int'(ST_STORED);
        fragment.status = int'(st_done_status[link]);
        if (int'(st_done_status[link]) != expected)
          fail($sformatf("link %0d fragment %0d status %0d, expected %0d", link, fragment.id, st_done_status[link], expected));
        case (expected)
          int'(ST_ABORTED):  stat_aborted++;
          int'(ST_QUOTA):    stat_quota++;
          int'(ST_NO_SPACE): stat_space++;
          int'(ST_RECOVERY): stat_recovery++;
          default: ;
        endcase
        if (expected == int'(ST_STORED)) begin
          if (int'(st_done_pages[link]) != (fragment.words + 1) / 2 || fragment.pages != (fragment.words + 1) / 2)
            fail($sformatf("link %0d fragment %0d has %0d pages for %0d words", link, fragment.id, st_done_pages[link], fragment.words));
          fragment.first_page = int'(st_done_first[link]);
          fragment.last_page = int'(st_done_last[link]);
          fragment.pages = int'(st_done_pages[link]);
          fragment.page_list.push_back(fragment.first_page);
          held_stored[link] += fragment.pages;
          inserting.push_back(fragment);
          insert_due.push_back(cycle + $urandom_range(insert_delay_min, 40));
          if (first_stored == null) first_stored = fragment;
          stat_stored++;
        end else if (st_done_first[link] != '0 || st_done_last[link] != '0 || st_done_pages[link] != '0) begin
          fail($sformatf("link %0d chain fields set on a dropped fragment", link));
        end
      end
  endtask

  task automatic check_read();
    // walk responses
    if (walk_pipe.size() != 0 && walk_pipe[0].issued + WALK_LATENCY == cycle) begin
      WalkJob job = walk_pipe.pop_front();
      if (!walk_next_valid) fail("walk response missing");
      else if (!job.flood) begin
        job.fragment.page_list.push_back(int'(walk_next));
        job.waiting = 1'b0;
        stat_walks++;
      end
    end else if (walk_next_valid) begin
      fail("walk response without a request");
    end

    // finished walks become reads
    for (int index = walks.size() - 1; index >= 0; index--)
      if (!walks[index].waiting && walks[index].fragment.page_list.size() == walks[index].fragment.pages) begin
        Fragment fragment = walks[index].fragment;
        walks.delete(index);
        if (fragment.page_list[$] != fragment.last_page)
          fail($sformatf("fragment %0d chain ends at %h, last page %h", fragment.id, fragment.page_list[$], fragment.last_page));
        foreach (fragment.page_list[page]) begin
          int number = fragment.page_list[page];
          if (number[11:8] >= 12 || number >= 4096) fail($sformatf("page %h out of range", number));
          if (live.exists(number))
            fail($sformatf("page %h in fragments %0d and %0d", number, live[number], fragment.id));
          live[number] = fragment.id;
        end
        fragment.outstanding = fragment.words;
        for (int word = 0; word < fragment.words; word++) begin
          ReadRequest request = new;
          request.fragment = fragment;
          request.word = word;
          reads.push_back(request);
        end
      end

    // data responses
    if (read_pipe.size() != 0 && read_pipe[0].issued + READ_LATENCY == cycle) begin
      ReadRequest request = read_pipe.pop_front();
      Fragment fragment = request.fragment;
      logic [STORE_WORD-1:0] expected = fragment.data[request.word];
      int inject = fragment.inject[request.word];
      if (inject == 2) expected[1:0] = ~expected[1:0];
      if (!rd_data_valid) fail("read response missing");
      else begin
        if (rd_data !== expected)
          fail($sformatf("fragment %0d word %0d data mismatch", fragment.id, request.word));
        if (int'(rd_data_tag) != request.tag) fail("read tag mismatch");
        if (rd_single_error !== (inject == 1)) fail($sformatf("single error flag %b, injected %0d", rd_single_error, inject));
        if (rd_double_error !== (inject == 2)) fail($sformatf("double error flag %b, injected %0d", rd_double_error, inject));
        if (inject == 1) begin expect_corrected++; stat_single++; end
        if (inject == 2) begin expect_uncorrectable++; stat_double++; end
        stat_words_read++;
        fragment.outstanding--;
        if (fragment.outstanding == 0) returns.push_back(fragment);
      end
    end else if (rd_data_valid) begin
      fail("read response without a request");
    end

    if (count_corrected) seen_corrected++;
    if (count_uncorrectable) seen_uncorrectable++;

    // chain return handshake
    if (free_valid && free_ready) begin
      Fragment fragment = returns.pop_front();
      foreach (fragment.page_list[page]) live.delete(fragment.page_list[page]);
      held_stored[fragment.link] -= fragment.pages;
      stat_returns++;
    end

    // start walks
    while (!reader_pause && pool.size() != 0 && walks.size() < 4) begin
      int pick = $urandom_range(pool.size() - 1);
      WalkJob job = new;
      job.fragment = pool[pick];
      job.waiting = 1'b0;
      pool.delete(pick);
      walks.push_back(job);
    end
  endtask

  // the quota flag is registered, so a grant is judged on the previous cycle's count and quota
  logic [PAGE_BITS-1:0] held_previous[LINKS];
  logic [11:0]          quota_previous;

  task automatic step();
    logic [PAGE_BITS-1:0] held_before[LINKS];
    int free_before;
    @(posedge clk);
    #1;
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
    cycle++;
    drive();
    @(negedge clk);
    free_before = int'(pages_free);
    if (rst_n) begin
      check_write(held_previous, quota_previous, free_before);
      check_read();
    end
    for (int link = 0; link < LINKS; link++) held_previous[link] = pages_held[link];
    quota_previous = link_page_quota;
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // A double error in the allocation copy entry of the page four steps past
  // the head register, which at least three more pops reach and which the
  // allocator must read again from the walk copy. The page is not the
  // sentinel, so no return writes its entry before its pop.
  int stat_recovered = 0;
  int stat_deferred = 0;
  int flood_cycles = 0;
  int flood_page;

  // the second read of a failed entry must give the page's successor on
  // the free list, whatever was written to the entry while it waited
  int expected_successor = -1;
  int successors_checked = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.pages.recover_pending[1]) stat_recovered++;
      if (dut.pages.defer_hit) stat_deferred++;
      if (dut.pages.recover_pending[1] && expected_successor >= 0) begin
        if (int'(dut.pages.walk_decoded) != expected_successor)
          fail($sformatf("recovery read of page %03x gave %03x, its successor on the free list is %03x",
                         dut.pages.recover_address, dut.pages.walk_decoded, expected_successor));
        successors_checked++;
        expected_successor = -1;
      end
    end

  // a table write that bypasses the hold-back, only to show that the check above fails
  initial if ($test$plusargs("plant_no_hold_back")) force dut.pages.defer_hit = 1'b0;

  task automatic flip_free_list_entry();
    int page;
    while (dut.pages.pop_hold || dut.pages.list_avail <= 12'd8) step();
    page = int'(dut.pages.head);
    repeat (4) page = int'(dut.pages.table_alloc.memory[page][11:0]);
    expected_successor = int'(dut.pages.table_walk.memory[page][11:0]);
    dut.pages.table_alloc.flip_word(page, 18'h3);
    expect_uncorrectable++;

    // Lookups from the flip until 40 cycles after the entry has failed hold
    // off its second read, so that the prefetch queue runs dry behind it.
    // They read a page 200 steps down the free list, which no pop reaches
    // and no table operation writes meanwhile.
    if (dut.pages.list_avail <= 12'd400) return;
    flood_page = page;
    repeat (196) flood_page = int'(dut.pages.table_alloc.memory[flood_page][11:0]);
    flood_cycles = 200;
    while (!dut.pages.recover_wait && flood_cycles != 0) step();
    flood_cycles = 40;
  endtask

  // A held-back walk-copy write. No word is let in while the prefetch queue
  // has no page for it, so a fragment that takes the failed page, the last
  // one popped, cannot be cut off or aborted behind it before popping
  // resumes. With one-word fragments the failed page is stored as a whole
  // fragment and read while a flood of lookups holds its entry's second
  // read back. Its return goes ahead of the others, so the next return
  // writes its entry. Returns whether that write was held back from the walk
  // copy.
  task automatic held_back_write(output bit held_back);
    int page;
    int deferred_before = stat_deferred;

    held_back = 1'b0;
    flip_free_list_entry();
    if (!dut.pages.recover_wait) begin
      while (expected_successor >= 0) step();
      return;
    end
    page = int'(dut.pages.recover_address);
    flood_cycles = 400;
    returns_paused = 1'b1;
    while (flood_cycles != 0 && returns_paused) begin
      step();
      foreach (returns[index])
        if (returns[index].last_page == page) begin
          Fragment fragment = returns[index];
          returns.delete(index);
          returns.push_front(fragment);
          returns_paused = 1'b0;
          break;
        end
    end
    returns_paused = 1'b0;
    while (flood_cycles != 0 && stat_deferred == deferred_before) step();
    flood_cycles = 0;
    held_back = stat_deferred != deferred_before;

    // the held-back write lands in the walk copy in the cycle after the read
    while (dut.pages.recover_wait || dut.pages.recover_pending != '0 || dut.pages.defer_valid) step();
    if (held_back && dut.pages.table_walk.memory[page] != dut.pages.table_alloc.memory[page])
      fail($sformatf("walk copy entry of page %h is %h after its held-back write, allocation copy %h", page,
                     dut.pages.table_walk.memory[page], dut.pages.table_alloc.memory[page]));
  endtask

  // accounting at rest: every held page belongs to a stored chain
  task automatic check_rest(string label);
    int total = 0;
    for (int link = 0; link < LINKS; link++) begin
      total += int'(pages_held[link]);
      if (int'(pages_held[link]) != held_stored[link])
        fail($sformatf("%s: link %0d holds %0d pages, model %0d", label, link, pages_held[link], held_stored[link]));
    end
    if (int'(pages_free) + total != USABLE)
      fail($sformatf("%s: %0d free plus %0d held pages", label, pages_free, total));
  endtask

  // stop the writers and let the reader return everything
  task automatic drain(string label);
    int guard = 0;
    writer_percent = 100;
    active_links = 0;
    reader_pause = 1'b0;
    reader_percent = 100;
    inject_permille = 0;
    while ((current_open() || inserting.size() != 0 || pool.size() != 0 || walks.size() != 0
            || reads.size() != 0
            || read_pipe.size() != 0 || returns.size() != 0 || free_valid || awaiting_open()) && guard < 200000) begin
      step();
      guard++;
    end
    run(8);
    if (guard >= 200000) fail({label, ": drain did not finish"});
    check_rest(label);
    if (int'(pages_free) != USABLE) fail($sformatf("%s: %0d pages free after the drain", label, pages_free));
  endtask

  function automatic bit current_open();
    for (int link = 0; link < LINKS; link++) if (current[link] != null || held[link].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit awaiting_open();
    for (int link = 0; link < LINKS; link++) if (awaiting[link].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_store(int hold_cycles);
    int release_cycle;
    int ready_cycle;
    int free_ready_cycle;
    rst_n = 1'b0;
    repeat (hold_cycles) step();
    clear_model();
    stat_resets++;

    // the links present first words from the first cycle after the reset
    release_pending = 1'b1;
    release_cycle = cycle + 1;
    ready_cycle = -1;
    free_ready_cycle = -1;
    while (ready_cycle < 0 && cycle - release_cycle < 10000) begin
      step();
      if (free_ready && free_ready_cycle < 0) free_ready_cycle = cycle - release_cycle + 1;
      if (st_wr_ready != '0) ready_cycle = cycle - release_cycle + 1;
      else for (int link = 0; link < LINKS; link++) last_ready[link] = cycle;
    end
    $display("initialization: free port ready in cycle %0d, first write accepted in cycle %0d after the reset ended",
             free_ready_cycle, ready_cycle);
    if (ready_cycle <= PAGES_USED || free_ready_cycle <= PAGES_USED)
      fail("a port was ready before the free list was built");
  endtask

  // first allocations follow the bank-interleaved order
  task automatic check_order();
    int expected_page = 0;
    Fragment fragment;
    active_links = 1;
    writer_percent = 100;
    reader_pause = 1'b1;
    while (first_stored == null) step();
    fragment = first_stored;
    reader_pause = 1'b0;
    while (fragment.page_list.size() != fragment.pages) step();
    foreach (fragment.page_list[index]) begin
      int expected = ((index % 12) << 8) | (index / 12);
      if (fragment.page_list[index] != expected)
        fail($sformatf("allocation %0d took page %h, expected %h", index, fragment.page_list[index], expected));
    end
    expected_page = fragment.page_list.size();
    $display("allocation order checked over %0d pages", expected_page);
    drain("order");
  endtask

  // fill the store with one link's chains, then check every page is distinct and accounted
  task automatic fill_check(int link_count);
    int stored_pages = 0;
    int guard = 0;
    int space_before = stat_space;
    quota_setting = 12'd4095;
    active_links = link_count;
    writer_percent = 90;
    abort_permille = 0;
    reader_pause = 1'b1;
    while (stat_space == space_before || current_open() || awaiting_open() || inserting.size() != 0) begin
      step();
      if (stat_space != space_before) active_links = 0;
      if (++guard > 100000) begin
        fail("fill did not reach no space");
        break;
      end
    end
    run(8);
    foreach (pool[index]) stored_pages += pool[index].pages;
    $display("fill: %0d chains hold %0d pages, %0d pages free", pool.size(), stored_pages, pages_free);
    if (stored_pages + int'(pages_free) != USABLE) fail("fill: pages lost");
    drain("fill");
    if (live.size() != 0) fail("fill: pages still marked live");
  endtask

  // The sorter's free FIFO refill: low from the cycle after it sees the
  // rebuild until 256 cycles later, and high at every other time, the
  // rebuild's first cycle included.
  int refill_left = 0;
  logic rebuild_seen = 1'b0;

  always @(posedge clk) begin
    if (rebuild && !rebuild_seen) refill_left = DESCRIPTORS;
    else if (refill_left != 0) refill_left--;
    rebuild_seen <= rebuild;
    sorter_pool_ready <= refill_left == 0;
  end

  // one request, driven in the next cycle and taken at the end of it
  task automatic request_recovery(logic [3:0] cause);
    request_cause = cause;
    request_now = 1'b1;
    step();
    step();
  endtask

  // stored chains that the sorter loses, so that only a rebuild frees them
  task automatic leak_chains(int count);
    int guard = 0;
    while (count != 0 && guard < 20000) begin
      step();
      guard++;
      if (pool.size() != 0) begin
        Fragment fragment = pool.pop_back();
        leaked_held[fragment.link] += fragment.pages;
        leaked_fragments++;
        count--;
      end
    end
    if (count != 0) fail("no stored chain to leak");
  endtask

  // Directed recovery: a drain under full traffic with leaked chains, a
  // merged request, the rebuild with cut words still granted, a failed
  // drain and a leak request with automatic recovery off.
  task automatic recovery_smoke();
    int leaked_pages = 0;
    int recoveries_before;
    int merged_before;
    int recovered_before;
    int drain_start;
    int rebuild_start;
    int guard;
    logic [PAGE_BITS-1:0] held_last[LINKS];

    quota_setting = 12'd384;
    active_links = 8;
    writer_percent = 100;
    abort_permille = 100;
    inject_permille = 0;
    reader_percent = 100;
    reader_pause = 1'b0;
    run(3000);
    leak_chains(3);
    for (int link = 0; link < LINKS; link++) leaked_pages += leaked_held[link];
    recoveries_before = int'(recoveries);
    merged_before = int'(recoveries_merged);
    recovered_before = stat_recovery;

    request_recovery(RC_HOST);
    if (recovery_state != RS_DRAIN || !recovery_cutoff) fail("recovery: host start did not begin a drain");
    drain_start = cycle;
    run(20);
    request_recovery(RC_DESCRIPTOR);

    guard = 0;
    while (recovery_state == RS_DRAIN && guard < 20000) begin
      for (int link = 0; link < LINKS; link++) held_last[link] = pages_held[link];
      step();
      guard++;
    end
    if (recovery_state != RS_REBUILD) fail($sformatf("recovery: drain ended in state %0d", recovery_state));
    rebuild_start = cycle;
    $display("recovery: drain of %0d cycles, %0d pages and %0d descriptors reclaimed", cycle - drain_start,
             reclaimed_pages, reclaimed_descriptors);
    for (int link = 0; link < LINKS; link++) begin
      if (int'(held_last[link]) != leaked_held[link])
        fail($sformatf("recovery: link %0d held %0d pages at the drain end, %0d leaked", link, held_last[link],
                       leaked_held[link]));
      held_stored[link] = 0;
      leaked_held[link] = 0;
    end
    if (int'(reclaimed_pages) != leaked_pages)
      fail($sformatf("recovery: %0d pages reclaimed, %0d leaked", reclaimed_pages, leaked_pages));
    if (int'(reclaimed_descriptors) != leaked_fragments)
      fail($sformatf("recovery: %0d descriptors reclaimed, %0d leaked", reclaimed_descriptors, leaked_fragments));
    leaked_fragments = 0;

    guard = 0;
    while (recovery_state == RS_REBUILD && guard < 20000) begin
      step();
      guard++;
    end
    if (recovery_state != RS_IDLE || recovery_cutoff || recovery_failed)
      fail("recovery: the rebuild did not end in idle with the cut-off off");
    if (cycle - rebuild_start < PAGES_USED)
      fail($sformatf("recovery: rebuild of %0d cycles", cycle - rebuild_start));
    $display("recovery: rebuild of %0d cycles, %0d fragments cut off", cycle - rebuild_start,
             stat_recovery - recovered_before);
    if (int'(recoveries) != recoveries_before + 1 || int'(recoveries_merged) != merged_before + 1
        || recovery_last_cause != RC_HOST)
      fail($sformatf("recovery: count %0d, merged %0d, cause %0d", recoveries, recoveries_merged,
                     recovery_last_cause));
    if (stat_recovery - recovered_before < 16) fail("recovery: too few fragments cut off");
    run(3000);
    drain("after recovery");

    // a drain that cannot end while the reader holds its chains
    hold_limit = 32'd100;
    recovery_margin = 16'd20;
    writer_percent = 80;
    active_links = 8;
    reader_pause = 1'b1;
    run(1000);
    recovered_before = stat_recovery;
    request_recovery(RC_HOST);
    drain_start = cycle;
    while (recovery_state == RS_DRAIN && cycle - drain_start < 1000) step();
    if (cycle - drain_start != 120 || recovery_state != RS_IDLE || !recovery_failed || recovery_cutoff)
      fail($sformatf("failed drain: state %0d after %0d cycles, failed %b", recovery_state, cycle - drain_start,
                     recovery_failed));
    run(100);
    if (recovery_state != RS_IDLE) fail("failed drain: a rebuild followed");
    reader_pause = 1'b0;
    hold_limit = 32'd10000;
    recovery_margin = 16'd4000;
    run(1000);
    drain("failed drain");

    // a leak with automatic recovery off is ignored, on it starts a recovery
    recovery_auto = 1'b0;
    recoveries_before = int'(recoveries);
    request_recovery(RC_TAKE_LIST);
    run(4);
    if (recovery_state != RS_IDLE || int'(recoveries) != recoveries_before)
      fail("automatic recovery off: a leak started a recovery");
    recovery_auto = 1'b1;
    request_recovery(RC_AUDIT);
    while (recovery_state != RS_IDLE && cycle - drain_start < 100000) step();
    if (int'(recoveries) != recoveries_before + 1 || recovery_last_cause != RC_AUDIT || recovery_failed)
      fail("automatic recovery on: the audit request did not recover");
    drain("idle recovery");

    // A request with one uncut fragment on an idle store: first while its
    // first word is still to come, which only the link's custody shows, then
    // so that its insertion is still to be written when the rest is idle,
    // which only the custody count shows.
    for (int pass = 0; pass < 2; pass++) begin
      active_links = 1;
      writer_percent = 100;
      first_delay = pass == 0 ? 20 : 0;
      insert_delay_min = pass == 0 ? 1 : 30;
      while (current[0] == null || current[0].sent != 0) step();
      recoveries_before = int'(recoveries);
      request_recovery(RC_HOST);
      active_links = 0;
      drain_start = cycle;
      while (recovery_state != RS_IDLE && cycle - drain_start < 20000) step();
      if (int'(recoveries) != recoveries_before + 1 || recovery_failed)
        fail($sformatf("custody window %0d: the recovery did not complete (count %0d, failed %b, state %0d)",
                       pass, int'(recoveries) - recoveries_before, recovery_failed, recovery_state));
      insert_delay_min = 1;
      first_delay = 0;
      drain("custody window");
    end
  endtask

  initial begin
    int seed_cycles;
    int wait_before;
    int attempts;
    int held;
    bit held_back;
    errors = 0;
    next_id = 0;
    max_wait = 0;
    cycle = 0;
    quota_setting = 12'd384;
    release_pending = 1'b0;
    first_stored = null;
    st_wr_valid = '0;
    st_wr_data = '0;
    st_wr_first = '0;
    st_wr_last = '0;
    st_wr_abort = '0;
    rd_valid = 1'b0;
    rd_page = '0;
    rd_word = 1'b0;
    rd_tag = '0;
    walk_valid = 1'b0;
    walk_page = '0;
    free_valid = 1'b0;
    free_link = '0;
    free_first = '0;
    free_last = '0;
    free_pages = '0;
    ecc_inject_single = 1'b0;
    ecc_inject_double = 1'b0;
    recovery_auto = 1'b1;
    hold_limit = 32'd10000;
    recovery_margin = 16'd4000;
    request_cause = RC_NONE;
    writer_percent = 80;
    abort_permille = 0;
    reader_percent = 80;
    reader_pause = 1'b0;
    inject_permille = 0;
    active_links = 8;
    if (!$value$plusargs("cycles=%d", seed_cycles)) seed_cycles = 40000;

    active_links = 1;
    reset_store(5);
    check_order();

    // directed error injection
    inject_permille = 50;
    active_links = 8;
    writer_percent = 70;
    run(4000);
    drain("injection");
    if (stat_single == 0 || stat_double == 0) fail("no injected error was read back");

    // Allocation copy errors while lookups keep the walk port busy. The
    // floods hold the pops far longer than the sorter's lookups can, so the
    // link wait of this phase is reported but not held to the bound.
    wait_before = max_wait;
    max_wait = 0;
    inject_permille = 0;
    active_links = 8;
    writer_percent = 100;
    reader_percent = 100;
    for (int hit = 0; hit < 60; hit++) begin
      run($urandom_range(10, 300));
      flip_free_list_entry();
    end
    run(2000);
    drain("allocation copy");
    if (stat_recovered != 60) fail($sformatf("%0d of 60 failed entries read again", stat_recovered));
    $display("allocation copy: 60 entries read again, %0d table writes held back, longest wait %0d cycles",
             stat_deferred, max_wait);

    // table writes to a failed entry while its second read waits
    active_links = 8;
    writer_percent = 100;
    reader_percent = 100;
    one_word = 1'b1;
    run(2000);
    attempts = 0;
    held = 0;
    while (held < 5 && attempts < 40) begin
      run($urandom_range(10, 300));
      held_back_write(held_back);
      held += held_back;
      attempts++;
    end
    one_word = 1'b0;
    run(2000);
    drain("held-back write");
    if (held == 0) fail("no table write to a failed entry was held back from the walk copy");
    $display("held-back write: %0d of %0d attempts wrote a failed entry while its second read waited, %0d successors checked",
             held, attempts, successors_checked);
    max_wait = wait_before;

    // random traffic in phases
    for (int phase = 0; phase < 12; phase++) begin
      active_links = 8;
      writer_percent = $urandom_range(50, 100);
      abort_permille = $urandom_range(0, 60);
      inject_permille = $urandom_range(0, 5);
      reader_percent = $urandom_range(40, 100);
      reader_pause = 1'b0;
      case (phase % 4)
        0: quota_setting = 12'd384;
        1: quota_setting = 12'($urandom_range(16, 60));
        2: begin quota_setting = 12'd4095; reader_pause = 1'b1; end
        default: quota_setting = 12'($urandom_range(0, 400));
      endcase
      run(seed_cycles / 4);
      reader_pause = 1'b0;
      run(seed_cycles / 4);
      if (phase == 6) begin
        // core reset in mid-traffic
        reset_store($urandom_range(1, 20));
      end
    end
    quota_setting = 12'd384;
    drain("traffic");

    recovery_smoke();

    fill_check(1);
    fill_check(8);

    $display("stored %0d, over quota %0d, no space %0d, aborted %0d, words read %0d, walks %0d, returns %0d",
             stat_stored, stat_quota, stat_space, stat_aborted, stat_words_read, stat_walks, stat_returns);
    $display("corrected %0d, uncorrectable %0d, resets %0d, recovery cut-offs %0d, longest wait %0d cycles",
             stat_single, stat_double, stat_resets, stat_recovery, max_wait);
    if (seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable)
      fail($sformatf("error counters %0d/%0d, expected %0d/%0d", seen_corrected, seen_uncorrectable,
                     expect_corrected, expect_uncorrectable));
    if (stat_quota < 10 || stat_space < 10 || stat_aborted < 10 || stat_stored < 1000)
      fail("too few cut-offs, aborts or stored fragments");
    if (max_wait > 64) fail("a link waited longer than 64 cycles");

    if (errors != 0) $fatal(1, "FAIL tb_fh_store: %0d errors", errors);
    $display("PASS tb_fh_store");
    $finish;
  end

endmodule
