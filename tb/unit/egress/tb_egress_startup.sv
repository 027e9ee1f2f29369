`timescale 1ns / 1ps

module tb_egress_startup;

  // 300 MHz edge clocks from two PLLs with a small phase error, and a marker
  // path delay below half an sclk period
  localparam realtime CORE_PERIOD = 20ns;
  localparam realtime ECLK_HALF = CORE_PERIOD / 12;
  localparam realtime MARKER_DELAY = 1.2ns;
  localparam realtime SCLK_PERIOD = 6.6667ns;
  localparam realtime ECLK_PERIOD = 2 * ECLK_HALF;

  // routed stop releases, each side's own register next to its ECLKSYNCB
  realtime stop_delay_left = 0.9ns;
  realtime stop_delay_right = 0.6ns;

  // both edge clocks against the HyperRAM and core clocks, and the right
  // edge clock against the left
  realtime edge_offset = 0.0ns;
  realtime right_phase = 0.1ns;

  // whole edge clock periods that the right PLL has lost, as at a lock loss
  realtime right_slip = 0.0ns;

  logic eclk_left_in = 1'b0;
  logic eclk_right_in = 1'b0;
  logic core_clk = 1'b0;
  logic global_rst_n = 1'b0;

  // Edges are placed at absolute times, so the three clocks stay locked as
  // they are on the board, where all come from one oscillator. An edge that
  // a phase change has put in the past is skipped.
  initial
    for (longint edge_index = 1; ; edge_index++)
      if (edge_index * ECLK_HALF + edge_offset > $realtime) begin
        #(edge_index * ECLK_HALF + edge_offset - $realtime);
        eclk_left_in = edge_index[0];
      end

  initial
    for (longint edge_index = 1; ; edge_index++)
      if (edge_index * ECLK_HALF + edge_offset + right_phase + right_slip > $realtime) begin
        #(edge_index * ECLK_HALF + edge_offset + right_phase + right_slip - $realtime);
        eclk_right_in = edge_index[0];
      end

  initial
    for (longint edge_index = 1; ; edge_index++) begin
      #(edge_index * CORE_PERIOD / 2 + 0.5ns - $realtime);
      core_clk = ~core_clk;
    end

  // hram_clk and hram_clk_90 of the left PLL, locked to the core clock
  logic hram_clk = 1'b0;
  logic hram_clk_90 = 1'b0;

  initial
    for (longint edge_index = 1; ; edge_index++) begin
      #(edge_index * CORE_PERIOD / 4 + 0.5ns - $realtime);
      hram_clk = ~hram_clk;
    end

  initial
    for (longint edge_index = 1; ; edge_index++) begin
      #(edge_index * CORE_PERIOD / 4 + 3.0ns - $realtime);
      hram_clk_90 = ~hram_clk_90;
    end

  logic core_reset_request_n = 1'b1;

  // egress clocks
  logic eclk_stop_left, eclk_stop_right, div_reset_left, div_reset_right, side_clear;
  logic [1:0] release_phase;
  logic stop_left, stop_right, stop_left_routed, stop_right_routed;
  logic eclk_left, eclk_right, sclk_left, sclk_right;
  logic extra_clear = 1'b0;
  logic extra_div_reset = 1'b0;
  logic extra_div_reset_left = 1'b0;

  fh_stop_release release_left (.hram_clk, .hram_clk_90, .rst_request_n(global_rst_n && core_reset_request_n), .stop_request(eclk_stop_left),
    .release_phase, .stop(stop_left));
  fh_stop_release release_right (.hram_clk, .hram_clk_90, .rst_request_n(global_rst_n && core_reset_request_n), .stop_request(eclk_stop_right),
    .release_phase, .stop(stop_right));

  always @(stop_left) stop_left_routed <= #(stop_delay_left) stop_left;
  always @(stop_right) stop_right_routed <= #(stop_delay_right) stop_right;

  cell_clock_stop stop_left_cell (.clk_in(eclk_left_in), .stop(stop_left_routed), .clk_out(eclk_left));
  cell_clock_stop stop_right_cell (.clk_in(eclk_right_in), .stop(stop_right_routed), .clk_out(eclk_right));
  cell_clock_div2 divider_left (.clk_in(eclk_left), .rst(div_reset_left || extra_div_reset_left), .clk_out(sclk_left));
  cell_clock_div2 divider_right (.clk_in(eclk_right), .rst(div_reset_right || extra_div_reset), .clk_out(sclk_right));

  // resets
  logic core_rst_n, core_global_rst_n, sclk_left_rst_n, sclk_right_rst_n;

  cell_reset_sync core_reset (.clk(core_clk), .rst_n_in(global_rst_n && core_reset_request_n), .rst_n_out(core_rst_n));
  cell_reset_sync core_global_reset (.clk(core_clk), .rst_n_in(global_rst_n), .rst_n_out(core_global_rst_n));
  cell_reset_sync left_reset (.clk(sclk_left), .rst_n_in(global_rst_n), .rst_n_out(sclk_left_rst_n));
  cell_reset_sync right_reset (.clk(sclk_right), .rst_n_in(global_rst_n), .rst_n_out(sclk_right_rst_n));

  // air time as the register block keeps it
  logic [31:0] air_time;
  logic        load_strobe = 1'b0;
  logic [31:0] load_value = '0;
  logic        startup_request = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) air_time <= '0;
    else if (load_strobe) air_time <= load_value;
    else air_time <= air_time + 1'b1;

  // sides
  logic [1:0]   wr_valid = '0;
  logic [1:0]   wr_lane [2];
  logic [127:0] wr_data [2];
  logic [1:0][3:0][7:0] lb_space;
  logic [1:0]   lb_active;
  logic [31:0]  egress_data [2];
  logic [31:0]  count_gray [2];
  logic [1:0]   running;
  logic         marker_out, marker_wire;
  logic [31:0]  marker_capture;
  logic         marker_seen;
  logic         release_enable = 1'b1;

  always @(marker_out) marker_wire <= #(MARKER_DELAY) marker_out;

  fh_egress_side #(.LEFT(1'b1)) left (
    .core_clk, .core_rst_n, .sclk(sclk_left), .sclk_rst_n(sclk_left_rst_n), .side_clear,
    .lb_wr_valid(wr_valid[0]), .lb_wr_lane(wr_lane[0]), .lb_wr_data(wr_data[0]), .lb_wr_poison(1'b0),
    .lb_space(lb_space[0]), .lb_active(lb_active[0]), .egress_data(egress_data[0]), .release_enable,
    .side_count_gray(count_gray[0]), .side_running(running[0]), .marker_out, .marker_in(1'b0),
    .marker_capture(), .marker_seen(), .count_late_start(), .count_underrun(), .count_poisoned());

  fh_egress_side #(.LEFT(1'b0)) right (
    .core_clk, .core_rst_n, .sclk(sclk_right), .sclk_rst_n(sclk_right_rst_n), .side_clear(side_clear || extra_clear),
    .lb_wr_valid(wr_valid[1]), .lb_wr_lane(wr_lane[1]), .lb_wr_data(wr_data[1]), .lb_wr_poison(1'b0),
    .lb_space(lb_space[1]), .lb_active(lb_active[1]), .egress_data(egress_data[1]), .release_enable,
    .side_count_gray(count_gray[1]), .side_running(running[1]), .marker_out(), .marker_in(marker_wire),
    .marker_capture, .marker_seen, .count_late_start(), .count_underrun(), .count_poisoned());

  logic [31:0] egress_offset;
  logic        egress_ready, startup_busy, startup_failed, count_startup_failure;
  logic [3:0]  startup_attempts;
  logic [15:0] startup_capture;

  fh_startup startup (
    .core_clk, .core_rst_n, .core_global_rst_n, .startup_request, .air_time, .load_strobe, .load_value,
    .left_count_gray(count_gray[0]), .left_running(running[0]), .right_marker_seen(marker_seen),
    .right_marker_capture(marker_capture),
    .eclk_stop_left, .eclk_stop_right, .release_phase, .div_reset_left, .div_reset_right, .side_clear,
    .egress_offset, .egress_ready, .startup_busy, .startup_failed, .startup_attempts, .startup_capture,
    .count_startup_failure);

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input longint actual, input longint expected, input string what);
    checks++;
    if (actual != expected) fail($sformatf("%s: got %0d, expected %0d", what, actual, expected));
    else $display("ok  %s: %0d", what, actual);
  endtask

  function automatic logic [31:0] gray_decode(input logic [31:0] gray);
    logic [31:0] value;
    for (int index = 0; index < 32; index++) value[index] = ^(gray >> index);
    return value;
  endfunction

  // faults
  int fault_mode = 0;
  int fault_attempts = 0;
  int stop_pulses = 0;

  always @(posedge eclk_stop_left) stop_pulses++;

  // (1) the right counter leaves its clear one sclk cycle late
  // (2) the right divider leaves reset one edge-clock cycle late
  // (3) the left divider leaves reset one edge-clock cycle late
  // (4) as 3, on every attempt that releases on the rising edge of hram_clk
  always @(negedge side_clear)
    if (fault_mode == 4 ? release_phase == 2'd0 : fault_mode != 0 && fault_attempts > 0) begin
      if (fault_mode != 4) fault_attempts--;
      if (fault_mode == 1) begin
        extra_clear = 1'b1;
        @(posedge sclk_right);
        #1ns extra_clear = 1'b0;
      end else if (fault_mode == 2) begin
        extra_div_reset = 1'b1;
        @(posedge eclk_right);
        #(ECLK_HALF / 2) extra_div_reset = 1'b0;
      end else begin
        extra_div_reset_left = 1'b1;
        @(posedge eclk_left);
        #(ECLK_HALF / 2) extra_div_reset_left = 1'b0;
      end
    end

  // every marker check of the sequence
  int captures[$];

  always @(posedge core_clk)
    if (startup.state.name() == "CHECK") captures.push_back(int'(startup.capture_sync));

  // release of each attempt at the left ECLKSYNCB
  realtime releases[$];

  always @(negedge stop_left_routed) releases.push_back($realtime);

  // Consecutive attempts must release at phases 0, 1/2, 1/4 and 3/4 of an
  // edge clock period from the first, because the four release edges are
  // that far apart.
  task automatic expect_release_phases(input string what);
    realtime step;
    realtime expected;
    checks++;
    if (releases.size() != 8) begin
      fail($sformatf("%s: %0d releases, expected 8", what, releases.size()));
      return;
    end
    for (int attempt = 1; attempt < 8; attempt++) begin
      step = releases[attempt] - releases[0];
      step = step - ECLK_PERIOD * $floor(step / ECLK_PERIOD);
      case (attempt % 4)
        0: expected = 0;
        1: expected = ECLK_PERIOD / 2;
        2: expected = ECLK_PERIOD / 4;
        default: expected = ECLK_PERIOD * 3 / 4;
      endcase
      if (step - expected > 0.01ns && ECLK_PERIOD - step > 0.01ns || expected - step > 0.01ns)
        fail($sformatf("%s: attempt %0d released %0.3f ns into the edge clock period after attempt 1, expected %0.3f",
                       what, attempt + 1, step, expected));
    end
    $display("ok  %s: the release steps through the four phases", what);
  endtask

  // First delimiter of a symbol on lane k of each side. Later bytes of the
  // symbol can repeat the pattern (a release tick of 0x55A3), so only the
  // first counts.
  realtime delimiter_time [2][4];
  logic [31:0] delimiter_count [2][4];
  logic [7:0] previous_byte [2][4];

  always @(posedge sclk_left)
    for (int lane = 0; lane < 4; lane++) begin
      if (egress_data[0][8*lane +: 8] == 8'h55 && previous_byte[0][lane] == 8'h00 && delimiter_time[0][lane] == 0) begin
        delimiter_time[0][lane] = $realtime;
        delimiter_count[0][lane] = gray_decode(count_gray[0]);
      end
      previous_byte[0][lane] = egress_data[0][8*lane +: 8];
    end

  always @(posedge sclk_right)
    for (int lane = 0; lane < 4; lane++) begin
      if (egress_data[1][8*lane +: 8] == 8'h55 && previous_byte[1][lane] == 8'h00 && delimiter_time[1][lane] == 0) begin
        delimiter_time[1][lane] = $realtime;
        delimiter_count[1][lane] = gray_decode(count_gray[1]);
      end
      previous_byte[1][lane] = egress_data[1][8*lane +: 8];
    end

  // time at which air_time shows a tick
  realtime tick_time [longint];

  always @(posedge core_clk) begin
    #0.01ns;
    tick_time[longint'(air_time)] = $realtime;
  end

  task automatic write_entry(input int side, input int lane, input logic [127:0] entry);
    forever begin
      @(posedge core_clk);
      #2ns;
      wr_valid[side] = 1'b0;
      if (lb_active[side] && lb_space[side][lane] != 0) break;
    end
    wr_valid[side] = 1'b1;
    wr_lane[side] = 2'(lane);
    wr_data[side] = entry;
    @(posedge core_clk);
    #2ns wr_valid[side] = 1'b0;
  endtask

  // a missing mark released on one lane of both sides at tick release_tick
  task automatic send_symbol(input int lane, input logic [31:0] release_tick, input logic [31:0] release_cycle);
    logic [127:0] control;
    logic [127:0] header_low;
    control = '0;
    control[7:0] = 8'hC5;
    control[63:32] = release_cycle;
    header_low = '0;
    header_low[31:0] = 32'hD555_5555;
    header_low[39:32] = 8'h04;
    header_low[127:96] = {release_tick[7:0], release_tick[15:8], release_tick[23:16], release_tick[31:24]};
    for (int side = 0; side < 2; side++) begin
      delimiter_time[side][lane] = 0;
      write_entry(side, lane, control);
      write_entry(side, lane, header_low);
      write_entry(side, lane, '0);
    end
  endtask

  task automatic wait_ticks(input int ticks);
    repeat (ticks) @(posedge core_clk);
  endtask

  // release one symbol through egress_offset and measure both sides
  task automatic check_release(input int lane, input string what, output realtime lag);
    logic [31:0] release_tick;
    logic [31:0] release_cycle;
    realtime skew;
    release_tick = air_time + 32'd200;
    release_cycle = 3 * release_tick + egress_offset;
    send_symbol(lane, release_tick, release_cycle);
    wait (air_time == release_tick + 32'd20);
    checks++;
    if (delimiter_time[0][lane] == 0 || delimiter_time[1][lane] == 0) begin
      fail($sformatf("%s: no delimiter on lane %0d", what, lane));
      lag = 0;
      return;
    end
    expect_equal(delimiter_count[0][lane], release_cycle, {what, ": left counter at the delimiter"});
    expect_equal(delimiter_count[1][lane], release_cycle, {what, ": right counter at the delimiter"});
    skew = delimiter_time[1][lane] - delimiter_time[0][lane];
    checks++;
    if (skew < right_phase - 0.4ns || skew > right_phase + 0.4ns) fail($sformatf("%s: side skew %0.3f ns", what, skew));
    else $display("ok  %s: both sides start in the same sclk cycle, skew %0.3f ns", what, skew);
    lag = delimiter_time[0][lane] - tick_time[longint'(release_tick)];
    checks++;
    if (lag < -20ns || lag > 20ns) fail($sformatf("%s: delimiter %0.3f ns from the release tick", what, lag));
    else $display("ok  %s: delimiter %0.3f ns after air_time reached the release tick", what, lag);
  endtask

  task automatic expect_misaligned(input int lane, input string what);
    logic [31:0] release_cycle;
    realtime skew;
    release_cycle = gray_decode(count_gray[0]) + 32'd600;
    send_symbol(lane, 32'd0, release_cycle);
    #(SCLK_PERIOD * 700);
    skew = delimiter_time[1][lane] - delimiter_time[0][lane];
    checks++;
    if (delimiter_time[0][lane] == 0 || delimiter_time[1][lane] == 0) fail($sformatf("%s: no delimiter", what));
    else if (skew > right_phase - 0.5ns && skew < right_phase + 0.5ns)
      fail($sformatf("%s: sides aligned although the fault was kept", what));
    else $display("ok  %s: the fault shifts the right side by %0.3f ns", what, skew);
  endtask

  task automatic wait_startup(input string what);
    int guard = 0;
    while (startup_busy) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail({what, ": start-up did not finish"});
        return;
      end
    end
  endtask

  // the stop bound of the pin and clock plan and its assumed edge clock
  // phase error between the sides
  localparam real STOP_DIFFERENCES [3] = '{0.0, 1.4, -1.4};
  localparam real PHASE_ERRORS [2] = '{0.9, -0.9};
  localparam int OFFSET_STEPS = 12;

  // Bring the right divider to the wanted lag behind the left, in edge clock
  // cycles, by holding it in reset over one or more rising edges.
  task automatic measure_divider_lag(output int cycles);
    realtime left_edge;
    @(posedge sclk_left);
    left_edge = $realtime;
    @(posedge sclk_right);
    cycles = int'($floor(($realtime - left_edge - right_phase) / ECLK_PERIOD + 0.5));
    cycles = ((cycles % 2) + 2) % 2;
  endtask

  task automatic set_divider_lag(input int wanted, output int cycles);
    measure_divider_lag(cycles);
    for (int hold = 1; cycles != wanted && hold <= 4; hold++) begin
      @(posedge eclk_right);
      #(ECLK_HALF / 2) extra_div_reset = 1'b1;
      repeat (hold) @(posedge eclk_right);
      #(ECLK_HALF / 2) extra_div_reset = 1'b0;
      repeat (4) @(posedge sclk_right);
      measure_divider_lag(cycles);
    end
  endtask

  realtime lag_first;
  realtime lag;
  int failures = 0;

  task automatic request_startup();
    @(posedge core_clk);
    startup_request <= 1'b1;
    @(posedge core_clk);
    startup_request <= 1'b0;
  endtask

  // a core reset alone rebases from the running counters without a restart
  task automatic expect_rebase(input int lane, input string what);
    int stops_before = stop_pulses;
    core_reset_request_n = 1'b0;
    #200ns;
    core_reset_request_n = 1'b1;
    wait (!startup_busy);
    expect_equal(stop_pulses - stops_before, 0, {what, ": edge clocks not stopped"});
    expect_equal(startup_attempts, 0, {what, ": no sequence"});
    expect_equal(egress_ready, 1, {what, ": egress ready after the rebase"});
    wait_ticks(20);
    check_release(lane, {"after ", what}, lag);
    checks++;
    if (lag < lag_first - 20ns || lag > lag_first + 20ns) fail({what, ": release lag moved by more than one tick"});
  endtask

  // the sequence must run after a reset that leaves the side flags stale
  task automatic expect_sequence(input int lane, input int stops_before, input string what);
    wait_startup(what);
    checks++;
    if (stop_pulses == stops_before) fail({what, ": the sequence did not run"});
    else $display("ok  %s: the sequence ran, %0d attempts", what, startup_attempts);
    expect_equal(startup_failed, 0, {what, ": failed"});
    expect_equal(startup_capture, 513, {what, ": status capture"});
    expect_equal(egress_ready, 1, {what, ": egress ready"});
    wait_ticks(20);
    check_release(lane, {"after ", what}, lag);
    checks++;
    if (lag < lag_first - 20ns || lag > lag_first + 20ns) fail({what, ": release lag moved by more than one tick"});
  endtask

  always @(posedge core_clk) failures += int'(count_startup_failure);

  // The left divider one edge-clock cycle late on every attempt, as the
  // routed stop releases of run lvds-01 made it. Every marker check must see
  // the slip and the sequence must fail.
  initial
    if ($test$plusargs("left_slip")) begin
      fault_mode = 3;
      fault_attempts = 8;
      #100ns;
      global_rst_n = 1'b1;
      wait_startup("late left divider");
      wait_ticks(2);
      expect_equal(captures.size(), 8, "late left divider: marker checks");
      foreach (captures[attempt]) expect_equal(captures[attempt], 514, $sformatf("late left divider: capture of attempt %0d", attempt + 1));
      expect_equal(startup_failed, 1, "late left divider: failed");
      expect_equal(failures, 1, "late left divider: failure count pulse");
      expect_equal(egress_ready, 0, "late left divider: egress not ready");
      expect_misaligned(0, "late left divider");
      $display("%0d checks, %0d errors", checks, errors);
      if (errors != 0) $fatal(1, "FAIL tb_egress_startup +left_slip");
      $display("PASS tb_egress_startup +left_slip");
      $finish;
    end

  initial if (!$test$plusargs("left_slip")) begin
    // power-on: the counters are not running, so the sequence runs at once
    fault_mode = 1;
    fault_attempts = 1;
    #100ns;
    global_rst_n = 1'b1;
    wait_startup("power-on with a late right counter");
    expect_equal(captures.size(), 2, "power-on: marker checks");
    if (captures.size() == 2) begin
      expect_equal(captures[0], 511, "late right counter: capture of the first attempt");
      expect_equal(captures[1], 513, "late right counter: capture after the retry");
    end
    expect_equal(startup_attempts, 2, "late right counter: attempts");
    expect_equal(startup_failed, 0, "late right counter: failed");
    expect_equal(egress_ready, 1, "late right counter: egress ready");
    expect_equal(startup_capture, 513, "late right counter: status capture");
    wait_ticks(20);
    check_release(0, "after the retry of a late right counter", lag_first);

    // a late right divider on request
    captures = {};
    fault_mode = 2;
    fault_attempts = 1;
    @(posedge core_clk);
    startup_request <= 1'b1;
    @(posedge core_clk);
    startup_request <= 1'b0;
    wait_startup("late right divider");
    expect_equal(captures.size(), 2, "late right divider: marker checks");
    if (captures.size() == 2) begin
      expect_equal(captures[0], 512, "late right divider: capture of the first attempt");
      expect_equal(captures[1], 513, "late right divider: capture after the retry");
    end
    expect_equal(startup_attempts, 2, "late right divider: attempts");
    expect_equal(egress_ready, 1, "late right divider: egress ready");
    wait_ticks(20);
    check_release(1, "after the retry of a late right divider", lag);
    checks++;
    if (lag < lag_first - 20ns || lag > lag_first + 20ns) fail("release lag moved by more than one tick between start-ups");

    // a late left divider on the first attempt, and on every attempt that
    // releases on the rising edge of hram_clk
    for (int mode = 3; mode <= 4; mode++) begin
      string what;
      what = mode == 3 ? "late left divider once" : "late left divider at one release edge";
      captures = {};
      fault_mode = mode;
      fault_attempts = 1;
      @(posedge core_clk);
      startup_request <= 1'b1;
      @(posedge core_clk);
      startup_request <= 1'b0;
      wait_startup(what);
      expect_equal(captures.size(), 2, {what, ": marker checks"});
      if (captures.size() == 2) begin
        expect_equal(captures[0], 514, {what, ": capture of the first attempt"});
        expect_equal(captures[1], 513, {what, ": capture after the retry"});
      end
      expect_equal(startup_attempts, 2, {what, ": attempts"});
      expect_equal(egress_ready, 1, {what, ": egress ready"});
      wait_ticks(20);
      check_release(mode - 3, {"after the retry of a ", what}, lag);
      checks++;
      if (lag < lag_first - 20ns || lag > lag_first + 20ns) fail("release lag moved by more than one tick between start-ups");
    end
    fault_mode = 0;

    // an air_time load keeps the timing exactly
    begin
      realtime lag_before;
      check_release(2, "before an air_time load", lag_before);
      @(posedge core_clk);
      #1ns;
      load_value = 32'hFFFF_FF80;
      load_strobe = 1'b1;
      @(posedge core_clk);
      #1ns load_strobe = 1'b0;
      wait (egress_ready);
      wait_ticks(5);
      check_release(2, "after an air_time load across the wrap", lag);
      checks++;
      if (lag - lag_before > 0.01ns || lag_before - lag > 0.01ns)
        fail($sformatf("air_time load moved the release by %0.3f ns", lag - lag_before));
      else $display("ok  air_time load keeps the release lag exactly");
    end

    expect_rebase(3, "a core reset");

    // A whole-chip reset in which the right edge clock loses one period, as
    // at a lock loss of the right PLL. The side flags still read 513.
    begin
      int stops_before = stop_pulses;
      global_rst_n = 1'b0;
      #100ns;
      right_slip = right_slip + ECLK_PERIOD;
      #100ns;
      global_rst_n = 1'b1;
      expect_sequence(0, stops_before, "a whole-chip reset with a slipped right edge clock");
    end
    expect_rebase(1, "a core reset following the whole-chip reset");

    // A core reset in the STOP step clears both stop releases at once. The
    // right one is delayed an edge clock period more, as the reset net's skew
    // can make it, and the stale flags still read 513.
    begin
      int stops_before;
      realtime routed_right = stop_delay_right;
      request_startup();
      do @(posedge core_clk); while (startup.state.name() != "STOP");
      wait_ticks(4);
      stop_delay_right = stop_delay_left + ECLK_PERIOD;
      core_reset_request_n = 1'b0;
      #20ns;
      stop_delay_right = routed_right;
      #180ns;
      stops_before = stop_pulses;
      core_reset_request_n = 1'b1;
      expect_sequence(2, stops_before, "a core reset in the STOP step");
    end
    expect_rebase(3, "a core reset following the cut sequence");

    // faults in every attempt: the check fails the start-up, and the sides are misaligned
    for (int mode = 1; mode <= 2; mode++) begin
      string what;
      what = mode == 1 ? "late right counter every time" : "late right divider every time";
      captures = {};
      releases = {};
      failures = 0;
      fault_mode = mode;
      fault_attempts = 8;
      @(posedge core_clk);
      startup_request <= 1'b1;
      @(posedge core_clk);
      startup_request <= 1'b0;
      wait_startup(what);
      wait_ticks(2);
      expect_equal(captures.size(), 8, {what, ": marker checks"});
      expect_equal(startup_attempts, 8, {what, ": attempts"});
      expect_equal(startup_failed, 1, {what, ": failed"});
      expect_equal(failures, 1, {what, ": failure count pulse"});
      expect_equal(egress_ready, 0, {what, ": egress not ready"});
      expect_release_phases(what);
      expect_misaligned(mode - 1, what);
    end

    // Routed stop difference, left less right, at 0 and at the bound either
    // way, with the right edge clock early or late by the assumed phase error
    // between the sides, both edge clocks stepped over one period against the
    // release edges, and each start-up begun with the dividers in step and
    // one edge clock cycle apart. One of any four consecutive attempts must
    // align the sides.
    begin
      int attempts_seen [9];
      int starts_by_lag [2];
      int starts = 0;
      foreach (STOP_DIFFERENCES[difference])
        foreach (PHASE_ERRORS[error])
          for (int step = 0; step < OFFSET_STEPS; step++)
            for (int divider_lag = 0; divider_lag < 2; divider_lag++) begin
              string what;
              int lag_before;
              what = $sformatf("stop releases %0.2f ns apart, right edge clock %0.2f ns, edge clocks %0.3f ns on, dividers %0d cycle apart",
                               STOP_DIFFERENCES[difference], PHASE_ERRORS[error], step * ECLK_PERIOD / OFFSET_STEPS / 1ns,
                               divider_lag);
              stop_delay_left = 0.6ns + (STOP_DIFFERENCES[difference] > 0 ? STOP_DIFFERENCES[difference] * 1ns : 0ns);
              stop_delay_right = 0.6ns + (STOP_DIFFERENCES[difference] < 0 ? -STOP_DIFFERENCES[difference] * 1ns : 0ns);
              right_phase = PHASE_ERRORS[error] * 1ns;
              edge_offset = step * ECLK_PERIOD / OFFSET_STEPS;
              wait_ticks(2);
              set_divider_lag(divider_lag, lag_before);
              starts_by_lag[lag_before]++;
              captures = {};
              failures = 0;
              fault_mode = 0;
              @(posedge core_clk);
              startup_request <= 1'b1;
              @(posedge core_clk);
              startup_request <= 1'b0;
              wait_startup(what);
              wait_ticks(2);
              starts++;
              attempts_seen[startup_attempts]++;
              checks++;
              foreach (captures[attempt])
                if (captures[attempt] != 513 && captures[attempt] != 512 && captures[attempt] != 514)
                  fail($sformatf("%s: capture %0d of attempt %0d, more than one edge clock cycle of slip", what,
                                 captures[attempt], attempt + 1));
              checks++;
              if (startup_failed || startup_attempts > 4 || startup_capture != 513)
                fail($sformatf("%s: %0d attempts, failed %0d, captures %p", what, startup_attempts, startup_failed, captures));
              wait_ticks(20);
              check_release(starts % 4, what, lag);
            end
      for (int attempts = 1; attempts <= 4; attempts++)
        $display("    %0d start-ups aligned on attempt %0d", attempts_seen[attempts], attempts);
      checks++;
      if (starts_by_lag[0] == 0 || starts_by_lag[1] == 0)
        fail($sformatf("start-ups from dividers in step %0d, one cycle apart %0d", starts_by_lag[0], starts_by_lag[1]));
      else $display("ok  %0d start-ups aligned within four attempts, %0d from dividers in step and %0d one cycle apart",
                    starts, starts_by_lag[0], starts_by_lag[1]);
    end
    right_phase = 0.1ns;
    edge_offset = 0.0ns;

    // the stop difference of run lvds-01 fails every attempt
    begin
      string what = "stop releases 3.56 ns apart";
      stop_delay_left = 4.16ns;
      stop_delay_right = 0.6ns;
      captures = {};
      failures = 0;
      @(posedge core_clk);
      startup_request <= 1'b1;
      @(posedge core_clk);
      startup_request <= 1'b0;
      wait_startup(what);
      wait_ticks(2);
      $display("    %s: captures %p", what, captures);
      expect_equal(captures.size(), 8, {what, ": marker checks"});
      expect_equal(startup_failed, 1, {what, ": failed"});
      expect_equal(failures, 1, {what, ": failure count pulse"});
    end
    stop_delay_left = 0.9ns;
    stop_delay_right = 0.6ns;

    // a core reset after the failed sequence runs the sequence
    begin
      int stops_before = stop_pulses;
      core_reset_request_n = 1'b0;
      #200ns;
      core_reset_request_n = 1'b1;
      expect_sequence(1, stops_before, "a core reset following a failed sequence");
    end

    // a clean start-up afterwards
    captures = {};
    fault_mode = 0;
    @(posedge core_clk);
    startup_request <= 1'b1;
    @(posedge core_clk);
    startup_request <= 1'b0;
    wait_startup("clean start-up");
    expect_equal(startup_attempts, 1, "clean start-up: attempts");
    expect_equal(startup_failed, 0, "clean start-up: failed cleared");
    wait_ticks(20);
    check_release(0, "after a clean start-up", lag);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "FAIL tb_egress_startup");
    $display("PASS tb_egress_startup");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_egress_startup: time-out");
  end

endmodule
