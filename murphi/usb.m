-- FT600 bridge pins, cycle by cycle

const
  -- sequence numbers wrap; a span above the words in flight behaves the same
  SPAN: 8;

  -- transmit queue, and the receive queue with its stop threshold (16 and 10 in the RTL)
  TX_DEPTH: 2;
  RX_DEPTH: 4;
  RX_STOP: RX_DEPTH - 3;

  -- host words held in the FT600
  FT_DEPTH: 2;

type
  sequence_t: 0..SPAN - 1;
  tx_count_t: 0..TX_DEPTH;
  rx_count_t: 0..RX_DEPTH;
  ft_count_t: 0..FT_DEPTH;
  rx_state_t: enum { RX_IDLE, RX_OE, RX_READ };

var
  -- bridge output registers, sampled by the FT600 at the next edge
  wr_n: boolean;
  oe_n: boolean;
  rd_n: boolean;
  data_out: sequence_t;
  rx_state: rx_state_t;

  -- pin registers, which a usb reset does not clear
  written: boolean;
  txe_q: boolean;
  rxf_q: boolean;
  read_edge: boolean;
  data_in: sequence_t;

  -- bridge queues
  tx_head: sequence_t;
  tx_used: tx_count_t;
  rx_used: rx_count_t;
  in_reset: boolean;

  -- words confirmed, kept through a usb reset as the count behind R is
  confirmed: sequence_t;

  -- FT600 and host
  host_taken: sequence_t;
  ft_next: sequence_t;
  ft_held: ft_count_t;
  rx_expected: sequence_t;

function next(s: sequence_t): sequence_t;
begin
  return (s + 1) % SPAN;
end;

startstate
begin
  wr_n := true;
  oe_n := true;
  rd_n := true;
  data_out := 0;
  rx_state := RX_IDLE;
  written := false;
  txe_q := true;
  rxf_q := true;
  read_edge := false;
  undefine data_in;
  tx_head := 0;
  tx_used := 0;
  rx_used := 0;
  in_reset := false;
  confirmed := 0;
  host_taken := 0;
  ft_next := 0;
  ft_held := 0;
  rx_expected := 0;
end;

-- one rising edge of usb_clk with any TXE# and any RXF# the FT600 may show
ruleset txe_n: boolean; rxf_pick: boolean do
  rule "edge"
    true
  ==>
  var
    rxf_n: boolean;
    wr_before: boolean;
    read_before: boolean;
    oe_before: boolean;
    bus_word: sequence_t;
    confirm: boolean;
    push: boolean;
    read_start: boolean;
    queued: rx_count_t;
  begin
    -- RXF# may be high at any edge and low only with a word to give
    rxf_n := rxf_pick | ft_held = 0;
    wr_before := !wr_n;
    oe_before := !oe_n;
    read_before := !rd_n & !oe_n;
    bus_word := ft_next;

    -- the FT600 at the edge
    if !wr_n & !txe_n then
      assert data_out = host_taken "host receives every word once and in order";
      host_taken := next(host_taken);
    end;
    if read_before & !rxf_n then
      ft_next := next(ft_next);
      ft_held := ft_held - 1;
    end;

    -- outcome of the previous edge, from the pin registers
    confirm := written & !txe_q;
    push := read_edge & !rxf_q;
    if confirm then
      confirmed := next(confirmed);
    end;

    if !in_reset then
      if confirm then
        assert tx_used > 0 "confirmation with no word in the queue";
        tx_head := next(tx_head);
        tx_used := tx_used - 1;
      end;

      -- the strobes see the queue count before this edge's push
      queued := rx_used;
      if push then
        assert rx_used < RX_DEPTH "receive queue overflow";
        assert data_in = rx_expected "host words received once and in order";
        rx_expected := next(rx_expected);
        rx_used := rx_used + 1;
      end;

      -- read strobes from the flags one edge old
      read_start := rx_state = RX_IDLE & !rxf_q & queued < RX_STOP & wr_n;
      switch rx_state
      case RX_IDLE:
        if read_start then
          oe_n := false;
          rx_state := RX_OE;
        end;
      case RX_OE:
        rd_n := false;
        rx_state := RX_READ;
      case RX_READ:
        if rxf_q | queued >= RX_STOP then
          rd_n := true;
          oe_n := true;
          rx_state := RX_IDLE;
        end;
      end;

      -- a write only after an edge without one
      if wr_before then
        wr_n := true;
      elsif tx_used > 0 & rx_state = RX_IDLE & oe_n & !read_start then
        wr_n := false;
        data_out := tx_head;
      else
        wr_n := true;
      end;
    end;

    -- pin registers take this edge
    written := wr_before;
    txe_q := txe_n;
    rxf_q := rxf_n;
    read_edge := read_before;
    if oe_before then
      data_in := bus_word;
    else
      undefine data_in;
    end;
  end;
end;

-- the reply side queues the next word, the decoder takes a received word
rule "queue a reply word"
  !in_reset & tx_used < TX_DEPTH
==>
begin
  tx_used := tx_used + 1;
end;

rule "decode a host word"
  !in_reset & rx_used > 0
==>
begin
  rx_used := rx_used - 1;
end;

rule "host writes a word"
  ft_held < FT_DEPTH
==>
begin
  ft_held := ft_held + 1;
end;

-- A usb reset clears the bridge at once. The reply restarts from the first
-- word not confirmed, as the readout restarts from R, and the words of a
-- command in progress are dropped.
rule "usb reset"
  !in_reset
==>
begin
  in_reset := true;
  wr_n := true;
  oe_n := true;
  rd_n := true;
  rx_state := RX_IDLE;
  tx_used := 0;
  rx_used := 0;
end;

rule "usb reset ends"
  in_reset & !written & !read_edge
==>
begin
  in_reset := false;
  tx_head := confirmed;
  rx_expected := ft_next;
end;

invariant "the confirmed count trails the host by the edge in flight"
  host_taken = (written & !txe_q ? next(confirmed) : confirmed);
