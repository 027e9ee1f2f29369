module fh_usb_bridge (
  input  logic          usb_clk,
  input  logic          usb_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  // FT600 245 synchronous FIFO
  input  logic [15:0]   usb_data_in,
  output logic [15:0]   usb_data_out,
  output logic          usb_data_oe,
  output logic [15:0]   usb_data_oe_n,
  // every host word carries two bytes, so the byte enables are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    usb_be_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    usb_be_out,
  output logic [1:0]    usb_be_oe_n,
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

  // Input pad registers. RXF# and TXE# have no reset, so that the outcome of
  // the edge before a usb reset is still confirmed in the reset's first
  // cycle. The data registers take the reset of the data pads' output
  // registers, because an I/O cell has one reset for its three registers.
  logic        rxf_registered;
  logic        txe_registered;
  logic [15:0] data_registered;

  cell_pad_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_flag_pads (
    .clk   (usb_clk),
    .rst_n (1'b1),
    .d     ({usb_rxf_n, usb_txe_n}),
    .q     ({rxf_registered, txe_registered})
  );

  cell_pad_reg #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0000)
  ) u_data_in_pads (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (usb_data_in),
    .q     (data_registered)
  );

  // Fabric state of the strobes, the data and its enable. Each output pad
  // has a register of its own with the same input, and these twins are kept
  // apart from them because the bridge reads them and one enable serves
  // eighteen pads.
  logic        rd_n;
  logic        oe_n;
  logic        wr_n;
  logic        data_oe;
  logic [15:0] data_out;
  logic        rd_n_next;
  logic        oe_n_next;
  logic        wr_n_next;
  logic        data_off_next;
  logic [15:0] data_out_next;

  // edges of the previous cycle
  logic        read_edge;
  logic        write_edge;
  logic        last_edge;
  logic        usb_data_last;

  always_ff @(posedge usb_clk) begin
    read_edge <= !rd_n && !oe_n;
    last_edge <= !wr_n && usb_data_last;
  end

  (* keep *)
  always_ff @(posedge usb_clk) write_edge <= !wr_n;

  // receive side
  typedef enum logic [1:0] {RX_IDLE, RX_OE, RX_READ} rx_state_t;
  rx_state_t rx_state;
  rx_state_t rx_state_next;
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

  // room for more words, registered from the next pointers, once for the
  // data pads' logic and once for WR#'s
  logic [4:0] rx_used_next;
  logic       strobe_accept_words;

  assign rx_used_next = rx_used + 5'(rx_word_valid) - 5'(cmd_word_valid);

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) accept_words <= 1'b1;
    else accept_words <= rx_used_next < 5'd10;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_accept_words <= 1'b1;
    else strobe_accept_words <= rx_used_next < 5'd10;

  assign usb_siwu_n = 1'b1;
  assign usb_be_out = 2'b11;

  // reads follow the registered RXF#, one cycle old
  logic read_start;
  assign read_start = rx_state == RX_IDLE && !rxf_registered && accept_words && wr_n;

  always_comb begin
    rx_state_next = rx_state;
    oe_n_next = oe_n;
    rd_n_next = rd_n;
    case (rx_state)
      RX_IDLE: begin
        if (read_start) begin
          oe_n_next = 1'b0;
          rx_state_next = RX_OE;
        end
      end
      RX_OE: begin
        rd_n_next = 1'b0;
        rx_state_next = RX_READ;
      end
      RX_READ: begin
        if (rxf_registered || !accept_words) begin
          rd_n_next = 1'b1;
          oe_n_next = 1'b1;
          rx_state_next = RX_IDLE;
        end
      end
      default: rx_state_next = RX_IDLE;
    endcase
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) rx_state <= RX_IDLE;
    else rx_state <= rx_state_next;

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
  logic [15:0] tx_queue_now [16];
  logic [15:0] tx_queue_after [16];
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
  // Two copies, one for the head word and one for the word after it, so
  // that synthesis cannot merge their reads into one read at the next head,
  // which would put the queue behind TXE# on the way to the data pads.
  always_ff @(posedge usb_clk)
    if (tx_push) begin
      tx_queue_now[tx_tail[3:0]] <= tx_push_word;
      tx_queue_after[tx_tail[3:0]] <= tx_push_word;
    end

  // The last word of a record is marked, and the record counts as sent when
  // that word is confirmed, so that a reset before then leaves it unsent.
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) tx_last <= '0;
    else if (tx_push) tx_last[tx_tail[3:0]] <= tx_push_last;

  // A word written at an edge with TXE# low is confirmed one cycle later.
  // The pad selects and the queue take the confirmation from copies of their
  // own, because the selects are placed along the data pads and would pull
  // the queue's copy far from TXE#.
  logic confirm;
  logic queue_write_edge;
  logic queue_confirm;

  (* keep *)
  always_ff @(posedge usb_clk) queue_write_edge <= !wr_n;

  assign confirm = write_edge && !txe_registered;
  assign queue_confirm = queue_write_edge && !txe_registered;
  assign trace_sent = queue_confirm && last_edge;

  // WR# is low at most every second edge, so a refused word is written again
  // before the next one is driven.
  // RXF# and the data pads lie up to 80 rows away from TXE# and WR# on the
  // die, so the next pad values are built from registers and the two flags
  // alone. The queue state for both outcomes of TXE# is kept in registered
  // flags, the words at the head and after it are both read, and the flags
  // select among them. The pad values for both outcomes are built first, and
  // TXE# selects between them in the last logic level.
  logic [4:0]  head_after;
  logic [4:0]  head_second;
  logic [4:0]  next_head;
  logic [4:0]  tail_next;
  logic        queued_now;
  logic        queued_after;
  logic [15:0] word_now;
  logic [15:0] word_after;
  logic        write_allowed;

  assign next_head = queue_confirm ? head_after : tx_head;
  assign tail_next = tx_push ? tx_tail + 1'b1 : tx_tail;
  // queue flags for both outcomes
  logic        now_if_confirm;
  logic        now_if_refused;
  logic        after_if_confirm;
  logic        after_if_refused;

  assign now_if_confirm = head_after != tail_next;
  assign now_if_refused = tx_head != tail_next;
  assign after_if_confirm = head_second != tail_next;
  assign after_if_refused = head_after != tail_next;

  assign word_now = tx_queue_now[tx_head[3:0]];
  assign word_after = tx_queue_after[head_after[3:0]];

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) queued_now <= 1'b0;
    else queued_now <= queue_confirm ? now_if_confirm : now_if_refused;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) queued_after <= 1'b1;
    else queued_after <= queue_confirm ? after_if_confirm : after_if_refused;

  // the same condition as no read start while the bridge is idle
  assign write_allowed = wr_n && rx_state == RX_IDLE && oe_n && (rxf_registered || !accept_words);

  // WR#'s next value is built from copies of the state that the data pads'
  // logic reads, kept apart from it, so that synthesis shares no logic
  // between the two and the placer can put each beside its own pads
  logic strobe_write_edge;
  logic strobe_wr_n;
  logic strobe_oe_n;
  logic strobe_idle;
  logic strobe_queued_now;
  logic strobe_queued_after;
  logic strobe_confirm;

  (* keep *)
  always_ff @(posedge usb_clk) strobe_write_edge <= !wr_n;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_queued_now <= 1'b0;
    else strobe_queued_now <= strobe_confirm ? now_if_confirm : now_if_refused;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_queued_after <= 1'b1;
    else strobe_queued_after <= strobe_confirm ? after_if_confirm : after_if_refused;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_wr_n <= 1'b1;
    else strobe_wr_n <= wr_n_next;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_oe_n <= 1'b1;
    else strobe_oe_n <= oe_n_next;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) strobe_idle <= 1'b1;
    else strobe_idle <= rx_state_next == RX_IDLE;

  assign strobe_confirm = strobe_write_edge && !txe_registered;
  assign wr_n_next = !(strobe_wr_n && strobe_idle && strobe_oe_n && (rxf_registered || !strobe_accept_words)
                       && (strobe_confirm ? strobe_queued_after : strobe_queued_now));
  // kept, so that the mapper leaves TXE# one level from the pads
  (* keep *) logic        start_if_confirm;
  (* keep *) logic        start_if_refused;
  (* keep *) logic        data_off_if_confirm;
  (* keep *) logic        data_off_if_refused;
  (* keep *) logic        last_if_confirm;
  (* keep *) logic        last_if_refused;
  (* keep *) logic [15:0] data_if_confirm;
  (* keep *) logic [15:0] data_if_refused;

  assign start_if_confirm = write_allowed && queued_after;
  assign start_if_refused = write_allowed && queued_now;
  assign data_off_if_confirm = !start_if_confirm && (wr_n || !data_oe);
  assign data_off_if_refused = !start_if_refused && (wr_n || !data_oe);
  assign last_if_confirm = start_if_confirm ? tx_last[head_after[3:0]] : !wr_n && usb_data_last;
  assign last_if_refused = start_if_refused ? tx_last[tx_head[3:0]] : !wr_n && usb_data_last;
  assign data_if_confirm = start_if_confirm ? word_after : data_out;
  assign data_if_refused = start_if_refused ? word_now : data_out;
  assign data_off_next = confirm ? data_off_if_confirm : data_off_if_refused;
  assign data_out_next = confirm ? data_if_confirm : data_if_refused;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      tx_head <= '0;
      head_after <= 5'd1;
      head_second <= 5'd2;
      tx_tail <= '0;
      usb_data_last <= 1'b0;
    end else begin
      tx_tail <= tail_next;
      tx_head <= next_head;
      if (queue_confirm) begin
        head_after <= head_second;
        head_second <= head_second + 1'b1;
      end
      usb_data_last <= queue_confirm ? last_if_confirm : last_if_refused;
    end
  end

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rd_n <= 1'b1;
      oe_n <= 1'b1;
      wr_n <= 1'b1;
      data_oe <= 1'b0;
      data_out <= '0;
    end else begin
      rd_n <= rd_n_next;
      oe_n <= oe_n_next;
      wr_n <= wr_n_next;
      data_oe <= !data_off_next;
      data_out <= data_out_next;
    end
  end

  // output pad registers
  cell_pad_reg #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_strobe_pads (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     ({rd_n_next, oe_n_next, wr_n_next}),
    .q     ({usb_rd_n, usb_oe_n, usb_wr_n})
  );

  cell_pad_reg #(
    .WIDTH       (16),
    .RESET_VALUE (16'h0000)
  ) u_data_out_pads (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (data_out_next),
    .q     (usb_data_out)
  );

  // the enables are low active, so that each drives its buffer's T input
  // with no inverter between
  cell_pad_reg #(
    .WIDTH       (18),
    .RESET_VALUE (18'h3ffff)
  ) u_enable_pads (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     ({18{data_off_next}}),
    .q     ({usb_be_oe_n, usb_data_oe_n})
  );

  assign usb_data_oe = data_oe;

`ifndef SYNTHESIS
  // Each pad register against its fabric twin, on every edge outside reset.
  // Before the first reset a two-state simulator starts them unequal.
  always_ff @(posedge usb_clk)
    if (usb_rst_n) begin
      if ({usb_rd_n, usb_oe_n, usb_wr_n} !== {rd_n, oe_n, wr_n})
        $error("fh_usb_bridge: strobe pad registers %b differ from their fabric twins %b",
               {usb_rd_n, usb_oe_n, usb_wr_n}, {rd_n, oe_n, wr_n});
      if (usb_data_out !== data_out)
        $error("fh_usb_bridge: data pad registers %h differ from their fabric twin %h", usb_data_out, data_out);
      if ({usb_be_oe_n, usb_data_oe_n} !== {18{!data_oe}})
        $error("fh_usb_bridge: enable pad registers %b differ from their fabric twin %b",
               {usb_be_oe_n, usb_data_oe_n}, data_oe);
      if ({strobe_write_edge, strobe_wr_n, strobe_oe_n, strobe_idle, strobe_queued_now, strobe_queued_after,
           strobe_accept_words} !== {write_edge, wr_n, oe_n, rx_state == RX_IDLE, queued_now, queued_after, accept_words})
        $error("fh_usb_bridge: the WR# copies of the bridge state differ from the originals");
      if (queue_write_edge !== write_edge)
        $error("fh_usb_bridge: the queue's copy of the write edge differs from the original");
      if ({head_after, head_second, queued_now, queued_after, accept_words}
          !== {tx_head + 5'd1, tx_head + 5'd2, tx_head != tx_tail, tx_head + 5'd1 != tx_tail, rx_used < 5'd10})
        $error("fh_usb_bridge: the registered queue flags disagree with the pointers");
    end
`endif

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
