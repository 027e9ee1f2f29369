module fh_store_write
  import fh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic                         cut_enable,
  input  logic                         rebuild_start,

  // link words
  input  logic [LINKS-1:0]             st_wr_valid,
  output logic [LINKS-1:0]             st_wr_ready,
  input  logic [LINKS-1:0][STORE_BEAT-1:0] st_wr_data,
  input  logic [LINKS-1:0]             st_wr_first,
  input  logic [LINKS-1:0]             st_wr_last,
  input  logic [LINKS-1:0]             st_wr_abort,
  input  logic [LINKS-1:0]             st_wr_cut,

  // fragment outcome
  output logic [LINKS-1:0]             st_done_valid,
  output logic [LINKS-1:0][2:0]        st_done_status,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_first,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_last,
  output logic [LINKS-1:0][4:0]        st_done_pages,

  // allocator
  input  logic                         page_available,
  input  logic [PAGE_BITS-1:0]         page_next,
  input  logic                         free_empty,
  input  logic                         pop_hold,
  input  logic [PAGE_BITS-1:0]         pages_free,
  input  logic                         free_valid,
  input  logic                         free_ready,
  input  logic [LINKS-1:0]             over_quota,
  output logic [LINKS-1:0]             alloc,

  // next-page table operation, one per cycle
  output logic                         chain_valid,
  output logic [PAGE_BITS-1:0]         chain_page,
  output logic [PAGE_BITS-1:0]         chain_next,
  output logic                         return_valid,
  output logic [2:0]                   return_link,
  output logic [PAGE_BITS-1:0]         return_first,
  output logic [PAGE_BITS-1:0]         return_last,
  output logic [4:0]                   return_pages,
  output logic                         first_page,

  // bank write; quarters 0 and 1 come with the word, quarter q > 1 q - 1 cycles later
  output logic                         word_valid,
  output logic [PAGE_BITS-1:0]         word_page,
  output logic                         word_index,
  output logic [STORE_BEATS-1:0][STORE_BEAT-1:0] word_quarter,

  output logic                         count_no_space,
  output logic                         count_quota
);

  // link state
  logic [LINKS-1:0]                 in_second;
  logic [LINKS-1:0]                 cut;
  logic [LINKS-1:0]                 cut_quota;
  logic [LINKS-1:0][PAGE_BITS-1:0]  current;
  logic [LINKS-1:0][PAGE_BITS-1:0]  previous;
  logic [LINKS-1:0][PAGE_BITS-1:0]  chain_first;
  logic [LINKS-1:0][4:0]            chain_pages;

  // handshake, registered with its sideband bits; the decisions follow in the next cycle
  logic [LINKS-1:0] grant;
  logic             word_first;
  logic             word_last;
  logic             word_abort;
  logic             word_cut;

  // kept, like the other handshake registers the arbiter uses, so that
  // synthesis does not merge them into the selects' copies below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) grant <= '0;
    else grant <= st_wr_valid & st_wr_ready;

  always_ff @(posedge clk) begin
    word_first <= (st_wr_ready & st_wr_first) != '0;
    word_last <= (st_wr_ready & st_wr_last) != '0;
    word_abort <= (st_wr_ready & st_wr_abort) != '0;
    word_cut <= (st_wr_ready & st_wr_cut) != '0;
  end

  // Per-link decision. A word cut off by a recovery is granted and
  // discarded: no page, no bank write, no quota or space check, and the
  // link's chain state is left for its next first word to clear.
  logic [LINKS-1:0]                 held_cut;
  logic [LINKS-1:0]                 second;
  logic [LINKS-1:0][4:0]            pages_before;
  logic [LINKS-1:0]                 needs_page;
  logic [LINKS-1:0]                 stop_quota;
  logic [LINKS-1:0]                 stop_space;
  logic [LINKS-1:0]                 take;
  logic [LINKS-1:0]                 write_second;
  logic [LINKS-1:0]                 extend;
  logic [LINKS-1:0]                 give_back;

  always_comb
    for (int link = 0; link < LINKS; link++) begin
      held_cut[link] = cut[link] && !word_first;
      second[link] = in_second[link] && !word_first;
      pages_before[link] = word_first ? 5'd0 : chain_pages[link];
      needs_page[link] = !word_cut && !word_abort && !held_cut[link] && !second[link];
      stop_quota[link] = needs_page[link] && over_quota[link];
      stop_space[link] = needs_page[link] && !over_quota[link] && free_empty;
      take[link] = needs_page[link] && !over_quota[link] && !free_empty;
      write_second[link] = !word_cut && second[link] && !word_abort && !held_cut[link];
      extend[link] = take[link] && pages_before[link] != 5'd0;
      give_back[link] = !word_cut && pages_before[link] != 5'd0
                        && (stop_quota[link] || stop_space[link] || (word_abort && !held_cut[link]));
    end

  // Mirror of the allocator's prefetch queue. Its count is the free count less
  // the pages still in the list, and it pops one page every two cycles unless
  // the allocator holds its pops for a failed entry.
  logic [3:0] queue_count;
  logic       queue_pop;
  logic       queue_wait;

  assign queue_pop = enable && !queue_wait && !pop_hold && pages_free != PAGE_BITS'(queue_count)
                     && queue_count != 4'd8;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      queue_wait <= 1'b0;
    end else if (rebuild_start) begin
      queue_count <= '0;
      queue_wait <= 1'b0;
    end else begin
      queue_wait <= queue_pop;
      queue_count <= queue_count + 4'(queue_pop) - 4'(alloc != '0);
    end

  // mirror of the allocator's return holding register
  logic hold_valid;
  logic hold_go;

  assign hold_go = hold_valid && enable && !chain_valid && !return_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hold_valid <= 1'b0;
    else if (free_valid && free_ready) hold_valid <= 1'b1;
    else if (hold_go) hold_valid <= 1'b0;

  // A word is let in only when the store can take it whatever it needs. The
  // queue must keep a page for it after every allocation still in flight, or
  // the free list must be empty with no return able to land before its
  // decision, so that it is cut on no space exactly as the count shows. Cut
  // words need nothing, so they are let in at all times after the first
  // build and are left out of both terms; otherwise the links streaming cut
  // words during a drain could keep a waiting fragment, and the drain, from
  // ending.
  logic [2:0] in_flight;
  logic       page_sure;
  logic       list_empty;
  logic       space_ok;
  logic       ready_cut;
  logic       ready_whole;
  logic       grant_whole;

  assign ready_whole = st_wr_ready != '0 && !ready_cut;
  assign grant_whole = grant != '0 && !word_cut;
  assign in_flight = 3'(alloc != '0) + 3'(grant_whole) + 3'(ready_whole);
  assign page_sure = queue_count > 4'(in_flight);
  assign list_empty = pages_free == '0 && !ready_whole && !grant_whole && !hold_valid
                      && !(free_valid && free_ready);
  assign space_ok = page_sure || list_empty;

  // a link is busy from its handshake to its last beat
  logic [LINKS-1:0] granted;
  logic [LINKS-1:0] open;
  logic [LINKS-1:0] request;

  assign open = st_wr_valid & ~(st_wr_ready | grant | granted);
  assign request = (enable && space_ok ? open & ~st_wr_cut : '0) | (cut_enable ? open & st_wr_cut : '0);

  // round robin, starting after the link chosen last
  logic [LINKS-1:0] after_last;
  logic [LINKS-1:0] upper;
  logic [LINKS-1:0] upper_first;
  logic [LINKS-1:0] request_first;
  logic [LINKS-1:0] choice;

  always_comb begin
    upper = request & after_last;
    for (int link = 0; link < LINKS; link++) begin
      upper_first[link] = upper[link];
      request_first[link] = request[link];
      for (int lower = 0; lower < link; lower++) begin
        if (upper[lower]) upper_first[link] = 1'b0;
        if (request[lower]) request_first[link] = 1'b0;
      end
    end
    choice = upper != '0 ? upper_first : request_first;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      st_wr_ready <= '0;
      ready_cut <= 1'b0;
      after_last <= '1;
    end else begin
      st_wr_ready <= choice;
      ready_cut <= (choice & st_wr_cut) != '0;
      if (choice != '0)
        for (int link = 0; link < LINKS; link++) begin
          after_last[link] <= 1'b0;
          for (int lower = 0; lower < link; lower++)
            if (choice[lower]) after_last[link] <= 1'b1;
        end
    end

  // link state update
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_second <= '0;
      cut <= '0;
      cut_quota <= '0;
      current <= '0;
      previous <= '0;
      chain_first <= '0;
      chain_pages <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++)
        if (grant[link] && !word_cut) begin
          in_second[link] <= take[link];
          chain_pages[link] <= take[link] ? pages_before[link] + 5'd1 : pages_before[link];
          if (take[link]) begin
            previous[link] <= current[link];
            current[link] <= page_next;
            if (pages_before[link] == 5'd0) chain_first[link] <= page_next;
          end
          if (word_first) cut[link] <= 1'b0;
          if (stop_quota[link] || stop_space[link]) begin
            cut[link] <= 1'b1;
            cut_quota[link] <= stop_quota[link];
          end
        end
    end

  // decided word, registered per link so that nothing wide hangs off the grant
  logic             wrote;
  logic             chained;
  logic             gave_back;
  logic             stopped_quota;
  logic             stopped_space;
  logic             ended;
  logic             aborted;
  logic             recovered;
  logic             cut_after;
  logic             cut_quota_after;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      granted <= '0;
      alloc <= '0;
      wrote <= 1'b0;
      chained <= 1'b0;
      gave_back <= 1'b0;
      stopped_quota <= 1'b0;
      stopped_space <= 1'b0;
      ended <= 1'b0;
      aborted <= 1'b0;
      recovered <= 1'b0;
      first_page <= 1'b0;
      cut_after <= 1'b0;
      cut_quota_after <= 1'b0;
    end else begin
      granted <= grant;
      alloc <= grant & take;
      wrote <= (grant & (take | write_second)) != '0;
      chained <= (grant & extend) != '0;
      gave_back <= (grant & give_back) != '0;
      stopped_quota <= (grant & stop_quota) != '0;
      stopped_space <= (grant & stop_space) != '0;
      ended <= grant != '0 && word_last;
      aborted <= grant != '0 && word_abort;
      recovered <= grant != '0 && word_cut;
      first_page <= (grant & take & ~extend) != '0;
      cut_after <= (grant & (held_cut | stop_quota | stop_space)) != '0;
      cut_quota_after <= (grant & ((held_cut & cut_quota) | stop_quota)) != '0;
    end

  // Beat q of a word is on its link bus q cycles after the handshake, so each
  // quarter selects with the handshake delayed by q. Quarter 0 waits one more
  // cycle for the page.
  logic [STORE_BEATS-1:0][LINKS-1:0]        quarter_link;
  logic [STORE_BEATS-1:0][STORE_BEAT-1:0]   quarter_select;
  logic [STORE_BEATS-1:0][STORE_BEAT-1:0]   quarter_data;
  logic [STORE_BEAT-1:0]                    quarter_first;

  // The selects take copies of the handshake registers of their own, kept so
  // that synthesis does not merge them with the arbiter's: each select bit
  // reaches 72 data bits of its link, and a shared register was placed by the
  // selects, 7 to 8 ns away from the arbiter logic it also feeds.
  logic [LINKS-1:0] ready_select;
  logic [LINKS-1:0] grant_select;
  logic [LINKS-1:0] granted_select;
  logic [LINKS-1:0] granted_late_select;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_select        <= '0;
      grant_select        <= '0;
      granted_select      <= '0;
      granted_late_select <= '0;
    end else begin
      ready_select        <= choice;
      grant_select        <= st_wr_valid & ready_select;
      granted_select      <= grant_select;
      granted_late_select <= granted_select;
    end

  assign quarter_link = {granted_late_select, granted_select, grant_select, ready_select};

  for (genvar quarter = 0; quarter < STORE_BEATS; quarter++) begin : g_quarter
    logic [STORE_BEAT-1:0] selected;

    always_comb begin
      selected = '0;
      for (int link = 0; link < LINKS; link++)
        if (quarter_link[quarter][link]) selected |= st_wr_data[link];
    end

    assign quarter_select[quarter] = selected;
  end

  always_ff @(posedge clk) begin
    quarter_data <= quarter_select;
    quarter_first <= quarter_data[0];
  end

  always_comb begin
    word_quarter = quarter_data;
    word_quarter[0] = quarter_first;
  end

  // stage 1 reads the granted link's updated state
  logic [PAGE_BITS-1:0] granted_current;
  logic [PAGE_BITS-1:0] granted_previous;
  logic [PAGE_BITS-1:0] granted_first;
  logic [4:0]           granted_pages;
  logic [2:0]           granted_index;

  always_comb begin
    granted_current = '0;
    granted_previous = '0;
    granted_first = '0;
    granted_pages = '0;
    granted_index = '0;
    for (int link = 0; link < LINKS; link++)
      if (granted[link]) begin
        granted_current |= current[link];
        granted_previous |= previous[link];
        granted_first |= chain_first[link];
        granted_pages |= chain_pages[link];
        granted_index |= 3'(link);
      end
  end

  assign word_valid = wrote;
  assign word_page = granted_current;
  assign word_index = alloc == '0;
  assign chain_valid = chained;
  assign chain_page = granted_previous;
  assign chain_next = granted_current;
  assign return_valid = gave_back;
  assign return_link = granted_index;
  assign return_first = granted_first;
  assign return_last = granted_current;
  assign return_pages = granted_pages;
  assign count_no_space = stopped_space;
  assign count_quota = stopped_quota;

  // outcome follows the write of the last quarter by one cycle
  logic [LINKS-1:0]     done_valid;
  logic [1:0][LINKS-1:0] delay_valid;
  logic [1:0][2:0]      delay_status;
  logic [1:0][PAGE_BITS-1:0] delay_first;
  logic [1:0][PAGE_BITS-1:0] delay_last;
  logic [1:0][4:0]      delay_pages;
  logic [2:0]           done_status;
  logic [PAGE_BITS-1:0] done_first;
  logic [PAGE_BITS-1:0] done_last;
  logic [4:0]           done_pages;
  logic [2:0]           outcome_status;
  logic [PAGE_BITS-1:0] outcome_first;
  logic [PAGE_BITS-1:0] outcome_last;
  logic [4:0]           outcome_pages;
  logic                 stored;

  assign stored = !recovered && !aborted && !cut_after;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_valid <= '0;
      delay_valid <= '0;
      st_done_valid <= '0;
    end else begin
      done_valid <= ended ? granted : '0;
      delay_valid <= {delay_valid[0], done_valid};
      st_done_valid <= delay_valid[1];
    end

  always_ff @(posedge clk) begin
    if (recovered) done_status <= ST_RECOVERY;
    else if (aborted) done_status <= ST_ABORTED;
    else if (cut_after) done_status <= cut_quota_after ? ST_QUOTA : ST_NO_SPACE;
    else done_status <= ST_STORED;
    done_first <= stored ? granted_first : '0;
    done_last <= stored ? granted_current : '0;
    done_pages <= stored ? granted_pages : '0;
    delay_status <= {delay_status[0], done_status};
    delay_first <= {delay_first[0], done_first};
    delay_last <= {delay_last[0], done_last};
    delay_pages <= {delay_pages[0], done_pages};
    outcome_status <= delay_status[1];
    outcome_first <= delay_first[1];
    outcome_last <= delay_last[1];
    outcome_pages <= delay_pages[1];
  end

  // the outcome bus is shared, only the valid bits are per link
  always_comb
    for (int link = 0; link < LINKS; link++) begin
      st_done_status[link] = outcome_status;
      st_done_first[link] = outcome_first;
      st_done_last[link] = outcome_last;
      st_done_pages[link] = outcome_pages;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n)
      for (int link = 0; link < LINKS; link++)
        if (grant[link]) begin
          assert (!word_abort || word_last)
            else $error("fh_store: link %0d abort without last", link);
          assert (!take[link] || pages_before[link] != 5'd31)
            else $error("fh_store: link %0d fragment longer than 31 pages", link);
          assert (!take[link] || page_available)
            else $error("fh_store: link %0d takes a page from an empty queue", link);
        end

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (page_available == (queue_count > 4'(alloc != '0)))
        else $error("fh_store: prefetch queue mirror at %0d pages", queue_count);
      assert (free_ready == (enable && (!hold_valid || hold_go)))
        else $error("fh_store: return holding register mirror out of step");
      assert ($onehot0(st_wr_ready))
        else $error("fh_store: two links ready in one cycle");
    end
`endif

endmodule
