module fh_store_write
  import fh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,

  // link words
  input  logic [LINKS-1:0]             st_wr_valid,
  output logic [LINKS-1:0]             st_wr_ready,
  input  logic [LINKS-1:0][STORE_BEAT-1:0] st_wr_data,
  input  logic [LINKS-1:0]             st_wr_first,
  input  logic [LINKS-1:0]             st_wr_last,
  input  logic [LINKS-1:0]             st_wr_abort,

  // fragment outcome
  output logic [LINKS-1:0]             st_done_valid,
  output logic [LINKS-1:0][1:0]        st_done_status,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_first,
  output logic [LINKS-1:0][PAGE_BITS-1:0] st_done_last,
  output logic [LINKS-1:0][4:0]        st_done_pages,

  // allocator
  input  logic                         page_available,
  input  logic [PAGE_BITS-1:0]         page_next,
  input  logic                         free_empty,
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

  // bank write
  output logic                         word_valid,
  output logic [PAGE_BITS-1:0]         word_page,
  output logic                         word_index,
  output logic [STORE_WORD-1:0]        word_data,

  output logic                         count_no_space,
  output logic                         count_quota
);

  // link input registers
  logic [LINKS-1:0]                 input_full;
  logic [LINKS-1:0][STORE_WORD-1:0] input_data;
  logic [LINKS-1:0]                 input_first;
  logic [LINKS-1:0]                 input_last;
  logic [LINKS-1:0]                 input_abort;

  // link state
  logic [LINKS-1:0]                 in_second;
  logic [LINKS-1:0]                 cut;
  logic [LINKS-1:0]                 cut_quota;
  logic [LINKS-1:0][PAGE_BITS-1:0]  current;
  logic [LINKS-1:0][PAGE_BITS-1:0]  previous;
  logic [LINKS-1:0][PAGE_BITS-1:0]  chain_first;
  logic [LINKS-1:0][4:0]            chain_pages;

  // per-link decision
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
  logic [LINKS-1:0]                 request;

  always_comb
    for (int link = 0; link < LINKS; link++) begin
      held_cut[link] = cut[link] && !input_first[link];
      second[link] = in_second[link] && !input_first[link];
      pages_before[link] = input_first[link] ? 5'd0 : chain_pages[link];
      needs_page[link] = !input_abort[link] && !held_cut[link] && !second[link];
      stop_quota[link] = needs_page[link] && over_quota[link];
      stop_space[link] = needs_page[link] && !over_quota[link] && free_empty;
      take[link] = needs_page[link] && !over_quota[link] && !free_empty;
      write_second[link] = second[link] && !input_abort[link] && !held_cut[link];
      extend[link] = take[link] && pages_before[link] != 5'd0;
      give_back[link] = pages_before[link] != 5'd0
                        && (stop_quota[link] || stop_space[link] || (input_abort[link] && !held_cut[link]));
      // a word that needs a page waits while the prefetch queue refills
      request[link] = enable && input_full[link] && !(take[link] && !page_available);
    end

  // round robin, starting after the link granted last
  logic [LINKS-1:0] after_last;
  logic [LINKS-1:0] upper;
  logic [LINKS-1:0] upper_first;
  logic [LINKS-1:0] request_first;
  logic [LINKS-1:0] grant;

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
    grant = upper != '0 ? upper_first : request_first;
  end

  // link words arrive in beats into a register per link
  logic [LINKS-1:0][2:0] link_head;
  logic [LINKS-1:0][2:0] input_head;

  always_comb
    for (int link = 0; link < LINKS; link++)
      link_head[link] = {st_wr_first[link], st_wr_last[link], st_wr_abort[link]};

  /* verilator lint_off PINCONNECTEMPTY */
  fh_beat_collect #(
    .SOURCES(LINKS),
    .BEAT   (STORE_BEAT),
    .BEATS  (STORE_BEATS),
    .HEAD   (3)
  ) collect (
    .clk,
    .rst_n,
    .enable,
    .valid     (st_wr_valid),
    .ready     (st_wr_ready),
    .beat      (st_wr_data),
    .head_in   (link_head),
    .take      (grant),
    .full      (input_full),
    .full_next (),
    .collecting(),
    .word      (input_data),
    .head      (input_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb
    for (int link = 0; link < LINKS; link++)
      {input_first[link], input_last[link], input_abort[link]} = input_head[link];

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
      after_last <= '1;
    end else begin
      if (grant != '0)
        for (int link = 0; link < LINKS; link++) begin
          after_last[link] <= 1'b0;
          for (int lower = 0; lower < link; lower++)
            if (grant[lower]) after_last[link] <= 1'b1;
        end
      for (int link = 0; link < LINKS; link++)
        if (grant[link]) begin
          in_second[link] <= take[link];
          chain_pages[link] <= take[link] ? pages_before[link] + 5'd1 : pages_before[link];
          if (take[link]) begin
            previous[link] <= current[link];
            current[link] <= page_next;
            if (pages_before[link] == 5'd0) chain_first[link] <= page_next;
          end
          if (input_first[link]) cut[link] <= 1'b0;
          if (stop_quota[link] || stop_space[link]) begin
            cut[link] <= 1'b1;
            cut_quota[link] <= stop_quota[link];
          end
        end
    end

  // granted word, registered per link so that nothing wide hangs off the grant
  logic [LINKS-1:0] granted;
  logic             wrote;
  logic             chained;
  logic             gave_back;
  logic             stopped_quota;
  logic             stopped_space;
  logic             ended;
  logic             aborted;
  logic             cut_after;
  logic             cut_quota_after;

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
      ended <= (grant & input_last) != '0;
      aborted <= (grant & input_abort) != '0;
      cut_after <= (grant & (held_cut | stop_quota | stop_space)) != '0;
      cut_quota_after <= (grant & ((held_cut & cut_quota) | stop_quota)) != '0;
    end

  logic [STORE_WORD-1:0] grant_data;

  always_comb begin
    grant_data = '0;
    for (int link = 0; link < LINKS; link++)
      grant_data |= input_data[link] & {STORE_WORD{grant[link]}};
  end

  always_ff @(posedge clk) word_data <= grant_data;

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

  // outcome follows the bank write by one cycle
  logic [LINKS-1:0]     done_valid;
  logic [1:0]           done_status;
  logic [PAGE_BITS-1:0] done_first;
  logic [PAGE_BITS-1:0] done_last;
  logic [4:0]           done_pages;
  logic [1:0]           outcome_status;
  logic [PAGE_BITS-1:0] outcome_first;
  logic [PAGE_BITS-1:0] outcome_last;
  logic [4:0]           outcome_pages;
  logic                 stored;

  assign stored = !aborted && !cut_after;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_valid <= '0;
      st_done_valid <= '0;
    end else begin
      done_valid <= ended ? granted : '0;
      st_done_valid <= done_valid;
    end

  always_ff @(posedge clk) begin
    if (aborted) done_status <= ST_ABORTED;
    else if (cut_after) done_status <= cut_quota_after ? ST_QUOTA : ST_NO_SPACE;
    else done_status <= ST_STORED;
    done_first <= stored ? granted_first : '0;
    done_last <= stored ? granted_current : '0;
    done_pages <= stored ? granted_pages : '0;
    outcome_status <= done_status;
    outcome_first <= done_first;
    outcome_last <= done_last;
    outcome_pages <= done_pages;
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
          assert (!input_abort[link] || input_last[link])
            else $error("fh_store: link %0d abort without last", link);
          assert (!take[link] || pages_before[link] != 5'd31)
            else $error("fh_store: link %0d fragment longer than 31 pages", link);
        end
`endif

endmodule
