module fh_hram (
  input  logic         hram_clk,
  input  logic         hram_rst_n,
  input  logic         global_rst_n,
  input  logic         usb_clk,
  input  logic         usb_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // record FIFO and ring pointers, hyperram clock
  input  logic         ring_active,
  input  logic [9:0]   records_admitted,
  output logic         record_read,
  output logic [8:0]   record_address,
  input  logic [127:0] record_data,
  output logic [19:0]  ring_write,
  output logic [19:0]  ring_read,

  // device side
  output logic         hram_cs_n,
  output logic         hram_ck_en,
  output logic         hram_reset_n,
  output logic [15:0]  hram_dq_out,
  output logic         hram_dq_oe,
  output logic [1:0]   hram_rwds_out,
  output logic         hram_rwds_oe,
  input  logic [15:0]  hram_dq_in,
  input  logic [1:0]   hram_rwds_in,
  output logic [6:0]   hram_read_delay,
  input  logic         hram_delay_ready,

  // ring grants and readout FIFO, usb clock
  output logic [12:0]  trace_available,
  input  logic         trace_grant,
  input  logic [12:0]  trace_grant_count,
  input  logic         trace_rd_en,
  output logic         trace_rd_valid,
  output logic [127:0] trace_record,
  input  logic         trace_sent,

  // status and events, core clock
  output logic [31:0]  hram_status,
  output logic         count_readout_corrected,
  output logic         count_readout_uncorrectable,
  output logic         count_retry
);

  localparam int RESET_LOW = 32;
  localparam int RESET_HIGH = 64;
  localparam int RECOVERY = 3;
  localparam int FLUSH_AGE = 1024;
  localparam int BURST_RECORDS = 16;
  localparam int READOUT_RECORDS = 64;
  localparam int GRANT_LIMIT = 4096;
  localparam int CALIBRATION_WORDS = 8;
  localparam int RUN_MINIMUM = 2;
  localparam logic [47:0] CR0_COMMAND = 48'h6000_0100_0000;
  localparam logic [15:0] CR0_VALUE = 16'h8FF7;

  // Transaction cycles count from the select cycle (0), so the command words
  // are cycles 1 to 3 and the device's clock 0 is cycle 1. The input samples
  // arrive two cycles after their rising sample, so the latency flag sampled
  // during clock 1 is seen in cycle 6, the first write word of a single
  // latency goes out in cycle 7 and read data cannot show before cycle 9.
  localparam int LATENCY_CYCLE = 6;
  localparam int DATA_SINGLE = 7;
  localparam int DATA_DOUBLE = 11;
  localparam int HUNT_FIRST = 9;
  localparam int HUNT_LAST = 40;

  localparam logic [1:0] PATTERN_NORMAL = 2'b10;
  localparam logic [1:0] PATTERN_SWAPPED = 2'b01;

  typedef enum logic [3:0] {
    S_RESET, S_RESET_WAIT, S_IDLE, S_BUSY, S_RECOVER, S_TAP, S_TAP_WAIT, S_CLASSIFY, S_CHOOSE,
    S_PLACE, S_VERIFY
  } state_t;

  typedef enum logic [2:0] {K_REGISTER, K_WRITE, K_READ, K_CALIBRATE, K_PATTERN} kind_t;

  // calibration pattern, one record
  function automatic logic [15:0] pattern_word(input logic [2:0] index);
    case (index)
      3'd0: return 16'hFF00;
      3'd1: return 16'h55AA;
      3'd2: return 16'h0FF0;
      3'd3: return 16'h33CC;
      3'd4: return 16'h00FF;
      3'd5: return 16'hAA55;
      3'd6: return 16'hF00F;
      default: return 16'hCC33;
    endcase
  endfunction

  // readout FIFO reset bridge: a ring reset also empties the readout FIFO.
  // A usb reset alone leaves the FIFO and the ring to the controller, so the
  // bridge's hram side is not used.
  logic readout_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic readout_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic usb_active;

  // The bridge's reset is a reset synchronizer of its own, so that the usb
  // side's link synchronizer is cleared by a synchronizer stage alone.
  cell_reset_sync readout_reset_sync (
    .clk      (hram_clk),
    .rst_n_in (hram_rst_n && ring_active),
    .rst_n_out(readout_reset_n)
  );

  fh_reset_bridge u_readout_bridge (
    .a_clk(hram_clk), .a_rst_n(readout_reset_n), .a_active(readout_active),
    .b_clk(usb_clk), .b_rst_n(usb_rst_n), .b_active(usb_active)
  );

  // ring pointers and record ages
  logic [19:0] write_pointer;
  logic [19:0] fetch_pointer;
  logic [19:0] read_pointer;
  logic [9:0]  arrived;
  logic [6:0]  readout_taken;
  logic [6:0]  readout_taken_seen;
  logic [4:0]  commit_left;
  logic [11:0] now;
  logic        record_written;
  logic        arrival;
  logic        waiting_overdue;
  logic        unfetched_overdue;

  assign arrival = arrived != records_admitted;

  fh_hram_age #(.LIMIT(FLUSH_AGE)) u_waiting_age (
    .clk(hram_clk), .rst_n(hram_rst_n), .clear(!ring_active), .now(now),
    .stamp(arrival), .stamp_index(arrived[3:0]),
    .oldest_index(write_pointer[3:0]), .overdue(waiting_overdue)
  );

  fh_hram_age #(.LIMIT(FLUSH_AGE)) u_unfetched_age (
    .clk(hram_clk), .rst_n(hram_rst_n), .clear(!ring_active), .now(now),
    .stamp(record_written), .stamp_index(write_pointer[3:0] - 4'd1),
    .oldest_index(fetch_pointer[3:0]), .overdue(unfetched_overdue)
  );

  // burst sizes, due rules and readout room
  logic [9:0]  waiting;
  logic [19:0] unfetched;
  logic [6:0]  readout_used;
  logic [4:0]  write_space;
  logic [4:0]  read_space;
  logic [4:0]  write_count;
  logic [4:0]  read_count;
  logic [4:0]  write_records;
  logic [4:0]  read_records;
  logic        write_due;
  logic        read_due;
  logic [1:0]  commit_recent;
  logic        waiting_many;
  logic [4:0]  waiting_few;
  logic        unfetched_many;
  logic [4:0]  unfetched_few;
  logic [6:0]  readout_used_seen;

  assign waiting = arrived - write_pointer[9:0];
  assign unfetched = write_pointer - fetch_pointer;
  assign readout_used = fetch_pointer[6:0] - read_pointer[6:0];
  assign write_count = !waiting_many && waiting_few < write_space ? waiting_few : write_space;
  assign read_count = !unfetched_many && unfetched_few < read_space ? unfetched_few : read_space;

  // The due rules take two register stages and so lag the pointers by two
  // cycles. W moves only in a write burst, which the recovery gap follows,
  // and F only in commits, after which the controller waits two cycles. A
  // lagging R or arrival count only understates the room or the records
  // waiting.
  always_ff @(posedge hram_clk or negedge hram_rst_n)
    if (!hram_rst_n) begin
      waiting_many <= 1'b0;
      waiting_few <= '0;
      write_space <= '0;
      read_space <= '0;
      unfetched_many <= 1'b0;
      unfetched_few <= '0;
      readout_used_seen <= '0;
      write_records <= '0;
      read_records <= '0;
      write_due <= 1'b0;
      read_due <= 1'b0;
      commit_recent <= '0;
    end else begin
      waiting_many <= waiting[9:5] != '0;
      waiting_few <= waiting[4:0];
      write_space <= 5'(BURST_RECORDS) - {1'b0, write_pointer[3:0]};
      read_space <= 5'(BURST_RECORDS) - {1'b0, fetch_pointer[3:0]};
      unfetched_many <= unfetched[19:5] != '0;
      unfetched_few <= unfetched[4:0];
      readout_used_seen <= readout_used;
      write_records <= write_count;
      read_records <= read_count;
      write_due <= waiting_many || waiting_few[4] || (waiting_few != '0 && waiting_overdue);
      read_due <= (unfetched_many || unfetched_few[4] || (unfetched_few != '0 && unfetched_overdue))
                  && 8'(readout_used_seen) + 8'(read_count) <= 8'(READOUT_RECORDS);
      commit_recent <= {commit_recent[0], commit_left != '0};
    end

  // controller state
  state_t      state;
  kind_t       kind;
  logic [7:0]  cycle;
  logic [6:0]  wait_count;
  logic [47:0] command;
  logic [4:0]  burst_records;
  logic [4:0]  records_requested;
  logic [7:0]  burst_words;
  logic [7:0]  burst_last;
  logic [7:0]  word_count;
  logic        data_phase;
  logic        doubled;
  logic [111:0] write_record;
  logic        collecting;
  logic [1:0]  pattern;
  logic [7:0]  first_byte;
  logic        read_passed;
  logic        read_failed;
  logic        ready;
  logic        swapped;
  logic        calibrate_request;
  logic [19:0] calibration_timer;
  logic [4:0]  tap_index;
  logic        tap_final;
  logic [5:0]  normal_run;
  logic [4:0]  normal_start;
  logic [5:0]  normal_best;
  logic [4:0]  normal_best_start;
  logic [4:0]  normal_best_end;
  logic [5:0]  swapped_run;
  logic [4:0]  swapped_start;
  logic [5:0]  swapped_best;
  logic [4:0]  swapped_best_start;
  logic [4:0]  swapped_best_end;
  logic        choice_swapped;
  logic [4:0]  choice_start;
  logic [4:0]  choice_end;
  logic [5:0]  choice_width;
  logic [18:0] pattern_slot;
  logic        pattern_checked;
  logic        ring_room;
  logic        check_valid;
  logic [2:0]  check_index;
  logic [15:0] check_word;
  logic        data_miss;
  logic [5:0]  data_misses;
  logic [7:0]  ck_stop_cycle;
  logic [31:0] status;
  logic [15:0] status_chosen;
  logic        status_toggle;
  logic        status_live;
  logic        retry_event;
  logic        readout_write;
  logic [8:0]  readout_address;
  logic [15:0] readout_word;

  logic [1:0]  sample_pattern;
  logic        match;
  logic [15:0] received_word;
  logic [7:0]  next_cycle;
  logic        abort;

  assign sample_pattern = hram_rwds_in;
  assign next_cycle = cycle + 1'b1;
  assign abort = (kind == K_WRITE || kind == K_READ) && !ring_active;
  assign match = kind == K_CALIBRATE ? sample_pattern == PATTERN_NORMAL || sample_pattern == PATTERN_SWAPPED
                                     : sample_pattern == pattern;
  assign received_word = pattern == PATTERN_NORMAL ? hram_dq_in : {first_byte, hram_dq_in[15:8]};

  // The pattern record is free unless the ring is full (W - R = 524,288),
  // which needs no subtraction. The received calibration words are compared
  // a cycle late, so that the compare stays off the capture path.
  always_ff @(posedge hram_clk or negedge hram_rst_n)
    if (!hram_rst_n) begin
      ring_room <= 1'b0;
      data_miss <= 1'b0;
    end else begin
      ring_room <= write_pointer[18:0] != read_pointer[18:0] || write_pointer[19] == read_pointer[19];
      if (state == S_TAP_WAIT) data_miss <= 1'b0;
      else if (check_valid && check_word != pattern_word(check_index)) data_miss <= 1'b1;
    end

  // a record's HyperRAM word k holds record byte 2k on the rising edge
  function automatic logic [15:0] record_word(input logic [127:0] record, input logic [2:0] index);
    logic [15:0] bytes;
    bytes = record[16*index +: 16];
    return {bytes[7:0], bytes[15:8]};
  endfunction

  always_ff @(posedge hram_clk or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      state <= S_RESET;
      kind <= K_REGISTER;
      cycle <= '0;
      wait_count <= '0;
      command <= '0;
      burst_records <= '0;
      records_requested <= '0;
      burst_words <= '0;
      burst_last <= '0;
      word_count <= '0;
      data_phase <= 1'b0;
      doubled <= 1'b0;
      collecting <= 1'b0;
      pattern <= PATTERN_NORMAL;
      first_byte <= '0;
      read_passed <= 1'b0;
      read_failed <= 1'b0;
      ready <= 1'b0;
      swapped <= 1'b0;
      calibrate_request <= 1'b1;
      calibration_timer <= '0;
      tap_index <= '0;
      tap_final <= 1'b0;
      normal_run <= '0;
      normal_start <= '0;
      normal_best <= '0;
      normal_best_start <= '0;
      normal_best_end <= '0;
      swapped_run <= '0;
      swapped_start <= '0;
      swapped_best <= '0;
      swapped_best_start <= '0;
      swapped_best_end <= '0;
      choice_swapped <= 1'b0;
      choice_start <= '0;
      choice_end <= '0;
      choice_width <= '0;
      pattern_slot <= '0;
      pattern_checked <= 1'b0;
      check_valid <= 1'b0;
      check_index <= '0;
      check_word <= '0;
      data_misses <= '0;
      ck_stop_cycle <= '0;
      status <= '0;
      status_chosen <= '0;
      status_toggle <= 1'b0;
      status_live <= 1'b0;
      retry_event <= 1'b0;
      hram_cs_n <= 1'b1;
      hram_ck_en <= 1'b0;
      hram_reset_n <= 1'b0;
      hram_dq_out <= '0;
      hram_dq_oe <= 1'b0;
      hram_rwds_out <= '0;
      hram_rwds_oe <= 1'b0;
      hram_read_delay <= '0;
      record_read <= 1'b0;
      record_address <= '0;
      record_written <= 1'b0;
      readout_write <= 1'b0;
      readout_address <= '0;
      readout_word <= '0;
      write_pointer <= '0;
      fetch_pointer <= '0;
      read_pointer <= '0;
      arrived <= '0;
      readout_taken_seen <= '0;
      commit_left <= '0;
      now <= '0;
    end else begin
      record_read <= 1'b0;
      record_written <= 1'b0;
      readout_write <= 1'b0;
      retry_event <= 1'b0;
      check_valid <= 1'b0;
      now <= now + 1'b1;
      if (record_read) record_address <= record_address + 1'b1;
      calibration_timer <= calibration_timer + 1'b1;
      if (calibration_timer == '1) calibrate_request <= 1'b1;

      // records arriving in the record FIFO, one step at a time
      if (arrival) arrived <= arrived + 1'b1;

      // records sent to the host
      if (readout_taken_seen != readout_taken) begin
        readout_taken_seen <= readout_taken_seen + 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end

      // records of a checked read burst enter the readout FIFO
      if (commit_left != '0) begin
        commit_left <= commit_left - 1'b1;
        fetch_pointer <= fetch_pointer + 1'b1;
      end

      case (state)
        // device reset pulse, wait, configuration write
        S_RESET: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 7'(RESET_LOW - 1)) begin
            // the live level stays low for the whole device reset pulse, so
            // the core sees it however short the hram_clk reset was
            hram_reset_n <= 1'b1;
            wait_count <= '0;
            status_live <= 1'b1;
            state <= S_RESET_WAIT;
          end
        end

        S_RESET_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 7'(RESET_HIGH - 1)) begin
            kind <= K_REGISTER;
            command <= CR0_COMMAND;
            hram_cs_n <= 1'b0;
            hram_dq_oe <= 1'b1;
            hram_dq_out <= CR0_COMMAND[47:32];
            cycle <= '0;
            state <= S_BUSY;
          end
        end

        // calibration first, then a due write, then a due read
        S_IDLE: begin
          if (commit_left == '0 && commit_recent == '0) begin
            if (calibrate_request) begin
              calibrate_request <= 1'b0;
              tap_index <= '0;
              tap_final <= 1'b0;
              normal_run <= '0;
              normal_best <= '0;
              swapped_run <= '0;
              swapped_best <= '0;
              data_misses <= '0;
              hram_read_delay <= '0;
              pattern_slot <= write_pointer[18:0];
              pattern_checked <= ring_room;
              if (ring_room) begin
                kind <= K_PATTERN;
                command <= {3'b001, 10'd0, write_pointer[18:0], 16'd0};
                hram_cs_n <= 1'b0;
                hram_dq_oe <= 1'b1;
                hram_dq_out <= {3'b001, 13'd0};
                cycle <= '0;
                data_phase <= 1'b0;
                state <= S_BUSY;
              end else begin
                state <= S_TAP;
              end
            end else if (ready && ring_active && write_due) begin
              kind <= K_WRITE;
              command <= {3'b001, 10'd0, write_pointer[18:0], 16'd0};
              burst_records <= write_records;
              burst_words <= {write_records, 3'd0};
              hram_cs_n <= 1'b0;
              hram_dq_oe <= 1'b1;
              hram_dq_out <= {3'b001, 13'd0};
              record_read <= 1'b1;
              records_requested <= 5'd1;
              cycle <= '0;
              data_phase <= 1'b0;
              state <= S_BUSY;
            end else if (ready && ring_active && read_due) begin
              kind <= K_READ;
              command <= {3'b101, 10'd0, fetch_pointer[18:0], 16'd0};
              burst_records <= read_records;
              burst_words <= {read_records, 3'd0};
              pattern <= swapped ? PATTERN_SWAPPED : PATTERN_NORMAL;
              hram_cs_n <= 1'b0;
              hram_dq_oe <= 1'b1;
              hram_dq_out <= {3'b101, 13'd0};
              cycle <= '0;
              collecting <= 1'b0;
              word_count <= '0;
              read_passed <= 1'b0;
              read_failed <= 1'b0;
              state <= S_BUSY;
            end
          end
        end

        S_BUSY: begin
          cycle <= next_cycle;

          // The steps below compare the present cycle against each step's
          // cycle less one, so that the increment's carry chain feeds only
          // the counter and not the output and clock enable registers.
          if (cycle == '0) burst_last <= burst_words - 1'b1;

          // command and address
          if (cycle <= 8'd2) begin
            hram_ck_en <= 1'b1;
            hram_dq_oe <= 1'b1;
            case (cycle[1:0])
              2'd0: hram_dq_out <= command[47:32];
              2'd1: hram_dq_out <= command[31:16];
              default: hram_dq_out <= command[15:0];
            endcase
          end

          case (kind)
            K_REGISTER: begin
              if (cycle == 8'd3) hram_dq_out <= CR0_VALUE;
              if (cycle == 8'd4) begin
                hram_cs_n <= 1'b1;
                hram_ck_en <= 1'b0;
                hram_dq_oe <= 1'b0;
                wait_count <= '0;
                state <= S_RECOVER;
              end
            end

            K_WRITE: begin
              if (cycle == 8'(DATA_SINGLE - 2)) hram_rwds_oe <= 1'b1;
              if (cycle == 8'(LATENCY_CYCLE)) doubled <= hram_rwds_in != 2'b00;

              // each record's first word comes straight from the FIFO output,
              // which then takes the next record five cycles later
              if ((cycle == 8'(DATA_SINGLE - 1) && hram_rwds_in == 2'b00)
                  || (cycle == 8'(DATA_DOUBLE - 1) && doubled)
                  || (data_phase && word_count[2:0] == 3'd7 && word_count != burst_last)) begin
                hram_dq_out <= record_word(record_data, 3'd0);
                write_record <= record_data[127:16];
                if (data_phase) word_count <= word_count + 1'b1;
                else word_count <= '0;
                data_phase <= 1'b1;
                if (records_requested != burst_records) begin
                  record_read <= 1'b1;
                  records_requested <= records_requested + 1'b1;
                end
              end else if (data_phase && word_count != burst_last) begin
                hram_dq_out <= record_word({write_record, 16'd0}, 3'(word_count[2:0] + 1'b1));
                word_count <= word_count + 1'b1;
              end

              if (data_phase && word_count[2:0] == 3'd7) begin
                record_written <= 1'b1;
                write_pointer <= write_pointer + 1'b1;
              end

              if (data_phase && word_count == burst_last) begin
                hram_cs_n <= 1'b1;
                hram_ck_en <= 1'b0;
                hram_dq_oe <= 1'b0;
                hram_rwds_oe <= 1'b0;
                data_phase <= 1'b0;
                wait_count <= '0;
                state <= S_RECOVER;
              end
            end

            K_PATTERN: begin
              if (cycle == 8'(DATA_SINGLE - 2)) hram_rwds_oe <= 1'b1;
              if (cycle == 8'(LATENCY_CYCLE)) doubled <= hram_rwds_in != 2'b00;

              if ((cycle == 8'(DATA_SINGLE - 1) && hram_rwds_in == 2'b00)
                  || (cycle == 8'(DATA_DOUBLE - 1) && doubled)) begin
                hram_dq_out <= pattern_word(3'd0);
                word_count <= '0;
                data_phase <= 1'b1;
              end else if (data_phase && word_count != 8'(CALIBRATION_WORDS - 1)) begin
                hram_dq_out <= pattern_word(3'(word_count[2:0] + 1'b1));
                word_count <= word_count + 1'b1;
              end

              if (data_phase && word_count == 8'(CALIBRATION_WORDS - 1)) begin
                hram_cs_n <= 1'b1;
                hram_ck_en <= 1'b0;
                hram_dq_oe <= 1'b0;
                hram_rwds_oe <= 1'b0;
                data_phase <= 1'b0;
                wait_count <= '0;
                state <= S_RECOVER;
              end
            end

            default: begin
              if (cycle == 8'd3) hram_dq_oe <= 1'b0;

              // The clock stops after the last word's clock, placed by the
              // latency flag of the command phase as for a write. The stop
              // cycle is registered once the flag is known, so that no adder
              // sits ahead of the clock enable.
              if (cycle == 8'(LATENCY_CYCLE)) begin
                doubled <= hram_rwds_in != 2'b00;
                ck_stop_cycle <= (hram_rwds_in != 2'b00 ? 8'(DATA_DOUBLE - 1) : 8'(DATA_SINGLE - 1)) + burst_words;
              end
              if (cycle == ck_stop_cycle && cycle > 8'(LATENCY_CYCLE)) hram_ck_en <= 1'b0;

              // hunt for the first word, then check every word's strobe
              if (!collecting) begin
                if (cycle >= 8'(HUNT_FIRST) && match) begin
                  collecting <= 1'b1;
                  pattern <= sample_pattern;
                  first_byte <= hram_dq_in[7:0];
                  if (sample_pattern == PATTERN_NORMAL) begin
                    readout_write <= kind == K_READ;
                    readout_word <= hram_dq_in;
                    readout_address <= {fetch_pointer[5:0], 3'd0};
                    word_count <= 8'd1;
                    check_valid <= kind == K_CALIBRATE && pattern_checked;
                    check_word <= hram_dq_in;
                    check_index <= 3'd0;
                  end else begin
                    word_count <= '0;
                  end
                end else if (!read_failed && cycle >= 8'(HUNT_LAST)
                             || (kind == K_CALIBRATE && cycle >= 8'(HUNT_FIRST) && sample_pattern != 2'b00)) begin
                  read_failed <= 1'b1;
                end
              end else if (!read_passed && !read_failed) begin
                first_byte <= hram_dq_in[7:0];
                readout_write <= kind == K_READ;
                readout_word <= received_word;
                readout_address <= {fetch_pointer[5:0], 3'd0} + 9'(word_count);
                word_count <= word_count + 1'b1;
                check_valid <= kind == K_CALIBRATE && pattern_checked;
                check_word <= received_word;
                check_index <= word_count[2:0];

                // the last swapped word ends on a rising sample, which is low
                if (pattern == PATTERN_SWAPPED && word_count == burst_last ? !hram_rwds_in[1]
                                                                                 : sample_pattern == pattern) begin
                  if (word_count == burst_last) read_passed <= 1'b1;
                end else begin
                  read_failed <= 1'b1;
                end
              end

              if (read_passed || read_failed) begin
                hram_cs_n <= 1'b1;
                hram_ck_en <= 1'b0;
                hram_dq_oe <= 1'b0;
                readout_write <= 1'b0;
                collecting <= 1'b0;
                wait_count <= '0;
                state <= S_RECOVER;
                if (kind == K_READ && read_passed) commit_left <= burst_records;
                if (kind == K_READ && !read_passed) begin
                  retry_event <= 1'b1;
                  calibrate_request <= 1'b1;
                end
              end
            end
          endcase

          if (abort) begin
            hram_cs_n <= 1'b1;
            hram_ck_en <= 1'b0;
            hram_dq_oe <= 1'b0;
            hram_rwds_oe <= 1'b0;
            readout_write <= 1'b0;
            record_read <= 1'b0;
            collecting <= 1'b0;
            data_phase <= 1'b0;
            commit_left <= '0;
            wait_count <= '0;
            state <= S_RECOVER;
          end
        end

        S_RECOVER: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 7'(RECOVERY - 1))
            state <= state_t'(kind == K_PATTERN ? S_TAP
                              : kind != K_CALIBRATE ? S_IDLE
                              : tap_final ? S_VERIFY : S_CLASSIFY);
        end

        // calibration: one read of the pattern per fourth tap
        S_TAP: state <= S_TAP_WAIT;

        S_TAP_WAIT: begin
          if (hram_delay_ready) begin
            kind <= K_CALIBRATE;
            command <= {3'b101, 10'd0, pattern_slot, 16'd0};
            burst_words <= 8'(CALIBRATION_WORDS);
            hram_cs_n <= 1'b0;
            hram_dq_oe <= 1'b1;
            hram_dq_out <= {3'b101, 13'd0};
            cycle <= '0;
            collecting <= 1'b0;
            word_count <= '0;
            read_passed <= 1'b0;
            read_failed <= 1'b0;
            state <= S_BUSY;
          end
        end

        // a tap is good when its strobe fits and its data is the pattern
        S_CLASSIFY: begin
          logic good;
          logic normal;
          logic swapped_class;
          good = read_passed && !(pattern_checked && data_miss);
          normal = good && pattern == PATTERN_NORMAL;
          swapped_class = good && pattern == PATTERN_SWAPPED;
          if (read_passed && pattern_checked && data_miss) data_misses <= data_misses + 1'b1;

          if (normal) begin
            normal_run <= normal_run + 1'b1;
            if (normal_run == '0) normal_start <= tap_index;
            if (normal_run + 1'b1 > normal_best) begin
              normal_best <= normal_run + 1'b1;
              normal_best_start <= normal_run == '0 ? tap_index : normal_start;
              normal_best_end <= tap_index;
            end
          end else begin
            normal_run <= '0;
          end
          if (swapped_class) begin
            swapped_run <= swapped_run + 1'b1;
            if (swapped_run == '0) swapped_start <= tap_index;
            if (swapped_run + 1'b1 > swapped_best) begin
              swapped_best <= swapped_run + 1'b1;
              swapped_best_start <= swapped_run == '0 ? tap_index : swapped_start;
              swapped_best_end <= tap_index;
            end
          end else begin
            swapped_run <= '0;
          end
          if (tap_index == 5'd31) begin
            state <= S_CHOOSE;
          end else begin
            tap_index <= tap_index + 1'b1;
            hram_read_delay <= {tap_index + 1'b1, 2'b00};
            state <= S_TAP;
          end
        end

        // the widest run, normal pairing on a tie
        S_CHOOSE: begin
          choice_swapped <= swapped_best > normal_best;
          choice_start <= swapped_best > normal_best ? swapped_best_start : normal_best_start;
          choice_end <= swapped_best > normal_best ? swapped_best_end : normal_best_end;
          choice_width <= swapped_best > normal_best ? swapped_best : normal_best;
          if (normal_best >= 6'(RUN_MINIMUM) || swapped_best >= 6'(RUN_MINIMUM)) begin
            state <= S_PLACE;
          end else begin
            ready <= 1'b0;
            status <= {1'b0, !pattern_checked, data_misses, status[23:16] + 1'b1,
                       normal_best > swapped_best ? normal_best : swapped_best, status[9:3], status[2], 1'b1, 1'b0};
            status_toggle <= ~status_toggle;
            calibration_timer <= 20'hF0000;
            state <= S_IDLE;
          end
        end

        // A run cut off by one end of the line is sampled 64 taps from its
        // other end, or at the line end, and any other run in its middle.
        // With a distance of 64 taps both cases are bit selections.
        S_PLACE: begin
          logic [6:0] tap;
          if (choice_start == '0 && choice_end != 5'd31)
            tap = choice_end[4] ? {1'b0, choice_end[3:0], 2'b00} : 7'd0;
          else if (choice_end == 5'd31 && choice_start != '0)
            tap = choice_start[4] ? 7'd124 : {1'b1, choice_start[3:0], 2'b00};
          else
            tap = {6'(choice_start) + 6'(choice_end), 1'b0};
          swapped <= choice_swapped;
          hram_read_delay <= tap;
          status_chosen <= {choice_width, tap, choice_swapped, 1'b0, 1'b1};
          tap_final <= 1'b1;
          state <= S_TAP;
        end

        // the read at the chosen tap must pass in the chosen pairing
        S_VERIFY: begin
          if (read_passed && !(pattern_checked && data_miss)
              && (pattern == PATTERN_SWAPPED) == swapped) begin
            ready <= 1'b1;
            status <= {1'b0, !pattern_checked, data_misses, status[23:16] + 1'b1, status_chosen};
            calibration_timer <= '0;
          end else begin
            ready <= 1'b0;
            status <= {1'b0, !pattern_checked, data_misses, status[23:16] + 1'b1,
                       status_chosen[15:2], 2'b10};
            calibration_timer <= 20'hF0000;
          end
          status_toggle <= ~status_toggle;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // A core reset or a hyperram reset empties the ring, in the cycle that
      // also cuts off a burst in flight, so no update of that burst lands.
      if (!ring_active) begin
        write_pointer <= '0;
        fetch_pointer <= '0;
        read_pointer <= '0;
        arrived <= '0;
        record_address <= '0;
        commit_left <= '0;
        readout_taken_seen <= '0;
      end
    end
  end

  assign ring_write = write_pointer;
  assign ring_read = read_pointer;

  // readout FIFO, one 16-bit word per entry and eight per record
  logic        usb_read;
  logic [8:0]  usb_address;
  logic        usb_word_valid;
  logic [15:0] usb_word;
  logic        usb_single;
  logic        usb_double;

  fh_ecc_sram_2c #(.DEPTH(READOUT_RECORDS * 8), .DATA(16), .DECODE_REG(1)) u_readout (
    .wr_clk(hram_clk),
    .wr_en(readout_write),
    .wr_addr(readout_address),
    .wr_data(readout_word),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_clk(usb_clk),
    .rd_en(usb_read),
    .rd_addr(usb_address),
    .rd_valid(usb_word_valid),
    .rd_data(usb_word),
    .rd_single_error(usb_single),
    .rd_double_error(usb_double)
  );

  // Readout pointers across the usb boundary. The FIFO side uses the low
  // bits of the ring pointers. The count of records sent is cleared by a
  // ring reset only, so that a record sent just before a usb reset still
  // moves R.
  logic [6:0]  usb_written;
  logic [19:0] usb_ring_written;
  logic [19:0] usb_granted;
  logic [19:0] usb_taken;
  logic [19:0] usb_sent;
  logic        sent_reset_n;

  cell_reset_sync sent_reset_sync (
    .clk      (usb_clk),
    .rst_n_in (readout_reset_n),
    .rst_n_out(sent_reset_n)
  );

  fh_gray_sync #(.WIDTH(7)) u_written_sync (
    .src_clk(hram_clk), .src_rst_n(hram_rst_n), .src_count(fetch_pointer[6:0]),
    .dst_clk(usb_clk), .dst_rst_n(usb_rst_n), .dst_count(usb_written)
  );

  fh_gray_sync #(.WIDTH(20)) u_ring_written_sync (
    .src_clk(hram_clk), .src_rst_n(hram_rst_n), .src_count(write_pointer),
    .dst_clk(usb_clk), .dst_rst_n(usb_rst_n), .dst_count(usb_ring_written)
  );

  fh_gray_sync #(.WIDTH(7)) u_taken_sync (
    .src_clk(usb_clk), .src_rst_n(sent_reset_n), .src_count(usb_sent[6:0]),
    .dst_clk(hram_clk), .dst_rst_n(hram_rst_n), .dst_count(readout_taken)
  );

  // grants: records written into the ring and not yet granted, G moving
  // with each trace read and returning to the records sent while inactive
  logic [19:0] ungranted;

  assign ungranted = usb_ring_written - usb_granted;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      usb_granted <= '0;
      trace_available <= '0;
    end else begin
      if (!usb_active) usb_granted <= usb_sent;
      else if (trace_grant) usb_granted <= usb_granted + 20'(trace_grant_count);
      trace_available <= !usb_active ? '0
                         : ungranted > 20'(GRANT_LIMIT) ? 13'(GRANT_LIMIT) : ungranted[12:0];
    end

  // host read: eight words into one record, checked before it is handed on
  logic       reading;
  logic       reading_aborted;
  logic       pending;
  logic       request;
  logic       zero_done;
  logic [3:0] issued;
  logic [3:0] assembled;
  logic       record_single;
  logic       record_double;
  logic       record_done;
  logic [1:0] readout_events;
  logic       record_zero;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic [2:0] stale;
  logic       sent_eligible;
  logic       sent_counts;

  logic [6:0] usb_held;

  assign usb_held = usb_written - usb_taken[6:0];
  assign usb_read = reading && !issued[3];
  assign usb_address = {usb_taken[5:0], issued[2:0]};
  assign request = (trace_rd_en || pending) && !reading && !zero_done;

  // A request waits for its record's fetch. One that finds nothing granted,
  // because the ring was emptied since the grant, gets a zero record.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      reading <= 1'b0;
      reading_aborted <= 1'b0;
      pending <= 1'b0;
      zero_done <= 1'b0;
      issued <= '0;
      assembled <= '0;
      record_single <= 1'b0;
      record_double <= 1'b0;
      record_done <= 1'b0;
      trace_rd_valid <= 1'b0;
      usb_taken <= '0;
      readout_events <= '0;
    end else begin
      trace_rd_valid <= 1'b0;
      record_done <= 1'b0;
      zero_done <= 1'b0;
      readout_events <= '0;

      if (trace_rd_en) pending <= 1'b1;
      if (request) begin
        if (!usb_active || usb_granted == usb_taken) begin
          pending <= 1'b0;
          zero_done <= 1'b1;
        end else if (usb_held != '0) begin
          pending <= 1'b0;
          reading <= 1'b1;
          reading_aborted <= 1'b0;
          issued <= '0;
          assembled <= '0;
          record_single <= 1'b0;
          record_double <= 1'b0;
        end
      end

      if (usb_read) issued <= issued + 1'b1;
      if (reading && !usb_active) reading_aborted <= 1'b1;

      if (usb_word_valid && reading) begin
        assembled <= assembled + 1'b1;
        record_single <= record_single | usb_single;
        record_double <= record_double | usb_double;
        if (assembled == 4'd7) record_done <= 1'b1;
      end

      // A record read while the FIFO was flushed comes back as zero words,
      // so the bridge's reply keeps its length.
      if (record_done) begin
        reading <= 1'b0;
        trace_rd_valid <= 1'b1;
        if (!reading_aborted && usb_active) begin
          usb_taken <= usb_taken + 1'b1;
          readout_events <= {record_double, record_single && !record_double};
        end
      end
      if (zero_done) trace_rd_valid <= 1'b1;

      if (!usb_active) usb_taken <= usb_sent;
    end
  end

  // Records handed to the bridge and not yet sent. Those handed before the
  // ring was last emptied, and zero records, leave first and are stale:
  // their last words move nothing. Whether a record counts is taken at the
  // edge of its last word and kept through a usb reset, because the bridge
  // confirms that word one cycle later.
  assign record_zero = record_done && (reading_aborted || !usb_active) || zero_done;
  assign outstanding_next = outstanding + 3'(record_done) + 3'(zero_done) - 3'(trace_sent);
  assign sent_counts = trace_sent && sent_eligible;

  always_ff @(posedge usb_clk)
    sent_eligible <= usb_active && stale == '0;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      outstanding <= '0;
      stale <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (!usb_active || record_zero) stale <= outstanding_next;
      else if (trace_sent && stale != '0) stale <= stale - 1'b1;
    end

  always_ff @(posedge usb_clk or negedge sent_reset_n)
    if (!sent_reset_n) usb_sent <= '0;
    else if (sent_counts) usb_sent <= usb_sent + 1'b1;

  always_ff @(posedge usb_clk)
    if (usb_word_valid && reading) trace_record <= {usb_word[7:0], usb_word[15:8], trace_record[127:16]};
    else if (record_done && (reading_aborted || !usb_active) || zero_done) trace_record <= '0;
    else if (record_done && record_double) trace_record[7:4] <= 4'hF;

  // events and status into the core domain
  fh_event_cross #(.WIDTH(2)) u_readout_events (
    .src_clk(usb_clk),
    .src_rst_n(global_rst_n),
    .src_event(readout_events),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_n),
    .dst_event({count_readout_uncorrectable, count_readout_corrected}),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_arriving()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  fh_event_cross #(.WIDTH(1)) u_retry_events (
    .src_clk(hram_clk),
    .src_rst_n(global_rst_n),
    .src_event(retry_event),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_n),
    .dst_event(count_retry),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_arriving()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The status word changes only with its toggle, at most once per
  // calibration, so the core takes it whole once the toggle is seen. After a
  // core reset it is taken once at once; a change in that cycle is taken
  // again when its toggle arrives. A hram_clk reset clears the live level,
  // which clears the copy, because the reset need not change the toggle.
  logic status_toggle_seen;
  logic status_toggle_taken;
  logic status_taken;
  logic status_live_seen;

  cell_sync #(.WIDTH(1), .STAGES(2)) u_status_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(status_toggle), .q(status_toggle_seen)
  );

  cell_sync #(.WIDTH(1), .STAGES(2)) u_live_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(status_live), .q(status_live_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      hram_status <= '0;
      status_toggle_taken <= 1'b0;
      status_taken <= 1'b0;
    end else if (!status_live_seen) begin
      hram_status <= '0;
      status_toggle_taken <= status_toggle_seen;
    end else if (status_toggle_seen != status_toggle_taken || !status_taken) begin
      hram_status <= status;
      status_toggle_taken <= status_toggle_seen;
      status_taken <= 1'b1;
    end

endmodule
