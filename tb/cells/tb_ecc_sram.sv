`timescale 1ns / 1ps

module tb_ecc_sram_check #(
  parameter int DEPTH      = 512,
  parameter int DATA       = 64,
  parameter int DECODE_REG = 1,
  parameter int TWO_CLOCKS = 0,
  parameter int CYCLES     = 3000,
  parameter int SEED       = 1
) (
  output logic done,
  output int   errors,
  output int   returns,
  output int   corrected,
  output int   detected
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int LATENCY      = 2 + DECODE_REG;

  logic                    wr_clk = 1'b0;
  logic                    read_clock = 1'b0;
  logic                    rd_clk;
  logic                    wr_en = 1'b0;
  logic [ADDRESS_BITS-1:0] wr_addr = '0;
  logic [DATA-1:0]         wr_data = '0;
  logic                    inject_single = 1'b0;
  logic                    inject_double = 1'b0;
  logic                    rd_en = 1'b0;
  logic [ADDRESS_BITS-1:0] rd_addr = '0;
  logic                    rd_valid;
  logic [DATA-1:0]         rd_data;
  logic                    rd_single_error;
  logic                    rd_double_error;

  logic [DATA-1:0] model_data [DEPTH];
  logic [1:0]      model_error [DEPTH];
  logic [63:0]     random_state = 64'hA5A5_0F0F_3C3C_9696 ^ 64'(SEED);

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic logic [DATA-1:0] random_word();
    logic [DATA+31:0] word = '0;
    for (int index = 0; index < DATA; index += 32) word[index +: 32] = random32();
    return word[DATA-1:0];
  endfunction

  always #5 wr_clk = ~wr_clk;

  if (TWO_CLOCKS != 0) begin : g_two_clocks
    always #(6.5 + 0.5 * (SEED % 3)) read_clock = ~read_clock;
    assign rd_clk = read_clock;
    fh_ecc_sram_2c #(.DEPTH(DEPTH), .DATA(DATA), .DECODE_REG(DECODE_REG)) dut (
      .wr_clk, .wr_en, .wr_addr, .wr_data, .inject_single, .inject_double,
      .rd_clk, .rd_en, .rd_addr, .rd_valid, .rd_data, .rd_single_error, .rd_double_error
    );
  end else begin : g_one_clock
    assign rd_clk = wr_clk;
    fh_ecc_sram_1c #(.DEPTH(DEPTH), .DATA(DATA), .DECODE_REG(DECODE_REG)) dut (
      .clk(wr_clk), .wr_en, .wr_addr, .wr_data, .inject_single, .inject_double,
      .rd_en, .rd_addr, .rd_valid, .rd_data, .rd_single_error, .rd_double_error
    );
  end

  task automatic fail(string what);
    errors++;
    if (errors < 6) $display("tb_ecc_sram DEPTH=%0d DATA=%0d DECODE_REG=%0d: %s", DEPTH, DATA, DECODE_REG, what);
  endtask

  task automatic write_cycle(int low, int count, logic allow_inject);
    @(negedge wr_clk);
    wr_en = random32() % 2 == 0;
    wr_addr = ADDRESS_BITS'(low + int'(random32() % 32'(count)));
    wr_data = random_word();
    inject_single = allow_inject && random32() % 8 == 0;
    inject_double = allow_inject && !inject_single && random32() % 8 == 0;
    if (wr_en) begin
      model_data[wr_addr] = wr_data;
      model_error[wr_addr] = {inject_double, inject_single};
    end
  endtask

  task automatic reader(int low, int count);
    logic            pipe_valid [LATENCY];
    logic [DATA-1:0] pipe_data [LATENCY];
    logic [1:0]      pipe_error [LATENCY];
    logic            shown_valid;
    logic [DATA-1:0] shown_data;
    logic [1:0]      shown_error;
    shown_valid = 1'b0;
    shown_data = '0;
    shown_error = '0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_data[stage] = '0;
      pipe_error[stage] = '0;
    end
    for (int cycle = 0; cycle < CYCLES / 6 + LATENCY + 1; cycle++) begin
      @(negedge rd_clk);

      // outputs after the last edge
      if (rd_valid !== pipe_valid[LATENCY-1])
        fail($sformatf("rd_valid %b, expected %b", rd_valid, pipe_valid[LATENCY-1]));
      if (pipe_valid[LATENCY-1]) begin
        shown_valid = 1'b1;
        shown_data = pipe_data[LATENCY-1];
        shown_error = pipe_error[LATENCY-1];
        returns++;
        if (shown_error[1]) detected++;
        if (shown_error[0]) corrected++;
      end
      if (shown_valid) begin
        if (rd_single_error !== shown_error[0] || rd_double_error !== shown_error[1])
          fail($sformatf("flags single %b double %b, expected %b %b", rd_single_error, rd_double_error, shown_error[0], shown_error[1]));
        if (!shown_error[1] && rd_data !== shown_data)
          fail($sformatf("rd_data %h, expected %h", rd_data, shown_data));
      end

      // next read, garbage address when idle
      rd_en = cycle < CYCLES / 6 && random32() % 3 != 0;
      rd_addr = ADDRESS_BITS'(low + int'(random32() % 32'(count)));
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        pipe_valid[stage] = pipe_valid[stage-1];
        pipe_data[stage] = pipe_data[stage-1];
        pipe_error[stage] = pipe_error[stage-1];
      end
      pipe_valid[0] = rd_en;
      pipe_data[0] = model_data[rd_addr];
      pipe_error[0] = model_error[rd_addr];
    end
  endtask

  initial begin
    int half;
    half = DEPTH / 2;
    done = 1'b0;
    errors = 0;
    returns = 0;
    corrected = 0;
    detected = 0;

    // fill without errors
    for (int address = 0; address < DEPTH; address++) begin
      @(negedge wr_clk);
      wr_en = 1'b1;
      wr_addr = ADDRESS_BITS'(address);
      wr_data = random_word();
      inject_single = 1'b0;
      inject_double = 1'b0;
      model_data[address] = wr_data;
      model_error[address] = 2'b00;
    end
    @(negedge wr_clk);
    wr_en = 1'b0;
    repeat (4) @(negedge rd_clk);

    // the writer fills one half while the reader reads the other
    for (int phase = 0; phase < 6; phase++) begin
      fork
        begin
          for (int cycle = 0; cycle < CYCLES / 6; cycle++) write_cycle((phase % 2) * half, half, 1'b1);
          @(negedge wr_clk);
          wr_en = 1'b0;
          inject_single = 1'b0;
          inject_double = 1'b0;
        end
        reader(((phase + 1) % 2) * half, half);
      join
      repeat (3) @(negedge wr_clk);
    end
    done = 1'b1;
  end

endmodule

module tb_ecc_sram;

  localparam int CONFIGS = 7;

  logic [CONFIGS-1:0] done;
  int                 errors [CONFIGS];
  int                 returns [CONFIGS];
  int                 corrected [CONFIGS];
  int                 detected [CONFIGS];

  tb_ecc_sram_check #(.DEPTH(512), .DATA(256), .DECODE_REG(1), .SEED(1)) e0 (
    .done(done[0]), .errors(errors[0]), .returns(returns[0]), .corrected(corrected[0]), .detected(detected[0]));
  tb_ecc_sram_check #(.DEPTH(512), .DATA(64), .DECODE_REG(0), .SEED(2)) e1 (
    .done(done[1]), .errors(errors[1]), .returns(returns[1]), .corrected(corrected[1]), .detected(detected[1]));
  tb_ecc_sram_check #(.DEPTH(100), .DATA(100), .DECODE_REG(1), .SEED(3)) e2 (
    .done(done[2]), .errors(errors[2]), .returns(returns[2]), .corrected(corrected[2]), .detected(detected[2]));
  tb_ecc_sram_check #(.DEPTH(512), .DATA(128), .DECODE_REG(1), .TWO_CLOCKS(1), .SEED(4)) e3 (
    .done(done[3]), .errors(errors[3]), .returns(returns[3]), .corrected(corrected[3]), .detected(detected[3]));
  tb_ecc_sram_check #(.DEPTH(64), .DATA(32), .DECODE_REG(0), .TWO_CLOCKS(1), .SEED(5)) e4 (
    .done(done[4]), .errors(errors[4]), .returns(returns[4]), .corrected(corrected[4]), .detected(detected[4]));
  // the macro output register before the two-register decode, one and two clocks
  tb_ecc_sram_check #(.DEPTH(512), .DATA(128), .DECODE_REG(3), .TWO_CLOCKS(1), .SEED(6)) e5 (
    .done(done[5]), .errors(errors[5]), .returns(returns[5]), .corrected(corrected[5]), .detected(detected[5]));
  tb_ecc_sram_check #(.DEPTH(256), .DATA(72), .DECODE_REG(3), .SEED(7)) e6 (
    .done(done[6]), .errors(errors[6]), .returns(returns[6]), .corrected(corrected[6]), .detected(detected[6]));

  initial begin
    int total_errors;
    int total_returns;
    int total_corrected;
    int total_detected;
    total_errors = 0;
    total_returns = 0;
    total_corrected = 0;
    total_detected = 0;
    wait (&done);
    for (int index = 0; index < CONFIGS; index++) begin
      total_errors += errors[index];
      total_returns += returns[index];
      total_corrected += corrected[index];
      total_detected += detected[index];
      if (corrected[index] == 0 || detected[index] == 0) begin
        total_errors++;
        $display("tb_ecc_sram: configuration %0d returned no injected error", index);
      end
    end
    if (total_errors == 0) begin
      $display("PASS tb_ecc_sram: %0d configurations, %0d reads, %0d corrected, %0d detected",
               CONFIGS, total_returns, total_corrected, total_detected);
      $finish;
    end else begin
      $display("FAIL tb_ecc_sram: %0d errors", total_errors);
      $fatal(1);
    end
  end

endmodule
