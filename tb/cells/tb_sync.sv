`timescale 1ns / 1ps

module tb_gray_check #(
  parameter real SOURCE_HALF = 10.0,
  parameter real DEST_HALF   = 4.0,
  parameter int  WIDTH       = 12,
  parameter int  PIPELINE    = 0
) (
  output logic done,
  output int   errors,
  output int   samples
);

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst_n = 1'b0;
  logic             dst_rst_n = 1'b0;
  logic [WIDTH-1:0] src_count = '0;
  logic [WIDTH-1:0] dst_count;
  logic [WIDTH-1:0] previous;
  int               source_steps = 0;

  fh_gray_sync #(.WIDTH(WIDTH), .PIPELINE(PIPELINE)) sync (.src_clk, .src_rst_n, .src_count, .dst_clk, .dst_rst_n, .dst_count);

  always #(SOURCE_HALF) src_clk = ~src_clk;
  always #(DEST_HALF) dst_clk = ~dst_clk;

  always @(posedge src_clk)
    if (src_rst_n) begin
      src_count <= src_count + 1'b1;
      source_steps++;
    end

  // The carried count never runs ahead, never goes back and never lags far,
  // also when the synchronizer takes a changing bit one edge late.
  localparam int MAX_LAG = 3 + int'(2.0 * ((3.0 + PIPELINE) * DEST_HALF + 2.0 * SOURCE_HALF) / (2.0 * SOURCE_HALF)) + 2;

  always @(posedge dst_clk) begin
    #0.01;
    if (dst_rst_n && src_rst_n && source_steps > 8) begin
      samples++;
      if (WIDTH'(src_count - dst_count) > WIDTH'(MAX_LAG) || WIDTH'(dst_count - previous) > WIDTH'(MAX_LAG)) begin
        errors++;
        if (errors < 5) $display("tb_sync gray: src %0d dst %0d previous %0d at %0t", src_count, dst_count, previous, $realtime);
      end
    end
    previous = dst_count;
  end

  initial begin
    done = 1'b0;
    errors = 0;
    samples = 0;
    #50;
    dst_rst_n = 1'b1;
    #37;
    src_rst_n = 1'b1;
    #(40000);
    done = 1'b1;
  end

endmodule

module tb_sync;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q2;
  logic [3:0] q3;
  logic       rst_n_in = 1'b0;
  logic       rst_n_out;
  logic       stage_rst_n;
  int         errors = 0;
  logic [4:0] gray_done;
  int         gray_errors [5];
  int         gray_samples [5];

  cell_sync #(.WIDTH(4), .STAGES(2)) sync2 (.clk, .rst_n, .d, .q(q2));
  cell_sync #(.WIDTH(4), .STAGES(3)) sync3 (.clk, .rst_n, .d, .q(q3));
  cell_reset_sync reset_sync (.clk, .rst_n_in, .rst_n_out);
  fh_reset_stage reset_stage (.clk, .request_n(rst_n_in), .rst_n_in(rst_n_out), .rst_n_out(stage_rst_n));

  tb_gray_check #(.SOURCE_HALF(10.0), .DEST_HALF(3.3)) slow_source (
    .done(gray_done[0]), .errors(gray_errors[0]), .samples(gray_samples[0]));
  tb_gray_check #(.SOURCE_HALF(3.0), .DEST_HALF(10.0)) fast_source (
    .done(gray_done[1]), .errors(gray_errors[1]), .samples(gray_samples[1]));
  tb_gray_check #(.SOURCE_HALF(4.1), .DEST_HALF(4.0)) near_source (
    .done(gray_done[2]), .errors(gray_errors[2]), .samples(gray_samples[2]));
  tb_gray_check #(.SOURCE_HALF(10.0), .DEST_HALF(4.0), .WIDTH(10), .PIPELINE(1)) piped_fast_dest (
    .done(gray_done[3]), .errors(gray_errors[3]), .samples(gray_samples[3]));
  tb_gray_check #(.SOURCE_HALF(4.1), .DEST_HALF(4.0), .WIDTH(20), .PIPELINE(1)) piped_near_source (
    .done(gray_done[4]), .errors(gray_errors[4]), .samples(gray_samples[4]));

  always #5 clk = ~clk;

  task automatic fail(string what);
    errors++;
    $display("tb_sync: %s at %0t", what, $realtime);
  endtask

  initial begin
    int total_samples;
    total_samples = 0;

    // synchronizer depth, without the random first-stage delay
    repeat (3) @(negedge clk);
    if (q2 !== 4'h0 || q3 !== 4'h0) fail("synchronizer not cleared by reset");
    rst_n = 1'b1;
    @(negedge clk);
    d = 4'hA;
    @(negedge clk);
`ifndef FH_SYNC_RANDOM_DELAY
    if (q2 !== 4'h0) fail("two-stage output changed after one edge");
    @(negedge clk);
    if (q2 !== 4'hA || q3 !== 4'h0) fail("two-stage output not changed after two edges");
    @(negedge clk);
    if (q3 !== 4'hA) fail("three-stage output not changed after three edges");
`else
    repeat (4) @(negedge clk);
    if (q2 !== 4'hA || q3 !== 4'hA) fail("synchronizer output not settled after five edges");
`endif

    // reset synchronizer: asserted at once, released on the second edge,
    // and the stage behind it one edge later
    @(negedge clk);
    if (rst_n_out !== 1'b0) fail("reset output released while input held");
    if (stage_rst_n !== 1'b0) fail("reset stage released while its synchronizer is held");
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) fail("reset released after one edge");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) fail("reset not released after two edges");
    if (stage_rst_n !== 1'b0) fail("reset stage released with its synchronizer");
    @(posedge clk);
    #1;
    if (stage_rst_n !== 1'b1) fail("reset stage not released one edge after its synchronizer");
    #2.3;
    rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) fail("reset not asserted at once");
    if (stage_rst_n !== 1'b0) fail("reset stage not asserted at once");
    #0.2;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) fail("short reset released after one edge");
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) fail("short reset not released after two edges");
    if (stage_rst_n !== 1'b0) fail("reset stage released with its synchronizer after a short reset");
    @(posedge clk);
    #1;
    if (stage_rst_n !== 1'b1) fail("reset stage not released after a short reset");

    wait (&gray_done);
    for (int index = 0; index < 5; index++) begin
      errors += gray_errors[index];
      total_samples += gray_samples[index];
    end
    if (errors == 0 && total_samples > 1000) begin
      $display("PASS tb_sync: synchronizers, reset synchronizer and stage, %0d gray samples", total_samples);
      $finish;
    end else begin
      $display("FAIL tb_sync: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
