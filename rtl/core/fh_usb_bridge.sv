module fh_usb_bridge (
  input  logic          usb_clk,
  input  logic          usb_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  // FT600 245 synchronous FIFO
  input  logic [15:0]   usb_data_in,
  output logic [15:0]   usb_data_out,
  output logic          usb_data_oe,
  // every host word carries two bytes, so the byte enables are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    usb_be_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    usb_be_out,
  input  logic          usb_rxf_n,
  input  logic          usb_txe_n,
  output logic          usb_rd_n,
  output logic          usb_wr_n,
  output logic          usb_oe_n,
  output logic          usb_siwu_n,

  // register bus master, core clock
  output logic          psel,
  output logic          penable,
  output logic          pwrite,
  output logic [11:0]   paddr,
  output logic [31:0]   pwdata,
  input  logic [31:0]   prdata,
  input  logic          pready,

  // trace records, usb clock
  input  logic [12:0]   trace_available,
  output logic          trace_grant,
  output logic [12:0]   trace_grant_count,
  output logic          trace_rd_en,
  input  logic          trace_rd_valid,
  input  logic [127:0]  trace_record,
  output logic          trace_sent
);

  localparam logic [15:0] CMD_WRITE = 16'hA501;
  localparam logic [15:0] CMD_READ = 16'hA502;
  localparam logic [15:0] CMD_TRACE = 16'hA503;
  localparam int TRACE_LIMIT = 4096;

  // Pin registers. They have no reset, so that the outcome of the edge
  // before a usb reset is still confirmed in the reset's first cycle.
  logic        rxf_registered;
  logic        txe_registered;
  logic [15:0] data_registered;
  logic        read_edge;
  logic        write_edge;
  logic        last_edge;
  logic        usb_data_last;

  always_ff @(posedge usb_clk) begin
    rxf_registered <= usb_rxf_n;
    txe_registered <= usb_txe_n;
    data_registered <= usb_data_in;
    read_edge <= !usb_rd_n && !usb_oe_n;
    write_edge <= !usb_wr_n;
    last_edge <= !usb_wr_n && usb_data_last;
  end

  // receive side
  typedef enum logic [1:0] {RX_IDLE, RX_OE, RX_READ} rx_state_t;
  rx_state_t rx_state;
  logic       rx_word_valid;
  logic [15:0] rx_word;
  logic       accept_words;

  // received words queue ahead of the decoder, so words read while the
  // decoder is busy are kept; reading stops early enough for words in flight
  logic [15:0] rx_queue [16];
  logic [4:0]  rx_head;
  logic [4:0]  rx_tail;
  logic [4:0]  rx_used;
  logic        cmd_word_valid;
  logic [15:0] cmd_word;
  logic        cmd_consumes;

  assign rx_used = rx_tail - rx_head;
  assign accept_words = rx_used < 5'd10;

  // a word sampled with RXF# high is discarded
  assign rx_word_valid = read_edge && !rxf_registered;
  assign rx_word = data_registered;
  assign cmd_word = rx_queue[rx_head[3:0]];
  assign cmd_word_valid = rx_used != '0 && cmd_consumes;

  always_ff @(posedge usb_clk) begin
    if (rx_word_valid) rx_queue[rx_tail[3:0]] <= rx_word;
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rx_head <= '0;
      rx_tail <= '0;
    end else begin
      if (rx_word_valid) rx_tail <= rx_tail + 1'b1;
      if (cmd_word_valid) rx_head <= rx_head + 1'b1;
    end
  end

  assign usb_siwu_n = 1'b1;
  assign usb_be_out = 2'b11;

  // reads follow the registered RXF#, one cycle old
  logic read_start;
  assign read_start = rx_state == RX_IDLE && !rxf_registered && accept_words && usb_wr_n;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rx_state <= RX_IDLE;
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
    end else begin
      case (rx_state)
        RX_IDLE: begin
          if (read_start) begin
            usb_oe_n <= 1'b0;
            rx_state <= RX_OE;
          end
        end
        RX_OE: begin
          usb_rd_n <= 1'b0;
          rx_state <= RX_READ;
        end
        RX_READ: begin
          if (rxf_registered || !accept_words) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            rx_state <= RX_IDLE;
          end
        end
        default: rx_state <= RX_IDLE;
      endcase
    end
  end

  // command decoder
  typedef enum logic [3:0] {
    C_IDLE, C_ADDR, C_DATA_HIGH, C_DATA_LOW, C_BUS, C_BUS_WAIT, C_REPLY, C_COUNT, C_TRACE
  } cmd_state_t;
  cmd_state_t  cmd_state;
  logic [15:0] command;
  logic [11:0] address;
  logic [31:0] data;
  logic [12:0] trace_requested;
  logic [12:0] trace_left;
  logic        bus_request;
  logic        bus_done;
  logic [31:0] bus_rdata;

  // transmit queue
  logic        tx_push;
  logic [15:0] tx_push_word;
  logic        tx_push_last;
  logic [15:0] tx_queue [16];
  logic [15:0] tx_last;
  logic [4:0]  tx_head;
  logic [4:0]  tx_tail;
  logic [4:0]  tx_used;
  logic [2:0]  trace_word;
  logic        trace_hold_valid;

  assign tx_used = tx_tail - tx_head;
  assign cmd_consumes = (cmd_state == C_IDLE || cmd_state == C_ADDR || cmd_state == C_DATA_HIGH
                         || cmd_state == C_DATA_LOW) && tx_used < 5'd8;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      cmd_state <= C_IDLE;
      command <= '0;
      address <= '0;
      data <= '0;
      bus_request <= 1'b0;
      trace_requested <= '0;
      trace_left <= '0;
      tx_push <= 1'b0;
      tx_push_word <= '0;
      tx_push_last <= 1'b0;
      trace_rd_en <= 1'b0;
      trace_grant <= 1'b0;
      trace_grant_count <= '0;
      trace_word <= '0;
      trace_hold_valid <= 1'b0;
    end else begin
      tx_push <= 1'b0;
      tx_push_last <= 1'b0;
      trace_rd_en <= 1'b0;
      trace_grant <= 1'b0;

      if (trace_rd_valid) trace_hold_valid <= 1'b1;

      case (cmd_state)
        C_IDLE: begin
          if (cmd_word_valid && cmd_word[15:8] == 8'hA5) begin
            command <= cmd_word;
            if (cmd_word == CMD_WRITE || cmd_word == CMD_READ || cmd_word == CMD_TRACE)
              cmd_state <= C_ADDR;
          end
        end
        C_ADDR: begin
          if (cmd_word_valid) begin
            if (command == CMD_TRACE) begin
              trace_requested <= (cmd_word == 16'd0) ? 13'd1
                                 : (cmd_word > 16'(TRACE_LIMIT)) ? 13'(TRACE_LIMIT) : cmd_word[12:0];
              trace_word <= '0;
              cmd_state <= C_COUNT;
            end else begin
              address <= cmd_word[11:0];
              cmd_state <= cmd_state_t'((command == CMD_WRITE) ? C_DATA_HIGH : C_BUS);
              bus_request <= command == CMD_READ;
            end
          end
        end
        C_DATA_HIGH: if (cmd_word_valid) begin
          data[31:16] <= cmd_word;
          cmd_state <= C_DATA_LOW;
        end
        C_DATA_LOW: if (cmd_word_valid) begin
          data[15:0] <= cmd_word;
          bus_request <= 1'b1;
          cmd_state <= C_BUS;
        end
        C_BUS: begin
          if (bus_done) begin
            bus_request <= 1'b0;
            cmd_state <= C_BUS_WAIT;
          end
        end
        C_BUS_WAIT: begin
          if (!bus_done) begin
            tx_push <= 1'b1;
            tx_push_word <= (command == CMD_WRITE) ? 16'h5A01 : 16'h5A02;
            cmd_state <= cmd_state_t'((command == CMD_WRITE) ? C_IDLE : C_REPLY);
            trace_word <= '0;
          end
        end
        C_REPLY: begin
          if (!tx_push && tx_used < 5'd14) begin
            tx_push <= 1'b1;
            tx_push_word <= (trace_word == 3'd0) ? bus_rdata[31:16] : bus_rdata[15:0];
            trace_word <= trace_word + 1'b1;
            if (trace_word == 3'd1) begin
              trace_word <= '0;
              cmd_state <= C_IDLE;
            end
          end
        end
        // the grant is taken with the reply's first word
        C_COUNT: begin
          if (!tx_push && tx_used < 5'd14) begin
            logic [12:0] grant;
            grant = (trace_available >= trace_requested) ? trace_requested : trace_available;
            tx_push <= 1'b1;
            tx_push_word <= (trace_word == 3'd0) ? 16'h5A03 : {3'd0, trace_left};
            if (trace_word == 3'd0) begin
              trace_left <= grant;
              trace_grant <= 1'b1;
              trace_grant_count <= grant;
              trace_word <= 3'd1;
            end else begin
              trace_word <= '0;
              trace_hold_valid <= 1'b0;
              cmd_state <= cmd_state_t'((trace_left == '0) ? C_IDLE : C_TRACE);
              if (trace_left != '0) trace_rd_en <= 1'b1;
            end
          end
        end
        C_TRACE: begin
          if (trace_hold_valid && !tx_push && tx_used < 5'd14) begin
            tx_push <= 1'b1;
            // the controller holds its read data until the next read
            tx_push_word <= trace_record[16*trace_word +: 16];
            tx_push_last <= trace_word == 3'd7;
            trace_word <= trace_word + 1'b1;
            if (trace_word == 3'd7) begin
              trace_hold_valid <= 1'b0;
              trace_left <= trace_left - 1'b1;
              if (trace_left == 13'd1) begin
                cmd_state <= C_IDLE;
              end else begin
                trace_rd_en <= 1'b1;
              end
            end
          end
        end
        default: cmd_state <= C_IDLE;
      endcase
    end
  end

  // transmit side
  always_ff @(posedge usb_clk) begin
    if (tx_push) tx_queue[tx_tail[3:0]] <= tx_push_word;
  end

  // The last word of a record is marked, and the record counts as sent when
  // that word is confirmed, so that a reset before then leaves it unsent.
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) tx_last <= '0;
    else if (tx_push) tx_last[tx_tail[3:0]] <= tx_push_last;

  // a word written at an edge with TXE# low is confirmed one cycle later
  logic confirm;
  assign confirm = write_edge && !txe_registered;
  assign trace_sent = confirm && last_edge;

  // WR# is low at most every second edge, so a refused word is written again
  // before the next one is driven
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      tx_head <= '0;
      tx_tail <= '0;
      usb_wr_n <= 1'b1;
      usb_data_oe <= 1'b0;
      usb_data_out <= '0;
      usb_data_last <= 1'b0;
    end else begin
      logic [4:0] next_head;
      next_head = confirm ? tx_head + 1'b1 : tx_head;
      if (tx_push) tx_tail <= tx_tail + 1'b1;
      tx_head <= next_head;
      if (!usb_wr_n) begin
        usb_wr_n <= 1'b1;
      end else if (next_head != tx_tail && rx_state == RX_IDLE && usb_oe_n && !read_start) begin
        usb_wr_n <= 1'b0;
        usb_data_oe <= 1'b1;
        usb_data_out <= tx_queue[next_head[3:0]];
        usb_data_last <= tx_last[next_head[3:0]];
      end else begin
        usb_wr_n <= 1'b1;
        usb_data_oe <= 1'b0;
        usb_data_last <= 1'b0;
      end
    end
  end

  // register bus crossing: four-phase handshake with data held stable
  logic request_core;
  logic done_core;
  logic [1:0] bus_phase;

  cell_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(bus_request), .q(request_core)
  );
  cell_sync #(.WIDTH(1), .STAGES(2)) u_done_sync (
    .clk(usb_clk), .rst_n(usb_rst_n), .d(done_core), .q(bus_done)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      paddr <= '0;
      pwdata <= '0;
      done_core <= 1'b0;
      bus_phase <= '0;
      bus_rdata <= '0;
    end else begin
      case (bus_phase)
        2'd0: if (request_core && !done_core) begin
          psel <= 1'b1;
          pwrite <= command == CMD_WRITE;
          paddr <= address;
          pwdata <= data;
          bus_phase <= 2'd1;
        end else if (!request_core) begin
          done_core <= 1'b0;
        end
        2'd1: begin
          penable <= 1'b1;
          bus_phase <= 2'd2;
        end
        2'd2: if (pready) begin
          psel <= 1'b0;
          penable <= 1'b0;
          bus_rdata <= prdata;
          done_core <= 1'b1;
          bus_phase <= 2'd0;
        end
        default: bus_phase <= 2'd0;
      endcase
    end
  end

endmodule
