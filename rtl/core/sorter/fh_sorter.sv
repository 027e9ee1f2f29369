module fh_sorter
  import fh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // configuration
  input  logic                       release_enable,
  input  logic [31:0]                deadline_offset,
  input  logic [15:0]                symbol_period,
  input  logic [31:0]                symbol_origin,
  input  logic [15:0]                lane_budget,
  input  logic [31:0]                air_time,

  // insertions
  input  logic [LINKS-1:0]           ins_valid,
  output logic [LINKS-1:0]           ins_ready,
  input  logic [LINKS-1:0][DESC_BEAT-1:0] ins_beat,

  // store read port
  output logic                       rd_valid,
  output logic [PAGE_BITS-1:0]       rd_page,
  output logic                       rd_word,
  output logic [3:0]                 rd_tag,
  input  logic                       rd_data_valid,
  input  logic [STORE_WORD-1:0]      rd_data,
  input  logic [3:0]                 rd_data_tag,
  // corrections are counted by the store
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       rd_single_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       rd_double_error,

  // store walk port
  output logic                       walk_valid,
  output logic [PAGE_BITS-1:0]       walk_page,
  input  logic                       walk_next_valid,
  input  logic [PAGE_BITS-1:0]       walk_next,
  input  logic                       walk_next_error,

  // store free port
  output logic                       free_valid,
  input  logic                       free_ready,
  output logic [2:0]                 free_link,
  output logic [PAGE_BITS-1:0]       free_first,
  output logic [PAGE_BITS-1:0]       free_last,
  output logic [4:0]                 free_pages,

  // lane buffers
  output logic                       lb_left_wr_valid,
  output logic [1:0]                 lb_left_wr_lane,
  output logic [LANE_ENTRY-1:0]      lb_left_wr_data,
  output logic                       lb_left_wr_poison,
  input  logic [3:0][7:0]            lb_left_space,
  input  logic                       lb_left_active,
  output logic                       lb_right_wr_valid,
  output logic [1:0]                 lb_right_wr_lane,
  output logic [LANE_ENTRY-1:0]      lb_right_wr_data,
  output logic                       lb_right_wr_poison,
  input  logic [3:0][7:0]            lb_right_space,
  input  logic                       lb_right_active,

  input  logic [31:0]                egress_offset,
  input  logic                       egress_ready,
  output logic [31:0]                origin,

  // trace
  output logic                       frag_valid,
  input  logic                       frag_ready,
  output logic [127:0]               frag_record,

  output logic                       empty,

  // store recovery
  output logic                       ins_written,
  output logic [4:0]                 ins_written_slot,
  output logic [4:0]                 ins_written_pages,
  output logic                       chain_loaded,
  output logic                       drain_idle,
  input  logic                       rebuild,
  output logic                       pool_ready,
  output logic [8:0]                 descriptors_free,
  output logic                       leak_valid,
  output logic [3:0]                 leak_cause,

  // slot audit
  output logic                       take_written,
  output logic [4:0]                 take_written_slot,
  output logic [2:0]                 take_written_link,
  output logic                       return_chain,
  output logic [4:0]                 return_chain_pages,
  output logic                       return_descriptor,
  output logic [4:0]                 return_slot,
  output logic [LINKS-1:0]           lanes_busy,

  // counter increments
  output logic                       count_conflict,
  output logic                       count_released,
  output logic                       count_budget,
  output logic                       count_no_desc,
  output logic [1:0]                 count_skipped,
  output logic                       count_list_corrected,
  output logic                       count_list_uncorrectable,
  output logic                       count_table_corrected,
  output logic                       count_table_uncorrectable,
  output logic [7:0]                 chains_kept
);

  // Descriptor fields kept for the egress header and the page return. The
  // class bit goes above the release 1.0 fields, so they keep their bit
  // positions in the table.
  typedef struct packed {
    logic        control;
    logic        late;
    logic        early;
    logic [31:0] seq;
    logic [31:0] arrival;
    logic [10:0] length;
    logic [7:0]  frag_index;
    logic [7:0]  frag_count;
    logic [11:0] first_page;
    logic [11:0] last_page;
    logic [4:0]  pages;
  } entry_t;

  // page fields, held a second time for a descriptor that fails its check
  typedef struct packed {
    logic [11:0] first_page;
    logic [11:0] last_page;
    logic [4:0]  pages;
  } pages_t;

  localparam int READ_LATENCY = 3;

  // sequencer
  logic                  take_request;
  logic                  take_due;
  logic [2:0]            take_link;
  logic [4:0]            take_slot;
  logic                  take_accept;
  logic                  take_write;
  logic                  schedule_valid;
  logic [31:0]           schedule_symbol;
  logic                  schedule_started;
  logic [31:0]           schedule_deadline;
  logic [31:0]           schedule_release_cycle;

  // operation engine
  logic [LINKS-1:0]      hand_valid;
  logic                  hand_first_control;
  logic [7:0]            hand_first_head;
  logic [3:0]            hand_first_count;
  logic [3:0]            hand_control_expected;
  logic                  hand_control_mark;
  logic [7:0]            hand_data_head;
  logic [3:0]            hand_data_count;
  logic [3:0]            hand_data_expected;
  logic                  hand_data_mark;
  logic                  desc_wr_en;
  logic [7:0]            desc_wr_addr;
  // symbol, slot, deadline and judgement fields are not kept per descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t                 desc_wr_data;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t                entry_wr_data;
  logic                  next_wr_en;
  logic [7:0]            next_wr_addr;
  logic [7:0]            next_wr_data;
  logic                  free_available;
  logic [7:0]            free_index;
  logic                  free_pop;
  logic                  refuse_load;
  logic [2:0]            refuse_link;
  logic [PAGE_BITS-1:0]  refuse_first;
  logic [PAGE_BITS-1:0]  refuse_last;
  logic [4:0]            refuse_pages;
  logic                  symbols_valid;
  logic                  ops_busy;
  logic                  operation_take;
  logic [4:0]            written_slot;

  // side state, and the side state that the first take of a symbol saw
  logic [1:0]            side_open;
  logic [1:0]            side_active;
  logic [1:0]            symbol_open;
  logic                  turn;

  // lane engines
  logic [LINKS-1:0]                 lane_busy;
  logic [LINKS-1:0]                 lane_hold;
  logic [LINKS-1:0]                 lane_stop;
  logic [LINKS-1:0]                 lane_send;
  logic                             release_on;
  logic [LINKS-1:0]                 desc_request;
  logic [LINKS-1:0][7:0]            desc_index;
  logic [LINKS-1:0]                 desc_grant;
  logic [LINKS-1:0]                 desc_valid;
  logic [LINKS-1:0]                 walk_request;
  logic [LINKS-1:0][PAGE_BITS-1:0]  walk_request_page;
  logic [LINKS-1:0]                 walk_grant;
  logic [LINKS-1:0]                 walk_returned;
  logic [LINKS-1:0]                 unit_request;
  logic [LINKS-1:0]                 unit_payload;
  logic [LINKS-1:0]                 unit_pair;
  logic [LINKS-1:0]                 unit_last;
  logic [LINKS-1:0][PAGE_BITS-1:0]  unit_page;
  logic [LINKS-1:0]                 unit_word;
  logic [LINKS-1:0]                 unit_header;
  logic [LINKS-1:0]                 unit_mark;
  logic [LINKS-1:0][3:0]            unit_flags;
  logic [LINKS-1:0][10:0]           unit_length;
  logic [LINKS-1:0][31:0]           unit_seq;
  logic [LINKS-1:0][31:0]           unit_arrival;
  logic [LINKS-1:0][7:0]            unit_index;
  logic [LINKS-1:0][7:0]            unit_count;
  logic [31:0]                      lane_symbol;
  logic [31:0]                      lane_deadline;
  logic [31:0]                      lane_release_cycle;
  logic [LINKS-1:0]                 unit_poison;
  logic [LINKS-1:0]                 payload_poison;
  logic [LINKS-1:0]                 unit_grant;
  logic [LINKS-1:0]                 unit_consumed;
  logic [LINKS-1:0]                 read_returned;
  logic [LINKS-1:0]                 chain_valid;
  logic [LINKS-1:0]                 chain_ready;
  logic [LINKS-1:0][PAGE_BITS-1:0]  chain_first;
  logic [LINKS-1:0][PAGE_BITS-1:0]  chain_last;
  logic [LINKS-1:0][4:0]            chain_pages;
  logic [LINKS-1:0]                 release_valid;
  logic [LINKS-1:0]                 release_ready;
  logic [LINKS-1:0][7:0]            release_index;

  // descriptor tables
  logic                  table_rd_en;
  logic [7:0]            table_rd_addr;
  logic [2:0]            table_rd_lane;
  logic                  entry_rd_valid;
  logic [$bits(entry_t)-1:0] entry_rd_data;
  entry_t                entry_rd;
  desc_t                 desc_rd;
  logic                  entry_rd_single;
  logic                  entry_rd_double;
  logic                  next_rd_valid;
  logic [7:0]            next_rd_data;
  logic                  next_rd_single;
  logic                  next_rd_double;
  pages_t                pages_wr_data;
  logic [$bits(pages_t)-1:0] pages_rd_data;
  pages_t                pages_rd;
  logic                  pages_rd_single;
  logic                  pages_rd_double;
  logic [LINKS-1:0]      desc_follow;
  logic                  next_followed;
  logic                  free_corrected;
  logic                  free_uncorrectable;
  logic [READ_LATENCY-1:0]      table_pipe_valid;
  logic [READ_LATENCY-1:0][2:0] table_pipe_lane;
  logic [2:0]            desc_last;
  logic [2:0]            desc_lane;
  logic                  desc_any;
  logic                  chain_lost;
  logic                  next_lost;

  // walk routing
  logic [2:0]            walk_last;
  logic [2:0]            walk_lane;
  logic                  walk_any;
  logic [STORE_WALK_LATENCY-1:0]      walk_pipe_valid;
  logic [STORE_WALK_LATENCY-1:0][2:0] walk_pipe_lane;

  // page and descriptor returns
  logic [2:0]            chain_last_grant;
  logic [2:0]            chain_lane;
  logic                  chain_any;
  logic                  free_load;
  logic [2:0]            release_last;
  logic [2:0]            release_lane;
  logic                  release_any;

  // store read port of each side
  logic [1:0]            side_rd_valid;
  logic [1:0][PAGE_BITS-1:0] side_rd_page;
  logic [1:0]            side_rd_word;
  logic [1:0][3:0]       side_rd_tag;

  fh_sorter_sequencer sequencer (
    .clk,
    .rst_n,
    .air_time,
    .deadline_offset,
    .symbol_period,
    .symbol_origin,
    .egress_offset,
    .take_request,
    .take_due,
    .take_link,
    .take_slot,
    .take_accept,
    .take_write,
    .schedule_valid,
    .symbol       (schedule_symbol),
    .started      (schedule_started),
    .deadline     (schedule_deadline),
    .release_cycle(schedule_release_cycle),
    .origin
  );

  fh_sorter_ops ops (
    .clk,
    .rst_n,
    .lane_budget,
    .ins_valid,
    .ins_ready,
    .ins_beat,
    .take_request,
    .take_link,
    .take_slot,
    .take_symbol   (schedule_symbol),
    .schedule_valid,
    .take_started  (schedule_started),
    .take_accept,
    .take_write,
    .lane_busy,
    .hand_valid,
    .hand_first_control,
    .hand_first_head,
    .hand_first_count,
    .hand_control_expected,
    .hand_control_mark,
    .hand_data_head,
    .hand_data_count,
    .hand_data_expected,
    .hand_data_mark,
    .desc_wr_en,
    .desc_wr_addr,
    .desc_wr_data,
    .next_wr_en,
    .next_wr_addr,
    .next_wr_data,
    .free_available,
    .free_index,
    .free_pop,
    .port_busy     (free_valid),
    .refuse_load,
    .refuse_link,
    .refuse_first,
    .refuse_last,
    .refuse_pages,
    .frag_valid,
    .frag_ready,
    .frag_record,
    .ins_written,
    .chain_loaded,
    .take_written,
    .written_slot,
    .written_link  (take_written_link),
    .written_pages (ins_written_pages),
    .symbols_valid,
    .busy          (ops_busy),
    .operation_take,
    .count_conflict,
    .count_released,
    .count_budget,
    .count_no_desc,
    .count_list_corrected,
    .count_list_uncorrectable
  );

  fh_sorter_free free_list (
    .clk,
    .rst_n,
    .available (free_available),
    .index     (free_index),
    .pop       (free_pop),
    .push      (release_any),
    .push_index(release_index[release_lane]),
    .refill    (rebuild),
    .free_count(descriptors_free),
    .count_corrected    (free_corrected),
    .count_uncorrectable(free_uncorrectable)
  );

  // descriptor and next-descriptor tables
  always_comb begin
    entry_wr_data.control = desc_wr_data.control;
    entry_wr_data.late = desc_wr_data.late;
    entry_wr_data.early = desc_wr_data.early;
    entry_wr_data.seq = desc_wr_data.seq;
    entry_wr_data.arrival = desc_wr_data.arrival;
    entry_wr_data.length = desc_wr_data.length;
    entry_wr_data.frag_index = desc_wr_data.frag_index;
    entry_wr_data.frag_count = desc_wr_data.frag_count;
    entry_wr_data.first_page = desc_wr_data.first_page;
    entry_wr_data.last_page = desc_wr_data.last_page;
    entry_wr_data.pages = desc_wr_data.pages;
  end

  fh_ecc_sram_1c #(
    .DEPTH     (DESCRIPTORS),
    .DATA      ($bits(entry_t)),
    .DECODE_REG(1)
  ) desc_table (
    .clk,
    .wr_en          (desc_wr_en),
    .wr_addr        (desc_wr_addr),
    .wr_data        (entry_wr_data),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_valid       (entry_rd_valid),
    .rd_data        (entry_rd_data),
    .rd_single_error(entry_rd_single),
    .rd_double_error(entry_rd_double)
  );

  fh_ecc_sram_1c #(
    .DEPTH     (DESCRIPTORS),
    .DATA      (8),
    .DECODE_REG(1)
  ) next_table (
    .clk,
    .wr_en          (next_wr_en),
    .wr_addr        (next_wr_addr),
    .wr_data        (next_wr_data),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_valid       (next_rd_valid),
    .rd_data        (next_rd_data),
    .rd_single_error(next_rd_single),
    .rd_double_error(next_rd_double)
  );

  assign pages_wr_data.first_page = desc_wr_data.first_page;
  assign pages_wr_data.last_page = desc_wr_data.last_page;
  assign pages_wr_data.pages = desc_wr_data.pages;

  fh_ecc_sram_1c #(
    .DEPTH     (DESCRIPTORS),
    .DATA      ($bits(pages_t)),
    .DECODE_REG(1)
  ) page_copy (
    .clk,
    .wr_en          (desc_wr_en),
    .wr_addr        (desc_wr_addr),
    .wr_data        (pages_wr_data),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_valid       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_data        (pages_rd_data),
    .rd_single_error(pages_rd_single),
    .rd_double_error(pages_rd_double)
  );

  assign pages_rd = pages_t'(pages_rd_data);
  assign entry_rd = entry_t'(entry_rd_data);

  always_comb begin
    desc_rd = '0;
    desc_rd.control = entry_rd.control;
    desc_rd.late = entry_rd.late;
    desc_rd.early = entry_rd.early;
    desc_rd.seq = entry_rd.seq;
    desc_rd.arrival = entry_rd.arrival;
    desc_rd.length = entry_rd.length;
    desc_rd.frag_index = entry_rd.frag_index;
    desc_rd.frag_count = entry_rd.frag_count;
    desc_rd.first_page = entry_rd.first_page;
    desc_rd.last_page = entry_rd.last_page;
    desc_rd.pages = entry_rd.pages;
  end

  // descriptor reads, round robin over the lane engines
  always_comb begin
    desc_lane = desc_last;
    desc_any = 1'b0;
    for (int step = LINKS; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = 3'(int'(desc_last) + step);
      if (desc_request[candidate]) begin
        desc_lane = candidate;
        desc_any = 1'b1;
      end
    end
    desc_grant = '0;
    desc_grant[desc_lane] = desc_any;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_last <= 3'(LINKS - 1);
      table_rd_en <= 1'b0;
      table_pipe_valid <= '0;
    end else begin
      if (desc_any) desc_last <= desc_lane;
      table_rd_en <= desc_any;
      table_pipe_valid <= {table_pipe_valid[READ_LATENCY-2:0], table_rd_en};
    end

  always_ff @(posedge clk) begin
    table_rd_addr <= desc_index[desc_lane];
    table_rd_lane <= desc_lane;
    table_pipe_lane <= {table_pipe_lane[READ_LATENCY-2:0], table_rd_lane};
  end

  always_comb begin
    desc_valid = '0;
    desc_valid[table_pipe_lane[READ_LATENCY-1]] = table_pipe_valid[READ_LATENCY-1];
  end

  // ECC outcomes of the descriptor tables and the free FIFO. The next pointer
  // of a list's last descriptor was never written for this list, so its
  // outcome is not judged.
  assign next_followed = table_pipe_valid[READ_LATENCY-1] && desc_follow[table_pipe_lane[READ_LATENCY-1]];
  assign next_lost = next_followed && next_rd_double;
  assign chain_lost = table_pipe_valid[READ_LATENCY-1] && entry_rd_double && pages_rd_double;

  fh_event_merge #(
    .SOURCES     (4),
    .BACKLOG_BITS(2)
  ) table_corrected_merge (
    .clk,
    .rst_n,
    .source_event({free_corrected, next_followed && next_rd_single,
                   table_pipe_valid[READ_LATENCY-1] && pages_rd_single,
                   table_pipe_valid[READ_LATENCY-1] && entry_rd_single}),
    .merged_event(count_table_corrected)
  );

  fh_event_merge #(
    .SOURCES     (4),
    .BACKLOG_BITS(2)
  ) table_uncorrectable_merge (
    .clk,
    .rst_n,
    .source_event({free_uncorrectable, next_lost,
                   table_pipe_valid[READ_LATENCY-1] && pages_rd_double,
                   table_pipe_valid[READ_LATENCY-1] && entry_rd_double}),
    .merged_event(count_table_uncorrectable)
  );

  // a descriptor whose page fields fail in both tables keeps its chain
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chains_kept <= '0;
    else if (chain_lost && chains_kept != '1) chains_kept <= chains_kept + 1'b1;

  // Leaks that only a rebuild repairs. Events of one cycle make one report,
  // because a recovery takes them all.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      leak_valid <= 1'b0;
      leak_cause <= '0;
    end else begin
      leak_valid <= chain_lost || count_list_uncorrectable || next_lost || free_uncorrectable;
      if (chain_lost) leak_cause <= 4'd3;
      else if (count_list_uncorrectable) leak_cause <= operation_take ? 4'd5 : 4'd4;
      else if (next_lost) leak_cause <= 4'd6;
      else leak_cause <= 4'd7;
    end

  // next-page lookups, round robin over the lane engines
  always_comb begin
    walk_lane = walk_last;
    walk_any = 1'b0;
    for (int step = LINKS; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = 3'(int'(walk_last) + step);
      if (walk_request[candidate]) begin
        walk_lane = candidate;
        walk_any = 1'b1;
      end
    end
    walk_grant = '0;
    walk_grant[walk_lane] = walk_any;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walk_last <= 3'(LINKS - 1);
      walk_valid <= 1'b0;
      walk_pipe_valid <= '0;
    end else begin
      if (walk_any) walk_last <= walk_lane;
      walk_valid <= walk_any;
      walk_pipe_valid <= {walk_pipe_valid[STORE_WALK_LATENCY-2:0], walk_valid};
    end

  always_ff @(posedge clk) begin
    walk_page <= walk_request_page[walk_lane];
    walk_pipe_lane <= {walk_pipe_lane[STORE_WALK_LATENCY-2:0], walk_last};
  end

  always_comb begin
    walk_returned = '0;
    walk_returned[walk_pipe_lane[STORE_WALK_LATENCY-1]] = walk_pipe_valid[STORE_WALK_LATENCY-1];
  end

  // side status, sampled once for every lane
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      side_open <= '0;
      side_active <= '0;
      release_on <= 1'b0;
      turn <= 1'b0;
    end else begin
      release_on <= release_enable;
      side_open[0] <= release_enable && egress_ready && lb_left_active;
      side_open[1] <= release_enable && egress_ready && lb_right_active;
      side_active[0] <= egress_ready && lb_left_active;
      side_active[1] <= egress_ready && lb_right_active;
      turn <= !turn;
    end

  // The first take of a symbol waits until every lane engine is idle, so the
  // symbol fields taken with it hold for every lane until the next one. The
  // release cycle is computed with the egress_offset of the cycle before the
  // take, the cycle whose egress_ready side_open holds, and start-up and load
  // change the two together. Every lane of the symbol therefore sends only if
  // its side was open at the take of link 0, so that no lane uses a release
  // cycle of an offset that the egress no longer runs on, and still open at its
  // own take.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_symbol <= '0;
      lane_deadline <= '0;
      lane_release_cycle <= '0;
      return_slot <= '0;
      symbol_open <= '0;
    end else if (hand_valid[0]) begin
      lane_symbol <= schedule_symbol;
      lane_deadline <= schedule_deadline;
      lane_release_cycle <= schedule_release_cycle;
      return_slot <= written_slot;
      symbol_open <= side_open;
    end

  for (genvar lane = 0; lane < LINKS; lane++) begin : g_lane
    localparam int SIDE = lane / 4;
    localparam bit FIRST = lane == 0;

    assign lane_hold[lane] = !release_on;
    assign lane_stop[lane] = !side_active[SIDE];
    assign lane_send[lane] = side_open[SIDE] && (FIRST || symbol_open[SIDE]);

    fh_sorter_lane engine (
      .clk,
      .rst_n,
      .take_valid        (hand_valid[lane]),
      .take_send         (lane_send[lane]),
      .take_first_control   (hand_first_control),
      .take_first_head      (hand_first_head),
      .take_first_count     (hand_first_count),
      .take_control_expected(hand_control_expected),
      .take_control_mark    (hand_control_mark),
      .take_data_head       (hand_data_head),
      .take_data_count      (hand_data_count),
      .take_data_expected   (hand_data_expected),
      .take_data_mark       (hand_data_mark),
      .hold              (lane_hold[lane]),
      .stop              (lane_stop[lane]),
      .busy              (lane_busy[lane]),
      .desc_request      (desc_request[lane]),
      .desc_index        (desc_index[lane]),
      .desc_grant        (desc_grant[lane]),
      .desc_valid        (desc_valid[lane]),
      .desc_data         (desc_rd),
      .desc_next         (next_rd_data),
      .desc_next_bad     (next_rd_double),
      .desc_follow       (desc_follow[lane]),
      .desc_corrected    (entry_rd_single),
      .desc_uncorrectable(entry_rd_double),
      .desc_first_page   (pages_rd.first_page),
      .desc_last_page    (pages_rd.last_page),
      .desc_pages        (pages_rd.pages),
      .desc_pages_bad    (pages_rd_double),
      .walk_request      (walk_request[lane]),
      .walk_page         (walk_request_page[lane]),
      .walk_grant        (walk_grant[lane]),
      .walk_valid        (walk_returned[lane]),
      .walk_next,
      .walk_next_error,
      .unit_request      (unit_request[lane]),
      .unit_payload      (unit_payload[lane]),
      .unit_pair         (unit_pair[lane]),
      .unit_last         (unit_last[lane]),
      .unit_page         (unit_page[lane]),
      .unit_word         (unit_word[lane]),
      .unit_header       (unit_header[lane]),
      .unit_mark         (unit_mark[lane]),
      .unit_flags        (unit_flags[lane]),
      .unit_length       (unit_length[lane]),
      .unit_seq          (unit_seq[lane]),
      .unit_arrival      (unit_arrival[lane]),
      .unit_index        (unit_index[lane]),
      .unit_count        (unit_count[lane]),
      .unit_poison       (unit_poison[lane]),
      .payload_poison    (payload_poison[lane]),
      .unit_grant        (unit_grant[lane]),
      .unit_consumed     (unit_consumed[lane]),
      .read_returned     (read_returned[lane]),
      .chain_valid       (chain_valid[lane]),
      .chain_ready       (chain_ready[lane]),
      .chain_first       (chain_first[lane]),
      .chain_last        (chain_last[lane]),
      .chain_pages       (chain_pages[lane]),
      .release_valid     (release_valid[lane]),
      .release_ready     (release_ready[lane]),
      .release_index     (release_index[lane])
    );
  end

  // lane buffer writers, the left side on even cycles and the right on odd
  fh_sorter_side #(
    .SIDE(1'b0)
  ) left (
    .clk,
    .rst_n,
    .turn           (!turn),
    .unit_request   (unit_request[3:0]),
    .unit_payload   (unit_payload[3:0]),
    .unit_pair      (unit_pair[3:0]),
    .unit_last      (unit_last[3:0]),
    .unit_page      (unit_page[3:0]),
    .unit_word      (unit_word[3:0]),
    .unit_header    (unit_header[3:0]),
    .unit_mark      (unit_mark[3:0]),
    .unit_flags     (unit_flags[3:0]),
    .unit_length    (unit_length[3:0]),
    .unit_seq       (unit_seq[3:0]),
    .unit_arrival   (unit_arrival[3:0]),
    .unit_index     (unit_index[3:0]),
    .unit_count     (unit_count[3:0]),
    .unit_poison    (unit_poison[3:0]),
    .payload_poison (payload_poison[3:0]),
    .unit_grant     (unit_grant[3:0]),
    .unit_consumed  (unit_consumed[3:0]),
    .read_returned  (read_returned[3:0]),
    .symbol_time    (lane_symbol),
    .deadline       (lane_deadline),
    .release_cycle  (lane_release_cycle),
    .rd_valid       (side_rd_valid[0]),
    .rd_page        (side_rd_page[0]),
    .rd_word        (side_rd_word[0]),
    .rd_tag         (side_rd_tag[0]),
    .rd_data_valid,
    .rd_data,
    .rd_data_tag,
    .rd_double_error,
    .lb_space       (lb_left_space),
    .lb_wr_valid    (lb_left_wr_valid),
    .lb_wr_lane     (lb_left_wr_lane),
    .lb_wr_data     (lb_left_wr_data),
    .lb_wr_poison   (lb_left_wr_poison)
  );

  fh_sorter_side #(
    .SIDE(1'b1)
  ) right (
    .clk,
    .rst_n,
    .turn           (turn),
    .unit_request   (unit_request[7:4]),
    .unit_payload   (unit_payload[7:4]),
    .unit_pair      (unit_pair[7:4]),
    .unit_last      (unit_last[7:4]),
    .unit_page      (unit_page[7:4]),
    .unit_word      (unit_word[7:4]),
    .unit_header    (unit_header[7:4]),
    .unit_mark      (unit_mark[7:4]),
    .unit_flags     (unit_flags[7:4]),
    .unit_length    (unit_length[7:4]),
    .unit_seq       (unit_seq[7:4]),
    .unit_arrival   (unit_arrival[7:4]),
    .unit_index     (unit_index[7:4]),
    .unit_count     (unit_count[7:4]),
    .unit_poison    (unit_poison[7:4]),
    .payload_poison (payload_poison[7:4]),
    .unit_grant     (unit_grant[7:4]),
    .unit_consumed  (unit_consumed[7:4]),
    .read_returned  (read_returned[7:4]),
    .symbol_time    (lane_symbol),
    .deadline       (lane_deadline),
    .release_cycle  (lane_release_cycle),
    .rd_valid       (side_rd_valid[1]),
    .rd_page        (side_rd_page[1]),
    .rd_word        (side_rd_word[1]),
    .rd_tag         (side_rd_tag[1]),
    .rd_data_valid,
    .rd_data,
    .rd_data_tag,
    .rd_double_error,
    .lb_space       (lb_right_space),
    .lb_wr_valid    (lb_right_wr_valid),
    .lb_wr_lane     (lb_right_wr_lane),
    .lb_wr_data     (lb_right_wr_data),
    .lb_wr_poison   (lb_right_wr_poison)
  );

  // the two sides never request in the same cycle
  assign rd_valid = |side_rd_valid;
  assign rd_page = side_rd_valid[1] ? side_rd_page[1] : side_rd_page[0];
  assign rd_word = side_rd_valid[1] ? side_rd_word[1] : side_rd_word[0];
  assign rd_tag = side_rd_valid[1] ? side_rd_tag[1] : side_rd_tag[0];

  // chain returns, refusals first; a refusal finds the port empty
  always_comb begin
    chain_lane = chain_last_grant;
    chain_any = 1'b0;
    for (int step = LINKS; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = 3'(int'(chain_last_grant) + step);
      if (chain_valid[candidate]) begin
        chain_lane = candidate;
        chain_any = 1'b1;
      end
    end
  end

  assign free_load = !free_valid || free_ready;

  always_comb begin
    chain_ready = '0;
    chain_ready[chain_lane] = free_load && !refuse_load && chain_any;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_valid <= 1'b0;
      chain_last_grant <= 3'(LINKS - 1);
    end else if (free_load) begin
      free_valid <= refuse_load || chain_any;
      if (!refuse_load && chain_any) chain_last_grant <= chain_lane;
    end

  always_ff @(posedge clk)
    if (free_load) begin
      if (refuse_load) begin
        free_link <= refuse_link;
        free_first <= refuse_first;
        free_last <= refuse_last;
        free_pages <= refuse_pages;
      end else begin
        free_link <= chain_lane;
        free_first <= chain_first[chain_lane];
        free_last <= chain_last[chain_lane];
        free_pages <= chain_pages[chain_lane];
      end
    end

  // descriptor returns into the free list
  always_comb begin
    release_lane = release_last;
    release_any = 1'b0;
    for (int step = LINKS; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = 3'(int'(release_last) + step);
      if (release_valid[candidate]) begin
        release_lane = candidate;
        release_any = 1'b1;
      end
    end
    release_ready = '0;
    release_ready[release_lane] = release_any;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) release_last <= 3'(LINKS - 1);
    else if (release_any) release_last <= release_lane;

  // returns of the lane engines, a cycle after they are taken; the pages
  // are those now in the free port
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_chain <= 1'b0;
      return_descriptor <= 1'b0;
    end else begin
      return_chain <= free_load && !refuse_load && chain_any;
      return_descriptor <= release_any;
    end

  assign return_chain_pages = free_pages;
  assign ins_written_slot = written_slot;
  assign take_written_slot = written_slot;
  assign lanes_busy = lane_busy;

  // status and counters
  logic idle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle <= 1'b1;
      count_skipped <= '0;
    end else begin
      idle <= !symbols_valid && !ops_busy && lane_busy == '0 && !(|hand_valid) && !free_valid
              && !frag_valid;
      // both sides are judged at the take of link 0, as their lanes are
      count_skipped[0] <= hand_valid[0] && release_on && !side_active[0];
      count_skipped[1] <= hand_valid[0] && release_on && !side_active[1];
    end

  // The idle flag shows the previous cycle, so a take accepted in this cycle
  // or the one before is not in it. The due term of the take request covers
  // both, because it stays high from the first take of a symbol to the write
  // of its last. It leaves out the restart compare to keep the load path short.
  assign empty = idle && !take_due;

  // The drain needs the same registered state, with the take due left out.
  assign drain_idle = idle;

  // The free FIFO is refilled in the first cycle of a rebuild. A fetch
  // issued in that cycle returns two cycles later and is dropped while the
  // rebuild lasts, so the pool is ready from the third cycle.
  logic rebuild_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rebuild_seen <= 1'b0;
      pool_ready <= 1'b0;
    end else begin
      rebuild_seen <= rebuild;
      pool_ready <= rebuild && rebuild_seen;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && (entry_rd_valid != table_pipe_valid[READ_LATENCY-1]
                  || next_rd_valid != table_pipe_valid[READ_LATENCY-1]))
      $error("fh_sorter: descriptor table read out of step");

  logic pool_ready_before;

  always_ff @(posedge clk) pool_ready_before <= pool_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && rebuild_seen && !rebuild && !pool_ready_before)
      $error("fh_sorter: rebuild ended before the descriptor pool was ready");

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && walk_next_valid != walk_pipe_valid[STORE_WALK_LATENCY-1])
      $error("fh_sorter: next-page lookup did not return after %0d cycles",
             STORE_WALK_LATENCY);
`endif

endmodule
