// cell_sync clears its stages synchronously from the same reset
/* verilator lint_off SYNCASYNCNET */
module fh_startup
  import fh_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_global_rst_n,

  input  logic        startup_request,
  input  logic [31:0] air_time,
  input  logic        load_strobe,
  input  logic [31:0] load_value,

  input  logic [31:0] left_count_gray,
  input  logic        left_running,
  input  logic        right_marker_seen,
  input  logic [31:0] right_marker_capture,

  output logic        eclk_stop_left,
  output logic        eclk_stop_right,
  output logic [1:0]  release_phase,
  output logic        div_reset_left,
  output logic        div_reset_right,
  output logic        side_clear,

  output logic [31:0] egress_offset,
  output logic        egress_ready,
  output logic        startup_busy,
  output logic        startup_failed,
  output logic [3:0]  startup_attempts,
  output logic [15:0] startup_capture,
  output logic        count_startup_failure
);
/* verilator lint_on SYNCASYNCNET */

  localparam int STEP_TICKS = 8;
  localparam int MARKER_TIMEOUT = 255;
  localparam int CAPTURE_SETTLE = 4;
  localparam int MAX_ATTEMPTS = 8;
  // the marker seen first by the falling edge inside right cycle MARKER_COUNT
  localparam logic [31:0] ALIGNED_CAPTURE = 32'(2 * MARKER_COUNT + 1);

  typedef enum logic [3:0] {
    AFTER_RESET,
    IDLE,
    STOP,
    CLEAR,
    RELEASE,
    RUN,
    SETTLE,
    CHECK,
    SAMPLE,
    OFFSET_PART,
    OFFSET_DONE,
    LOAD_TRIPLE,
    LOAD_APPLY,
    SELECT
  } state_t;

  state_t      state;
  logic [7:0]  timer;
  logic        timer_done;
  logic [31:0] count_sync;
  logic [31:0] capture_sync;
  logic [1:0]  flags_sync;
  logic        left_running_sync;
  logic        right_seen_sync;
  logic        aligned;
  logic [31:0] count_binary;
  logic        strobe_last;
  logic [31:0] delta;
  logic        stop_request;
  logic        alignment_doubt;

  // Release edge by attempt, so that consecutive attempts release half an
  // edge clock period apart and four attempts cover four quarter phases
  always_comb
    case (startup_attempts[1:0])
      2'd1:    release_phase = 2'd0;
      2'd2:    release_phase = 2'd1;
      2'd3:    release_phase = 2'd2;
      default: release_phase = 2'd3;
    endcase

  // one stop request per side, kept so that each can be placed by its own
  // ECLKSYNCB
  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) eclk_stop_left <= 1'b0;
    else eclk_stop_left <= stop_request;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) eclk_stop_right <= 1'b0;
    else eclk_stop_right <= stop_request;

  // crossings from both sides
  cell_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) count_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (left_count_gray),
    .q     (count_sync)
  );

  cell_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) capture_value_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (right_marker_capture),
    .q     (capture_sync)
  );

  cell_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) flag_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({left_running, right_marker_seen}),
    .q     (flags_sync)
  );

  assign left_running_sync = flags_sync[1];
  assign right_seen_sync = flags_sync[0];

  // After a core reset the counters count as running only when the marker
  // exchange is complete and aligned, so flops that powered up at random are
  // never taken for a finished start-up.
  assign aligned = capture_sync == ALIGNED_CAPTURE;

  // alignment in doubt
  // The side flags survive every reset, so this flag records what may have
  // moved the edge clocks since the last aligned check: a whole-chip reset
  // (board reset or lock loss) or a stop request. No core reset clears it. The
  // set releases while the sequence is still in AFTER_RESET, where D equals Q
  // (1), so the release cannot make the flop metastable. A core reset that
  // lands on the edge of a set in SELECT or a clear in CHECK can leave either
  // value, and both are safe, because the same reset keeps the stop from the
  // clocks and the check has already found the sides aligned.
  always_ff @(posedge core_clk or negedge core_global_rst_n)
    if (!core_global_rst_n) alignment_doubt <= 1'b1;
    else if (state == SELECT) alignment_doubt <= 1'b1;
    else if (state == CHECK && left_running_sync && right_seen_sync && aligned) alignment_doubt <= 1'b0;

  always_comb
    for (int index = 0; index < 32; index++)
      count_binary[index] = ^(count_sync >> index);

  assign timer_done = timer == '0;

  // sequence
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      state <= AFTER_RESET;
      timer <= 8'(STEP_TICKS);
      stop_request <= 1'b0;
      div_reset_left <= 1'b0;
      div_reset_right <= 1'b0;
      side_clear <= 1'b0;
      egress_ready <= 1'b0;
      startup_busy <= 1'b1;
      startup_failed <= 1'b0;
      startup_attempts <= '0;
      startup_capture <= '0;
      count_startup_failure <= 1'b0;
    end else begin
      count_startup_failure <= 1'b0;
      if (!timer_done) timer <= timer - 1'b1;

      case (state)
        AFTER_RESET:
          if (timer_done) begin
            if (!alignment_doubt && left_running_sync && right_seen_sync && aligned) state <= SAMPLE;
            else begin
              state <= SELECT;
              startup_attempts <= 4'd1;
            end
          end

        IDLE:
          if (startup_request) begin
            state <= SELECT;
            egress_ready <= 1'b0;
            startup_busy <= 1'b1;
            startup_failed <= 1'b0;
            startup_attempts <= 4'd1;
          end else if (load_strobe && egress_ready) begin
            state <= LOAD_TRIPLE;
            egress_ready <= 1'b0;
          end

        // release_phase follows the attempt count, and the stops rise a
        // tick later, so each side's retiming never sees a new phase while
        // its request is high
        SELECT: begin
          state <= STOP;
          timer <= 8'(STEP_TICKS);
          stop_request <= 1'b1;
        end

        STOP:
          if (timer_done) begin
            state <= CLEAR;
            timer <= 8'(STEP_TICKS);
            div_reset_left <= 1'b1;
            div_reset_right <= 1'b1;
            side_clear <= 1'b1;
          end

        CLEAR:
          if (timer_done) begin
            state <= RELEASE;
            timer <= 8'(STEP_TICKS);
            div_reset_left <= 1'b0;
            div_reset_right <= 1'b0;
            side_clear <= 1'b0;
          end

        RELEASE:
          if (timer_done) begin
            state <= RUN;
            timer <= 8'(MARKER_TIMEOUT);
            stop_request <= 1'b0;
          end

        RUN:
          if (left_running_sync && right_seen_sync) begin
            state <= SETTLE;
            timer <= 8'(CAPTURE_SETTLE);
          end else if (timer_done) state <= CHECK;

        SETTLE:
          if (timer_done) state <= CHECK;

        CHECK: begin
          startup_capture <= capture_sync[15:0];
          if (left_running_sync && right_seen_sync && aligned) state <= SAMPLE;
          else if (startup_attempts == 4'(MAX_ATTEMPTS)) begin
            state <= IDLE;
            startup_busy <= 1'b0;
            startup_failed <= 1'b1;
            count_startup_failure <= 1'b1;
          end else begin
            state <= SELECT;
            startup_attempts <= startup_attempts + 1'b1;
          end
        end

        // a load in the cycle of the sample or during the rebase takes the
        // sample again
        SAMPLE:
          state <= OFFSET_PART;

        OFFSET_PART:
          if (load_strobe || strobe_last) state <= SAMPLE;
          else state <= OFFSET_DONE;

        OFFSET_DONE:
          if (load_strobe) state <= SAMPLE;
          else begin
            state <= IDLE;
            egress_ready <= 1'b1;
            startup_busy <= 1'b0;
          end

        LOAD_TRIPLE:
          state <= LOAD_APPLY;

        LOAD_APPLY: begin
          state <= IDLE;
          egress_ready <= 1'b1;
        end

        default:
          state <= IDLE;
      endcase
    end

  // The rebase takes air_time in SAMPLE and the count one tick later, which
  // the synchronizer's one-tick lag makes the count at that air_time. Both
  // the rebase and a load then subtract three times delta from the offset.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      egress_offset <= '0;
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= load_strobe;
      if (state == OFFSET_PART) egress_offset <= count_binary;
      else if (state == OFFSET_DONE || state == LOAD_APPLY) egress_offset <= egress_offset - delta;
    end

  // The loaded value takes the place of air_time + 1, the count it would
  // have shown next, so the jump is load_value - (air_time + 1).
  always_ff @(posedge core_clk)
    if (state == SAMPLE) delta <= air_time;
    else if (state == IDLE) delta <= load_value + ~air_time;
    else if (state == OFFSET_PART || state == LOAD_TRIPLE) delta <= delta + {delta[30:0], 1'b0};

endmodule
