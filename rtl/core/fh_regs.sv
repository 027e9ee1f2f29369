module fh_regs
  import fh_pkg::*;
  import fh_regmap_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // register bus
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // configuration
  output logic [7:0]        link_enable,
  output logic              release_enable,
  output logic [31:0]       deadline_offset,
  output logic [31:0]       window_early,
  output logic [31:0]       window_late,
  output logic [31:0]       hold_limit,
  output logic [15:0]       symbol_period,
  output logic [31:0]       symbol_origin,
  output logic [15:0]       lane_budget,
  output logic [11:0]       link_page_quota,
  output logic [19:0]       exchange_period,
  output logic [11:0]       outlier_limit,
  output logic [7:0]        gain,
  output logic [3:0]        acquire_count,
  output logic [3:0]        loss_count,
  output logic [12:0]       soft_reset,
  output logic              ecc_inject_single,
  output logic              ecc_inject_double,
  output logic              startup_request,

  // store recovery
  output logic              recovery_auto,
  output logic              recovery_start,
  output logic [15:0]       recovery_margin,
  input  logic [1:0]        recovery_state,
  input  logic [3:0]        recovery_last_cause,
  input  logic              recovery_failed,
  input  logic [15:0]       recoveries,
  input  logic [15:0]       recoveries_merged,
  input  logic [11:0]       reclaimed_pages,
  input  logic [8:0]        reclaimed_descriptors,
  input  logic              audit_leak_valid,
  input  logic [4:0]        audit_leak_slot,
  input  logic [7:0]        recovery_cutoff_inc,

  // time base
  output logic [31:0]       air_time,
  output logic              load_strobe,
  output logic [31:0]       load_value,
  input  logic              load_allowed,

  // status
  input  logic              egress_running,
  input  logic              startup_busy,
  input  logic              startup_failed,
  input  logic [3:0]        startup_attempts,
  input  logic [15:0]       startup_capture,
  input  logic              offset_valid,
  input  logic [31:0]       egress_offset,
  input  logic              sorter_empty,
  input  logic              store_ready,
  input  logic [7:0][1:0]   link_state,
  input  logic [7:0][31:0]  link_estimate,
  input  logic [7:0]        link_estimate_valid,
  input  logic [19:0]       trace_ring_write,
  input  logic [19:0]       trace_ring_read,
  input  logic [31:0]       hram_status,
  input  logic [11:0]       pages_leaked,
  input  logic [7:0]        chains_kept,
  input  logic [31:0]       trace_discarded,

  // phy management
  output logic              mdio_start,
  output logic [26:0]       mdio_command,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_read_data,

  // counter increments
  input  logic [7:0][15:0]  link_count_inc,
  input  logic [15:0]       global_count_inc,
  input  logic [15:0]       error_count_inc,
  input  logic [7:0][7:0]   class_count_inc,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable
);

  logic        access;
  logic        write;
  logic        load_pending;
  logic        counters_clear;
  logic [31:0] read_value;

  assign access = psel && penable;
  assign write = access && pwrite;
  assign pslverr = 1'b0;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= CONTROL_LINK_ENABLE_RESET;
      release_enable <= CONTROL_RELEASE_ENABLE_RESET;
      deadline_offset <= DEADLINE_OFFSET_RESET;
      window_early <= WINDOW_EARLY_RESET;
      window_late <= WINDOW_LATE_RESET;
      hold_limit <= HOLD_LIMIT_RESET;
      symbol_period <= SYMBOL_PERIOD_TICKS_RESET;
      symbol_origin <= SYMBOL_ORIGIN_RESET;
      lane_budget <= LANE_BUDGET_BYTES_RESET;
      link_page_quota <= LINK_PAGE_QUOTA_PAGES_RESET;
      exchange_period <= EXCHANGE_PERIOD_TICKS_RESET;
      outlier_limit <= OUTLIER_LIMIT_TICKS_RESET;
      gain <= ESTIMATOR_GAIN_RESET;
      acquire_count <= ESTIMATOR_ACQUIRE_COUNT_RESET;
      loss_count <= ESTIMATOR_LOSS_COUNT_RESET;
      soft_reset <= SOFT_RESET_REQUESTS_RESET;
      load_value <= AIR_TIME_LOAD_RESET;
      ecc_inject_single <= ECC_INJECT_SINGLE_RESET;
      ecc_inject_double <= ECC_INJECT_DOUBLE_RESET;
      startup_request <= CONTROL_STARTUP_RESET;
      recovery_auto <= RECOVERY_CONTROL_AUTO_ENABLE_RESET;
      recovery_start <= RECOVERY_CONTROL_START_RESET;
      recovery_margin <= RECOVERY_MARGIN_MARGIN_RESET;
      counters_clear <= CONTROL_COUNTERS_CLEAR_RESET;
      mdio_start <= 1'b0;
      mdio_command <= MDIO_COMMAND_RESET[MDIO_COMMAND_READ_LSB:MDIO_COMMAND_WRITE_DATA_LSB];
    end else begin
      ecc_inject_single <= 1'b0;
      ecc_inject_double <= 1'b0;
      startup_request <= 1'b0;
      recovery_start <= 1'b0;
      mdio_start <= 1'b0;
      // the clear is taken from the setup phase, so that it acts at the end
      // of the access cycle, like every other write
      counters_clear <= psel && !penable && pwrite && paddr == CONTROL_ADDRESS
                        && pwdata[CONTROL_COUNTERS_CLEAR_LSB];
      if (write) begin
        case (paddr)
          CONTROL_ADDRESS: begin
            release_enable <= pwdata[CONTROL_RELEASE_ENABLE_LSB];
            startup_request <= pwdata[CONTROL_STARTUP_LSB];
            link_enable <= pwdata[CONTROL_LINK_ENABLE_LSB +: CONTROL_LINK_ENABLE_WIDTH];
          end
          AIR_TIME_LOAD_ADDRESS: load_value <= pwdata;
          DEADLINE_OFFSET_ADDRESS: deadline_offset <= pwdata;
          WINDOW_EARLY_ADDRESS: window_early <= pwdata;
          WINDOW_LATE_ADDRESS: window_late <= pwdata;
          HOLD_LIMIT_ADDRESS: hold_limit <= pwdata;
          SYMBOL_PERIOD_ADDRESS:
            symbol_period <= pwdata[SYMBOL_PERIOD_TICKS_LSB +: SYMBOL_PERIOD_TICKS_WIDTH];
          SYMBOL_ORIGIN_ADDRESS: symbol_origin <= pwdata;
          LANE_BUDGET_ADDRESS: lane_budget <= pwdata[LANE_BUDGET_BYTES_LSB +: LANE_BUDGET_BYTES_WIDTH];
          LINK_PAGE_QUOTA_ADDRESS:
            link_page_quota <= pwdata[LINK_PAGE_QUOTA_PAGES_LSB +: LINK_PAGE_QUOTA_PAGES_WIDTH];
          EXCHANGE_PERIOD_ADDRESS:
            exchange_period <= pwdata[EXCHANGE_PERIOD_TICKS_LSB +: EXCHANGE_PERIOD_TICKS_WIDTH];
          OUTLIER_LIMIT_ADDRESS:
            outlier_limit <= pwdata[OUTLIER_LIMIT_TICKS_LSB +: OUTLIER_LIMIT_TICKS_WIDTH];
          ESTIMATOR_ADDRESS: begin
            gain <= pwdata[ESTIMATOR_GAIN_LSB +: ESTIMATOR_GAIN_WIDTH];
            acquire_count <= pwdata[ESTIMATOR_ACQUIRE_COUNT_LSB +: ESTIMATOR_ACQUIRE_COUNT_WIDTH];
            loss_count <= pwdata[ESTIMATOR_LOSS_COUNT_LSB +: ESTIMATOR_LOSS_COUNT_WIDTH];
          end
          SOFT_RESET_ADDRESS: soft_reset <= pwdata[SOFT_RESET_REQUESTS_LSB +: SOFT_RESET_REQUESTS_WIDTH];
          ECC_INJECT_ADDRESS: begin
            ecc_inject_single <= pwdata[ECC_INJECT_SINGLE_LSB];
            ecc_inject_double <= pwdata[ECC_INJECT_DOUBLE_LSB];
          end
          RECOVERY_CONTROL_ADDRESS: begin
            recovery_auto <= pwdata[RECOVERY_CONTROL_AUTO_ENABLE_LSB];
            recovery_start <= pwdata[RECOVERY_CONTROL_START_LSB];
          end
          RECOVERY_MARGIN_ADDRESS:
            recovery_margin <= pwdata[RECOVERY_MARGIN_MARGIN_LSB +: RECOVERY_MARGIN_MARGIN_WIDTH];
          // a command written while a frame runs is ignored
          MDIO_COMMAND_ADDRESS:
            if (!mdio_busy && !mdio_start) begin
              mdio_command <= pwdata[MDIO_COMMAND_READ_LSB:MDIO_COMMAND_WRITE_DATA_LSB];
              mdio_start <= 1'b1;
            end
          default: ;
        endcase
      end
    end
  end

  // air time and deferred load
  // the strobe marks the cycle before the loaded value appears
  assign load_strobe = load_pending && load_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      air_time <= '0;
      load_pending <= 1'b0;
    end else begin
      if (load_strobe) begin
        air_time <= load_value;
        load_pending <= 1'b0;
      end else begin
        air_time <= air_time + 1'b1;
      end
      // a request while a load is pending joins it, so a load is never applied twice
      if (write && paddr == CONTROL_ADDRESS && pwdata[CONTROL_LOAD_REQUEST_LSB] && !load_pending)
        load_pending <= 1'b1;
    end
  end

  // slot audit result, kept until a core reset
  logic       audit_found;
  logic [4:0] audit_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audit_found <= RECOVERY_STATUS_AUDIT_FOUND_RESET;
      audit_slot <= RECOVERY_STATUS_AUDIT_SLOT_RESET;
    end else if (audit_leak_valid) begin
      audit_found <= 1'b1;
      audit_slot <= audit_leak_slot;
    end
  end

  // Fragments cut off by recoveries, per link: 16-bit flops, read without
  // the counter wait and cleared with the counters
  logic [7:0][15:0] cutoff_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cutoff_count <= '0;
    else
      for (int l = 0; l < 8; l++)
        if (counters_clear) cutoff_count[l] <= '0;
        else if (recovery_cutoff_inc[l] && cutoff_count[l] != '1) cutoff_count[l] <= cutoff_count[l] + 1'b1;
  end

  // counters: an SRAM of 32-bit values, visited in turn by a scan that adds
  // the events gathered since the counter's previous visit. The scan address
  // is {group, counter}, groups 0 to 7 for the links, 8 for the globals, 9
  // for the memory errors and 10 to 13 for the class counters, two links to
  // a group.
  localparam int GROUPS = 14;
  localparam logic [7:0] LFSR_START = 8'h01;

  logic [GROUPS-1:0][15:0] event_in;

  always_comb begin
    for (int l = 0; l < 8; l++) event_in[l] = link_count_inc[l];
    event_in[8] = global_count_inc;
    event_in[9] = error_count_inc;
    for (int l = 0; l < 8; l += 2) event_in[10 + l / 2] = {class_count_inc[l + 1], class_count_inc[l]};
  end

  // Each counter keeps its recent events in a free-running 8-bit lfsr, which
  // needs no adder. The scan stores the lfsr position it saw last next to the
  // count and adds the difference. A counter is visited every 224 cycles, so
  // the difference stays below the lfsr period of 255.
  function automatic logic [7:0] lfsr_step(input logic [7:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  // the lfsrs restart at the end of the clear write's access cycle; a
  // synchronous reset lets every lfsr bit use the flop's own reset and enable
  logic [GROUPS*16*8-1:0] pending;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar k = 0; k < 16; k++) begin : g_counter
      logic [7:0] state;

      always_ff @(posedge clk)
        if (!rst_n || counters_clear) state <= LFSR_START;
        else if (event_in[g][k]) state <= lfsr_step(state);

      assign pending[(16 * g + k) * 8 +: 8] = state;
    end
  end

  // scan position, binary for the SRAM and one-hot for the pending select
  logic [3:0]        scan_group;
  logic [3:0]        scan_counter;
  logic [GROUPS-1:0] group_hot;
  logic [15:0]       counter_hot;
  logic [7:0]        scan;
  logic [7:0]        scan_next;

  assign scan = {scan_group, scan_counter};
  assign scan_next = scan_counter != 4'd15 ? scan + 1'b1
                     : (int'(scan_group) == GROUPS - 1) ? 8'h00 : {scan_group + 1'b1, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= '0;
      scan_counter <= '0;
      group_hot <= GROUPS'(1);
      counter_hot <= 16'd1;
    end else begin
      scan_counter <= scan_counter + 1'b1;
      counter_hot <= {counter_hot[14:0], counter_hot[15]};
      if (scan_counter == 4'd15) begin
        scan_group <= (int'(scan_group) == GROUPS - 1) ? '0 : scan_group + 1'b1;
        group_hot <= {group_hot[GROUPS-2:0], group_hot[GROUPS-1]};
      end
    end
  end

  logic [7:0] visited;

  always_comb begin
    visited = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] in_group;
      in_group = '0;
      for (int k = 0; k < 16; k++) in_group |= pending[(16 * g + k) * 8 +: 8] & {8{counter_hot[k]}};
      visited |= in_group & {8{group_hot[g]}};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (group_hot[scan_group] && counter_hot[scan_counter] && $onehot(group_hot) && $onehot(counter_hot))
        else $error("fh_regs: one-hot scan out of step with the scan address");
      assert (visited != 8'd0) else $error("fh_regs: counter lfsr in its locked state");
    end
`endif

  // lfsr positions, written once after reset by a copy of the lfsr that
  // steps every cycle. No counter can step faster, so the entry for its state
  // is always written before the scan looks it up.
  logic [7:0] fill_state;
  logic [7:0] fill_position;
  logic       fill_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= LFSR_START;
      fill_position <= '0;
      fill_active <= 1'b1;
    end else if (fill_active) begin
      fill_state <= lfsr_step(fill_state);
      fill_position <= fill_position + 1'b1;
      if (fill_position == 8'd254) fill_active <= 1'b0;
    end
  end

  // scan pipeline: the visited state is registered, then the position and
  // the counter are read together and return three cycles later
  logic            clear_pass;
  logic [7:0]      clear_start;
  logic [3:0][7:0] scan_pipe;
  logic [7:0]      visited_state;
  logic [3:0]      zero_pipe;
  logic [3:0]      valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pass <= 1'b1;
      clear_start <= '0;
      scan_pipe <= '0;
      // the locked state, which the fill never writes
      visited_state <= 8'h00;
      zero_pipe <= '0;
      valid_pipe <= '0;
    end else begin
      if (counters_clear) begin
        clear_pass <= 1'b1;
        clear_start <= scan_next;
      end else if (clear_pass && scan == clear_start && valid_pipe[0]) begin
        clear_pass <= 1'b0;
      end
      scan_pipe <= {scan_pipe[2:0], scan};
      visited_state <= visited;
      zero_pipe <= {zero_pipe[2:0], clear_pass};
      // visits that saw the lfsrs before a clear are dropped
      valid_pipe <= counters_clear ? 4'b0000 : {valid_pipe[2:0], 1'b1};
    end
  end

  logic [7:0]  position;
  logic        counter_rd_valid;
  logic [39:0] counter_rd_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic position_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic position_single_error;
  logic position_double_error;
  logic counter_single_error;
  logic counter_double_error;

  fh_ecc_sram_1c #(.DEPTH(256), .DATA(8), .DECODE_REG(1)) u_positions (
    .clk(clk),
    .wr_en(fill_active),
    .wr_addr(fill_state),
    .wr_data(fill_position),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_en(1'b1),
    .rd_addr(visited_state),
    .rd_valid(position_valid),
    .rd_data(position),
    .rd_single_error(position_single_error),
    .rd_double_error(position_double_error)
  );

  // a wrap of the lfsr position adds 255, not 256
  logic [31:0] counter_base;
  logic [7:0]  position_base;
  logic [8:0]  position_step;
  logic [7:0]  counter_step;
  logic [32:0] counter_sum;
  logic        counter_wr;
  logic [31:0] counter_value;

  assign counter_base = zero_pipe[3] ? '0 : counter_rd_data[31:0];
  assign position_base = zero_pipe[3] ? '0 : counter_rd_data[39:32];
  assign position_step = {1'b0, position} - {1'b0, position_base};
  assign counter_step = position_step[8] ? position_step[7:0] - 1'b1 : position_step[7:0];
  assign counter_sum = {1'b0, counter_base} + 33'(counter_step);
  assign counter_value = counter_sum[32] ? 32'hFFFF_FFFF : counter_sum[31:0];
  assign counter_wr = counter_rd_valid && valid_pipe[3];

  fh_ecc_sram_1c #(.DEPTH(256), .DATA(40), .DECODE_REG(1)) u_counters (
    .clk(clk),
    .wr_en(counter_wr),
    .wr_addr(scan_pipe[3]),
    .wr_data({position, counter_value}),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_en(1'b1),
    .rd_addr(scan_pipe[0]),
    .rd_valid(counter_rd_valid),
    .rd_data(counter_rd_data),
    .rd_single_error(counter_single_error),
    .rd_double_error(counter_double_error)
  );

  // ECC outcomes of the scan's reads. A counter word read in the pass after a
  // reset or clear may never have been written, so it is not judged.
  logic counter_judged;

  assign counter_judged = counter_wr && !zero_pipe[3];

  fh_event_merge #(
    .SOURCES     (2),
    .BACKLOG_BITS(2)
  ) corrected_merge (
    .clk,
    .rst_n,
    .source_event({counter_wr && position_single_error, counter_judged && counter_single_error}),
    .merged_event(ecc_corrected)
  );

  fh_event_merge #(
    .SOURCES     (2),
    .BACKLOG_BITS(2)
  ) uncorrectable_merge (
    .clk,
    .rst_n,
    .source_event({counter_wr && position_double_error, counter_judged && counter_double_error}),
    .merged_event(ecc_uncorrectable)
  );

  // a counter read waits for the scan to write that counter back
  logic       counter_access;
  logic       counter_waiting;
  logic [7:0] counter_index;
  logic       counter_ready;
  logic       counter_match;

  assign counter_match = counter_waiting && counter_wr && scan_pipe[3] == counter_index;

  // Each row of a counter array (one link's counters, or the whole array)
  // is aligned to its size, a power of two, so a row is decoded from the
  // address bits above it and the word offset fills the low bits of the
  // counter's memory word.
  localparam int LINK_COUNT_ROW = LINK_COUNT_K_SIZE * LINK_COUNT_K_STRIDE;
  localparam int COUNT_ROW = COUNT_K_SIZE * COUNT_K_STRIDE;
  localparam int ERROR_COUNT_ROW = ERROR_COUNT_K_SIZE * ERROR_COUNT_K_STRIDE;
  localparam int CLASS_COUNT_ROW = CLASS_COUNT_K_SIZE * CLASS_COUNT_K_STRIDE;
  localparam logic [7:0] COUNT_WORD = 8'd128;
  localparam logic [7:0] ERROR_COUNT_WORD = 8'd144;
  localparam logic [7:0] CLASS_COUNT_WORD = 8'd160;

  function automatic logic in_row(input logic [11:0] address, input logic [11:0] row, input int size);
    return (address & ~12'(size - 1)) == row;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] row_word(input logic [11:0] address, input int size, input int stride);
    return 8'((address & 12'(size - 1)) / 12'(stride));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    counter_index = '0;
    counter_access = 1'b0;
    for (int l = 0; l < 8; l++) begin
      if (in_row(paddr, 12'(LINK_COUNT_BASE + l * LINK_COUNT_L_STRIDE), LINK_COUNT_ROW)) begin
        counter_access = 1'b1;
        counter_index = 8'(l * LINK_COUNT_K_SIZE) | row_word(paddr, LINK_COUNT_ROW, LINK_COUNT_K_STRIDE);
      end
      if (in_row(paddr, 12'(CLASS_COUNT_BASE + l * CLASS_COUNT_L_STRIDE), CLASS_COUNT_ROW)) begin
        counter_access = 1'b1;
        counter_index = CLASS_COUNT_WORD + 8'(l * CLASS_COUNT_K_SIZE)
                        | row_word(paddr, CLASS_COUNT_ROW, CLASS_COUNT_K_STRIDE);
      end
    end
    if (in_row(paddr, COUNT_BASE, COUNT_ROW)) begin
      counter_access = 1'b1;
      counter_index = COUNT_WORD | row_word(paddr, COUNT_ROW, COUNT_K_STRIDE);
    end
    if (in_row(paddr, ERROR_COUNT_BASE, ERROR_COUNT_ROW)) begin
      counter_access = 1'b1;
      counter_index = ERROR_COUNT_WORD | row_word(paddr, ERROR_COUNT_ROW, ERROR_COUNT_K_STRIDE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_waiting <= 1'b0;
      counter_ready <= 1'b0;
    end else begin
      counter_ready <= counter_match;
      if (psel && !penable && !pwrite && counter_access) counter_waiting <= 1'b1;
      if (counter_match) counter_waiting <= 1'b0;
    end
  end

  // field values at their positions
  function automatic logic [31:0] place(input logic [31:0] value, input int lsb);
    return value << lsb;
  endfunction

  // the byte offset within the word is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] read_word(input logic [11:0] address, input logic [11:0] register,
                                            input logic [31:0] value);
    return value & {32{address[11:2] == register[11:2]}};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] recovery_status_value;
  logic [19:0] ring_fill;

  assign ring_fill = trace_ring_write - trace_ring_read;

  assign control_value = place(32'(release_enable), CONTROL_RELEASE_ENABLE_LSB)
                         | place(32'(link_enable), CONTROL_LINK_ENABLE_LSB);

  always_comb begin
    status_value = '0;
    status_value[STATUS_EGRESS_RUNNING_LSB] = egress_running;
    status_value[STATUS_STARTUP_BUSY_LSB] = startup_busy;
    status_value[STATUS_STARTUP_FAILED_LSB] = startup_failed;
    status_value[STATUS_LOAD_PENDING_LSB] = load_pending;
    status_value[STATUS_OFFSET_VALID_LSB] = offset_valid;
    for (int l = 0; l < 8; l++) begin
      status_value[STATUS_LINK_ACQUIRED_LSB + l] = link_state[l] == LINK_ACQUIRED;
      status_value[STATUS_LINK_UP_LSB + l] = link_state[l] == LINK_ACQUIRING || link_state[l] == LINK_ACQUIRED;
    end
    status_value[STATUS_SORTER_EMPTY_LSB] = sorter_empty;
    status_value[STATUS_STORE_READY_LSB] = store_ready;
  end

  assign recovery_status_value = place(32'(recovery_state), RECOVERY_STATUS_STATE_LSB)
                                 | place(32'(recovery_last_cause), RECOVERY_STATUS_CAUSE_LSB)
                                 | place(32'(recovery_failed), RECOVERY_STATUS_DRAIN_FAILED_LSB)
                                 | place(32'(audit_slot), RECOVERY_STATUS_AUDIT_SLOT_LSB)
                                 | place(32'(audit_found), RECOVERY_STATUS_AUDIT_FOUND_LSB);

  // read select, an and-or over the decoded word address
  always_comb begin
    read_value = '0;
    read_value |= read_word(paddr, ID_ADDRESS, ID_RESET);
    read_value |= read_word(paddr, CONTROL_ADDRESS, control_value);
    read_value |= read_word(paddr, STATUS_ADDRESS, status_value);
    read_value |= read_word(paddr, AIR_TIME_ADDRESS, air_time);
    read_value |= read_word(paddr, AIR_TIME_LOAD_ADDRESS, load_value);
    read_value |= read_word(paddr, DEADLINE_OFFSET_ADDRESS, deadline_offset);
    read_value |= read_word(paddr, WINDOW_EARLY_ADDRESS, window_early);
    read_value |= read_word(paddr, WINDOW_LATE_ADDRESS, window_late);
    read_value |= read_word(paddr, HOLD_LIMIT_ADDRESS, hold_limit);
    read_value |= read_word(paddr, SYMBOL_PERIOD_ADDRESS, place(32'(symbol_period), SYMBOL_PERIOD_TICKS_LSB));
    read_value |= read_word(paddr, SYMBOL_ORIGIN_ADDRESS, symbol_origin);
    read_value |= read_word(paddr, LANE_BUDGET_ADDRESS, place(32'(lane_budget), LANE_BUDGET_BYTES_LSB));
    read_value |= read_word(paddr, LINK_PAGE_QUOTA_ADDRESS,
                            place(32'(link_page_quota), LINK_PAGE_QUOTA_PAGES_LSB));
    read_value |= read_word(paddr, EXCHANGE_PERIOD_ADDRESS,
                            place(32'(exchange_period), EXCHANGE_PERIOD_TICKS_LSB));
    read_value |= read_word(paddr, OUTLIER_LIMIT_ADDRESS, place(32'(outlier_limit), OUTLIER_LIMIT_TICKS_LSB));
    read_value |= read_word(paddr, ESTIMATOR_ADDRESS, place(32'(gain), ESTIMATOR_GAIN_LSB)
                            | place(32'(acquire_count), ESTIMATOR_ACQUIRE_COUNT_LSB)
                            | place(32'(loss_count), ESTIMATOR_LOSS_COUNT_LSB));
    read_value |= read_word(paddr, EGRESS_OFFSET_ADDRESS, egress_offset);
    read_value |= read_word(paddr, STARTUP_STATUS_ADDRESS,
                            place(32'(startup_attempts), STARTUP_STATUS_ATTEMPTS_LSB)
                            | place(32'(startup_capture), STARTUP_STATUS_CAPTURE_LSB));
    read_value |= read_word(paddr, SOFT_RESET_ADDRESS, place(32'(soft_reset), SOFT_RESET_REQUESTS_LSB));
    read_value |= read_word(paddr, TRACE_RING_WRITE_ADDRESS,
                            place(32'(trace_ring_write), TRACE_RING_WRITE_RECORDS_LSB));
    read_value |= read_word(paddr, TRACE_RING_READ_ADDRESS,
                            place(32'(trace_ring_read), TRACE_RING_READ_RECORDS_LSB));
    read_value |= read_word(paddr, TRACE_RING_FILL_ADDRESS, place(32'(ring_fill), TRACE_RING_FILL_RECORDS_LSB));
    read_value |= read_word(paddr, HRAM_STATUS_ADDRESS, hram_status);
    read_value |= read_word(paddr, MDIO_COMMAND_ADDRESS, place(32'(mdio_command), MDIO_COMMAND_WRITE_DATA_LSB));
    read_value |= read_word(paddr, MDIO_STATUS_ADDRESS,
                            place(32'(mdio_read_data), MDIO_STATUS_READ_DATA_LSB)
                            | place(32'(mdio_busy || mdio_start), MDIO_STATUS_BUSY_LSB));
    read_value |= read_word(paddr, STORE_LEAKS_ADDRESS,
                            place(32'(pages_leaked), STORE_LEAKS_PAGES_LEAKED_LSB)
                            | place(32'(chains_kept), STORE_LEAKS_CHAINS_KEPT_LSB));
    read_value |= read_word(paddr, TRACE_RING_DISCARDED_ADDRESS, trace_discarded);
    read_value |= read_word(paddr, RECOVERY_CONTROL_ADDRESS,
                            place(32'(recovery_auto), RECOVERY_CONTROL_AUTO_ENABLE_LSB));
    read_value |= read_word(paddr, RECOVERY_MARGIN_ADDRESS,
                            place(32'(recovery_margin), RECOVERY_MARGIN_MARGIN_LSB));
    read_value |= read_word(paddr, RECOVERY_STATUS_ADDRESS, recovery_status_value);
    read_value |= read_word(paddr, RECOVERY_COUNT_ADDRESS,
                            place(32'(recoveries), RECOVERY_COUNT_RECOVERIES_LSB)
                            | place(32'(recoveries_merged), RECOVERY_COUNT_MERGED_LSB));
    read_value |= read_word(paddr, RECOVERY_RECLAIMED_ADDRESS,
                            place(32'(reclaimed_pages), RECOVERY_RECLAIMED_PAGES_LSB)
                            | place(32'(reclaimed_descriptors), RECOVERY_RECLAIMED_DESCRIPTORS_LSB));
    for (int l = 0; l < 8; l++) begin
      read_value |= read_word(paddr, 12'(RECOVERY_CUTOFF_BASE + l * RECOVERY_CUTOFF_L_STRIDE),
                              place(32'(cutoff_count[l]), RECOVERY_CUTOFF_COUNT_LSB));
      read_value |= read_word(paddr, 12'(LINK_ESTIMATE_BASE + l * LINK_ESTIMATE_L_STRIDE), link_estimate[l]);
      read_value |= read_word(paddr, 12'(LINK_STATE_BASE + l * LINK_STATE_L_STRIDE),
                              place(32'(link_state[l]), LINK_STATE_STATE_LSB)
                              | place(32'(link_estimate_valid[l]), LINK_STATE_ESTIMATE_VALID_LSB));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) prdata <= '0;
    else if (psel && !penable && !pwrite) prdata <= read_value;
    else if (counter_match) prdata <= counter_value;
  end

  assign pready = !(access && !pwrite && counter_access) || counter_ready;

endmodule
