`timescale 1ns / 1ps

module tb_event_cross;

  localparam int KINDS = 3;
  localparam int BACKLOG = 8;
  localparam int WINDOW = 3;
  localparam int DRAIN = 64;
  localparam int HOLD_LIMIT = 20000;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  real              src_period = 6.667;
  real              dst_period = 20.0;
  logic             chip_rst_n = 1'b1;
  logic             dst_request_n = 1'b1;
  logic             dst_rst_n;
  logic [KINDS-1:0] src_event = '0;
  logic [KINDS-1:0] dst_event;
  logic [KINDS-1:0] dst_arriving;

  // the destination reset asserts at once and releases on dst_clk, as a
  // unit reset of the chip does, and the chip reset releases at any time
  cell_reset_sync dst_reset (.clk(dst_clk), .rst_n_in(dst_request_n), .rst_n_out(dst_rst_n));

  fh_event_cross #(.WIDTH(KINDS)) dut (
    .src_clk, .src_rst_n(chip_rst_n), .src_event,
    .dst_clk, .dst_rst_n, .dst_event, .dst_arriving
  );

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] % limit);
  endfunction

  // source side
  int  quota [KINDS];
  int  quota_permille [KINDS];
  int  traffic_permille [KINDS];
  bit  traffic = 1'b0;
  bit  unlimited [KINDS];
  int  behind [KINDS];
  int  source_count [KINDS];
  int  source_up = 0;

  // scoreboard of the epoch since the last reset ended
  realtime reset_end = 0.0;
  int      made_before [KINDS];
  int      made_window [KINDS];
  int      made_after [KINDS];
  int      pulses [KINDS];
  bit      replayed [KINDS];

  // totals
  int    errors = 0;
  int    events_made = 0;
  int    events_given = 0;
  int    settle_checks = 0;
  int    sweep_trials = 0;
  int    chip_resets = 0;
  int    overloads = 0;
  int    window_events = 0;
  int    reset_events = 0;
  bit    [15:0] counts_reached [KINDS];
  string phase = "start";
  string replay_counts [KINDS];

  function automatic int quota_left();
    int sum;
    sum = 0;
    for (int i = 0; i < KINDS; i++) sum += quota[i];
    return sum;
  endfunction

  function automatic int backlog();
    int sum;
    sum = 0;
    for (int i = 0; i < KINDS; i++) sum += behind[i];
    return sum;
  endfunction

  function automatic int window_total();
    int sum;
    sum = 0;
    for (int i = 0; i < KINDS; i++) sum += made_window[i];
    return sum;
  endfunction

  function automatic int before_total();
    int sum;
    sum = 0;
    for (int i = 0; i < KINDS; i++) sum += made_before[i];
    return sum;
  endfunction

  // the first three errors of each phase are shown
  int phase_errors = 0;
  int errors_shown = 0;

  task automatic fail(string what);
    errors++;
    phase_errors++;
    if (phase_errors <= 3 && errors_shown < 300) begin
      $display("ERROR %0.3f ns, %s: %s", $realtime, phase, what);
      errors_shown++;
    end
  endtask

  task automatic set_phase(string name);
    phase = name;
    phase_errors = 0;
  endtask

  function automatic void start_epoch();
    reset_end = $realtime;
    for (int i = 0; i < KINDS; i++) begin
      made_window[i] = 0;
      made_after[i] = 0;
      pulses[i] = 0;
      behind[i] = src_event[i] ? 1 : 0;
    end
  endfunction

  always @(posedge dst_rst_n) if (chip_rst_n) start_epoch();
  always @(posedge chip_rst_n) if (dst_rst_n) start_epoch();

  // The event register is reset with the chip, as the logic that makes the
  // events is, and the source counts modulo 16 from that reset.
  bit fire;

  always @(posedge src_clk or negedge chip_rst_n)
    if (!chip_rst_n) begin
      src_event <= '0;
      source_up = 0;
      for (int i = 0; i < KINDS; i++) begin
        source_count[i] = 0;
        behind[i] = 0;
      end
    end else begin
      for (int i = 0; i < KINDS; i++)
        if (src_event[i]) begin
          events_made++;
          source_count[i] = (source_count[i] + 1) % 16;
          if (!dst_rst_n || $realtime <= reset_end) made_before[i]++;
          else if ($realtime <= reset_end + WINDOW * dst_period) made_window[i]++;
          else made_after[i]++;
        end

      // the crossing's own source reset releases within four edges
      if (source_up < 4) source_up++;

      for (int i = 0; i < KINDS; i++) begin
        fire = 1'b0;
        if (source_up >= 4 && (unlimited[i] || behind[i] < BACKLOG)) begin
          if (quota[i] > 0) fire = random_below(1000) < quota_permille[i];
          else if (traffic) fire = random_below(1000) < traffic_permille[i];
        end
        if (fire) begin
          if (quota[i] > 0) quota[i]--;
          behind[i]++;
        end
        src_event[i] <= fire;
      end
    end

  // destination side: pulses against events made since the reset ended
  logic [KINDS-1:0] arriving_before = '0;
  bit               reset_in_cycle = 1'b1;
  bit               in_reset;
  bit               touched;

  always @(negedge dst_rst_n) reset_in_cycle = 1'b1;

  always @(posedge dst_clk) begin
    in_reset = !dst_rst_n || !chip_rst_n;
    touched = reset_in_cycle || !dst_rst_n;
    reset_in_cycle = 1'b0;
    if (^{dst_event, dst_arriving} === 1'bx) fail($sformatf("dst_event %b, dst_arriving %b", dst_event, dst_arriving));

    for (int i = 0; i < KINDS; i++) begin
      if (dst_event[i] === 1'b1) begin
        if (in_reset) fail($sformatf("kind %0d: dst_event pulse while in reset", i));
        else begin
          pulses[i]++;
          events_given++;
          behind[i]--;
          if (pulses[i] > made_window[i] + made_after[i]) begin
            replayed[i] = 1'b1;
            fail($sformatf("kind %0d: pulse %0d since the reset ended, but only %0d events made since (%0d in the settling window), %0d made before",
                           i, pulses[i], made_window[i] + made_after[i], made_window[i], made_before[i]));
          end
        end
      end
      if (dst_arriving[i] === 1'b1 && in_reset) fail($sformatf("kind %0d: dst_arriving high while in reset", i));
      if (!touched && dst_event[i] !== arriving_before[i])
        fail($sformatf("kind %0d: dst_event %b after dst_arriving %b", i, dst_event[i], arriving_before[i]));
    end
    arriving_before = dst_arriving;
  end

  // sequences
  int group_start = 0;

  task automatic report_group(string name);
    $display("%s: %0d errors", name, errors - group_start);
    group_start = errors;
  endtask

  task automatic wait_quota();
    int cycles;
    cycles = 0;
    while (quota_left() > 0 && cycles < HOLD_LIMIT) begin
      @(posedge dst_clk);
      cycles++;
    end
    if (cycles >= HOLD_LIMIT) begin
      fail($sformatf("events held back for %0d dst_clk cycles with %0d behind", HOLD_LIMIT, backlog()));
      for (int i = 0; i < KINDS; i++) quota[i] = 0;
    end
    @(posedge src_clk);
    @(posedge src_clk);
  endtask

  // Every event made after the settling window must have given its pulse
  // once the source has been quiet for DRAIN cycles, which is far more than
  // a backlog of 8 and the synchronizer take.
  task automatic settle();
    traffic = 1'b0;
    wait_quota();
    repeat (DRAIN) @(posedge dst_clk);
    for (int i = 0; i < KINDS; i++)
      if (pulses[i] < made_after[i])
        fail($sformatf("kind %0d: %0d pulses since the reset ended for %0d events made after the settling window (%0d in it)",
                       i, pulses[i], made_after[i], made_window[i]));
    settle_checks++;
  endtask

  task automatic set_rates();
    for (int i = 0; i < KINDS; i++)
      case (random_below(4))
        0: traffic_permille[i] = 20;
        1: traffic_permille[i] = 200;
        2: traffic_permille[i] = 600;
        default: traffic_permille[i] = 1000;
      endcase
  endtask

  task automatic run_traffic(int cycles);
    traffic = 1'b1;
    for (int step = 0; step < cycles; step += 50) begin
      set_rates();
      repeat (50) @(posedge dst_clk);
    end
    traffic = 1'b0;
  endtask

  task automatic give(int kind, int count, int permille);
    quota_permille[kind] = permille;
    quota[kind] = count;
  endtask

  task automatic release_destination();
    dst_request_n = 1'b1;
    @(posedge dst_rst_n);
  endtask

  // a reset of the logic that makes the events is a stretch without events
  task automatic source_reset(int trial);
    set_phase($sformatf("source reset %0d", trial));
    run_traffic(100 + random_below(200));
    repeat (20 + random_below(400)) @(posedge src_clk);
    run_traffic(100 + random_below(200));
    settle();
  endtask

  // A destination reset with the source count of kind i at count + 7i
  // modulo 16. A quiet trial lets every event arrive before the reset and
  // makes none until after the settling window, so its count must be exact.
  // A busy trial resets with events still crossing, makes events during the
  // reset, in the first cycle after it and in the window.
  task automatic destination_reset(int count, bit busy);
    int    target [KINDS];
    int    made_earlier;
    string trial;

    sweep_trials++;
    trial = busy ? "busy" : "quiet";
    set_phase($sformatf("destination reset %0d, %s, source count %0d, before it", sweep_trials, trial, count));
    for (int i = 0; i < KINDS; i++) begin
      target[i] = (count + 7 * i) % 16;
      give(i, (target[i] - source_count[i] + 16) % 16, busy ? 1000 : 300);
    end
    if (busy) begin
      wait_quota();
      repeat (random_below(3)) @(posedge dst_clk);
    end else settle();

    for (int i = 0; i < KINDS; i++) begin
      if (source_count[i] != target[i])
        fail($sformatf("testbench: kind %0d source count %0d, not %0d", i, source_count[i], target[i]));
      counts_reached[i][source_count[i]] = 1'b1;
      replayed[i] = 1'b0;
    end

    @(posedge dst_clk);
    #((0.2 + 0.6 * random_below(100) / 100.0) * dst_period);
    set_phase($sformatf("destination reset %0d, %s, source count %0d", sweep_trials, trial, count));
    dst_request_n = 1'b0;
    made_earlier = before_total();
    if (busy)
      for (int i = 0; i < KINDS; i++) give(i, random_below(4), 500);
    #((0.3 + random_below(1000) / 100.0) * dst_period);
    dst_request_n = 1'b1;
    @(posedge dst_rst_n);
    reset_events += before_total() - made_earlier;

    if (busy) begin
      for (int i = 0; i < KINDS; i++) begin
        quota[i] = 0;
        if (random_below(2) == 1) give(i, 1 + random_below(2), 1000);
      end
      #(WINDOW * dst_period);
      for (int i = 0; i < KINDS; i++) window_events += made_window[i];
    end else #(WINDOW * dst_period);

    // the first event after the window, then a random number
    for (int i = 0; i < KINDS; i++) give(i, 1 + random_below(BACKLOG), random_below(2) == 1 ? 1000 : 100);
    wait_quota();
    settle();

    for (int i = 0; i < KINDS; i++)
      if (replayed[i] && !busy) replay_counts[i] = {replay_counts[i], $sformatf(" %0d", target[i])};
  endtask

  // both resets together, released in either order or at once
  task automatic chip_reset(int order);
    chip_resets++;
    set_phase($sformatf("chip reset %0d, before it", chip_resets));
    traffic = 1'b1;
    set_rates();
    repeat (20 + random_below(100)) @(posedge dst_clk);
    #(random_below(1000) / 100.0);
    case (order)
      0: set_phase($sformatf("chip reset %0d, source released first", chip_resets));
      1: set_phase($sformatf("chip reset %0d, destination released first", chip_resets));
      default: set_phase($sformatf("chip reset %0d, released together", chip_resets));
    endcase
    chip_rst_n = 1'b0;
    dst_request_n = 1'b0;
    traffic = 1'b0;
    for (int i = 0; i < KINDS; i++) quota[i] = 0;
    #((0.5 + random_below(1000) / 100.0) * dst_period);

    case (order)
      0: begin
        chip_rst_n = 1'b1;
        repeat (4) @(posedge src_clk);
        for (int i = 0; i < KINDS; i++) give(i, random_below(6), 500);
        wait_quota();
        #(random_below(1000) / 100.0);
        release_destination();
      end
      1: begin
        release_destination();
        repeat (random_below(10)) @(posedge dst_clk);
        #(random_below(1000) / 100.0);
        chip_rst_n = 1'b1;
      end
      default: begin
        chip_rst_n = 1'b1;
        dst_request_n = 1'b1;
        @(posedge dst_rst_n);
      end
    endcase

    #(WINDOW * dst_period);
    repeat (4) @(posedge src_clk);
    if (window_total() != 0) fail("testbench: events made in the settling window");
    run_traffic(200 + random_below(200));
    settle();
  endtask

  // More events than the backlog limit, back to back on kind 0 while the
  // other kinds carry traffic, may be dropped but never add pulses.
  task automatic overload(int burst);
    int pulses_before;

    overloads++;
    set_phase($sformatf("overload %0d, %0d events back to back", overloads, burst));
    settle();
    pulses_before = pulses[0];
    traffic = 1'b1;
    traffic_permille[0] = 0;
    traffic_permille[1] = 300;
    traffic_permille[2] = 1000;
    unlimited[0] = 1'b1;
    give(0, burst, 1000);
    wait_quota();
    traffic = 1'b0;
    repeat (DRAIN) @(posedge dst_clk);
    $display("%s: %0d pulses", phase, pulses[0] - pulses_before);
    if (pulses[0] - pulses_before > burst) fail($sformatf("kind 0: %0d pulses", pulses[0] - pulses_before));

    // what was dropped is no longer behind
    unlimited[0] = 1'b0;
    made_after[0] = pulses[0];
    made_window[0] = 0;
    behind[0] = 0;
    settle();

    set_phase($sformatf("after overload %0d", overloads));
    run_traffic(200);
    settle();
  endtask

  initial begin
    int      seed;
    int      src_ps;
    int      dst_ps;
    realtime src_start;
    realtime dst_start;

    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if ($value$plusargs("src_ps=%d", src_ps)) src_period = src_ps / 1000.0;
    if ($value$plusargs("dst_ps=%d", dst_ps)) dst_period = dst_ps / 1000.0;
    for (int i = 0; i < KINDS; i++) begin
      quota[i] = 0;
      quota_permille[i] = 0;
      traffic_permille[i] = 0;
      unlimited[i] = 1'b0;
      behind[i] = 0;
      source_count[i] = 0;
      made_before[i] = 0;
      made_window[i] = 0;
      made_after[i] = 0;
      pulses[i] = 0;
      replayed[i] = 1'b0;
      counts_reached[i] = '0;
      replay_counts[i] = "";
    end

    // clocks of unrelated periods, each from a random phase
    src_start = random_below(10000) / 10000.0 * src_period;
    dst_start = random_below(10000) / 10000.0 * dst_period;
    $display("tb_event_cross: src_clk %0.3f ns from %0.3f ns, dst_clk %0.3f ns from %0.3f ns",
             src_period, src_start, dst_period, dst_start);
    fork
      begin
        #(src_start);
        forever #(src_period / 2.0) src_clk = ~src_clk;
      end
      begin
        #(dst_start);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
      end
    join_none

    // power-up
    #0.001;
    chip_rst_n = 1'b0;
    dst_request_n = 1'b0;
    #(3.0 * (src_period + dst_period));
    chip_rst_n = 1'b1;
    #(random_below(1000) / 100.0);
    release_destination();
    #(WINDOW * dst_period);

    group_start = errors;
    set_phase("traffic");
    run_traffic(2000);
    settle();
    for (int trial = 1; trial <= 4; trial++) source_reset(trial);
    report_group("traffic and source resets");

    for (int count = 0; count < 16; count++) destination_reset(count, 1'b0);
    report_group("quiet destination resets");
    for (int count = 0; count < 32; count++) destination_reset(count % 16, 1'b1);
    report_group("busy destination resets");

    for (int trial = 0; trial < 9; trial++) chip_reset(trial % 3);
    report_group("chip resets");

    if (src_period < dst_period) begin
      overload(9);
      overload(12);
      overload(16);
      overload(23);
      report_group("overloads");
    end

    set_phase("end");
    run_traffic(1000);
    settle();
    report_group("end");

    for (int i = 0; i < KINDS; i++) begin
      if (replay_counts[i] != "") $display("kind %0d replayed after a quiet destination reset at source counts%s", i, replay_counts[i]);
      if (counts_reached[i] != 16'hFFFF) fail($sformatf("testbench: kind %0d reset at source counts %b only", i, counts_reached[i]));
    end
    if (events_given < 2000) fail($sformatf("testbench: only %0d pulses", events_given));
    if (window_events == 0 || reset_events == 0) fail("testbench: no event made during a reset or in a settling window");

    if (errors == 0) begin
      $display("PASS events: %0d events made, %0d pulses, %0d destination resets (%0d events during them, %0d in settling windows), %0d chip resets, %0d overloads, %0d settle checks",
               events_made, events_given, sweep_trials, reset_events, window_events, chip_resets, overloads, settle_checks);
      $finish;
    end else begin
      $display("FAIL events: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
