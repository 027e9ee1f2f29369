`timescale 1ns / 1ps

// Figures from the data sheet "S27KL0641/S27KS0641 3.0 V/1.8 V, 64 Mb (8 MB)
// HyperRAM Self-Refresh DRAM", as the specification's HyperRAM controller
// section lists them. The setup and hold window is assumed there as well.
module hyperram_model
  import fh_tb_pkg::*;
(
  input  logic       ck,
  input  logic       ck_n,
  input  logic       cs_n,
  input  logic       reset_n,
  inout  wire  [7:0] dq,
  inout  wire        rwds,
  input  logic       host_drives_dq,
  input  logic       host_drives_rwds
);

  localparam int  WORDS              = 1 << 22;
  localparam real CS_LOW_MAX_NS      = 4000.0;
  localparam real CS_HIGH_MIN_NS     = 40.0;
  localparam real RESET_PULSE_MIN_NS = 200.0;
  localparam real RESET_RECOVERY_NS  = 400.0;
  localparam real OUT_DELAY_MIN_NS   = 1.0;
  localparam real OUT_DELAY_MAX_NS   = 5.5;
  localparam real SKEW_MAX_NS        = 0.45;
  localparam real SETUP_HOLD_NS      = 1.0;

  // Device Identification Registers and Configuration Register 0 of the
  // data sheet; the CR1 reset value is assumed, the model does not use it
  localparam logic [15:0] ID0_VALUE = 16'h0C81;
  localparam logic [15:0] ID1_VALUE = 16'h0001;
  localparam logic [15:0] CR0_RESET = 16'h8F1F;
  localparam logic [15:0] CR1_RESET = 16'hFFC1;
  localparam logic [31:0] CR0_ADDRESS = 32'h0000_0800;
  localparam logic [31:0] CR1_ADDRESS = 32'h0000_0801;

  // Read faults a case may plant at any time. The next ring_faults ring
  // reads hold RWDS low from data word ring_fault_word on (0: no strobe at
  // all). A calibration starts with a write of the pattern into one record,
  // and the reads of that record that follow, up to the next other access,
  // are its reads: read i (0 to 31) is the one for tap 4i and strobes only
  // while bit i of calibration_strobes is set, read 32 is the check read at
  // the chosen tap and strobes only while check_strobe is set. A calibration
  // with the ring full writes no pattern, so its reads count as ring reads.
  int          ring_faults          = 0;
  int          ring_fault_word      = 0;
  logic [31:0] calibration_strobes  = '1;
  bit          check_strobe         = 1'b1;
  int          faulted_reads        = 0;
  int          calibration_sequences = 0;
  int          calibration_index    = -1;
  longint      calibration_start_ps[$];
  longint      calibration_end_ps[$];
  int          calibration_record[$];
  int          calibration_length[$];
  hram_access_t ring_log[$];


  // settings a case may change before the first transaction; the round trip
  // stands for the FPGA and board delays of the read capture budget, which
  // the pins of the testbench do not have
  real refresh_rate     = 0.1;
  real ck_to_rwds_ns    = 0.0;
  real round_trip_ns    = 0.0;
  real dq_skew_ns[8] = '{8{0.0}};
  bit  timing_fixed     = 1'b0;
  int  unsigned seed    = 0;
  bit  debug            = 1'b0;

  logic [15:0] memory [WORDS];
  logic [15:0] cr0 = CR0_RESET;
  logic [15:0] cr1 = CR1_RESET;

  // pin drivers
  logic [7:0] dq_out = '0;
  logic [7:0] dq_oe = '0;
  logic       rwds_out = 1'b0;
  logic       rwds_oe = 1'b0;

  assign dq[0] = dq_oe[0] ? dq_out[0] : 1'bz;
  assign dq[1] = dq_oe[1] ? dq_out[1] : 1'bz;
  assign dq[2] = dq_oe[2] ? dq_out[2] : 1'bz;
  assign dq[3] = dq_oe[3] ? dq_out[3] : 1'bz;
  assign dq[4] = dq_oe[4] ? dq_out[4] : 1'bz;
  assign dq[5] = dq_oe[5] ? dq_out[5] : 1'bz;
  assign dq[6] = dq_oe[6] ? dq_out[6] : 1'bz;
  assign dq[7] = dq_oe[7] ? dq_out[7] : 1'bz;
  assign rwds  = rwds_oe ? rwds_out : 1'bz;

  // counts a case can read
  int     resets = 0;
  int     transactions = 0;
  int     memory_writes = 0;
  int     memory_reads = 0;
  int     cr0_writes = 0;
  int     id_reads = 0;
  int     doubled = 0;
  int     records_written = 0;
  int     records_read = 0;
  int     calibration_reads = 0;
  longint last_reset_ps = -1;
  longint last_cr0_write_ps = -1;
  longint last_calibration_ps = -1;
  longint first_data_ps = -1;
  int     violations = 0;

  // records leaving the ring in read bursts, in order
  typedef struct {
    logic [127:0] record;
    int           slot;
    longint       time_ps;
  } fetched_t;

  fetched_t fetched[$];

  // Bus efficiency is data clocks over clocks with CS# low or in the gap. A
  // read counts only the words of whole records, because the controller
  // keeps CS# low for a few clocks after its last word.
  real    busy_ns = 0.0;
  real    ck_period_ns = 10.0;
  realtime last_rise = 0.0;
  longint data_clocks = 0;
  bit     measuring = 1'b0;

  function automatic void violation(input string text);
    violations++;
    error({"hyperram: ", text});
  endfunction

  // own generator, so that the draws do not move the testbench's streams
  int unsigned state = 32'h1;

  function automatic int unsigned draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic real draw_real(input real low, input real high);
    return low + (high - low) * real'(draw() % 1_000_001) / 1_000_000.0;
  endfunction

  function automatic void seed_from_case();
    int unsigned hash = 32'h811C9DC5;
    if ($value$plusargs("hram_seed=%d", seed)) hash = seed;
    else for (int k = 0; k < case_name.len(); k++) hash = (hash ^ case_name[k]) * 32'h0100_0193;
    state = hash == 0 ? 32'h1 : hash;
    seeded = 1'b1;
    repeat (4) void'(draw());
  endfunction

  // CK to RWDS anywhere in the data sheet's range, and each DQ bit within
  // the RWDS to DQ skew of it, kept inside the same range
  bit seeded = 1'b0;

  function automatic void set_timing(input real rwds_ns, input real skew_ns = 0.0);
    if (!seeded) seed_from_case();
    ck_to_rwds_ns = rwds_ns;
    for (int b = 0; b < 8; b++) begin
      real delay = rwds_ns + (skew_ns == 0.0 ? 0.0 : draw_real(-skew_ns, skew_ns));
      if (delay < OUT_DELAY_MIN_NS) delay = OUT_DELAY_MIN_NS;
      if (delay > OUT_DELAY_MAX_NS) delay = OUT_DELAY_MAX_NS;
      dq_skew_ns[b] = delay - rwds_ns;
    end
    timing_fixed = 1'b1;
  endfunction

  // The even DQ lines lead RWDS by the skew and the odd ones lag it, with
  // no clamp, because the skew may include the FPGA's input paths.
  function automatic void set_timing_spread(input real rwds_ns, input real skew_ns);
    if (!seeded) seed_from_case();
    ck_to_rwds_ns = rwds_ns;
    for (int b = 0; b < 8; b++) dq_skew_ns[b] = b % 2 == 0 ? -skew_ns : skew_ns;
    timing_fixed = 1'b1;
  endfunction

  function automatic real dq_delay(input int b);
    return ck_to_rwds_ns + dq_skew_ns[b];
  endfunction

  function automatic real rwds_delay();
    return ck_to_rwds_ns + round_trip_ns;
  endfunction

  function automatic void draw_timing();
    if (!seeded) seed_from_case();
    if (!timing_fixed) set_timing(draw_real(OUT_DELAY_MIN_NS, OUT_DELAY_MAX_NS), SKEW_MAX_NS);
    note($sformatf("hyperram: CK to RWDS %0.3f ns, CK to DQ %0.3f to %0.3f ns, round trip %0.2f ns, refresh collisions %0.2f",
                   ck_to_rwds_ns, min_dq_delay(), max_dq_delay(), round_trip_ns, refresh_rate));
  endfunction

  function automatic real min_dq_delay();
    real value = dq_delay(0);
    for (int b = 1; b < 8; b++) if (dq_delay(b) < value) value = dq_delay(b);
    return value;
  endfunction

  function automatic real max_dq_delay();
    real value = dq_delay(0);
    for (int b = 1; b < 8; b++) if (dq_delay(b) > value) value = dq_delay(b);
    return value;
  endfunction

  function automatic int latency_clocks(input logic [3:0] code);
    case (code)
      4'b0000: return 5;
      4'b0001: return 6;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  // reset
  realtime reset_fall = 0.0;
  realtime reset_rise = 0.0;
  bit      started = 1'b0;

  always @(negedge reset_n) begin
    reset_fall = $realtime;
    cr0 = CR0_RESET;
    cr1 = CR1_RESET;
    calibration_open = 1'b0;
    if (active) abort();
  end

  always @(posedge reset_n) begin
    reset_rise = $realtime;
    if ($realtime > 0.0 && $realtime - reset_fall < RESET_PULSE_MIN_NS)
      violation($sformatf("RESET# low for %0.1f ns, under %0.0f ns", $realtime - reset_fall,
                          RESET_PULSE_MIN_NS));
    resets++;
    last_reset_ps = now_ps();
  end

  // transaction state
  bit          active = 1'b0;
  int          clock = -1;
  int          serial = 0;
  logic [47:0] ca = '0;
  bit          is_read;
  bit          is_register;
  logic [31:0] address;
  bit          ca_done = 1'b0;
  bit          collision;
  int          first_data;
  bit          writing = 1'b0;
  bit          reading = 1'b0;
  bit          calibration_read = 1'b0;
  bit          calibration_open = 1'b0;
  logic [31:0] pattern_address = '0;
  int          strobe_from = 1 << 30;
  longint      transaction_ps = 0;
  logic [15:0] written_words[$];
  logic [15:0] word_in;
  logic [1:0]  mask_in;
  int          words_done;
  logic [15:0] read_words[$];
  logic [31:0] read_start;
  realtime     cs_fall = 0.0;
  realtime     cs_rise = -1000.0;
  realtime     last_dq_change = -1000.0;
  realtime     last_rwds_change = -1000.0;
  realtime     last_capture = -1000.0;

  task automatic abort();
    active  = 1'b0;
    writing = 1'b0;
    reading = 1'b0;
    release_outputs();
  endtask

  task automatic release_outputs();
    fork
      begin
        #(rwds_delay());
        if (!active) begin
          dq_oe   = '0;
          rwds_oe = 1'b0;
        end
      end
    join_none
  endtask

  // chip select
  always @(negedge cs_n) begin
    // automatic, because a static initializer would run once, at time 0
    automatic realtime gap = $realtime - cs_rise;
    if (!started) begin
      started = 1'b1;
      draw_timing();
    end
    if (measuring) busy_ns += gap < CS_HIGH_MIN_NS ? gap : CS_HIGH_MIN_NS;
    if (!reset_n) violation("CS# low while RESET# is low");
    else if ($realtime - reset_rise < RESET_RECOVERY_NS)
      violation($sformatf("CS# low %0.1f ns after RESET# rose, under %0.0f ns", $realtime - reset_rise,
                          RESET_RECOVERY_NS));
    if (transactions != 0 && gap < CS_HIGH_MIN_NS - 0.001)
      violation($sformatf("CS# high for %0.3f ns between transactions, under %0.0f ns", gap, CS_HIGH_MIN_NS));
    if (ck) violation("CS# fell with CK high, the clock must be idle");
    cs_fall     = $realtime;
    active      = reset_n;
    clock       = -1;
    ca          = '0;
    ca_done     = 1'b0;
    writing     = 1'b0;
    reading     = 1'b0;
    words_done  = 0;
    read_words.delete();
    written_words.delete();
    serial++;
    transactions++;
    collision = cr0[3] || real'(draw() % 1_000_000) < refresh_rate * 1_000_000.0;
    if (collision) doubled++;
    if (active) begin
      automatic int this_serial = serial;
      automatic bit level = collision;
      fork
        begin
          #(rwds_delay());
          if (active && serial == this_serial) begin
            rwds_out = level;
            rwds_oe  = 1'b1;
          end
        end
        begin
          #(CS_LOW_MAX_NS);
          if (!cs_n && serial == this_serial)
            violation($sformatf("CS# low for more than %0.0f ns", CS_LOW_MAX_NS));
        end
      join_none
    end
  end

  always @(posedge cs_n) begin
    cs_rise = $realtime;
    if (measuring) busy_ns += $realtime - cs_fall;
    if (ck && reset_n) violation("CS# rose with CK high, the clock must be idle");
    if (active && !ca_done) violation($sformatf("CS# rose after %0d CA clocks", clock + 1));
    if (active && writing && is_register && words_done == 0) violation("register write without its data word");
    if (active && ca_done && calibration_read) begin
      calibration_reads++;
      last_calibration_ps = now_ps();
      calibration_end_ps[calibration_end_ps.size() - 1] = now_ps();
      calibration_length[calibration_length.size() - 1] = calibration_index + 1;
      if (calibration_index == 32) calibration_open = 1'b0;
    end

    // a whole record of the pattern opens a calibration
    if (active && ca_done && writing && !is_register && read_start[2:0] == 3'd0 && written_words.size() == 8
        && is_pattern(written_words)) begin
      calibration_open  = 1'b1;
      calibration_index = -1;
      pattern_address   = read_start;
      calibration_sequences++;
      calibration_start_ps.push_back(transaction_ps);
      calibration_end_ps.push_back(now_ps());
      calibration_record.push_back(int'(read_start[21:3]));
      calibration_length.push_back(0);
    end else if (active && ca_done && writing && !is_register) begin
      log_access(1'b0, read_start, transaction_ps, 1'b0);
    end
    active  = 1'b0;
    writing = 1'b0;
    reading = 1'b0;
    release_outputs();
  end

  // input timing during CA and write data
  always @(dq) if (host_drives_dq) begin
    last_dq_change = $realtime;
    if ($realtime - last_capture < SETUP_HOLD_NS)
      violation($sformatf("DQ changed %0.3f ns after the CK edge that took it, under %0.1f ns",
                          $realtime - last_capture, SETUP_HOLD_NS));
  end

  always @(rwds) if (host_drives_rwds) begin
    last_rwds_change = $realtime;
    if (writing && $realtime - last_capture < SETUP_HOLD_NS)
      violation($sformatf("RWDS changed %0.3f ns after the CK edge that took it, under %0.1f ns",
                          $realtime - last_capture, SETUP_HOLD_NS));
  end

  function automatic void check_setup(input bit with_mask);
    if ($realtime - last_dq_change < SETUP_HOLD_NS)
      violation($sformatf("DQ changed %0.3f ns before a CK edge, under %0.1f ns", $realtime - last_dq_change,
                          SETUP_HOLD_NS));
    if (with_mask && $realtime - last_rwds_change < SETUP_HOLD_NS)
      violation($sformatf("RWDS changed %0.3f ns before a CK edge, under %0.1f ns",
                          $realtime - last_rwds_change, SETUP_HOLD_NS));
    last_capture = $realtime;
  endfunction

  // command and address
  function automatic void decode();
    int latency = latency_clocks(cr0[7:4]);
    is_read     = ca[47];
    is_register = ca[46];
    address     = {ca[44:16], ca[2:0]};
    ca_done     = 1'b1;
    if (!ca[45]) violation($sformatf("CA %012h asks for a wrapped burst", ca));
    if (ca[15:3] != 0) violation($sformatf("CA %012h has reserved bits 15:3 set", ca));
    if (!is_register && address >= WORDS)
      violation($sformatf("CA %012h addresses word %08x beyond the array", ca, address));
    if (is_register && !is_read && address != CR0_ADDRESS && address != CR1_ADDRESS)
      violation($sformatf("CA %012h writes register address %08x, which is not CR0 or CR1", ca, address));
    first_data = is_register && !is_read ? 3 : (collision ? 2 * latency : latency) + 2;
    writing    = !is_read;
    reading    = is_read;
    read_start = address;
    plant_read_fault();
    if (is_read && !is_register) memory_reads++;
    if (!is_read && !is_register) memory_writes++;
    if (is_read && is_register) id_reads++;
    if (debug)
      note($sformatf("hyperram: %s %s word %08x, data at clock %0d", is_read ? "read" : "write",
                     is_register ? "register" : "memory", address, first_data));
  endfunction

  // ring access log
  function automatic void log_access(input bit read, input logic [31:0] word, input longint time_ps,
                                     input bit faulted);
    hram_access_t entry;
    entry.read    = read;
    entry.word    = word;
    entry.time_ps = time_ps;
    entry.faulted = faulted;
    ring_log.push_back(entry);
  endfunction

  // planted read faults, chosen when the CA has been decoded
  function automatic void plant_read_fault();
    transaction_ps = now_ps();

    // any other access closes the calibration
    if (!is_register && !(is_read && address == pattern_address)) calibration_open = 1'b0;
    calibration_read = calibration_open && is_read && !is_register;
    strobe_from      = 1 << 30;
    if (calibration_read) begin
      calibration_index++;
      if (calibration_index < 32 ? !calibration_strobes[calibration_index] : !check_strobe) strobe_from = 0;
    end else if (is_read && !is_register && ring_faults > 0) begin
      ring_faults--;
      strobe_from = ring_fault_word;
      note($sformatf("hyperram: ring read of word %08x with RWDS held low from data word %0d", address,
                     strobe_from));
    end
    if (strobe_from < 1 << 30) faulted_reads++;
    if (!is_register && !calibration_read && is_read) log_access(1'b1, address, now_ps(), strobe_from < 1 << 30);
  endfunction

  // for a write the device lets go of RWDS once the CA has been taken
  task automatic end_refresh_indication();
    automatic int this_serial = serial;
    automatic bit hold_low = is_read;
    fork
      begin
        #(rwds_delay());
        if (active && serial == this_serial) begin
          rwds_out = 1'b0;
          rwds_oe  = hold_low;
        end
      end
    join_none
  endtask

  // read data leaves each CK edge after the drawn delays, RWDS high with the
  // first byte of every word
  task automatic drive_edge(input logic [7:0] value, input logic strobe);
    automatic int this_serial = serial;
    automatic real delay[9];
    automatic int order[9];
    for (int b = 0; b < 8; b++) delay[b] = dq_delay(b) + round_trip_ns;
    delay[8] = rwds_delay();
    for (int k = 0; k < 9; k++) order[k] = k;
    for (int k = 1; k < 9; k++)
      for (int j = k; j > 0 && delay[order[j]] < delay[order[j-1]]; j--) begin
        automatic int swap = order[j];
        order[j] = order[j-1];
        order[j-1] = swap;
      end
    fork
      begin
        realtime start = $realtime;
        for (int k = 0; k < 9; k++) begin
          automatic int b = order[k];
          if (start + delay[b] > $realtime) #(start + delay[b] - $realtime);
          if (!active || serial != this_serial) break;
          if (b == 8) begin
            rwds_out = strobe;
            rwds_oe  = 1'b1;
          end else begin
            dq_out[b] = value[b];
            dq_oe[b]  = 1'b1;
          end
        end
      end
    join_none
  endtask

  function automatic logic [15:0] read_word(input logic [31:0] word_address);
    if (is_register)
      case (word_address)
        32'h0000_0000: return ID0_VALUE;
        32'h0000_0001: return ID1_VALUE;
        CR0_ADDRESS:   return cr0;
        CR1_ADDRESS:   return cr1;
        default: begin
          violation($sformatf("read of register address %08x", word_address));
          return '0;
        end
      endcase
    if (word_address >= WORDS) begin
      violation($sformatf("linear burst runs past the array end at word %08x", word_address));
      return '0;
    end
    return memory[word_address[21:0]];
  endfunction

  // the controller's calibration pattern, as the specification gives it
  localparam logic [15:0] PATTERN[8] = '{16'hFF00, 16'h55AA, 16'h0FF0, 16'h33CC,
                                         16'h00FF, 16'hAA55, 16'hF00F, 16'hCC33};

  function automatic bit is_pattern(input logic [15:0] words[$]);
    for (int k = 0; k < 8; k++) if (words[k] != PATTERN[k]) return 1'b0;
    return 1'b1;
  endfunction

  // a record is logged when all eight of its words left in one burst
  function automatic void word_read(input logic [15:0] word);
    read_words.push_back(word);
    if (is_register || strobe_from < 1 << 30) return;
    if (address[2:0] == 3'd7 && read_words.size() >= 8) begin
      fetched_t     entry;
      logic [127:0] record;
      for (int k = 0; k < 8; k++) begin
        logic [15:0] value = read_words[read_words.size() - 8 + k];
        record[16*k +: 8]     = value[15:8];
        record[16*k + 8 +: 8] = value[7:0];
      end
      entry.record  = record;
      entry.slot    = int'(address[21:3]);
      entry.time_ps = now_ps();
      fetched.push_back(entry);
      records_read++;
      if (measuring) data_clocks += 8;
    end
  endfunction

  function automatic void word_written();
    logic [15:0] old;
    if (is_register) begin
      if (address == CR0_ADDRESS) begin
        if (latency_clocks(word_in[7:4]) < 0)
          violation($sformatf("CR0 write of %04x selects a reserved latency code", word_in));
        if (word_in[11:8] != 4'hF) violation($sformatf("CR0 write of %04x clears reserved bits 11:8", word_in));
        if (!word_in[15]) violation($sformatf("CR0 write of %04x enters deep power down", word_in));
        cr0 = word_in;
        cr0_writes++;
        last_cr0_write_ps = now_ps();
      end else if (address == CR1_ADDRESS) begin
        cr1 = word_in;
      end
      return;
    end
    if (address >= WORDS) begin
      violation($sformatf("linear burst runs past the array end at word %08x", address));
      return;
    end
    written_words.push_back(word_in);
    old = memory[address[21:0]];
    memory[address[21:0]] = {mask_in[1] ? old[15:8] : word_in[15:8], mask_in[0] ? old[7:0] : word_in[7:0]};
    if (address[2:0] == 3'd7 && words_done >= 7) records_written++;
  endfunction

  // clock
  // The data sheet does not require a free-running clock, so CK may run or
  // stop while CS# is high. It asks only for CK low when CS# falls and when
  // CS# rises, and those two edges of CS# are checked instead.
  always @(posedge ck) begin
    if (!cs_n && active) begin
      clock++;
      if (clock > 0) ck_period_ns = $realtime - last_rise;
      last_rise = $realtime;
      if (clock <= 2) begin
        if (host_drives_rwds) violation("RWDS driven from both ends during the CA phase");
        check_setup(1'b0);
        ca[47 - 16 * clock -: 8] = dq;
      end else if (writing && clock >= first_data && !(is_register && words_done > 0)) begin
        if (!is_register && !host_drives_rwds)
          violation("write data while the controller does not drive RWDS");
        check_setup(!is_register);
        word_in[15:8] = dq;
        mask_in[1]    = is_register ? 1'b0 : rwds;
        if (measuring) data_clocks++;
      end else if (reading && clock >= first_data) begin
        word_in = read_word(address);
        if (host_drives_dq) violation("DQ driven from both ends during read data");
        if (host_drives_rwds) violation("RWDS driven from both ends during read data");
        drive_edge(word_in[15:8], words_done < strobe_from);
        if (first_data_ps < 0) first_data_ps = now_ps();
      end
    end
  end

  always @(negedge ck) begin
    if (!cs_n && active && clock >= 0) begin
      if (clock <= 2) begin
        check_setup(1'b0);
        ca[39 - 16 * clock -: 8] = dq;
        if (clock == 2) begin
          decode();
          end_refresh_indication();
        end
      end else if (writing && clock >= first_data && !(is_register && words_done > 0)) begin
        check_setup(!is_register);
        word_in[7:0] = dq;
        mask_in[0]   = is_register ? 1'b0 : rwds;
        word_written();
        words_done++;
        address++;
      end else if (reading && clock >= first_data) begin
        drive_edge(word_in[7:0], 1'b0);
        word_read(word_in);
        words_done++;
        address++;
      end
    end
  end

  task automatic measure_start();
    busy_ns     = 0.0;
    data_clocks = 0;
    measuring   = 1'b1;
  endtask

  function automatic real efficiency();
    return busy_ns == 0.0 ? 0.0 : real'(data_clocks) * ck_period_ns / busy_ns;
  endfunction

  initial void'($value$plusargs("hram_debug=%d", debug));

endmodule
