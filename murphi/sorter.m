const
  LINKS: 2;
  SLOTS: 2;
  DESCRIPTORS: 3;
  CHAINS: 4;

  -- fragments one list entry admits, both classes together, before the
  -- lane budget refuses
  LANE_BUDGET: 2;

  -- an insertion may also arrive after the take of its symbol
  LATE_INSERT: false;

  -- fragments of both classes, each with both counts of its header
  CONTROL_FRAGMENTS: true;

  -- operations accepted between an offer and its own acceptance: one in
  -- flight, the takes of one symbol and one insertion of every other link
  CHECK_AHEAD: true;
  AHEAD_LIMIT: 1 + LINKS + LINKS - 1;

  -- cycles of an operation, not counting a refusal's wait for the free port
  OPERATION_CYCLES: 5;

  CONTROL: 0;
  DATA: 1;

type
  link_t: 0..LINKS - 1;
  slot_t: 0..SLOTS - 1;
  -- symbols are numbered from the first one whose takes have not begun,
  -- and slot-indexed tables rotate with that origin
  symbol_t: -2..SLOTS;
  descriptor_t: scalarset(DESCRIPTORS);
  chain_t: scalarset(CHAINS);
  fill_t: 0..LANE_BUDGET;
  class_t: 0..1;
  -- header counts of a first fragment: 0 stands for own 1 and other 0,
  -- 1 for own 2 and other 1
  counts_t: 0..1;
  expected_t: 0..2;
  ahead_t: 0..AHEAD_LIMIT;
  cycle_t: 1..OPERATION_CYCLES + 1;
  stage_t: 2..5;
  holders_t: 0..7;

  outcome_t: enum { APPEND, START, REFUSE };
  lane_state_t: enum {
    IDLE, WAIT, HEAD_READ, HEAD_DATA, SEND,
    RETURN_CHAIN, RETURN_DESCRIPTOR, MISSING_MARK
  };

  descriptor_entry_t: record
    link: link_t;
    chain: chain_t;
    symbol: symbol_t;
    class: class_t;
    position: 0..LANE_BUDGET - 1;
  end;

  class_list_t: record
    head: descriptor_t;
    tail: descriptor_t;
    count: fill_t;
    expected: expected_t;
  end;

  -- one table word holds both classes
  list_entry_t: array [class_t] of class_list_t;

  symbol_entry_t: record
    valid: boolean;
    symbol: symbol_t;
  end;

  insertion_t: record
    valid: boolean;
    symbol: symbol_t;
    chain: chain_t;
    ahead: ahead_t;
    through_takes: boolean;
  end;

  operation_t: record
    valid: boolean;
    take: boolean;
    last_take: boolean;
    link: link_t;
    symbol: symbol_t;
    class: class_t;
    chain: chain_t;
    cycle: cycle_t;
    entry: symbol_entry_t;
    list: list_entry_t;
    outcome: outcome_t;
    descriptor: descriptor_t;
  end;

  lane_t: record
    state: lane_state_t;
    symbol: symbol_t;
    class: class_t;
    current: descriptor_t;
    next: descriptor_t;
    left: 0..LANE_BUDGET;
    data_head: descriptor_t;
    count: array [class_t] of fill_t;
    expected: array [class_t] of expected_t;
    sent: array [class_t] of fill_t;
    marks: 0..2;
    fragment: descriptor_entry_t;
    observed_count: array [class_t] of fill_t;
    observed_expected: array [class_t] of expected_t;
  end;

var
  -- tables
  symbol_table: array [slot_t] of symbol_entry_t;
  list_table: array [slot_t] of array [link_t] of list_entry_t;
  descriptor_table: array [descriptor_t] of descriptor_entry_t;
  next_table: array [descriptor_t] of descriptor_t;
  free_fifo: array [0..DESCRIPTORS - 1] of descriptor_t;
  free_count: 0..DESCRIPTORS;

  -- store side of the chain return
  chain_free: array [chain_t] of boolean;
  free_port: record
    valid: boolean;
    chain: chain_t;
  end;

  -- requesters
  insertion: array [link_t] of insertion_t;
  sequencer: enum { SEQUENCER_IDLE, SEQUENCER_REQUEST, SEQUENCER_TAKING };
  take_symbol: symbol_t;
  take_link: link_t;
  round_robin: link_t;

  -- engines
  stage: array [stage_t] of operation_t;
  lane: array [link_t] of lane_t;

  -- observers
  inserted: array [slot_t] of array [link_t] of array [class_t] of fill_t;
  first_expected: array [slot_t] of array [link_t] of array [class_t] of expected_t;
  last_symbol: array [link_t] of symbol_t;

function slot_of(symbol: symbol_t): slot_t;
begin
  return (symbol + 2 * SLOTS) % SLOTS;
end;

function progress_bit(progress: 0..3; link: link_t): boolean;
begin
  if link = 0 then
    return progress % 2 = 1;
  else
    return progress / 2 = 1;
  end;
end;

function stored(list: list_entry_t): fill_t;
begin
  return list[CONTROL].count + list[DATA].count;
end;

function ready_for_takes(): boolean;
begin
  return (forall l: link_t do lane[l].state = IDLE end) &
    !(exists k: stage_t do stage[k].valid & stage[k].take end);
end;

function engine_idle(): boolean;
begin
  return forall k: stage_t do !stage[k].valid end;
end;

function accepting_insertion(): boolean;
begin
  return engine_idle() & sequencer = SEQUENCER_IDLE & exists l: link_t do insertion[l].valid end;
end;

function opening_entry(): boolean;
begin
  return stage[5].valid & !stage[5].take & stage[5].outcome = START & stored(stage[5].list) = 0;
end;

function pending_up_to(symbol: symbol_t): boolean;
begin
  return exists l: link_t do insertion[l].valid & insertion[l].symbol <= symbol end;
end;

-- the words an operation read must still be in the table when it decides
function same_list(read: list_entry_t; table: list_entry_t): boolean;
begin
  for c: class_t do
    if isundefined(read[c].count) | read[c].count != table[c].count then return false; end;
    if table[c].count > 0 then
      if isundefined(read[c].tail) | read[c].tail != table[c].tail then return false; end;
    end;
    if stored(table) > 0 then
      if isundefined(read[c].expected) | read[c].expected != table[c].expected then return false; end;
    end;
  end;
  return true;
end;

-- a lane engine holds its current descriptor until it returns it, the rest
-- of its class from its next register or through the next pointers, and
-- after a control fragment the whole data list from its data head
function lane_holds_rest_in_register(l: link_t): boolean;
begin
  return lane[l].left > 0 &
    (lane[l].state = HEAD_DATA | lane[l].state = SEND |
     lane[l].state = RETURN_CHAIN | lane[l].state = RETURN_DESCRIPTOR);
end;

function lane_holds_list(l: link_t): boolean;
begin
  return lane[l].state != IDLE & lane[l].state != MISSING_MARK &
    !(lane[l].state = WAIT & lane[l].count[CONTROL] = 0 & lane[l].count[DATA] = 0);
end;

-- every descriptor and every chain must have exactly one holder
function owned_once(check_chains: boolean): boolean;
var
  descriptor_holders: array [descriptor_t] of holders_t;
  chain_holders: array [chain_t] of holders_t;
  x: descriptor_t;
  length: 0..LANE_BUDGET;
begin
  for d: descriptor_t do descriptor_holders[d] := 0; end;
  for c: chain_t do chain_holders[c] := 0; end;

  -- free FIFO, operation engine, links, free port, store
  for i := 0 to DESCRIPTORS - 1 do
    if i < free_count then
      descriptor_holders[free_fifo[i]] := descriptor_holders[free_fifo[i]] + 1;
    end;
  end;
  for k: stage_t do
    if stage[k].valid & !stage[k].take then
      chain_holders[stage[k].chain] := chain_holders[stage[k].chain] + 1;
      if k = 5 & stage[k].outcome != REFUSE then
        descriptor_holders[stage[k].descriptor] := descriptor_holders[stage[k].descriptor] + 1;
      end;
    end;
  end;
  for l: link_t do
    if insertion[l].valid then
      chain_holders[insertion[l].chain] := chain_holders[insertion[l].chain] + 1;
    end;
  end;
  if free_port.valid then
    chain_holders[free_port.chain] := chain_holders[free_port.chain] + 1;
  end;
  for c: chain_t do
    if chain_free[c] then chain_holders[c] := chain_holders[c] + 1; end;
  end;

  -- lists of both classes, walked through the next pointers; rumur runs
  -- "for j := 1 to 0" downwards, so the walks loop to the budget and test
  -- the length
  for s: slot_t do
    for l: link_t do
      for c: class_t do
        length := list_table[s][l][c].count;
        if length > 0 then x := list_table[s][l][c].head; end;
        for j := 1 to LANE_BUDGET do
          if j <= length then
            if isundefined(descriptor_table[x].chain) then return false; end;
            descriptor_holders[x] := descriptor_holders[x] + 1;
            chain_holders[descriptor_table[x].chain] := chain_holders[descriptor_table[x].chain] + 1;
            if j < length then
              if isundefined(next_table[x]) then return false; end;
              x := next_table[x];
            end;
          end;
        end;
      end;
    end;
  end;

  -- lane engines, current descriptor, the rest of its class and the data list
  for l: link_t do
    if lane_holds_list(l) then
      x := lane[l].current;
      descriptor_holders[x] := descriptor_holders[x] + 1;
      if lane[l].state != RETURN_DESCRIPTOR then
        if isundefined(descriptor_table[x].chain) then return false; end;
        chain_holders[descriptor_table[x].chain] := chain_holders[descriptor_table[x].chain] + 1;
      end;
      length := lane[l].left;
      for j := 1 to LANE_BUDGET do
        if j <= length then
          if j = 1 & lane_holds_rest_in_register(l) then
            x := lane[l].next;
          else
            if isundefined(next_table[x]) then return false; end;
            x := next_table[x];
          end;
          if isundefined(descriptor_table[x].chain) then return false; end;
          descriptor_holders[x] := descriptor_holders[x] + 1;
          chain_holders[descriptor_table[x].chain] := chain_holders[descriptor_table[x].chain] + 1;
        end;
      end;
      if lane[l].class = CONTROL then
        length := lane[l].count[DATA];
        if length > 0 then x := lane[l].data_head; end;
        for j := 1 to LANE_BUDGET do
          if j <= length then
            if isundefined(descriptor_table[x].chain) then return false; end;
            descriptor_holders[x] := descriptor_holders[x] + 1;
            chain_holders[descriptor_table[x].chain] := chain_holders[descriptor_table[x].chain] + 1;
            if j < length then
              if isundefined(next_table[x]) then return false; end;
              x := next_table[x];
            end;
          end;
        end;
      end;
    end;
  end;

  if check_chains then
    return forall c: chain_t do chain_holders[c] = 1 end;
  else
    return forall d: descriptor_t do descriptor_holders[d] = 1 end;
  end;
end;

procedure clear_operation(k: stage_t);
begin
  undefine stage[k];
  stage[k].valid := false;
end;

procedure clear_lane(l: link_t);
begin
  undefine lane[l];
  lane[l].state := IDLE;
end;

procedure clear_list(s: slot_t; l: link_t);
begin
  undefine list_table[s][l];
  for c: class_t do
    list_table[s][l][c].count := 0;
    inserted[s][l][c] := 0;
  end;
  undefine first_expected[s][l];
end;

-- a control mark when fewer control fragments are stored than expected,
-- none stored included, then a data mark likewise; an empty list sends one
-- count-0 mark for both classes
procedure finish_list(l: link_t);
var
  mark: array [class_t] of boolean;
  observed_mark: array [class_t] of boolean;
  empty: boolean;
  observed_empty: boolean;
begin
  for c: class_t do
    assert lane[l].sent[c] = lane[l].observed_count[c] "lane sent other than the fragments inserted";
  end;
  empty := lane[l].count[CONTROL] = 0 & lane[l].count[DATA] = 0;
  observed_empty := lane[l].observed_count[CONTROL] = 0 & lane[l].observed_count[DATA] = 0;
  for c: class_t do
    mark[c] := !empty & lane[l].count[c] < lane[l].expected[c];
    observed_mark[c] := !observed_empty & lane[l].observed_count[c] < lane[l].observed_expected[c];
    assert mark[c] = observed_mark[c] "missing mark disagrees with the fragments inserted";
  end;
  assert empty = observed_empty "count-0 mark disagrees with the fragments inserted";
  if empty then
    lane[l].marks := 1;
  else
    lane[l].marks := 0;
    for c: class_t do
      if mark[c] then lane[l].marks := lane[l].marks + 1; end;
    end;
  end;
  if lane[l].marks > 0 then
    lane[l].state := MISSING_MARK;
  else
    clear_lane(l);
  end;
end;

procedure shift(var symbol: symbol_t);
begin
  if !isundefined(symbol) then
    symbol := symbol - 1;
  end;
end;

-- the next symbol becomes symbol 0 and its slot index 0
procedure advance();
var
  entry: symbol_entry_t;
  list: array [link_t] of list_entry_t;
  count: array [link_t] of array [class_t] of fill_t;
  first: array [link_t] of array [class_t] of expected_t;
begin
  entry := symbol_table[0];
  list := list_table[0];
  count := inserted[0];
  first := first_expected[0];
  for i := 0 to SLOTS - 2 do
    symbol_table[i] := symbol_table[i + 1];
    list_table[i] := list_table[i + 1];
    inserted[i] := inserted[i + 1];
    first_expected[i] := first_expected[i + 1];
  end;
  symbol_table[SLOTS - 1] := entry;
  list_table[SLOTS - 1] := list;
  inserted[SLOTS - 1] := count;
  first_expected[SLOTS - 1] := first;

  for s: slot_t do shift(symbol_table[s].symbol); end;
  for d: descriptor_t do shift(descriptor_table[d].symbol); end;
  for k: stage_t do
    shift(stage[k].symbol);
    shift(stage[k].entry.symbol);
  end;
  for l: link_t do
    shift(insertion[l].symbol);
    shift(lane[l].symbol);
    shift(lane[l].fragment.symbol);
    shift(last_symbol[l]);
  end;
  shift(take_symbol);
end;

startstate "reset"
begin
  for s: slot_t do
    symbol_table[s].valid := false;
    undefine symbol_table[s].symbol;
    for l: link_t do
      clear_list(s, l);
    end;
  end;

  undefine descriptor_table;
  undefine next_table;
  undefine free_fifo;
  free_count := 0;
  for d: descriptor_t do
    free_fifo[free_count] := d;
    free_count := free_count + 1;
  end;

  for c: chain_t do
    chain_free[c] := true;
  end;
  free_port.valid := false;
  undefine free_port.chain;

  for l: link_t do
    undefine insertion[l];
    insertion[l].valid := false;
    clear_lane(l);
    last_symbol[l] := -1;
  end;
  sequencer := SEQUENCER_IDLE;
  undefine take_symbol;
  undefine take_link;
  round_robin := 0;

  for k: stage_t do
    clear_operation(k);
  end;
end;

-- A link offers one fragment whose pages were written, for a symbol not yet
-- taken (the timing rule) or, in the late variant, also for the last one
-- taken. Its class is first read when the operation engine accepts it, and
-- its two counts when it is written into an empty entry, so the clock rule
-- chooses them there, which keeps a waiting fragment to one state.
ruleset l: link_t; offset: -1..SLOTS - 1; c: chain_t do
  rule "link offers a fragment"
    !insertion[l].valid & chain_free[c] &
    (offset >= 0 | LATE_INSERT) &
    (LATE_INSERT | !(offset = 0 & sequencer = SEQUENCER_REQUEST))
  ==>
  begin
    chain_free[c] := false;
    insertion[l].valid := true;
    insertion[l].symbol := offset;
    insertion[l].chain := c;
    insertion[l].through_takes := sequencer = SEQUENCER_TAKING |
      exists k: stage_t do stage[k].valid & stage[k].take end;
    if CHECK_AHEAD then
      if engine_idle() then
        insertion[l].ahead := 0;
      else
        insertion[l].ahead := 1;
      end;
    end;
  end;
end;

-- The take of a symbol comes when every lane engine has finished its
-- previous list, and after every insertion of the symbol was accepted, or
-- in the late variant every insertion of the symbols already taken. Takes
-- of two symbols are at least 1,024 ticks apart, far more than an insertion
-- waits, so no insertion waits through the takes of two symbols.
rule "sequencer requests the takes of the next symbol"
  sequencer = SEQUENCER_IDLE & ready_for_takes() &
  !pending_up_to(LATE_INSERT ? -1 : 0) &
  !(exists l: link_t do insertion[l].valid & insertion[l].through_takes end)
==>
begin
  sequencer := SEQUENCER_REQUEST;
end;

ruleset progress: 0..3; ready: boolean; class_chosen: class_t; counts: counts_t do
  rule "clock"
    (forall l: link_t do progress_bit(progress, l) -> lane[l].state = SEND end) &
    (ready -> free_port.valid) &
    (class_chosen = DATA | (CONTROL_FRAGMENTS & accepting_insertion())) &
    (counts = 0 | (CONTROL_FRAGMENTS & opening_entry()))
  ==>
  var
    idle_at_start: boolean;
    port_empty_at_start: boolean;
    free_at_start: 0..DESCRIPTORS;
    port_free: boolean;
    writer: operation_t;
    pushed: boolean;
    accepted: operation_t;
    slot: slot_t;
    released: boolean;
    conflict: boolean;
    winner: link_t;
    found: boolean;
    advancing: boolean;
    holding: boolean;
    class: class_t;
  begin
    idle_at_start := engine_idle();
    port_empty_at_start := !free_port.valid;
    port_free := port_empty_at_start;
    free_at_start := free_count;
    writer := stage[5];
    holding := writer.valid & !writer.take & writer.outcome = REFUSE & !port_empty_at_start;

    -- store takes a returned chain
    if ready then
      chain_free[free_port.chain] := true;
      free_port.valid := false;
      undefine free_port.chain;
    end;

    -- the operation engine returns a refused chain ahead of the lane engines
    if writer.valid & !writer.take then
      if writer.outcome = REFUSE then
        port_free := false;
      end;
    end;

    -- lane engines
    pushed := false;
    for l: link_t do
      switch lane[l].state
      case IDLE:

      case WAIT:
        -- first read in the cycle after the take's write
        if !(writer.valid & writer.take & writer.link = l) then
          if lane[l].count[CONTROL] = 0 & lane[l].count[DATA] = 0 then
            finish_list(l);
          else
            lane[l].state := HEAD_READ;
          end;
        end;

      case HEAD_READ:
        -- descriptor and next pointer are read together
        if writer.valid & !writer.take then
          if writer.outcome != REFUSE then
            if writer.descriptor = lane[l].current then
              error "descriptor read in the cycle it is written";
            end;
          end;
          if writer.outcome = APPEND & writer.list[writer.class].tail = lane[l].current then
            error "next pointer read in the cycle it is written";
          end;
        end;
        lane[l].fragment := descriptor_table[lane[l].current];
        if lane[l].left > 0 then
          assert !isundefined(next_table[lane[l].current]) "next pointer of a returned descriptor";
          lane[l].next := next_table[lane[l].current];
        end;
        lane[l].state := HEAD_DATA;

      case HEAD_DATA:
        assert !isundefined(lane[l].fragment.link) "header read from a returned descriptor";
        assert lane[l].fragment.link = l "lane sent another link's fragment";
        assert lane[l].fragment.symbol = lane[l].symbol "lane sent another symbol's fragment";
        assert lane[l].fragment.class = lane[l].class "lane sent a fragment of the other class";
        assert lane[l].class = CONTROL | lane[l].sent[CONTROL] = lane[l].observed_count[CONTROL]
          "data fragment sent before every control fragment";
        assert lane[l].fragment.position = lane[l].sent[lane[l].class]
          "lane sent fragments out of arrival order";
        lane[l].sent[lane[l].class] := lane[l].sent[lane[l].class] + 1;
        lane[l].state := SEND;

      case SEND:
        if progress_bit(progress, l) then
          lane[l].state := RETURN_CHAIN;
        end;

      case RETURN_CHAIN:
        if port_free then
          free_port.valid := true;
          free_port.chain := lane[l].fragment.chain;
          port_free := false;
          lane[l].state := RETURN_DESCRIPTOR;
        end;

      case RETURN_DESCRIPTOR:
        if !pushed then
          pushed := true;
          free_fifo[free_count] := lane[l].current;
          free_count := free_count + 1;
          undefine descriptor_table[lane[l].current];
          undefine next_table[lane[l].current];
          undefine lane[l].fragment;
          if lane[l].left > 0 then
            lane[l].current := lane[l].next;
            undefine lane[l].next;
            lane[l].left := lane[l].left - 1;
            lane[l].state := HEAD_READ;
          elsif lane[l].class = CONTROL & lane[l].count[DATA] > 0 then
            -- the data list follows from the head the take handed over
            lane[l].class := DATA;
            lane[l].current := lane[l].data_head;
            undefine lane[l].data_head;
            lane[l].left := lane[l].count[DATA] - 1;
            lane[l].state := HEAD_READ;
          else
            finish_list(l);
          end;
        end;

      case MISSING_MARK:
        clear_lane(l);
      endswitch;
    end;

    -- cycle 1: accept, symbol table entry from registers, list read issued
    undefine accepted;
    accepted.valid := false;
    advancing := false;
    if idle_at_start then
      if sequencer != SEQUENCER_IDLE then
        accepted.valid := true;
        accepted.take := true;
        if sequencer = SEQUENCER_REQUEST then
          for l: link_t do
            if insertion[l].valid then insertion[l].through_takes := true; end;
          end;
          take_symbol := 0;
          advancing := true;
          take_link := 0;
          sequencer := SEQUENCER_TAKING;
        end;
        accepted.link := take_link;
        accepted.symbol := take_symbol;
        accepted.last_take := take_link = LINKS - 1;
        if take_link = LINKS - 1 then
          sequencer := SEQUENCER_IDLE;
          undefine take_symbol;
          undefine take_link;
        else
          take_link := take_link + 1;
        end;
      else
        found := false;
        for i := 0 to LINKS - 1 do
          if !found & insertion[(round_robin + i) % LINKS].valid then
            found := true;
            winner := (round_robin + i) % LINKS;
          end;
        end;
        if found then
          cover "an insertion accepted behind the most operations"
            !CHECK_AHEAD | insertion[winner].ahead = AHEAD_LIMIT;
          accepted.valid := true;
          accepted.take := false;
          accepted.last_take := false;
          accepted.link := winner;
          accepted.symbol := insertion[winner].symbol;
          accepted.class := class_chosen;
          accepted.chain := insertion[winner].chain;
          undefine insertion[winner];
          insertion[winner].valid := false;
          round_robin := (winner + 1) % LINKS;
        end;
      end;
      if accepted.valid then
        accepted.cycle := 1;
        for l: link_t do
          if CHECK_AHEAD & insertion[l].valid then
            if insertion[l].ahead = AHEAD_LIMIT then
              error "insertion waits behind more operations than the bound";
            end;
            insertion[l].ahead := insertion[l].ahead + 1;
          end;
        end;
        slot := slot_of(accepted.symbol);
        if writer.valid & !writer.take then
          if writer.outcome != REFUSE & slot_of(writer.symbol) = slot & writer.link = accepted.link then
            error "list entry read in the cycle it is written";
          end;
        end;
        accepted.entry := symbol_table[slot];
        accepted.list := list_table[slot][accepted.link];
      end;
    end;

    -- cycle 5: write the descriptor, the list entry and the old tail's next
    -- pointer of the fragment's own class
    if stage[5].valid & !holding then
      assert stage[5].cycle = OPERATION_CYCLES "operation takes more than five cycles";
    end;
    if stage[5].valid then
      slot := slot_of(stage[5].symbol);
      if stage[5].take then
        if stage[5].last_take then
          symbol_table[slot].valid := false;
          undefine symbol_table[slot].symbol;
        end;
        clear_operation(5);
      else
        class := stage[5].class;
        switch stage[5].outcome
        case APPEND, START:
          descriptor_table[stage[5].descriptor].link := stage[5].link;
          descriptor_table[stage[5].descriptor].chain := stage[5].chain;
          descriptor_table[stage[5].descriptor].symbol := stage[5].symbol;
          descriptor_table[stage[5].descriptor].class := class;
          descriptor_table[stage[5].descriptor].position := inserted[slot][stage[5].link][class];
          if stage[5].outcome = APPEND then
            next_table[stage[5].list[class].tail] := stage[5].descriptor;
            list_table[slot][stage[5].link][class].tail := stage[5].descriptor;
            list_table[slot][stage[5].link][class].count := stage[5].list[class].count + 1;
          else
            assert inserted[slot][stage[5].link][class] = 0 "class list opened twice for one symbol";
            list_table[slot][stage[5].link][class].head := stage[5].descriptor;
            list_table[slot][stage[5].link][class].tail := stage[5].descriptor;
            list_table[slot][stage[5].link][class].count := 1;
            if stored(stage[5].list) = 0 then
              -- the first fragment of the entry sets both expected counts
              list_table[slot][stage[5].link][class].expected := counts + 1;
              list_table[slot][stage[5].link][1 - class].expected := counts;
              first_expected[slot][stage[5].link][class] := counts + 1;
              first_expected[slot][stage[5].link][1 - class] := counts;
              if !stage[5].entry.valid then
                symbol_table[slot].valid := true;
                symbol_table[slot].symbol := stage[5].symbol;
              end;
            end;
          end;
          inserted[slot][stage[5].link][class] := inserted[slot][stage[5].link][class] + 1;
          clear_operation(5);

        case REFUSE:
          -- a refused chain holds cycle 5 until the free port is empty
          if port_empty_at_start then
            free_port.valid := true;
            free_port.chain := stage[5].chain;
            clear_operation(5);
          end;
        endswitch;
      end;
    end;

    -- cycle 4: decide from the one list read, no next pointer is read
    if stage[4].valid & !stage[5].valid then
      slot := slot_of(stage[4].symbol);
      if !same_list(stage[4].list, list_table[slot][stage[4].link]) then
        error "list entry read before its write";
      end;
      if stage[4].take then
        if stage[4].entry.valid & stage[4].entry.symbol != stage[4].symbol then
          error "take finds another symbol in the slot";
        end;
        if lane[stage[4].link].state != IDLE then
          error "list handed to a busy lane engine";
        end;
        assert stage[4].symbol = last_symbol[stage[4].link] + 1
          "symbols leave out of schedule order";
        last_symbol[stage[4].link] := stage[4].symbol;

        undefine lane[stage[4].link];
        lane[stage[4].link].state := WAIT;
        lane[stage[4].link].symbol := stage[4].symbol;
        for c: class_t do
          lane[stage[4].link].sent[c] := 0;
          lane[stage[4].link].count[c] := stage[4].list[c].count;
          lane[stage[4].link].observed_count[c] := inserted[slot][stage[4].link][c];
          if stored(stage[4].list) > 0 then
            lane[stage[4].link].expected[c] := stage[4].list[c].expected;
            lane[stage[4].link].observed_expected[c] := first_expected[slot][stage[4].link][c];
          else
            lane[stage[4].link].expected[c] := 0;
            lane[stage[4].link].observed_expected[c] := 0;
          end;
        end;
        if stage[4].list[CONTROL].count > 0 then
          lane[stage[4].link].class := CONTROL;
        else
          lane[stage[4].link].class := DATA;
        end;
        lane[stage[4].link].left := 0;
        if stored(stage[4].list) > 0 then
          class := lane[stage[4].link].class;
          lane[stage[4].link].current := stage[4].list[class].head;
          lane[stage[4].link].left := stage[4].list[class].count - 1;
          if class = CONTROL & stage[4].list[DATA].count > 0 then
            lane[stage[4].link].data_head := stage[4].list[DATA].head;
          end;
        end;
        clear_list(slot, stage[4].link);
      else
        released := stage[4].symbol < 0;
        conflict := stage[4].entry.valid & stage[4].entry.symbol != stage[4].symbol;
        cover "table conflict of a late insertion" !LATE_INSERT | conflict;
        if conflict then
          stage[4].outcome := REFUSE;
        elsif released then
          assert LATE_INSERT "released refusal under the timing rule";
          stage[4].outcome := REFUSE;
        elsif stored(stage[4].list) >= LANE_BUDGET then
          cover "lane budget refusal" true;
          stage[4].outcome := REFUSE;
        elsif free_at_start = 0 then
          stage[4].outcome := REFUSE;
        else
          if stage[4].list[stage[4].class].count > 0 then
            stage[4].outcome := APPEND;
          else
            stage[4].outcome := START;
          end;
          stage[4].descriptor := free_fifo[0];
          for i := 0 to DESCRIPTORS - 2 do
            if i + 1 < free_count then
              free_fifo[i] := free_fifo[i + 1];
            else
              undefine free_fifo[i];
            end;
          end;
          undefine free_fifo[DESCRIPTORS - 1];
          free_count := free_count - 1;
        end;
        cover "insertion for a symbol already taken" !LATE_INSERT | released;
      end;
      stage[5] := stage[4];
      clear_operation(4);
    end;

    -- cycles 2 and 3: list read in flight
    if stage[3].valid & !stage[4].valid then
      stage[4] := stage[3];
      clear_operation(3);
    end;
    if stage[2].valid & !stage[3].valid then
      stage[3] := stage[2];
      clear_operation(2);
    end;
    if accepted.valid then
      stage[2] := accepted;
    end;
    for k: stage_t do
      if stage[k].valid & !(k = 5 & holding) & stage[k].cycle <= OPERATION_CYCLES then
        stage[k].cycle := stage[k].cycle + 1;
      end;
    end;

    if advancing then
      advance();
    end;
  end;
end;

-- checks

invariant "every descriptor has exactly one holder"
  owned_once(false);

invariant "every chain has exactly one holder"
  owned_once(true);

invariant "a taken symbol leaves the symbol table with its last take"
  forall s: slot_t do
    (symbol_table[s].valid & symbol_table[s].symbol < 0) ->
      (sequencer = SEQUENCER_TAKING | exists k: stage_t do stage[k].valid & stage[k].take end)
  end;

invariant "a list entry that holds fragments belongs to a valid symbol"
  forall s: slot_t do
    forall l: link_t do
      stored(list_table[s][l]) > 0 -> symbol_table[s].valid
    end
  end;

liveness "every taken list is drained and every chain returned"
  (forall l: link_t do lane[l].state = IDLE end) &
  (forall c: chain_t do chain_free[c] end);

cover "a list of two fragments sent"
  exists l: link_t do lane[l].state = SEND & lane[l].sent[CONTROL] + lane[l].sent[DATA] = 2 end;

cover "a control fragment sent ahead of a data fragment"
  !CONTROL_FRAGMENTS |
  exists l: link_t do lane[l].state = SEND & lane[l].class = DATA & lane[l].sent[CONTROL] = 1 end;

cover "a short list gets a missing mark"
  !CONTROL_FRAGMENTS |
  exists l: link_t do
    lane[l].state = MISSING_MARK & lane[l].count[CONTROL] + lane[l].count[DATA] > 0
  end;

cover "a data list without control gets a control mark"
  !CONTROL_FRAGMENTS |
  exists l: link_t do
    lane[l].state = MISSING_MARK & lane[l].count[CONTROL] = 0 & lane[l].count[DATA] > 0 &
    lane[l].expected[CONTROL] > 0
  end;

cover "control and data marks after one list"
  !CONTROL_FRAGMENTS |
  exists l: link_t do lane[l].state = MISSING_MARK & lane[l].marks = 2 end;

cover "no descriptor free"
  free_count = 0 & stage[4].valid;
