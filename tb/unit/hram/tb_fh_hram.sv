`timescale 1ns / 1ps

module tb;
  import fh_tb_pkg::*;

  // clocks, hram_clk_90 a quarter period behind hram_clk
  logic hram_clk = 1'b0;
  logic hram_clk_90 = 1'b0;
  logic usb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic hram_rst_n = 1'b0;
  logic usb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic global_rst_n = 1'b0;

  always #5 hram_clk = ~hram_clk;
  initial begin
    #2.5;
    forever #5 hram_clk_90 = ~hram_clk_90;
  end
  initial begin
    #1.3;
    forever #5 usb_clk = ~usb_clk;
  end
  always #10 core_clk = ~core_clk;

  // record FIFO stand-in, written by the bench in the hram_clk domain, with
  // the trace unit's decode pipeline so that a record arrives five cycles
  // after its read
  logic         ring_active = 1'b0;
  logic [9:0]   records_admitted = '0;
  logic         record_read;
  logic [8:0]   record_address;
  logic [127:0] record_data;
  logic         fifo_write = 1'b0;
  logic [8:0]   fifo_address = '0;
  logic [127:0] fifo_data = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  fh_ecc_sram_2c #(.DEPTH(512), .DATA(128), .DECODE_REG(3)) u_fifo (
    .wr_clk(hram_clk), .wr_en(fifo_write), .wr_addr(fifo_address), .wr_data(fifo_data),
    .inject_single(1'b0), .inject_double(1'b0),
    .rd_clk(hram_clk), .rd_en(record_read), .rd_addr(record_address), .rd_valid(), .rd_data(record_data),
    .rd_single_error(), .rd_double_error()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // controller, PHY and device
  logic [19:0]  ring_write;
  logic [19:0]  ring_read;
  logic         hram_cs_n;
  logic         hram_ck_en;
  logic         hram_reset_n;
  logic [15:0]  hram_dq_out;
  logic         hram_dq_oe;
  logic [1:0]   hram_rwds_out;
  logic         hram_rwds_oe;
  logic [15:0]  hram_dq_in;
  logic [1:0]   hram_rwds_in;
  logic [6:0]   hram_read_delay;
  logic         hram_delay_ready;
  logic [12:0]  trace_available;
  logic         trace_grant = 1'b0;
  logic [12:0]  trace_grant_count = '0;
  logic         trace_rd_en = 1'b0;
  logic         trace_rd_valid;
  logic [127:0] trace_record;
  logic         trace_sent = 1'b0;
  logic [31:0]  hram_status;
  logic         count_readout_corrected;
  logic         count_readout_uncorrectable;
  logic         count_retry;

  fh_hram dut (
    .hram_clk, .hram_rst_n, .global_rst_n, .usb_clk, .usb_rst_n, .core_clk, .core_rst_n,
    .ring_active, .records_admitted, .record_read, .record_address, .record_data, .ring_write, .ring_read,
    .hram_cs_n, .hram_ck_en, .hram_reset_n, .hram_dq_out, .hram_dq_oe, .hram_rwds_out, .hram_rwds_oe,
    .hram_dq_in, .hram_rwds_in, .hram_read_delay, .hram_delay_ready,
    .trace_available, .trace_grant, .trace_grant_count, .trace_rd_en, .trace_rd_valid, .trace_record, .trace_sent,
    .hram_status, .count_readout_corrected, .count_readout_uncorrectable, .count_retry
  );

  wire        ck_p;
  wire        ck_n;
  wire        cs_n_pin;
  wire        reset_n_pin;
  wire  [7:0] dq;
  wire        rwds;
  logic [7:0] dq_pad_out;
  logic       dq_pad_t;
  logic       rwds_pad_out;
  logic       rwds_pad_t;

  fh_hram_phy u_phy (
    .hram_clk, .hram_clk_90, .hram_rst_n,
    .cs_n(hram_cs_n | ~hram_rst_n), .ck_en(hram_ck_en), .reset_n(hram_reset_n),
    .dq_out(hram_dq_out), .dq_oe(hram_dq_oe), .rwds_out(hram_rwds_out), .rwds_oe(hram_rwds_oe),
    .dq_in(hram_dq_in), .rwds_in(hram_rwds_in), .read_delay(hram_read_delay), .delay_ready(hram_delay_ready),
    .ck_p_pad(ck_p), .ck_n_pad(ck_n), .cs_n_pad(cs_n_pin), .reset_n_pad(reset_n_pin),
    .dq_pad_out, .dq_pad_t, .dq_pad_in(dq), .rwds_pad_out, .rwds_pad_t, .rwds_pad_in(rwds)
  );

  assign dq   = dq_pad_t ? 8'bz : dq_pad_out;
  assign rwds = rwds_pad_t ? 1'bz : rwds_pad_out;

  hyperram_model u_model (
    .ck(ck_p), .ck_n(ck_n), .cs_n(cs_n_pin), .reset_n(reset_n_pin), .dq(dq), .rwds(rwds),
    .host_drives_dq(!dq_pad_t), .host_drives_rwds(!rwds_pad_t)
  );

  localparam int FIFO_RECORDS = 512;
  localparam int READOUT_RECORDS = 64;

  // planted faults: expectations moved, or a DUT output forced
  string plant = "";
  int    rd_latency = 13;
  int    flush_age = 1024;
  int    retry_wait = 1 << 16;
  int    first_tap = 62;
  int    burst_limit = 16;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "latency") rd_latency = 14;
    if (plant == "flush_age") flush_age = 1100;
    if (plant == "retry_wait") retry_wait = 66_000;
    if (plant == "first_tap") first_tap = 60;
    if (plant == "burst_room") burst_limit = 15;
  end

  // records admitted, in order, and the ones the usb side took
  logic [127:0] admitted[$];
  int           admitted_count = 0;
  int           taken = 0;
  longint       admit_cycle[4096];
  longint       hram_cycle = 0;
  int           retries = 0;
  int           write_bursts = 0;
  int           short_bursts = 0;

  always @(posedge hram_clk) hram_cycle++;

  always @(posedge core_clk) if (core_rst_n && count_retry) retries++;
  always @(posedge core_clk)
    if (core_rst_n && (count_readout_corrected || count_readout_uncorrectable))
      error("readout FIFO ECC outcome without an error");

  // admission as the trace unit does it: the FIFO must have room
  task automatic admit(input logic [127:0] record);
    while (admitted_count - int'(ring_write) >= FIFO_RECORDS) @(posedge hram_clk);
    @(negedge hram_clk);
    fifo_write = 1'b1;
    fifo_address = 9'(admitted_count);
    fifo_data = record;
    @(negedge hram_clk);
    fifo_write = 1'b0;
    admitted.push_back(record);
    admit_cycle[admitted_count % 4096] = hram_cycle;
    admitted_count++;
    records_admitted = 10'(admitted_count);
  endtask

  task automatic admit_random(input int count);
    for (int k = 0; k < count; k++) admit({$urandom(), $urandom(), $urandom(), $urandom()});
  endtask

  // usb side: one record granted and read at a time, whenever the FIFO
  // holds one
  bit reader_on = 1'b1;

  initial begin : reader
    forever begin
      @(posedge usb_clk);
      if (!(reader_on && usb_rst_n && trace_available != 0 && dut.usb_held != 0)) continue;
      #0.5 trace_grant = 1'b1;
      trace_grant_count = 13'd1;
      @(posedge usb_clk);
      #0.5 trace_grant = 1'b0;
      trace_rd_en = 1'b1;
      @(posedge usb_clk);
      #0.5 trace_rd_en = 1'b0;
      // cycles counted from the one in which trace_rd_en is high
      for (int cycles = 2; cycles <= rd_latency + 4; cycles++) begin
        @(posedge usb_clk);
        #0.1;
        if (trace_rd_valid) begin
          if (cycles != rd_latency)
            error($sformatf("trace_rd_valid %0d cycles after trace_rd_en, expected %0d", cycles, rd_latency));
          if (taken >= admitted.size()) error($sformatf("record %032h was never admitted", trace_record));
          else if (trace_record != admitted[taken])
            error($sformatf("record %0d read %032h, admitted %032h", taken, trace_record, admitted[taken]));
          taken++;
          // the bridge sends the record's eight words at once
          @(posedge usb_clk);
          #0.5 trace_sent = 1'b1;
          @(posedge usb_clk);
          #0.5 trace_sent = 1'b0;
          break;
        end
        if (cycles == rd_latency + 4) error("trace_rd_valid never came");
      end
    end
  end

  always @(posedge usb_clk)
    if (dut.usb_active && dut.usb_held > 7'(READOUT_RECORDS)) error($sformatf("readout FIFO holds %0d unread records", dut.usb_held));

  // pointers: R <= F <= W and each steps by one
  logic [19:0] write_last = '0;
  logic [19:0] read_last = '0;

  always @(posedge hram_clk) begin
    if (ring_active) begin
      if (ring_write != write_last && ring_write != write_last + 1'b1)
        error($sformatf("ring_write steps from %0d to %0d", write_last, ring_write));
      if (ring_read != read_last && ring_read != read_last + 1'b1)
        error($sformatf("ring_read steps from %0d to %0d", read_last, ring_read));
      if (20'(dut.fetch_pointer - ring_read) > 20'(READOUT_RECORDS)
          || 20'(ring_write - dut.fetch_pointer) > 20'(ring_write - ring_read))
        error($sformatf("pointers out of order: W %0d, F %0d, R %0d", ring_write, dut.fetch_pointer, ring_read));
    end
    write_last = ring_write;
    read_last = ring_read;
  end

  // write bursts: never across a multiple of 16 records, and a burst of
  // fewer than 16 only once the oldest waiting record is 1,024 cycles old
  logic [19:0] burst_start;
  bit          burst_write = 1'b0;
  longint      burst_cycle;

  always @(negedge hram_cs_n) begin
    burst_start = ring_write;
    burst_cycle = hram_cycle;
  end

  int     burst_records;
  int     burst_room;
  int     burst_waiting;
  longint burst_age;

  always @(posedge hram_cs_n) begin
    if (ring_write != burst_start) begin
      burst_records = int'(20'(ring_write - burst_start));
      burst_room = burst_limit - int'(burst_start[3:0]);
      burst_age = burst_cycle - admit_cycle[burst_start[11:0]];

      // records admitted a few cycles before the burst, which the due rule
      // has seen
      burst_waiting = 0;
      for (int r = int'(burst_start); r < admitted_count; r++)
        if (admit_cycle[r % 4096] <= burst_cycle - 6) burst_waiting++;
      write_bursts++;
      if (burst_records > burst_room)
        error($sformatf("write burst of %0d records from record %0d crosses a multiple of 16", burst_records,
                        burst_start));
      if (burst_records < burst_room && burst_waiting >= burst_room)
        error($sformatf("write burst of %0d records from record %0d with %0d waiting", burst_records, burst_start,
                        burst_waiting));
      if (burst_records < burst_room) begin
        short_bursts++;
        if (burst_age < flush_age)
          error($sformatf("write burst of %0d records from record %0d when the oldest waited %0d cycles",
                          burst_records, burst_start, burst_age));
      end
    end
  end

  // ring contents: record byte 2k high and byte 2k + 1 low in word 8r + k
  task automatic check_ring(input int first, input int count);
    for (int r = first; r < first + count; r++)
      for (int k = 0; k < 8; k++) begin
        automatic logic [15:0] want = plant == "layout" ? admitted[r][16*k +: 16]
                                                        : {admitted[r][16*k +: 8], admitted[r][16*k + 8 +: 8]};
        if (u_model.memory[8 * r + k] != want)
          error($sformatf("ring word %0d holds %04x, record %0d byte pair %0d is %04x", 8 * r + k,
                          u_model.memory[8 * r + k], r, k, want));
      end
  endtask

  task automatic wait_taken(input int count, input real timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (taken < count && $realtime < limit) #100;
    if (taken < count) error($sformatf("%0d of %0d records reached the usb side within %0.0f us", taken, count,
                                       timeout_us));
  endtask

  // calibration k of the model: its pattern record and number of reads
  function automatic void check_calibration(input int index, input int record, input int reads);
    if (u_model.calibration_record[index] != record || u_model.calibration_length[index] != reads)
      error($sformatf("calibration %0d wrote its pattern into record %0d and read it %0d times, expected %0d and %0d",
                      index + 1, u_model.calibration_record[index], u_model.calibration_length[index], record, reads));
  endfunction

  function automatic void check_status(input logic [31:0] want, input string when);
    if (hram_status != want) error($sformatf("HRAM_STATUS %08x %s, expected %08x", hram_status, when, want));
  endfunction

  initial begin
    int          accesses;
    logic [19:0] fetched;
    real         retry_cycles;
    int          pattern_record;
    case_name = "tb_fh_hram";
    u_model.set_timing(3.4, 0.0);

    #100;
    global_rst_n = 1'b1;
    hram_rst_n = 1'b1;
    usb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_active = 1'b1;

    // start-up: configuration write, then the first calibration
    while (!hram_status[0] && $realtime < 30_000.0) #100;
    if (u_model.cr0 != 16'h8FF7) error($sformatf("CR0 holds %04x after start-up", u_model.cr0));
    // the pattern write into record W = 0 and the 33 reads of it are the
    // calibration's own, and the ring is neither written nor read before
    if (u_model.calibration_sequences != 1 || u_model.ring_log.size() != 0)
      error($sformatf("%0d calibrations and %0d ring accesses before ready", u_model.calibration_sequences,
                      u_model.ring_log.size()));
    else check_calibration(0, 0, 33);
    #200;
    check_status({8'd0, 8'd1, 6'd32, 7'(first_tap), 3'b001}, "after the first calibration");

    // one record alone waits 1,024 cycles for its burst
    admit_random(1);
    wait_taken(1, 50.0);
    if (write_bursts != 1 || short_bursts != 1) error("a single record did not go in one short burst");

    // a stream that fills the record FIFO, read as it comes
    if (plant == "outputs") fork
      begin
        #20_000 force ring_read = 20'd0;
        #100 release ring_read;
      end
      begin
        #30_000 force dut.usb_held = 7'd65;
        #100 release dut.usb_held;
      end
    join_none
    admit_random(900);
    wait_taken(901, 400.0);

    // with the usb side stopped, the readout FIFO fills until the next
    // aligned burst no longer fits, and the ring holds the rest
    reader_on = 1'b0;
    admit_random(200);
    #30_000;
    fetched = ring_read + 20'(dut.usb_held);
    if (READOUT_RECORDS - int'(dut.usb_held) >= 16 - int'(fetched[3:0]))
      error($sformatf("readout FIFO holds %0d records with the reader stopped, though a burst of %0d records fits",
                      dut.usb_held, 16 - int'(fetched[3:0])));
    if (int'(20'(ring_write - ring_read)) != 200)
      error($sformatf("ring fill %0d with 200 records unread", 20'(ring_write - ring_read)));

    // a usb reset keeps the readout FIFO, whose records are read in order
    usb_rst_n = 1'b0;
    #200;
    usb_rst_n = 1'b1;
    reader_on = 1'b1;
    wait_taken(1101, 200.0);

    // a ring read without RWDS is retried after a calibration
    accesses = u_model.ring_log.size();
    u_model.ring_faults = 1;
    admit_random(64);
    wait_taken(1165, 200.0);
    #1_000;
    if (retries != 1) error($sformatf("%0d retry pulses for one failed read", retries));
    check_status({8'd0, 8'd2, 6'd32, 7'(first_tap), 3'b001}, "after the retry's calibration");

    // A failed calibration: one sample strobes, under the two of the
    // shortest run. Nothing is written or read until the next attempt 2^16
    // cycles later, whose run from tap 0 to tap 100 is sampled 64 taps
    // below its upper edge, at tap 36. Plant check_read drops RWDS in that
    // attempt's check read at the chosen tap, which must fail it, and lets
    // the attempt after it pass so that the records drain.
    u_model.calibration_strobes = 32'h0000_0100;
    u_model.ring_faults = 1;
    admit_random(64);
    while (hram_status[23:16] != 8'd3 && $realtime < 400_000.0) #100;
    check_status({8'd0, 8'd3, 6'd1, hram_status[9:3], 3'b010}, "after the failed calibration");
    accesses = u_model.ring_log.size();
    pattern_record = int'(ring_write[18:0]);
    u_model.calibration_strobes = 32'h03FF_FFFF;
    if (plant == "check_read") fork
      begin
        u_model.check_strobe = 1'b0;
        wait (u_model.calibration_sequences == 5);
        u_model.check_strobe = 1'b1;
      end
    join_none
    admit_random(600);
    while (hram_status[23:16] != 8'd4 && $realtime < 1_200_000.0) #100;
    check_status({8'd0, 8'd4, 6'd26, 7'd36, 3'b001}, "after the calibration retried");
    if (u_model.calibration_sequences != 4) begin
      error($sformatf("%0d calibrations seen by the model, expected 4", u_model.calibration_sequences));
    end else begin
      check_calibration(2, pattern_record, 32);
      check_calibration(3, pattern_record, 33);
      retry_cycles = real'(u_model.calibration_start_ps[3] - u_model.calibration_end_ps[2]) / 10_000.0;
      if (retry_cycles < real'(retry_wait) || retry_cycles > real'(retry_wait + 1024))
        error($sformatf("calibration retried %0.1f cycles after the failed one", retry_cycles));
      for (int k = accesses; k < u_model.ring_log.size(); k++)
        if (u_model.ring_log[k].time_ps < u_model.calibration_end_ps[3])
          error($sformatf("ring access at word %08x before the retried calibration", u_model.ring_log[k].word));
    end
    wait_taken(1165 + 664, 200.0);
    if (retries != 2) error($sformatf("%0d retry pulses for two failed reads", retries));

    check_ring(0, 1165 + 664);
    if (u_model.violations != 0) error($sformatf("%0d HyperRAM rule violations", u_model.violations));
    if (errors == 0)
      $display("PASS hram: %0d records, %0d write bursts (%0d short), %0d retries, calibration retried after %0.1f cycles",
               taken, write_bursts, short_bursts, retries, retry_cycles);
    else $display("FAIL hram: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL hram: timeout");
    $finish;
  end

endmodule
