module tb;
  import fh_pkg::*;
  import fh_regmap_pkg::*;

  `include "tb/top/fh_tb_regmap.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  localparam int COUNTERS = 224;
  localparam int WAIT_LIMIT = 230;

  logic              psel = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite = 1'b0;
  logic [11:0]       paddr = '0;
  logic [31:0]       pwdata = '0;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic [7:0][15:0]  link_count_inc = '0;
  logic [15:0]       global_count_inc = '0;
  logic [15:0]       error_count_inc = '0;
  logic [7:0][7:0]   class_count_inc = '0;
  logic [31:0]       status_in = '0;
  logic [3:0]        startup_attempts = '0;
  logic [15:0]       startup_capture = '0;
  logic [31:0]       egress_offset = '0;
  logic [7:0][1:0]   link_state = '0;
  logic [7:0][31:0]  link_estimate = '0;
  logic [7:0]        link_estimate_valid = '0;
  logic [19:0]       ring_write = '0;
  logic [19:0]       ring_read = '0;
  logic [31:0]       hram_status = '0;
  logic [31:0]       trace_discarded = '0;
  logic              mdio_start;
  logic [26:0]       mdio_command;
  logic              mdio_busy = 1'b0;
  logic [15:0]       mdio_read_data = '0;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;

  // planted faults, each of which a check below must report
  string plant = "";
  logic [15:0] error_inc_seen;
  logic [19:0] ring_read_seen;
  logic        mdio_busy_seen;
  logic [7:0][7:0] class_inc_seen;

  assign error_inc_seen = plant == "error_event" ? error_count_inc & ~16'h0020 : error_count_inc;
  assign ring_read_seen = plant == "ring_read" ? ring_read + 20'd1 : ring_read;
  assign mdio_busy_seen = plant == "mdio_busy" ? 1'b0 : mdio_busy;

  // the first two class counters of link 6 trade places, as a wrong address would
  always_comb begin
    class_inc_seen = class_count_inc;
    if (plant == "class_address") begin
      class_inc_seen[6][0] = class_count_inc[6][1];
      class_inc_seen[6][1] = class_count_inc[6][0];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fh_regs dut (
    .clk, .rst_n,
    .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .link_enable(), .release_enable(), .deadline_offset(), .window_early(), .window_late(),
    .hold_limit(), .symbol_period(), .symbol_origin(), .lane_budget(), .link_page_quota(),
    .exchange_period(), .outlier_limit(), .gain(), .acquire_count(), .loss_count(),
    .soft_reset(), .ecc_inject_single(), .ecc_inject_double(), .startup_request(),
    .air_time(), .load_strobe(), .load_value(), .load_allowed(1'b0),
    .egress_running(status_in[0]), .startup_busy(status_in[1]), .startup_failed(status_in[2]),
    .startup_attempts(startup_attempts), .startup_capture(startup_capture), .offset_valid(status_in[4]),
    .egress_offset(egress_offset), .sorter_empty(status_in[24]), .store_ready(status_in[25]),
    .link_state(link_state), .link_estimate(link_estimate), .link_estimate_valid(link_estimate_valid),
    .trace_ring_write(ring_write), .trace_ring_read(ring_read_seen), .hram_status(hram_status), .trace_discarded(trace_discarded),
    .mdio_start, .mdio_command, .mdio_busy(mdio_busy_seen), .mdio_read_data,
    .link_count_inc, .global_count_inc, .error_count_inc(error_inc_seen), .class_count_inc(class_inc_seen),
    .ecc_corrected, .ecc_uncorrectable,
    .recovery_auto, .recovery_start, .recovery_margin, .recovery_state, .recovery_last_cause, .recovery_failed,
    .recoveries, .recoveries_merged, .reclaimed_pages, .reclaimed_descriptors, .audit_leak_valid,
    .audit_leak_slot, .recovery_cutoff_inc
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reference counts, kept for the last 16 cycles
  localparam int HISTORY = 16;
  longint unsigned cycle = 0;
  logic [31:0] expected [HISTORY][COUNTERS];
  logic [31:0] running [COUNTERS];
  int          rate [COUNTERS];
  bit          clear_now = 1'b0;
  int          errors = 0;
  int          reads = 0;
  int          saturated_reads = 0;
  int          saturate_counter = -1;
  int          wrap_counter = -1;
  int          longest_wait = 0;
  int          wait_limit = WAIT_LIMIT;
  bit          planted_slip = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors < 100) $display("ERROR %s", text);
  endfunction

  function automatic logic [31:0] add_saturated(input logic [31:0] value, input logic [31:0] step);
    logic [32:0] sum = {1'b0, value} + {1'b0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic event_of(input int i);
    if (i < 128) return link_count_inc[i / 16][i % 16];
    if (i < 144) return global_count_inc[i - 128];
    if (i < 160) return error_count_inc[i - 144];
    return class_count_inc[(i - 160) / 8][(i - 160) % 8];
  endfunction

  function automatic void draw_events();
    for (int i = 0; i < COUNTERS; i++) begin
      logic event_bit;
      event_bit = rst_n && ($urandom_range(99) < rate[i]);
      if (i < 128) link_count_inc[i / 16][i % 16] = event_bit;
      else if (i < 144) global_count_inc[i - 128] = event_bit;
      else if (i < 160) error_count_inc[i - 144] = event_bit;
      else class_count_inc[(i - 160) / 8][(i - 160) % 8] = event_bit;
    end
  endfunction

  // at each edge the events of the period that ends are counted, and the
  // count of period c is kept in expected[c]; new events follow the edge
  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (clear_now) running[i] = '0;
      else if (event_of(i)) running[i] = add_saturated(running[i], 32'd1);
      expected[cycle % HISTORY][i] = running[i];
    end
    clear_now = 1'b0;
    cycle++;
    #1 draw_events();
  end

  // one counter is lifted close to saturation by overriding one write-back
  // of the scan; the value written stands for the count five periods earlier
  always @(negedge clk) begin
    if (saturate_counter >= 0 && dut.counter_wr && !dut.zero_pipe[3]
        && int'(dut.scan_pipe[3]) == saturate_counter) begin
      automatic int index = saturate_counter;
      automatic logic [31:0] lift = 32'hFFFF_FF00;
      automatic logic [31:0] sampled = expected[(cycle - 5) % HISTORY][index];
      force dut.counter_value = lift;
      saturate_counter = -1;
      running[index] = lift + (running[index] - sampled);
      for (int c = 1; c <= 5; c++) begin
        automatic int slot = int'((cycle - c) % HISTORY);
        expected[slot][index] = lift + (expected[slot][index] - sampled);
      end
      @(posedge clk);
      #1 release dut.counter_value;
    end
  end

  // planted fault: the write-back of one counter wraps instead of saturating
  always @(negedge clk) begin
    if (wrap_counter >= 0 && dut.counter_wr && !dut.zero_pipe[3] && int'(dut.scan_pipe[3]) == wrap_counter
        && dut.counter_sum[32]) begin
      automatic logic [31:0] wrapped = dut.counter_sum[31:0];
      force dut.counter_value = wrapped;
      @(posedge clk);
      #1 release dut.counter_value;
    end
  end

  // mdio master stand-in: busy from the second cycle after an accepted
  // command write, read data moving while a read frame runs; the block
  // itself shows busy in the cycle between
  logic [26:0] mdio_expected_command = '0;
  bit          mdio_accept_pending = 1'b0;
  bit          mdio_start_cycle = 1'b0;
  logic [26:0] mdio_pending_command;
  int          mdio_left = 0;
  int          mdio_frames = 0;
  int          mdio_ignored = 0;
  logic [15:0] mdio_final_data;

  always @(posedge clk) begin
    if (mdio_start && !mdio_accept_pending) error("mdio_start without an accepted MDIO_COMMAND write");
    if (!mdio_start && mdio_accept_pending) error("MDIO_COMMAND write accepted without mdio_start");
    if (mdio_start && mdio_accept_pending && mdio_command != mdio_pending_command)
      error($sformatf("mdio_command %07x, written %07x", mdio_command, mdio_pending_command));
    if (mdio_start && mdio_busy) error("mdio_start while a frame runs");
    if (mdio_start) begin
      mdio_frames++;
      mdio_left <= $urandom_range(60, 8);
      mdio_busy <= 1'b1;
      mdio_final_data <= 16'($urandom());
    end else if (mdio_left > 1) begin
      mdio_left <= mdio_left - 1;
      if (mdio_expected_command[26]) mdio_read_data <= {mdio_read_data[14:0], 1'($urandom())};
    end else if (mdio_left == 1) begin
      mdio_left <= 0;
      mdio_busy <= 1'b0;
      if (mdio_expected_command[26]) mdio_read_data <= mdio_final_data;
    end

    // a write starts a frame unless one is running
    mdio_start_cycle <= 1'b0;
    mdio_accept_pending = 1'b0;
    if (psel && penable && pwrite && paddr == MDIO_COMMAND_ADDRESS) begin
      if (!mdio_busy && !mdio_start) begin
        mdio_accept_pending = 1'b1;
        mdio_start_cycle <= 1'b1;
        mdio_pending_command = pwdata[26:0];
        mdio_expected_command = pwdata[26:0];
      end else begin
        mdio_ignored++;
      end
    end
  end

  // status reads take their value in the setup cycle
  logic [31:0] status_expected;

  always @(posedge clk)
    if (psel && !penable && !pwrite && paddr == MDIO_STATUS_ADDRESS)
      status_expected = {15'd0, mdio_busy || mdio_start_cycle, mdio_read_data};

  // no memory error is planted, so neither ECC outcome may fire
  always @(posedge clk)
    if (rst_n && (ecc_corrected || ecc_uncorrectable))
      error($sformatf("ECC outcome of the counter memories without an error (cycle %0d)", cycle));

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    psel = 1'b1; pwrite = 1'b1; paddr = address; pwdata = data;
    @(negedge clk);
    penable = 1'b1;
    #1;
    while (!pready) @(negedge clk);
    if (address == CONTROL_ADDRESS && data[CONTROL_COUNTERS_CLEAR_LSB]) clear_now = 1'b1;
    @(posedge clk);
    #2;
    psel = 1'b0; penable = 1'b0; pwrite = 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output longint unsigned done);
    int waited = 0;
    @(negedge clk);
    psel = 1'b1; pwrite = 1'b0; paddr = address;
    @(negedge clk);
    penable = 1'b1;
    #1;
    while (!pready) begin
      @(negedge clk);
      #1;
      waited++;
    end
    data = prdata;
    done = cycle;
    if (waited > longest_wait) longest_wait = waited;
    if (waited > wait_limit)
      error($sformatf("read of %03x held pready low for %0d cycles, over %0d", address, waited, wait_limit));
    @(posedge clk);
    #2;
    psel = 1'b0; penable = 1'b0;
  endtask

  function automatic logic [11:0] counter_address(input int index);
    if (index < 128) return 12'(regmap_element("LINK_COUNT", index / 16, index % 16));
    if (index < 144) return 12'(regmap_element("COUNT", index - 128));
    if (index < 160) return 12'(regmap_element("ERROR_COUNT", index - 144));
    return 12'(regmap_element("CLASS_COUNT", (index - 160) / 8, (index - 160) % 8));
  endfunction

  // a read returns the count of the cycle six before its completion
  task automatic check_counter(input int index);
    logic [31:0]     value;
    logic [31:0]     want;
    longint unsigned done;
    bus_read(counter_address(index), value, done);
    want = expected[(done - 6) % HISTORY][index];
    if (planted_slip) want = expected[(done - 5) % HISTORY][index];
    reads++;
    if (value == 32'hFFFF_FFFF) saturated_reads++;
    if (value != want)
      error($sformatf("counter %0d at %03x read %0d, expected %0d (cycle %0d)", index, counter_address(index),
                      value, want, done));
  endtask

  // every register word of page 0 against the value written or driven
  task automatic check_word(input logic [11:0] address, input logic [31:0] want);
    logic [31:0]     value;
    longint unsigned done;
    bus_read(address, value, done);
    if (value != want) error($sformatf("register %03x read %08x, expected %08x", address, value, want));
  endtask

  function automatic logic [11:0] address_of(input string name);
    int address = regmap_address(name);
    if (address < 0) error($sformatf("register %s is not in the map", name));
    return 12'(address);
  endfunction

  // the writable registers of page 0 and the bits that read back, and the
  // read-only ones whose writes are ignored
  typedef struct {
    string       name;
    logic [31:0] mask;
  } writable_t;

  writable_t writable[$] = '{
    '{"CONTROL", 32'h0000_FF01}, '{"AIR_TIME_LOAD", 32'hFFFF_FFFF}, '{"DEADLINE_OFFSET", 32'hFFFF_FFFF},
    '{"WINDOW_EARLY", 32'hFFFF_FFFF}, '{"WINDOW_LATE", 32'hFFFF_FFFF}, '{"HOLD_LIMIT", 32'hFFFF_FFFF},
    '{"SYMBOL_PERIOD", 32'h0000_FFFF}, '{"SYMBOL_ORIGIN", 32'hFFFF_FFFF}, '{"LANE_BUDGET", 32'h0000_FFFF},
    '{"LINK_PAGE_QUOTA", 32'h0000_0FFF}, '{"EXCHANGE_PERIOD", 32'h000F_FFFF}, '{"OUTLIER_LIMIT", 32'h0000_0FFF},
    '{"ESTIMATOR", 32'h0000_FFFF}, '{"SOFT_RESET", 32'h0000_1FFF}};
  string read_only[$] = '{"TRACE_RING_WRITE", "TRACE_RING_READ", "TRACE_RING_FILL", "HRAM_STATUS", "MDIO_STATUS",
                          "STORE_LEAKS", "TRACE_RING_DISCARDED"};

  // word addresses that the map leaves undefined, which read 0
  int undefined[$];

  initial
    for (int address = 0; address < 4096; address += 4)
      if (regmap_name(address) == "") undefined.push_back(address);

  // ring pointers with the fill anywhere from empty to full, across the
  // wrap of the 20-bit pointers
  task automatic draw_ring(input int shape);
    logic [19:0] fill;
    case (shape)
      0: fill = '0;
      1: fill = 20'd524288;
      2: fill = 20'd524287;
      default: fill = 20'($urandom_range(524288));
    endcase
    ring_read = shape % 2 == 0 ? 20'($urandom()) : 20'hFFFFF - 20'($urandom_range(15));
    ring_write = ring_read + fill;
  endtask

  task automatic check_registers(input int pass);
    logic [31:0] written [$];
    logic [31:0] status_want;
    logic [19:0] fill;
    foreach (writable[w]) begin
      written.push_back($urandom() & writable[w].mask);
      bus_write(address_of(writable[w].name),
                written[w] | (writable[w].name == "CONTROL" ? 32'h0 : ~writable[w].mask));
    end
    status_in = $urandom() & 32'h0300_0017;
    startup_attempts = 4'($urandom());
    startup_capture = 16'($urandom());
    egress_offset = $urandom();
    for (int l = 0; l < 8; l++) begin
      link_state[l] = 2'($urandom());
      link_estimate[l] = $urandom();
      link_estimate_valid[l] = 1'($urandom());
    end
    draw_ring(pass);
    hram_status = $urandom();
    trace_discarded = $urandom();
    fill = ring_write - ring_read;

    // writes to read-only words and to counters are ignored
    foreach (read_only[k]) bus_write(address_of(read_only[k]), $urandom());
    bus_write(counter_address(144 + $urandom_range(15)), $urandom());
    bus_write(counter_address(160 + $urandom_range(63)), $urandom());

    status_want = status_in;
    for (int l = 0; l < 8; l++) begin
      status_want[8 + l] = link_state[l] == 2'd3;
      status_want[16 + l] = link_state[l] >= 2'd2;
    end
    check_word(ID_ADDRESS, ID_RESET);
    check_word(STATUS_ADDRESS, status_want);
    foreach (writable[w]) check_word(address_of(writable[w].name), written[w]);
    check_word(EGRESS_OFFSET_ADDRESS, egress_offset);
    check_word(STARTUP_STATUS_ADDRESS, {startup_capture, 12'd0, startup_attempts});
    check_word(ECC_INJECT_ADDRESS, 32'h0);
    check_word(TRACE_RING_WRITE_ADDRESS, {12'd0, ring_write});
    check_word(TRACE_RING_READ_ADDRESS, {12'd0, ring_read});
    check_word(TRACE_RING_FILL_ADDRESS, {12'd0, fill});
    check_word(HRAM_STATUS_ADDRESS, hram_status);
    check_word(TRACE_RING_DISCARDED_ADDRESS, trace_discarded);
    check_word(MDIO_COMMAND_ADDRESS, {5'd0, mdio_expected_command});
    for (int l = 0; l < 8; l++) begin
      check_word(12'(regmap_element("LINK_ESTIMATE", l)), link_estimate[l]);
      check_word(12'(regmap_element("LINK_STATE", l)), {29'd0, link_estimate_valid[l], link_state[l]});
    end

    // undefined words read 0, a few at random in each pass
    repeat (8) check_word(12'(undefined[$urandom_range(undefined.size() - 1)]), 32'h0);
  endtask

  // MDIO_COMMAND and MDIO_STATUS: a command while a frame runs is ignored
  task automatic check_status_read();
    logic [31:0]     value;
    longint unsigned done;
    bus_read(MDIO_STATUS_ADDRESS, value, done);
    if (value != status_expected) error($sformatf("MDIO_STATUS read %08x, expected %08x", value, status_expected));
  endtask

  task automatic check_mdio();
    int frames = mdio_frames;
    int ignored = mdio_ignored;
    logic [31:0] command;
    for (int n = 0; n < 40; n++) begin
      command = $urandom();
      bus_write(MDIO_COMMAND_ADDRESS, command);
      check_status_read();
      // a second command while the frame runs, and status reads until it ends
      if ($urandom_range(1)) bus_write(MDIO_COMMAND_ADDRESS, $urandom());
      check_word(MDIO_COMMAND_ADDRESS, {5'd0, mdio_expected_command});
      if (mdio_expected_command != command[26:0]) error("MDIO_COMMAND does not hold the accepted command");
      while (mdio_busy) check_status_read();
      check_status_read();
      repeat ($urandom_range(3)) @(posedge clk);
    end
    if (mdio_frames - frames != 40) error($sformatf("%0d mdio frames for 40 commands", mdio_frames - frames));
    if (mdio_ignored == ignored) error("no MDIO_COMMAND write met a running frame");
  endtask

  initial begin
    logic [31:0]     value;
    longint unsigned done;
    void'($value$plusargs("plant=%s", plant));
    planted_slip = plant == "slip";
    if (plant == "wait_limit") wait_limit = WAIT_LIMIT - 8;
    for (int i = 0; i < COUNTERS; i++) begin
      running[i] = '0;
      case (i % 4)
        0: rate[i] = 100;
        1: rate[i] = 50;
        2: rate[i] = 3;
        default: rate[i] = 0;
      endcase
    end
    foreach (expected[c, i]) expected[c][i] = '0;
    repeat (4) @(posedge clk);
    // events start in the first cycle out of reset
    #3 rst_n = 1'b1;
    draw_events();

    bus_read(ID_ADDRESS, value, done);
    if (value != ID_RESET) error($sformatf("ID read %08x", value));

    // reads from the first pass on, then at random
    for (int k = 0; k < 400; k++) check_counter($urandom_range(COUNTERS - 1));
    for (int k = 0; k < COUNTERS; k++) check_counter(k);

    // clears, each followed at once by reads that must wait for the pass
    for (int n = 0; n < 20; n++) begin
      repeat ($urandom_range(300)) @(posedge clk);
      #2 bus_write(CONTROL_ADDRESS, 32'(1) << CONTROL_COUNTERS_CLEAR_LSB);
      for (int k = 0; k < 20; k++) check_counter($urandom_range(COUNTERS - 1));
    end

    // saturation of a link, a global, an error and a class counter, each
    // counting every cycle
    for (int pick = 0; pick < 4; pick++) begin
      automatic int index = pick == 0 ? 4 : pick == 1 ? 132 : pick == 2 ? 148 : 220;
      saturate_counter = index;
      if (plant == "wrap" && pick == 2) wrap_counter = index;
      while (saturate_counter >= 0) @(posedge clk);
      repeat (600) @(posedge clk);
      for (int k = 0; k < 4; k++) check_counter(index);
      for (int k = 0; k < 40; k++) check_counter($urandom_range(COUNTERS - 1));
    end
    if (saturated_reads < 16) error($sformatf("only %0d reads saw a saturated counter", saturated_reads));

    for (int k = 0; k < 400; k++) check_counter($urandom_range(COUNTERS - 1));
    for (int k = 0; k < COUNTERS; k++) check_counter(k);
    for (int pass = 0; pass < 20; pass++) check_registers(pass);
    check_mdio();
    check_registers(1);
    check_recovery();
    foreach (undefined[k]) check_word(12'(undefined[k]), 32'h0);

    if (errors == 0)
      $display("PASS regs: %0d counter reads, %0d saturated, longest wait %0d cycles, %0d mdio frames, %0d commands ignored, %0d undefined words read 0",
               reads, saturated_reads, longest_wait, mdio_frames, mdio_ignored, undefined.size());
    else $display("FAIL regs: %0d errors in %0d counter reads", errors, reads);
    $finish;
  end

  // store recovery registers
  logic             recovery_auto;
  logic             recovery_start;
  logic [15:0]      recovery_margin;
  logic [1:0]       recovery_state = '0;
  logic [3:0]       recovery_last_cause = '0;
  logic             recovery_failed = 1'b0;
  logic [15:0]      recoveries = '0;
  logic [15:0]      recoveries_merged = '0;
  logic [11:0]      reclaimed_pages = '0;
  logic [8:0]       reclaimed_descriptors = '0;
  logic             audit_leak_valid = 1'b0;
  logic [4:0]       audit_leak_slot = '0;
  logic [7:0]       recovery_cutoff_inc = '0;
  int               cutoff_rate = 0;
  int               start_pulses = 0;
  logic [15:0]      cutoff_expected [8];

  // reference cut-off counts; a clear acts at the end of its access cycle and wins
  always @(posedge clk) begin
    if (recovery_start) start_pulses++;
    for (int l = 0; l < 8; l++)
      if (!rst_n || (psel && penable && pwrite && paddr == CONTROL_ADDRESS && pwdata[3])) cutoff_expected[l] = '0;
      else if (recovery_cutoff_inc[l] && cutoff_expected[l] != 16'hFFFF) cutoff_expected[l]++;
    #1;
    for (int l = 0; l < 8; l++) recovery_cutoff_inc[l] = rst_n && $urandom_range(99) < cutoff_rate;
  end

  task automatic check_cutoff_counts(input string when);
    logic [31:0]     value;
    longint unsigned done;
    cutoff_rate = 0;
    repeat (2) @(posedge clk);
    for (int l = 0; l < 8; l++) begin
      bus_read(12'(regmap_element("RECOVERY_CUTOFF", l)), value, done);
      if (value != {16'd0, cutoff_expected[l]})
        error($sformatf("RECOVERY_CUTOFF[%0d] %s read %08x, expected %04x", l, when, value, cutoff_expected[l]));
    end
  endtask

  task automatic check_recovery();
    logic [31:0]     value;
    longint unsigned done;
    logic [15:0]     margin;
    int              pulses;

    // reset values, and a start write that turns automatic recovery off
    check_word(RECOVERY_CONTROL_ADDRESS, 32'h1);
    check_word(RECOVERY_MARGIN_ADDRESS, 32'd4000);
    if (!recovery_auto || recovery_margin != 16'd4000) error("recovery outputs not at their reset values");
    pulses = start_pulses;
    bus_write(RECOVERY_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    repeat (4) @(posedge clk);
    if (start_pulses - pulses != 1) error($sformatf("%0d start pulses for one start write", start_pulses - pulses));
    if (recovery_auto) error("auto enable still on after a write of 0");
    check_word(RECOVERY_CONTROL_ADDRESS, 32'h0);
    bus_write(RECOVERY_CONTROL_ADDRESS, 32'h1);
    repeat (4) @(posedge clk);
    if (start_pulses - pulses != 1 || !recovery_auto) error("write without start pulsed, or auto enable off");
    margin = 16'($urandom());
    bus_write(RECOVERY_MARGIN_ADDRESS, {16'hDEAD, margin});
    check_word(RECOVERY_MARGIN_ADDRESS, {16'd0, margin});
    if (recovery_margin != margin) error("RECOVERY_MARGIN output differs from the register");

    // status fields from their sources, the audit result kept until reset
    for (int pass = 0; pass < 8; pass++) begin
      logic [4:0] slot;
      recovery_state = 2'($urandom_range(2));
      recovery_last_cause = 4'($urandom_range(8));
      recovery_failed = 1'($urandom());
      recoveries = 16'($urandom());
      recoveries_merged = 16'($urandom());
      reclaimed_pages = 12'($urandom());
      reclaimed_descriptors = 9'($urandom_range(256));
      slot = 5'($urandom());
      if (pass > 1) begin
        @(negedge clk);
        audit_leak_slot = slot;
        audit_leak_valid = 1'b1;
        @(negedge clk);
        audit_leak_valid = 1'b0;
        audit_leak_slot = ~slot;
      end
      check_word(RECOVERY_STATUS_ADDRESS, {10'd0, pass > 1, pass > 1 ? slot : 5'd0, 7'd0, recovery_failed, recovery_last_cause,
                           2'd0, recovery_state});
      check_word(RECOVERY_COUNT_ADDRESS, {recoveries_merged, recoveries});
      check_word(RECOVERY_RECLAIMED_ADDRESS, {7'd0, reclaimed_descriptors, 4'd0, reclaimed_pages});
    end

    // cut-off counts under increments, across a clear, and at saturation
    cutoff_rate = 30;
    repeat (500) @(posedge clk);
    check_cutoff_counts("after increments");
    cutoff_rate = 100;
    repeat (50) @(posedge clk);
    bus_write(CONTROL_ADDRESS, 32'h0000_0008);
    repeat (7) @(posedge clk);
    check_cutoff_counts("after a clear");
    cutoff_rate = 100;
    repeat (66000) @(posedge clk);
    check_cutoff_counts("at saturation");
    for (int l = 0; l < 8; l++)
      if (cutoff_expected[l] != 16'hFFFF) error($sformatf("RECOVERY_CUTOFF[%0d] did not saturate", l));
    bus_write(CONTROL_ADDRESS, 32'h0000_0008);
    check_cutoff_counts("after the last clear");
  endtask

  initial begin
    #20ms;
    $display("FAIL regs: timeout");
    $finish;
  end

endmodule
