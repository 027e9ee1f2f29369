  // memory errors injected through the chip SRAM models' hooks; a mask flips
  // data bit 0, or bits 0 and 1, of the first SECDED group of a word
  function automatic logic [255:0] flip_mask(input bit double);
    return double ? 256'h3 : 256'h1;
  endfunction

  function automatic string error_name(input bit double);
    return double ? "double" : "single";
  endfunction

  task automatic memory_error_event(input string memory, input bit double, input int link = -1,
                                    input longint seq = -1, input longint symbol_time = -1);
    if (double && (memory == "store_bank" || memory == "store_next_page" || memory == "lane_payload"
                   || memory == "sorter_descriptor" || memory == "sorter_descriptor_pages"
                   || memory == "sorter_descriptor_both"))
      damaged_fragments[32'(seq)] = 1'b1;
    add_event(now_ps(), "memory_error",
              $sformatf(", \"memory\": \"%s\", \"error\": \"%s\", \"link\": %0d, \"seq\": %0d, \"symbol_time\": %0d",
                        memory, error_name(double), link, seq, symbol_time));
    note($sformatf("%s error injected into %s, link %0d seq %0d symbol %0d", error_name(double), memory,
                   link, seq, symbol_time));
  endtask

  // a self-test names the wrong fragment in the event
  int event_seq_shift = 0;

  // the peers' frames as they cross the pins
  int          peer_position[8];
  bit          peer_fragment[8];
  logic [31:0] peer_seq[8];

  for (genvar link = 0; link < 8; link++) begin : g_peer_view
    always @(posedge rgmii_rxc[link]) begin
      peer_position[link] = g_peer[link].u_peer.position;
      peer_fragment[link] = g_peer[link].u_peer.in_frame && !g_peer[link].u_peer.current.response
                            && g_peer[link].u_peer.current.bytes.size() > 22;
      if (peer_fragment[link])
        peer_seq[link] = {g_peer[link].u_peer.current.bytes[18], g_peer[link].u_peer.current.bytes[19],
                          g_peer[link].u_peer.current.bytes[20], g_peer[link].u_peer.current.bytes[21]};
    end
  end

  // wait until link's peer sends fragment byte first to last (frame bytes,
  // without the preamble)
  task automatic wait_peer_bytes(input int link, input int first, input int last, output logic [31:0] seq);
    do @(posedge rgmii_rxc[link]);
    while (!(peer_fragment[link] && peer_position[link] >= 8 + first && peer_position[link] <= 8 + last));
    seq = peer_seq[link];
  endtask

  // link buffers
  task automatic link_buffer_flip(input int link, input int address, input logic [255:0] mask);
    case (link)
      0: `FH_LINK(0).buffer.memory.macro.flip_next_write(mask[71:0], address);
      1: `FH_LINK(1).buffer.memory.macro.flip_next_write(mask[71:0], address);
      2: `FH_LINK(2).buffer.memory.macro.flip_next_write(mask[71:0], address);
      3: `FH_LINK(3).buffer.memory.macro.flip_next_write(mask[71:0], address);
      4: `FH_LINK(4).buffer.memory.macro.flip_next_write(mask[71:0], address);
      5: `FH_LINK(5).buffer.memory.macro.flip_next_write(mask[71:0], address);
      6: `FH_LINK(6).buffer.memory.macro.flip_next_write(mask[71:0], address);
      7: `FH_LINK(7).buffer.memory.macro.flip_next_write(mask[71:0], address);
    endcase
  endtask

  function automatic int link_buffer_pending(input int link);
    case (link)
      0: return `FH_LINK(0).buffer.memory.macro.flip_requests - `FH_LINK(0).buffer.memory.macro.flips_done;
      1: return `FH_LINK(1).buffer.memory.macro.flip_requests - `FH_LINK(1).buffer.memory.macro.flips_done;
      2: return `FH_LINK(2).buffer.memory.macro.flip_requests - `FH_LINK(2).buffer.memory.macro.flips_done;
      3: return `FH_LINK(3).buffer.memory.macro.flip_requests - `FH_LINK(3).buffer.memory.macro.flips_done;
      4: return `FH_LINK(4).buffer.memory.macro.flip_requests - `FH_LINK(4).buffer.memory.macro.flips_done;
      5: return `FH_LINK(5).buffer.memory.macro.flip_requests - `FH_LINK(5).buffer.memory.macro.flips_done;
      6: return `FH_LINK(6).buffer.memory.macro.flip_requests - `FH_LINK(6).buffer.memory.macro.flips_done;
      7: return `FH_LINK(7).buffer.memory.macro.flip_requests - `FH_LINK(7).buffer.memory.macro.flips_done;
    endcase
    return 0;
  endfunction

  function automatic int link_descriptor_address(input int link);
    case (link)
      0: return int'(`FH_LINK(0).buffer.desc_address);
      1: return int'(`FH_LINK(1).buffer.desc_address);
      2: return int'(`FH_LINK(2).buffer.desc_address);
      3: return int'(`FH_LINK(3).buffer.desc_address);
      4: return int'(`FH_LINK(4).buffer.desc_address);
      5: return int'(`FH_LINK(5).buffer.desc_address);
      6: return int'(`FH_LINK(6).buffer.desc_address);
      7: return int'(`FH_LINK(7).buffer.desc_address);
    endcase
    return 0;
  endfunction

  // A payload word is hit in the middle of a fragment, a header word at its
  // source address and EtherType, and a descriptor at the frame's commit.
  task automatic inject_link_buffer(input int link, input string word, input bit double);
    logic [31:0] seq;
    int          address = -1;
    longint      limit;
    case (word)
      "payload":    wait_peer_bytes(link, 46 + 300, 46 + 600, seq);
      "header":     wait_peer_bytes(link, 10, 12, seq);
      "descriptor": begin
        wait_peer_bytes(link, 20, 40, seq);
        address = link_descriptor_address(link);
      end
    endcase
    link_buffer_flip(link, address, flip_mask(double));
    limit = now_ps() + 20_000_000;
    while (link_buffer_pending(link) != 0 && now_ps() < limit) @(posedge rgmii_rxc[link]);
    if (link_buffer_pending(link) != 0) error($sformatf("link %0d buffer %s flip never landed", link, word));
    memory_error_event({"link_", word}, double, link, seq + 32'(event_seq_shift));
  endtask

  // insertions at the sorter
  fh_pkg::desc_t inserted;

  // a class of -1 takes either
  task automatic wait_insertion(input int link, input int frag_index, input int control = -1);
    do @(negedge dut.core_clk);
    while (!(dut.core_rst_n && `FH_SORTER.ops.ins_go && `FH_SORTER.ops.input_desc.link == 3'(link)
             && `FH_SORTER.ops.input_desc.store && `FH_SORTER.ops.input_desc.frag_index == 8'(frag_index)
             && (control < 0 || `FH_SORTER.ops.input_desc.control == 1'(control))));
    inserted = `FH_SORTER.ops.input_desc;
  endtask

  // store banks: quarter 0 of the fragment's first word, after its insertion
  task automatic store_bank_flip(input int bank, input int address, input logic [255:0] mask);
    case (bank)
      0:  `FH_STORE.banks.g_bank[0].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      1:  `FH_STORE.banks.g_bank[1].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      2:  `FH_STORE.banks.g_bank[2].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      3:  `FH_STORE.banks.g_bank[3].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      4:  `FH_STORE.banks.g_bank[4].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      5:  `FH_STORE.banks.g_bank[5].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      6:  `FH_STORE.banks.g_bank[6].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      7:  `FH_STORE.banks.g_bank[7].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      8:  `FH_STORE.banks.g_bank[8].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      9:  `FH_STORE.banks.g_bank[9].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      10: `FH_STORE.banks.g_bank[10].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
      11: `FH_STORE.banks.g_bank[11].g_macro[0].macro_ram.flip_word(address, mask[71:0]);
    endcase
  endtask

  task automatic inject_store(input int link, input string memory, input bit double);
    wait_insertion(link, 0);
    if (memory == "store_bank")
      store_bank_flip(int'(inserted.first_page[11:8]), {inserted.first_page[7:0], 1'b0}, flip_mask(double));
    else
      `FH_STORE.pages.table_walk.flip_word(int'(inserted.first_page), flip_mask(double));
    memory_error_event(memory, double, link, inserted.seq, inserted.symbol_time);
  endtask

  // Free list. The entry of the page four steps past the head register is
  // flipped, in the allocation copy or in both copies, so that a later pop
  // reads it; the head is the page popped last or the next to pop.
  localparam int FREE_LIST_DEPTH = 4;
  int free_list_page = -1;

  task automatic inject_free_list(input bit both);
    int page;
    do @(negedge dut.core_clk);
    while (!(dut.core_rst_n && `FH_STORE.pages.ready && !`FH_STORE.pages.pop_hold
             && int'(`FH_STORE.pages.list_avail) > 2 * FREE_LIST_DEPTH));
    page = int'(`FH_STORE.pages.head);
    for (int step = 0; step < FREE_LIST_DEPTH; step++)
      page = int'(`FH_STORE.pages.table_alloc.memory[page][11:0]);
    free_list_page = page;
    `FH_STORE.pages.table_alloc.flip_word(page, flip_mask(1'b1));
    if (both) `FH_STORE.pages.table_walk.flip_word(page, flip_mask(1'b1));
    memory_error_event(both ? "store_alloc_both" : "store_alloc", 1'b1);
    note($sformatf("free list entry of page %03x flipped", page));
  endtask

  // Sorter tables. The list entry of a symbol's last fragment is hit at its
  // insertion, so the take reads it; the entry of its first fragment is hit
  // so that the second fragment's insertion reads it. A next pointer is hit
  // as the second fragment is linked behind the first. The fragments are
  // data fragments, so that a control fragment of the same index elsewhere
  // in the symbol is not taken for them.
  task automatic inject_sorter(input int link, input string memory, input bit double);
    logic [31:0] seq;
    case (memory)
      "sorter_list_take": begin
        wait_insertion(link, 1, 0);
        `FH_SORTER.ops.list_table.macro.flip_next_write(flip_mask(double), 8 * int'(inserted.slot) + link);
        seq = inserted.seq;
      end
      "sorter_list_insert": begin
        wait_insertion(link, 0, 0);
        `FH_SORTER.ops.list_table.macro.flip_next_write(flip_mask(double), 8 * int'(inserted.slot) + link);
        seq = inserted.seq + 1;
      end
      "sorter_descriptor": begin
        wait_insertion(link, 0, 0);
        // arrival bits 0 and 1, which the lane does not use
        `FH_SORTER.desc_table.macro.flip_next_write(flip_mask(double) << 56);
        seq = inserted.seq;
      end
      // bits 0 and 1 of the first page, in the descriptor alone or also in
      // its page copy, which keeps the page fields at the same positions
      "sorter_descriptor_pages", "sorter_descriptor_both": begin
        wait_insertion(link, 0, 0);
        `FH_SORTER.desc_table.macro.flip_next_write(flip_mask(double) << 17);
        if (memory == "sorter_descriptor_both")
          `FH_SORTER.page_copy.macro.flip_next_write(flip_mask(double) << 17);
        seq = inserted.seq;
      end
      "sorter_next": begin
        wait_insertion(link, 1, 0);
        `FH_SORTER.next_table.macro.flip_next_write(flip_mask(double));
        seq = inserted.seq - 1;
      end
    endcase
    memory_error_event(memory, double, link, seq, inserted.symbol_time);
  endtask

  // lane buffers: a payload entry of one fragment, or the control entry of
  // the symbol that follows a header of the link
  function automatic logic [31:0] entry_be32(input logic [127:0] entry, input int first);
    return {entry[8*first +: 8], entry[8*first+8 +: 8], entry[8*first+16 +: 8], entry[8*first+24 +: 8]};
  endfunction

  task automatic lane_write(input int side, output int address, output logic [127:0] entry);
    do @(negedge dut.core_clk);
    while (!(side == 0 ? `FH_SIDE_LEFT.lane_buffer.macro.wr_en : `FH_SIDE_RIGHT.lane_buffer.macro.wr_en));
    address = side == 0 ? int'(`FH_SIDE_LEFT.lane_buffer.macro.wr_addr) : int'(`FH_SIDE_RIGHT.lane_buffer.macro.wr_addr);
    entry   = side == 0 ? `FH_SIDE_LEFT.lane_buffer.macro.wr_data[127:0] : `FH_SIDE_RIGHT.lane_buffer.macro.wr_data[127:0];
  endtask

  function automatic bit lane_header(input logic [127:0] entry, input int link);
    return entry[31:0] == 32'hD555_5555 && entry[47:40] == 8'(link);
  endfunction

  task automatic inject_lane(input int link, input string memory, input bit double);
    int           side = link / 4;
    int           address;
    int           region;
    logic [127:0] entry;
    logic [31:0]  seq;
    logic [31:0]  symbol;

    do lane_write(side, address, entry);
    while (!(lane_header(entry, link) && !entry[34]));
    region = address / 128;
    seq    = entry_be32(entry, 12);
    symbol = entry_be32(entry, 8);
    if (memory == "lane_payload") begin
      if (side == 0) `FH_SIDE_LEFT.lane_buffer.macro.flip_next_write(flip_mask(double), 128 * region + (address + 2) % 128);
      else `FH_SIDE_RIGHT.lane_buffer.macro.flip_next_write(flip_mask(double), 128 * region + (address + 2) % 128);
      memory_error_event(memory, double, link, seq, symbol);
      return;
    end

    // the control entry is hit as soon as it is written, long before the
    // lane can read it across the pointer synchronizer
    do lane_write(side, address, entry);
    while (!(address / 128 == region && entry[7:0] == 8'hC5));
    if (side == 0) `FH_SIDE_LEFT.lane_buffer.macro.flip_word(address, flip_mask(double));
    else `FH_SIDE_RIGHT.lane_buffer.macro.flip_word(address, flip_mask(double));
    do lane_write(side, address, entry);
    while (!lane_header(entry, link));
    memory_error_event(memory, double, link, -1, entry_be32(entry, 8));
  endtask

  // memory error counters at the end of a run, each within its bounds; a
  // negative upper bound leaves a counter unchecked
  int error_count_expected[16][2];
  int count_expected[16][2];

  task automatic expect_counter(input bit error_group, input int index, input int low, input int high);
    if (error_group) error_count_expected[index] = '{low, high};
    else count_expected[index] = '{low, high};
  endtask

  task automatic check_error_counters();
    int          addresses[$];
    logic [31:0] values[$];
    int          order[$];
    logic [31:0] counters[32];
    // in a stride that keeps ahead of the register block's counter scan
    for (int step = 0; step < 32; step++) begin
      order.push_back((step * counter_stride) % 32);
      addresses.push_back(order[step] < 16 ? regmap_element("ERROR_COUNT", order[step])
                                           : regmap_element("COUNT", order[step] - 16));
    end
    reg_read_many(addresses, values);
    foreach (order[step]) counters[order[step]] = values[step];
    for (int k = 0; k < 32; k++) begin
      int    low  = k < 16 ? error_count_expected[k][0] : count_expected[k - 16][0];
      int    high = k < 16 ? error_count_expected[k][1] : count_expected[k - 16][1];
      string name = k < 16 ? $sformatf("memory error counter %0d", k) : $sformatf("global counter %0d", k - 16);
      note($sformatf("%s = %0d", name, counters[k]));
      if (high >= 0 && (int'(counters[k]) < low || int'(counters[k]) > high))
        error(low == high ? $sformatf("%s reads %0d, expected %0d", name, counters[k], low)
                          : $sformatf("%s reads %0d, expected %0d to %0d", name, counters[k], low, high));
    end
  endtask

  // Trace FIFOs. A fragment record is hit as it is written. A
  // double error in the record FIFO travels through the ring as the damaged
  // record, one in the readout FIFO appears only at the host.
  function automatic logic [127:0] damaged_record(input logic [127:0] record, input logic [127:0] flipped);
    logic [127:0] damaged = record ^ flipped;
    damaged[7:4] = 4'hF;
    return damaged;
  endfunction

  // a self-test expects other bits flipped
  logic [127:0] trace_damage_wrong = '0;

  task automatic expect_trace_record(input string memory, input logic [127:0] record,
                                     input logic [127:0] flipped, input bit double);
    trace_damage_t damage;
    damage.memory   = memory;
    damage.record   = record;
    damage.received = (double ? damaged_record(record, flipped) : record) ^ trace_damage_wrong;
    damage.in_ring  = double && memory == "record_fifo" ? damage.received : record;
    damage.seen     = 1'b0;
    trace_damage.push_back(damage);
    memory_error_event(memory, double);
    note($sformatf("%s: record %032h expected at the host as %032h", memory, record, damage.received));
  endtask

  task automatic inject_record_fifo(input int link, input bit double);
    logic [127:0] record;
    longint       limit;
    do @(negedge dut.core_clk);
    while (!(`FH_TRACE.admit && `FH_TRACE.merged_record[7:4] == 4'd1
             && `FH_TRACE.merged_record[2:0] == 3'(link)));
    record = `FH_TRACE.merged_record;
    `FH_TRACE.u_fifo.macro.flip_next_write(flip_mask(double), int'(`FH_TRACE.admitted[8:0]));
    limit = now_ps() + 1_000_000;
    while (`FH_TRACE.u_fifo.macro.flips_done != `FH_TRACE.u_fifo.macro.flip_requests && now_ps() < limit)
      @(posedge dut.core_clk);
    if (`FH_TRACE.u_fifo.macro.flips_done != `FH_TRACE.u_fifo.macro.flip_requests)
      error("record FIFO flip never landed");
    expect_trace_record("record_fifo", record, 128'(flip_mask(double)), double);
  endtask

  // the readout FIFO holds a record as eight words, byte 2k in bits 15:8 of
  // word k, so data bits 0 and 1 of word 0 are record bits 8 and 9
  task automatic inject_readout_fifo(input bit double);
    logic [127:0] record;
    int           base;
    longint       limit;
    do @(negedge `FH_HRAM.hram_clk);
    while (!(`FH_HRAM.readout_write && `FH_HRAM.readout_address[2:0] == 3'd0
             && `FH_HRAM.readout_word[15:12] == 4'd1));
    base = int'(`FH_HRAM.readout_address);
    `FH_HRAM.u_readout.macro.flip_next_write(flip_mask(double), base);
    record[15:0] = {`FH_HRAM.readout_word[7:0], `FH_HRAM.readout_word[15:8]};
    limit = now_ps() + 1_000_000;
    for (int word = 1; word < 8; word++) begin
      do @(negedge `FH_HRAM.hram_clk);
      while (!(`FH_HRAM.readout_write && int'(`FH_HRAM.readout_address) == base + word) && now_ps() < limit);
      record[16*word +: 16] = {`FH_HRAM.readout_word[7:0], `FH_HRAM.readout_word[15:8]};
    end
    if (now_ps() >= limit || `FH_HRAM.u_readout.macro.flips_done != `FH_HRAM.u_readout.macro.flip_requests
        || `FH_HRAM.u_readout.macro.flipped_address != base)
      error("readout FIFO flip never landed on the record's first word");
    expect_trace_record("readout_fifo", record, 128'(flip_mask(double)) << 8, double);
  endtask

  task automatic check_trace_damage();
    foreach (trace_damage[k])
      if (!trace_damage[k].seen)
        error($sformatf("%s record %032h never reached the host as %032h", trace_damage[k].memory,
                        trace_damage[k].record, trace_damage[k].received));
  endtask

  // Register block position memory. An entry is flipped for a number of
  // cycles and then flipped back, and the testbench counts the scan's reads
  // of it at the macro. A window can start as the scan reaches one counter,
  // so that its first read is that counter's visit.
  int position_reads = 0;

  task automatic position_window(input int address, input bit double, input int cycles, input int counter = -1);
    logic [12:0] mask = 13'(flip_mask(double));
    logic [12:0] original;

    @(negedge dut.core_clk);
    if (counter >= 0)
      while (int'(`FH_REGS.scan) != counter) @(negedge dut.core_clk);
    original = `FH_REGS.u_positions.macro.memory[address];
    `FH_REGS.u_positions.macro.flip_word(address, mask);

    // each read counted here takes place at the next rising edge
    position_reads = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge dut.core_clk);
      if (`FH_REGS.u_positions.macro.memory[address] != (original ^ mask))
        error($sformatf("position entry %02x is not flipped in cycle %0d of its window", address, cycle));
      if (cycle == 0 && counter >= 0 && int'(`FH_REGS.scan_pipe[0]) != counter)
        error($sformatf("position window started at counter %0d, not %0d", `FH_REGS.scan_pipe[0], counter));
      if (`FH_REGS.u_positions.macro.rd_en && int'(`FH_REGS.u_positions.macro.rd_addr) == address)
        position_reads++;
    end
    `FH_REGS.u_positions.macro.flip_word(address, mask);

    @(negedge dut.core_clk);
    if (`FH_REGS.u_positions.macro.memory[address] != original)
      error($sformatf("position entry %02x not restored after its window", address));
    memory_error_event("register_position", double);
    note($sformatf("position entry %02x: %s error read %0d times in %0d cycles", address,
                   error_name(double), position_reads, cycles));
  endtask
