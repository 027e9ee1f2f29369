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

  // counter increments
  input  logic [7:0][15:0]  link_count_inc,
  input  logic [15:0]       global_count_inc
);

  localparam int LINK_COUNTERS = 8 * 16;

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
    end else begin
      ecc_inject_single <= 1'b0;
      ecc_inject_double <= 1'b0;
      startup_request <= 1'b0;
      counters_clear <= 1'b0;
      if (write) begin
        case (paddr)
          12'h004: begin
            release_enable <= pwdata[0];
            startup_request <= pwdata[1];
            counters_clear <= pwdata[3];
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
      if (write && paddr == 12'h004 && pwdata[2]) load_pending <= 1'b1;
    end
  end

  // counters: an SRAM of 32-bit values, visited in turn by a scan that adds
  // the events gathered since the counter's last visit
  localparam int COUNTERS = LINK_COUNTERS + 16;
  localparam int SCAN_BITS = 8;

  logic [COUNTERS-1:0]     event_in;
  logic [7:0]              pending [COUNTERS];
  logic [SCAN_BITS-1:0]    scan;
  logic                    clear_pass;
  logic [SCAN_BITS-1:0]    clear_start;
  logic [2:0][SCAN_BITS-1:0] scan_pipe;
  logic [2:0][7:0]         added_pipe;
  logic [2:0]              zero_pipe;
  logic [2:0]              valid_pipe;
  logic                    counter_rd_valid;
  logic [31:0]             counter_rd_data;
  logic [31:0]             counter_sum;
  logic                    counter_wr;

  always_comb begin
    for (int l = 0; l < 8; l++) event_in[l*16 +: 16] = link_count_inc[l];
    event_in[LINK_COUNTERS +: 16] = global_count_inc;
  end

  // events since the last visit; the visited counter hands its events to the
  // scan. A counter is visited every COUNTERS cycles, so its events never
  // reach 255 and need no saturation. A one-hot ring marks the visit, in step
  // with scan, to spare a decoder per counter.
  logic [COUNTERS-1:0] visit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) visit <= COUNTERS'(1);
    else visit <= {visit[COUNTERS-2:0], visit[COUNTERS-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (counters_clear || visit[i]) pending[i] <= 8'(event_in[i]);
        else pending[i] <= pending[i] + 8'(event_in[i]);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (visit[scan]) else $error("fh_regs: visit ring out of step with the scan");
      for (int i = 0; i < COUNTERS; i++)
        assert (pending[i] <= 8'(COUNTERS)) else $error("fh_regs: counter %0d gathered too many events", i);
    end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
      clear_pass <= 1'b1;
      clear_start <= '0;
      scan_pipe <= '0;
      added_pipe <= '0;
      zero_pipe <= '0;
      valid_pipe <= '0;
    end else begin
      scan <= (int'(scan) == COUNTERS - 1) ? '0 : scan + 1'b1;
      if (counters_clear) begin
        clear_pass <= 1'b1;
        clear_start <= scan;
      end else if (clear_pass && scan == clear_start && valid_pipe[0]) begin
        clear_pass <= 1'b0;
      end
      scan_pipe <= {scan_pipe[1:0], scan};
      added_pipe <= {added_pipe[1:0], pending[scan]};
      zero_pipe <= {zero_pipe[1:0], clear_pass || counters_clear};
      valid_pipe <= {valid_pipe[1:0], 1'b1};
    end
  end

  // the read issued with the scan returns three cycles later
  assign counter_sum = counter_rd_data + 32'(added_pipe[2]);
  assign counter_wr = counter_rd_valid && valid_pipe[2];

  logic [31:0] counter_wr_data;
  always_comb begin
    if (zero_pipe[2]) counter_wr_data = 32'(added_pipe[2]);
    else if (counter_sum < counter_rd_data) counter_wr_data = 32'hFFFF_FFFF;
    else counter_wr_data = counter_sum;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic counter_single_error;
  logic counter_double_error;
  /* verilator lint_on UNUSEDSIGNAL */

  fh_ecc_sram_1c #(.DEPTH(256), .DATA(32), .DECODE_REG(1)) u_counters (
    .clk(clk),
    .wr_en(counter_wr),
    .wr_addr(scan_pipe[2]),
    .wr_data(counter_wr_data),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .rd_en(1'b1),
    .rd_addr(scan),
    .rd_valid(counter_rd_valid),
    .rd_data(counter_rd_data),
    .rd_single_error(counter_single_error),
    .rd_double_error(counter_double_error)
  );

  // a counter read waits for the scan to write that counter back
  logic                 counter_access;
  logic                 counter_waiting;
  logic [SCAN_BITS-1:0] counter_index;
  logic                 counter_ready;
  logic                 counter_match;

  assign counter_match = counter_waiting && counter_wr && scan_pipe[2] == counter_index;

  always_comb begin
    counter_index = '0;
    counter_access = 1'b0;
    if (paddr[11:8] == 4'h1 || paddr[11:8] == 4'h2) begin
      counter_access = 1'b1;
      counter_index = SCAN_BITS'(paddr[9:2] - 8'd64);
    end else if (paddr[11:8] == 4'h3 && paddr[7:6] == 2'b00) begin
      counter_access = 1'b1;
      counter_index = SCAN_BITS'(LINK_COUNTERS) + SCAN_BITS'(paddr[5:2]);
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

  // read mux
  always_comb begin
    read_value = '0;
    case (paddr[11:8])
      4'h0: begin
        case (paddr[7:0])
          8'h00: read_value = 32'h4648_0001;
          8'h04: read_value = {16'd0, link_enable, 7'd0, release_enable};
          8'h08: begin
            read_value[0] = egress_running;
            read_value[1] = startup_busy;
            read_value[2] = startup_failed;
            read_value[3] = load_pending;
            read_value[4] = offset_valid;
            for (int l = 0; l < 8; l++) begin
              read_value[8+l] = link_state[l] == LINK_ACQUIRED;
              read_value[16+l] = link_state[l] == LINK_ACQUIRING || link_state[l] == LINK_ACQUIRED;
            end
            read_value[24] = sorter_empty;
            read_value[25] = store_ready;
          end
          8'h0C: read_value = air_time;
          8'h10: read_value = load_value;
          8'h14: read_value = deadline_offset;
          8'h18: read_value = window_early;
          8'h1C: read_value = window_late;
          8'h20: read_value = hold_limit;
          8'h24: read_value = {16'd0, symbol_period};
          8'h28: read_value = symbol_origin;
          8'h2C: read_value = {16'd0, lane_budget};
          8'h30: read_value = {20'd0, link_page_quota};
          8'h34: read_value = {12'd0, exchange_period};
          8'h38: read_value = {20'd0, outlier_limit};
          8'h3C: read_value = {16'd0, loss_count, acquire_count, gain};
          8'h40: read_value = egress_offset;
          8'h44: read_value = {startup_capture, 12'd0, startup_attempts};
          8'h48: read_value = {19'd0, soft_reset};
          default: begin
            if (paddr[7:5] == 3'b100) read_value = link_estimate[paddr[4:2]];
            else if (paddr[7:5] == 3'b101)
              read_value = {29'd0, link_estimate_valid[paddr[4:2]], link_state[paddr[4:2]]};
          end
        endcase
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) prdata <= '0;
    else if (psel && !penable && !pwrite) prdata <= read_value;
    else if (counter_match) prdata <= counter_wr_data;
  end

  assign pready = !(access && !pwrite && counter_access) || counter_ready;

endmodule
