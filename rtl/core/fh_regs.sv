module fh_regs
  import fh_pkg::*;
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
      link_enable <= '0;
      release_enable <= 1'b0;
      deadline_offset <= 32'd5700;
      window_early <= 32'd3700;
      window_late <= 32'd100;
      hold_limit <= 32'd10000;
      symbol_period <= 16'd3570;
      symbol_origin <= '0;
      lane_budget <= 16'd10694;
      link_page_quota <= 12'd384;
      exchange_period <= 20'd12500;
      outlier_limit <= 12'd50;
      gain <= 8'h20;
      acquire_count <= 4'd4;
      loss_count <= 4'd4;
      soft_reset <= '0;
      load_value <= '0;
      ecc_inject_single <= 1'b0;
      ecc_inject_double <= 1'b0;
      startup_request <= 1'b0;
      counters_clear <= 1'b0;
      mdio_start <= 1'b0;
      mdio_command <= '0;
    end else begin
      ecc_inject_single <= 1'b0;
      ecc_inject_double <= 1'b0;
      startup_request <= 1'b0;
      mdio_start <= 1'b0;
      // the clear is taken from the setup phase, so that it acts at the end
      // of the access cycle, like every other write
      counters_clear <= psel && !penable && pwrite && paddr == 12'h004 && pwdata[3];
      if (write) begin
        case (paddr)
          12'h004: begin
            release_enable <= pwdata[0];
            startup_request <= pwdata[1];
            link_enable <= pwdata[15:8];
          end
          12'h010: load_value <= pwdata;
          12'h014: deadline_offset <= pwdata;
          12'h018: window_early <= pwdata;
          12'h01C: window_late <= pwdata;
          12'h020: hold_limit <= pwdata;
          12'h024: begin
            symbol_period <= pwdata[15:0];
          end
          12'h028: begin
            symbol_origin <= pwdata;
          end
          12'h02C: lane_budget <= pwdata[15:0];
          12'h030: link_page_quota <= pwdata[11:0];
          12'h034: exchange_period <= pwdata[19:0];
          12'h038: outlier_limit <= pwdata[11:0];
          12'h03C: begin
            gain <= pwdata[7:0];
            acquire_count <= pwdata[11:8];
            loss_count <= pwdata[15:12];
          end
          12'h048: soft_reset <= pwdata[12:0];
          12'h04C: begin
            ecc_inject_single <= pwdata[0];
            ecc_inject_double <= pwdata[1];
          end
          // a command written while a frame runs is ignored
          12'h060:
            if (!mdio_busy && !mdio_start) begin
              mdio_command <= pwdata[26:0];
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
      if (write && paddr == 12'h004 && pwdata[2] && !load_pending) load_pending <= 1'b1;
    end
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

  always_comb begin
    counter_index = '0;
    counter_access = 1'b0;
    if (paddr[11:8] == 4'h1 || paddr[11:8] == 4'h2) begin
      counter_access = 1'b1;
      counter_index = {1'b0, paddr[9], paddr[7:2]};
    end else if (paddr[11:8] == 4'h3 && paddr[7] == 1'b0) begin
      counter_access = 1'b1;
      counter_index = {3'b100, paddr[6:2]};
    end else if (paddr[11:8] == 4'h4) begin
      counter_access = 1'b1;
      counter_index = 8'd160 + {2'd0, paddr[7:2]};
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

  // read select, an and-or over the decoded word address
  logic [31:0]       status_value;
  logic [27:0][31:0] low_words;
  logic              low_page;

  always_comb begin
    status_value = '0;
    status_value[0] = egress_running;
    status_value[1] = startup_busy;
    status_value[2] = startup_failed;
    status_value[3] = load_pending;
    status_value[4] = offset_valid;
    for (int l = 0; l < 8; l++) begin
      status_value[8+l] = link_state[l] == LINK_ACQUIRED;
      status_value[16+l] = link_state[l] == LINK_ACQUIRING || link_state[l] == LINK_ACQUIRED;
    end
    status_value[24] = sorter_empty;
    status_value[25] = store_ready;
  end

  assign low_words = {
    trace_discarded,
    {8'd0, chains_kept, 4'd0, pages_leaked},
    {15'd0, mdio_busy || mdio_start, mdio_read_data},
    {5'd0, mdio_command},
    hram_status,
    {12'd0, trace_ring_write - trace_ring_read},
    {12'd0, trace_ring_read},
    {12'd0, trace_ring_write},
    32'd0,
    {19'd0, soft_reset},
    {startup_capture, 12'd0, startup_attempts},
    egress_offset,
    {16'd0, loss_count, acquire_count, gain},
    {20'd0, outlier_limit},
    {12'd0, exchange_period},
    {20'd0, link_page_quota},
    {16'd0, lane_budget},
    symbol_origin,
    {16'd0, symbol_period},
    hold_limit,
    window_late,
    window_early,
    deadline_offset,
    load_value,
    air_time,
    status_value,
    {16'd0, link_enable, 7'd0, release_enable},
    32'h4648_0001
  };

  assign low_page = paddr[11:8] == 4'h0;

  always_comb begin
    read_value = '0;
    for (int w = 0; w < 28; w++)
      read_value |= low_words[w] & {32{low_page && paddr[7:2] == 6'(w)}};
    for (int l = 0; l < 8; l++) begin
      read_value |= link_estimate[l] & {32{low_page && paddr[7:2] == 6'(32 + l)}};
      read_value |= {29'd0, link_estimate_valid[l], link_state[l]} & {32{low_page && paddr[7:2] == 6'(40 + l)}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) prdata <= '0;
    else if (psel && !penable && !pwrite) prdata <= read_value;
    else if (counter_match) prdata <= counter_value;
  end

  assign pready = !(access && !pwrite && counter_access) || counter_ready;

endmodule
