module tb;
  import fh_pkg::*;

  logic core_clk = 1'b0;
  logic hram_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hram_rst_n = 1'b0;
  logic global_rst_n = 1'b0;
  always #10 core_clk = ~core_clk;
  always #5.3 hram_clk = ~hram_clk;

  // sources: eight links through the link's beat sender, and the sorter
  logic [7:0]         word_valid = '0;
  logic [7:0]         word_done;
  logic [7:0][127:0]  word;
  logic [7:0]         ev_valid;
  logic [7:0]         ev_ready;
  logic [7:0][31:0]   ev_beat;
  logic               frag_valid = 1'b0;
  logic               frag_ready;
  logic [127:0]       frag_record = '0;
  logic               count_lost;
  logic               count_ring_full;
  logic               count_corrected;
  logic               count_uncorrectable;
  logic [19:0]        ring_write_core;
  logic [19:0]        ring_read_core;
  logic               ring_active;
  logic [9:0]         records_admitted;
  logic               record_read = 1'b0;
  logic [8:0]         record_address = '0;
  logic [127:0]       record_data;
  logic [19:0]        ring_write = '0;
  logic [19:0]        ring_read = '0;

  for (genvar l = 0; l < 8; l++) begin : g_link
    fh_link_beat_send #(.BEAT(RECORD_BEAT)) sender (
      .clk(core_clk), .rst_n(core_rst_n),
      .word_valid(word_valid[l]), .word_done(word_done[l]), .word(word[l]),
      .valid(ev_valid[l]), .ready(ev_ready[l]), .beat(ev_beat[l])
    );
  end

  fh_trace dut (
    .core_clk, .core_rst_n, .hram_clk, .hram_rst_n, .global_rst_n,
    .frag_valid, .frag_ready, .frag_record,
    .ev_valid, .ev_ready, .ev_beat,
    .count_lost, .count_ring_full, .count_corrected, .count_uncorrectable,
    .ring_write_core, .ring_read_core,
    .ring_active, .records_admitted, .record_read, .record_address, .record_data,
    .ring_write, .ring_read
  );

  // every record carries its source in byte 0 and a serial number above it
  logic [127:0] sent [$];
  int           serial [9];
  int           received = 0;
  int           errors = 0;
  int           lost = 0;
  int           frag_wait = 0;
  int           frag_wait_worst = 0;
  int           link_wait [8];
  int           link_wait_worst = 0;
  int           burst_wait_worst = 0;
  bit           plant_swap;
  int           load = 40;
  bit           running = 1'b0;
  bit           paired = 1'b0;
  longint unsigned cycle = 0;

  always @(posedge core_clk) cycle++;

  int           pair_worst = 0;

  function automatic logic [127:0] make_record(input int source);
    logic [127:0] record;
    record = {$urandom(), $urandom(), $urandom(), $urandom()};
    record[7:0] = 8'(source);
    record[39:8] = 32'(serial[source]);
    serial[source]++;
    return record;
  endfunction

  // link words are held until their last beat has left
  always @(posedge core_clk) begin
    #1;
    for (int l = 0; l < 8; l++) begin
      if (paired) continue;
      if (word_done[l]) word_valid[l] = 1'b0;
      else if (word_valid[l]) link_wait[l]++;
      else if (running && $urandom_range(999) < load) begin
        word[l] = make_record(l);
        sent.push_back(word[l]);
        word_valid[l] = 1'b1;
        link_wait[l] = 0;
      end
    end
  end

  always @(posedge core_clk)
    for (int l = 0; l < 8; l++)
      if (word_done[l] && link_wait[l] > link_wait_worst) link_wait_worst = link_wait[l];

  // the sorter offers a record at most every five cycles and holds it
  int frag_gap = 0;
  always @(posedge core_clk) begin
    if (frag_valid && frag_ready) begin
      frag_valid <= 1'b0;
      if (frag_wait > frag_wait_worst) frag_wait_worst = frag_wait;
    end else if (frag_valid) frag_wait++;
    frag_gap++;
    if (running && load != 0 && !frag_valid && frag_gap >= 5 && (paired || $urandom_range(99) < 50)) begin
      automatic logic [127:0] record = make_record(8);
      frag_record <= record;
      sent.push_back(record);
      frag_valid <= 1'b1;
      frag_wait = 0;
      frag_gap = 0;
    end
  end

  always @(posedge core_clk) if (count_lost) lost++;

  // controller side: take each record five cycles after its read, as the
  // HyperRAM controller does, and count it written and read at once
  logic [4:0] read_pipe = '0;
  logic [9:0] issued = '0;
  always @(posedge hram_clk) begin
    read_pipe <= {read_pipe[3:0], record_read};
    record_read <= 1'b0;
    if (ring_active && records_admitted != issued && $urandom_range(3) != 0) begin
      record_read <= 1'b1;
      issued <= issued + 1'b1;
    end
    if (record_read) record_address <= record_address + 1'b1;
    if (read_pipe[4]) begin
      ring_write <= ring_write + 1'b1;
      ring_read <= ring_read + 1'b1;
    end
    if (read_pipe[4]) begin
      automatic int source = int'(record_data[7:0]);
      automatic logic [127:0] record = record_data;
      automatic int found = -1;
      if (plant_swap) record[127] = ~record[127];
      received++;
      foreach (sent[k])
        if (found < 0 && int'(sent[k][7:0]) == source) found = k;
      if (found < 0) begin
        errors++;
        if (errors < 10) $display("ERROR record %032h from no source", record);
      end else begin
        automatic logic [127:0] want = sent[found];
        sent.delete(found);
        if (record != want) begin
          errors++;
          if (errors < 10) $display("ERROR source %0d record %032h, expected %032h", source, record, want);
        end
      end
    end
  end

  always @(posedge core_clk)
    if (count_ring_full || count_corrected || count_uncorrectable) begin
      errors++;
      $display("ERROR ring full or ECC event without a cause %b%b%b", count_ring_full, count_corrected, count_uncorrectable);
    end

  initial begin
    plant_swap = $test$plusargs("plant_swap");
    foreach (serial[s]) serial[s] = 0;
    foreach (link_wait[l]) link_wait[l] = 0;
    repeat (3) @(posedge core_clk);
    global_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hram_rst_n = 1'b1;
    wait (dut.core_active && dut.ring_active);
    @(posedge core_clk);
    running = 1'b1;

    // light load, then every link busy at once
    repeat (20000) @(posedge core_clk);
    load = 1000;
    repeat (20000) @(posedge core_clk);
    load = 0;
    repeat (2000) @(posedge core_clk);

    // every link raises one record in the same cycle, as at a link enable;
    // each must be handed over at once, since a request waits for it
    link_wait_worst = 0;
    for (int n = 0; n < 20; n++) begin
      @(posedge core_clk);
      #2;
      for (int l = 0; l < 8; l++) begin
        word[l] = make_record(l);
        sent.push_back(word[l]);
        word_valid[l] = 1'b1;
        link_wait[l] = 0;
      end
      repeat (200) @(posedge core_clk);
    end
    burst_wait_worst = link_wait_worst;
    if (burst_wait_worst > 4) begin
      errors++;
      $display("ERROR a link record of a burst waited %0d cycles", burst_wait_worst);
    end
    repeat (200) @(posedge core_clk);

    // every link raises two records back to back, as an estimator does for a
    // response that completes acquisition, while the sorter sends at its
    // highest rate
    paired = 1'b1;
    load = 1000;
    for (int n = 0; n < 20; n++) begin
      @(posedge core_clk);
      #2;
      for (int l = 0; l < 8; l++) begin
        fork
          automatic int link = l;
          begin
            automatic longint unsigned start = cycle;
            word[link] = make_record(link);
            sent.push_back(word[link]);
            word_valid[link] = 1'b1;
            do @(negedge core_clk); while (!word_done[link]);
            @(posedge core_clk);
            #2;
            word[link] = make_record(link);
            sent.push_back(word[link]);
            do @(negedge core_clk); while (!word_done[link]);
            if (int'(cycle - start) > pair_worst) pair_worst = int'(cycle - start);
            @(posedge core_clk);
            #2 word_valid[link] = 1'b0;
          end
        join_none
      end
      wait fork;
      repeat (50) @(posedge core_clk);
    end
    load = 0;
    paired = 1'b0;
    repeat (200) @(posedge core_clk);

    if (sent.size() != 0) begin
      errors++;
      $display("ERROR %0d records never arrived", sent.size());
    end
    if (lost != 0) begin
      errors++;
      $display("ERROR %0d records lost", lost);
    end
    if (frag_wait_worst > 0) begin
      errors++;
      $display("ERROR a fragment record waited %0d cycles", frag_wait_worst);
    end
    if (errors == 0)
      $display("PASS trace: %0d records, longest link record wait in a burst %0d cycles, two records %0d cycles",
               received, burst_wait_worst, pair_worst);
    else $display("FAIL trace: %0d errors in %0d records", errors, received);
    $finish;
  end

endmodule
