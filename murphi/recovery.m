const
  LINKS: 2;
  PAGES: 3;
  DESCRIPTORS: 1;
  QUEUE_PAGES: 1;

  -- check the liveness property after the search
  CHECK_LIVENESS: true;

  -- beats of a descriptor from a link to the collector, 4 in the RTL
  BEATS: 2;

  -- words of link 1's fragments; with 2 the second is an abort word
  LINK1_WORDS: 1;

  -- terms of the drain-end condition
  COUNT_TERM: true;
  LINK_TERM: true;
  ENGINE_TERM: true;
  ALLOCATOR_TERM: true;

  -- a list in the take's hand-over register keeps the lane engine busy
  HANDOVER_BUSY: true;

  -- the count falls at ins_written and chain_loaded, else at the accept
  COUNT_AT_WRITE: true;

  -- the sorter registers those strobes, so the count falls a cycle later
  STROBE_REGISTERED: true;

  -- each link takes recovery_cutoff through a register of its own
  LINK_CUTOFF_REGISTERED: true;

  -- the store takes each link's custody flag through a register
  CUSTODY_REGISTERED: true;

  -- the condition is first evaluated in cycle D + FIRST_DECISION
  FIRST_DECISION: 2;

  -- the allocator issues no pop in the cycle of the drain-end decision
  POP_HELD_AT_DECISION: true;

  -- a request during the rebuild is merged
  MERGE_IN_REBUILD: true;

  -- a link cuts off by its copy of the cutoff, else also by the request
  CUTOFF_FROM_REQUEST: false;

  -- the lane engine sends, else release is disabled or its side stopped
  -- from reset, and it returns every list without sending
  EGRESS_SENDS: true;

  -- a take may read an uncorrectable list entry and leak its list
  LEAKS: true;

  -- slot of the symbol to be taken next, and of the one whose takes run
  NEXT: 0;
  TAKEN: 1;

type
  link_t: 0..LINKS - 1;
  slot_t: 0..1;
  beat_t: 0..BEATS - 1;
  pages_t: 0..PAGES;
  holders_t: 0..15;

  -- a fragment that the judge refuses for its own reasons holds nothing and
  -- is traced like a cut-off fragment, so only these two kinds are modeled
  kind_t: enum { STORE, CUT };
  -- no space, aborted and store recovery all leave a fragment without pages
  status_t: enum { WAITING, STORED, DROPPED };
  word_t: enum { FIRST_WORD, ABORT_WORD, CUT_WORD };
  recovery_t: enum { IDLE, DRAIN, REBUILD };
  collector_state_t: enum { EMPTY, COLLECTING, FULL };
  stage_t: enum { ACCEPT, READ, DECODE, DECIDE, WRITE };
  outcome_t: enum { TRACE, INSERT, REFUSE, HAND };
  lane_state_t: enum { LANE_IDLE, HANDED, SEND, RETURNING };

  -- A page and a descriptor are tokens without a number: every check here
  -- is about who holds one, and a stored fragment holds one of each.
  fragment_t: record
    kind: kind_t;
    abort: boolean;
    status: status_t;
    page: boolean;
  end;

  link_state_t: record
    -- judge place and the words of its fragment still to be offered
    valid: boolean;
    fragment: fragment_t;
    words: 0..2;
    custody_seen: boolean;

    -- store side of the link: the page of the fragment being written
    chain: boolean;
  end;

  operation_t: record
    take: boolean;
    link: link_t;
    fragment: fragment_t;
    outcome: outcome_t;
    list: boolean;
    bad: boolean;
  end;

  state_t: record
    link: array [link_t] of link_state_t;

    -- store
    recovery: recovery_t;
    cutoff: boolean;
    -- cycles since D, up to the first decision
    drain_cycles: 0..FIRST_DECISION;
    link_cutoff: boolean;
    count: pages_t;
    strobe: boolean;
    grant: record
      valid: boolean;
      link: link_t;
      word: word_t;
      last: boolean;
    end;
    free_count: pages_t;
    queue_count: 0..QUEUE_PAGES;
    -- cycles of the pop's two-cycle table read still to run
    pop: 0..2;
    hold: boolean;
    giveback: boolean;
    leaked_pages: pages_t;

    -- sorter
    collector: record
      state: collector_state_t;
      link: link_t;
      beat: beat_t;
      fragment: fragment_t;
    end;
    stage: stage_t;
    op: operation_t;
    list_table: array [slot_t] of array [link_t] of boolean;
    fifo_count: 0..DESCRIPTORS;
    leaked_descriptors: 0..DESCRIPTORS;
    lane: record
      state: lane_state_t;
      list: boolean;
    end;
    free_port: boolean;
    take_due: boolean;
    take_link: link_t;
    idle_seen: boolean;
  end;

var
  s: state_t;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
end;

-- terms, from the registers of the present cycle

function custody(l: link_t): boolean;
begin
  return s.link[l].valid & s.link[l].fragment.kind = STORE;
end;

function lists_held(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for slot: slot_t do
    for l: link_t do
      n := n + bit(s.list_table[slot][l]);
    end;
  end;
  return n;
end;

function lane_idle(): boolean;
begin
  return s.lane.state = LANE_IDLE | (!HANDOVER_BUSY & s.lane.state = HANDED);
end;

function drain_idle(): boolean;
begin
  return (!ENGINE_TERM | (s.stage = ACCEPT & s.collector.state = EMPTY)) &
    lists_held() = 0 & lane_idle() & !s.free_port;
end;

function allocator_idle(): boolean;
begin
  return !s.hold & !s.giveback & s.pop = 0;
end;

function no_link_custody(): boolean;
begin
  if CUSTODY_REGISTERED then
    return forall l: link_t do !s.link[l].custody_seen end;
  else
    return forall l: link_t do !custody(l) end;
  end;
end;

function other_terms(): boolean;
begin
  return (!LINK_TERM | no_link_custody()) &
    s.idle_seen &
    (!ALLOCATOR_TERM | allocator_idle()) &
    s.drain_cycles = FIRST_DECISION;
end;

function custody_condition(): boolean;
begin
  return (!COUNT_TERM | s.count = 0) & other_terms();
end;

function next_word(l: link_t): word_t;
begin
  if s.link[l].fragment.kind = CUT then
    return CUT_WORD;
  elsif s.link[l].words = 2 | !s.link[l].fragment.abort then
    return FIRST_WORD;
  else
    return ABORT_WORD;
  end;
end;

-- A word that may need a page is let in only when the queue keeps one for
-- it after the allocation in flight, or when nothing free or returning can
-- reach its decision, so that it is cut for no space.
function space_ok(): boolean;
begin
  return s.queue_count > bit(s.grant.valid & s.grant.word = FIRST_WORD) |
    (s.free_count = 0 & s.queue_count = 0 & s.pop = 0 & !s.hold & !s.giveback &
     !s.grant.valid & !s.free_port);
end;

function takes_done(): boolean;
begin
  return !s.take_due & !(s.stage != ACCEPT & s.op.take);
end;

function can_judge(l: link_t): boolean;
begin
  return !s.link[l].valid;
end;

-- holders

function lane_holds_list(): boolean;
begin
  return s.lane.state != LANE_IDLE & s.lane.list;
end;

-- fragments that hold a page outside a list
function pages_outside_lists(): holders_t;
var
  n: holders_t;
begin
  n := 0;
  for l: link_t do
    if s.link[l].valid then n := n + bit(s.link[l].fragment.page); end;
    n := n + bit(s.link[l].chain);
  end;
  if s.collector.state = FULL then n := n + bit(s.collector.fragment.page); end;
  if s.stage != ACCEPT & !s.op.take then n := n + bit(s.op.fragment.page); end;
  return n;
end;

function descriptors_held(): holders_t;
begin
  return lists_held() + bit(s.stage = WRITE & !s.op.take & s.op.outcome = INSERT) +
    bit(lane_holds_list());
end;

function pages_in_sorter(): holders_t;
begin
  return lists_held() + bit(lane_holds_list()) + bit(s.free_port);
end;

function allocator_pages(): holders_t;
begin
  return bit(s.hold) + bit(s.giveback) + bit(s.pop > 0);
end;

function pages_held(): holders_t;
begin
  return pages_outside_lists() + pages_in_sorter() + allocator_pages();
end;

-- procedures

procedure clear_link(l: link_t);
begin
  undefine s.link[l].fragment;
  s.link[l].valid := false;
end;

-- st_done, with the fragment's pages when it was stored
procedure done(l: link_t; status: status_t; page: boolean);
begin
  assert s.link[l].valid & s.link[l].fragment.status = WAITING
    "store done without a waiting fragment";
  s.link[l].fragment.status := status;
  s.link[l].fragment.page := page;
end;

procedure clear_collector();
begin
  undefine s.collector;
  s.collector.state := EMPTY;
end;

procedure clear_lane();
begin
  undefine s.lane;
  s.lane.state := LANE_IDLE;
end;

procedure clear_operation();
begin
  undefine s.op;
  s.stage := ACCEPT;
end;

-- The takes of the next symbol begin and its lists become the taken slot,
-- which is empty because its last take has completed. A fragment inserted
-- from now on belongs to the symbol after it.
procedure advance();
var
  lists: array [link_t] of boolean;
begin
  assert forall l: link_t do !s.list_table[TAKEN][l] end "takes begin before the previous ones end";
  lists := s.list_table[NEXT];
  s.list_table[NEXT] := s.list_table[TAKEN];
  s.list_table[TAKEN] := lists;
end;

-- Every page and descriptor goes back to its free list, and nothing live
-- may hold one; a descriptor is held only with its page. The build writes
-- the free list head and tail, the next-page table and the prefetch queue
-- from its first cycle, so an allocator operation still in flight in the
-- decision cycle meets it.
procedure rebuild(allocator_busy: boolean);
begin
  if pages_outside_lists() + pages_in_sorter() > 0 then
    error "page rebuilt while a fragment holds it";
  end;
  if allocator_busy | allocator_pages() > 0 then
    error "allocator operation meets the rebuild";
  end;
  s.free_count := PAGES;
  s.queue_count := 0;
  s.pop := 0;
  s.leaked_pages := 0;
  s.fifo_count := DESCRIPTORS;
  s.leaked_descriptors := 0;
end;

startstate "reset"
begin
  for l: link_t do
    clear_link(l);
    s.link[l].words := 0;
    s.link[l].custody_seen := false;
    s.link[l].chain := false;
  end;

  s.recovery := IDLE;
  s.cutoff := false;
  s.drain_cycles := FIRST_DECISION;
  s.link_cutoff := false;
  s.count := 0;
  s.strobe := false;
  undefine s.grant;
  s.grant.valid := false;
  s.free_count := PAGES;
  s.queue_count := 0;
  s.pop := 0;
  s.hold := false;
  s.giveback := false;
  s.leaked_pages := 0;

  clear_collector();
  clear_operation();
  for slot: slot_t do
    for l: link_t do
      s.list_table[slot][l] := false;
    end;
  end;
  s.fifo_count := DESCRIPTORS;
  s.leaked_descriptors := 0;
  clear_lane();
  s.free_port := false;
  s.take_due := false;
  s.take_link := 0;
  s.idle_seen := true;
end;

rule "take time of the next symbol"
  takes_done() & s.take_link = 0
==>
begin
  s.take_due := true;
end;

rule "lane engine has sent its fragment"
  EGRESS_SENDS & s.lane.state = SEND
==>
begin
  s.lane.state := RETURNING;
end;

rule "list entry uncorrectable at a take"
  LEAKS & s.stage = DECIDE & s.op.take & !s.op.bad & s.list_table[TAKEN][s.op.link]
==>
begin
  s.op.bad := true;
end;

-- One rule per core_clk cycle. Everything is read from the registers of
-- the cycle (o) and written as the registers of the next one (s). In the
-- cycle, each link may reach the verdict of a fragment that the judge would
-- store (1, or on link 1 also 2 for a fragment whose second word is an abort
-- word), a recovery may be requested (a host start, or a leak or slot audit event
-- with automatic recovery on), and a drain may reach its time limit or a
-- rebuild its end.
ruleset verdict0: 0..1; verdict1: 0..LINK1_WORDS; request: boolean; ending: boolean do
  rule "clock"
    (verdict0 > 0 -> can_judge(0)) & (verdict1 > 0 -> can_judge(1)) &
    (ending -> s.recovery != IDLE)
  ==>
  var
    o: state_t;
    verdict: array [link_t] of 0..2;
    link_cutoff: boolean;
    condition: boolean;
    sorter_idle: boolean;
    allocator_was_idle: boolean;
    link_custody: array [link_t] of boolean;
    space: boolean;
    offered: array [link_t] of word_t;
    decided: boolean;
    giveback_now: boolean;
    first_page: boolean;
    port_taken: boolean;
    port_free: boolean;
    advancing: boolean;
    found: boolean;
    chosen: link_t;
    allowed: boolean;
    cut: boolean;
  begin
    o := s;
    verdict[0] := verdict0;
    verdict[1] := verdict1;
    if COUNT_TERM & LINK_TERM & ENGINE_TERM & ALLOCATOR_TERM & HANDOVER_BUSY then
      assert !(o.recovery = DRAIN & other_terms() & o.count != 0)
        "the custody count is zero whenever the other terms hold";
    end;
    condition := o.recovery = DRAIN & custody_condition();
    sorter_idle := drain_idle();
    allocator_was_idle := allocator_idle();
    space := space_ok();
    for l: link_t do
      link_custody[l] := custody(l);
      if o.link[l].words > 0 then offered[l] := next_word(l); end;
    end;

    -- A link emits its boundary records in the first cycle in which its
    -- copy of the cutoff is high and in the first in which it is low again,
    -- so a verdict is inside the records exactly when the copy is high.
    if LINK_CUTOFF_REGISTERED then
      link_cutoff := o.link_cutoff;
      s.link_cutoff := o.cutoff;
    else
      link_cutoff := o.cutoff;
    end;

    -- recovery sequencer
    decided := false;
    if o.drain_cycles < FIRST_DECISION then
      s.drain_cycles := o.drain_cycles + 1;
    end;
    switch o.recovery
    case IDLE:
      if request then
        s.recovery := DRAIN;
        s.cutoff := true;
        s.drain_cycles := 0;
      end;

    case DRAIN:
      cover "request merged during a drain" request;
      if condition then
        decided := true;
        cover "drain ends in its limit's last cycle" ending;
      elsif ending then
        cover "drain reaches its limit" true;
        s.recovery := IDLE;
        s.cutoff := false;
      end;

    case REBUILD:
      if request & !MERGE_IN_REBUILD then
        assert !o.cutoff "every recovery starts with its drain start records";
        s.recovery := DRAIN;
        s.drain_cycles := 0;
      else
        cover "request merged during a rebuild" request;
        if ending then
          s.recovery := IDLE;
          s.cutoff := false;
        end;
      end;
    endswitch;

    -- the store takes the chain on the free port into its holding register
    port_taken := o.free_port & !o.hold;
    if port_taken then
      s.hold := true;
      s.free_port := false;
    end;

    -- decision on the word granted in the previous cycle
    giveback_now := false;
    first_page := false;
    if o.grant.valid then
      switch o.grant.word
      case CUT_WORD:
        done(o.grant.link, DROPPED, false);

      case FIRST_WORD:
        if o.recovery = REBUILD then
          error "uncut word granted during the rebuild";
        end;
        if o.queue_count > 0 then
          s.queue_count := s.queue_count - 1;
          first_page := true;
          if o.grant.last then
            done(o.grant.link, STORED, true);
          else
            s.link[o.grant.link].chain := true;
          end;
        else
          cover "a word cut off for no space" true;
          if o.grant.last then
            done(o.grant.link, DROPPED, false);
          end;
        end;

      case ABORT_WORD:
        if o.link[o.grant.link].chain then
          giveback_now := true;
          s.link[o.grant.link].chain := false;
        end;
        done(o.grant.link, DROPPED, false);
      endswitch;
    end;

    -- a pop reads the next-page table in two cycles and lands in the
    -- prefetch queue
    if o.pop = 2 then
      s.pop := 1;
    elsif o.pop = 1 then
      s.queue_count := s.queue_count + 1;
      s.pop := 0;
    elsif o.recovery != REBUILD & o.free_count > 0 & o.queue_count < QUEUE_PAGES &
          !(POP_HELD_AT_DECISION & condition) then
      s.pop := 2;
      s.free_count := s.free_count - 1;
    end;

    -- chain returns: the one in flight reaches the free list, the store's
    -- own return goes ahead of the holding register
    if o.giveback then
      s.free_count := s.free_count + 1;
    end;
    if giveback_now then
      s.giveback := true;
    elsif o.hold then
      s.giveback := true;
      s.hold := false;
    else
      s.giveback := false;
    end;

    -- write arbiter, lowest link first; a cut word needs no page and passes
    -- the rebuild
    found := false;
    for l: link_t do
      if !found & o.link[l].words > 0 & !(o.grant.valid & o.grant.link = l) then
        switch offered[l]
        case CUT_WORD:
          allowed := true;
        case FIRST_WORD:
          allowed := o.recovery != REBUILD & space;
          cover "a word waits for a page during a drain" !allowed & o.recovery = DRAIN;
        case ABORT_WORD:
          allowed := true;
        endswitch;
        if allowed then
          found := true;
          chosen := l;
        end;
      end;
    end;
    if found then
      s.grant.valid := true;
      s.grant.link := chosen;
      s.grant.word := offered[chosen];
      s.grant.last := o.link[chosen].words = 1;
      s.link[chosen].words := o.link[chosen].words - 1;
    else
      undefine s.grant;
      s.grant.valid := false;
    end;

    -- descriptor collector, lowest link first; the link lets its fragment
    -- go with the last beat
    switch o.collector.state
    case COLLECTING:
      if o.collector.beat = BEATS - 1 then
        s.collector.state := FULL;
        undefine s.collector.beat;
        s.collector.fragment := s.link[o.collector.link].fragment;
        clear_link(o.collector.link);
      else
        s.collector.beat := o.collector.beat + 1;
      end;

    case EMPTY:
      found := false;
      for l: link_t do
        if !found & o.link[l].valid & o.link[l].fragment.status != WAITING then
          found := true;
          s.collector.link := l;
          if BEATS = 1 then
            s.collector.state := FULL;
            s.collector.fragment := s.link[l].fragment;
            clear_link(l);
          else
            s.collector.state := COLLECTING;
            s.collector.beat := 1;
          end;
        end;
      end;

    case FULL:
    endswitch;

    -- verdicts of this cycle
    for l: link_t do
      if verdict[l] > 0 then
        cut := link_cutoff | (CUTOFF_FROM_REQUEST & request);
        assert cut = link_cutoff "fragment cut off outside its boundary records";
        s.link[l].valid := true;
        s.link[l].fragment.page := false;
        s.link[l].fragment.status := WAITING;
        if cut then
          s.link[l].fragment.kind := CUT;
          s.link[l].words := 1;
        else
          s.link[l].fragment.kind := STORE;
          s.link[l].fragment.abort := verdict[l] = 2;
          s.link[l].words := verdict[l];
        end;
      end;
    end;

    -- operation engine
    s.strobe := false;
    advancing := false;
    port_free := !o.free_port | port_taken;
    switch o.stage
    case ACCEPT:
      if o.take_due & o.lane.state = LANE_IDLE then
        undefine s.op;
        s.op.take := true;
        s.op.link := o.take_link;
        s.op.bad := false;
        s.stage := READ;
        if o.take_link = 0 then advancing := true; end;
        if o.take_link = LINKS - 1 then
          s.take_due := false;
          s.take_link := 0;
        else
          s.take_link := o.take_link + 1;
        end;
      elsif o.collector.state = FULL then
        undefine s.op;
        s.op.take := false;
        s.op.link := o.collector.link;
        s.op.fragment := o.collector.fragment;
        clear_collector();
        s.stage := READ;
        if !COUNT_AT_WRITE & o.collector.fragment.status = STORED then
          s.strobe := true;
        end;
      end;

    case READ:
      s.stage := DECODE;

    case DECODE:
      s.stage := DECIDE;

    case DECIDE:
      if o.op.take then
        s.op.list := o.list_table[TAKEN][o.op.link] & !o.op.bad;
        s.op.outcome := HAND;
      elsif o.op.fragment.status != STORED then
        s.op.outcome := TRACE;
      elsif o.list_table[NEXT][o.op.link] then
        -- lane budget of one fragment
        s.op.outcome := REFUSE;
      elsif o.fifo_count = 0 then
        cover "insertion refused for no descriptor during a drain" o.recovery = DRAIN;
        s.op.outcome := REFUSE;
      else
        s.fifo_count := s.fifo_count - 1;
        s.op.outcome := INSERT;
      end;
      s.stage := WRITE;

    case WRITE:
      switch o.op.outcome
      case HAND:
        if o.op.bad then
          -- the take hands an empty list, and the list's descriptor and
          -- pages are leaked
          s.leaked_descriptors := s.leaked_descriptors + 1;
          s.leaked_pages := s.leaked_pages + 1;
        end;
        s.list_table[TAKEN][o.op.link] := false;
        s.lane.state := HANDED;
        s.lane.list := o.op.list;
        clear_operation();

      case INSERT:
        cover "insertion written during a drain" o.recovery = DRAIN;
        s.list_table[NEXT][o.op.link] := true;
        if COUNT_AT_WRITE then s.strobe := true; end;
        clear_operation();

      case REFUSE:
        -- a refused chain holds the write stage until the free port is
        -- empty, and goes ahead of the lane engine there
        if port_free then
          port_free := false;
          s.free_port := true;
          if COUNT_AT_WRITE then s.strobe := true; end;
          clear_operation();
        end;

      case TRACE:
        clear_operation();
      endswitch;
    endswitch;

    -- lane engine; it returns the descriptor with the chain
    switch o.lane.state
    case LANE_IDLE:

    case HANDED:
      -- the descriptor read
      if !o.lane.list then
        clear_lane();
      elsif EGRESS_SENDS then
        s.lane.state := SEND;
      else
        s.lane.state := RETURNING;
      end;

    case SEND:

    case RETURNING:
      if port_free then
        s.free_port := true;
        s.fifo_count := s.fifo_count + 1;
        clear_lane();
      end;
    endswitch;

    -- registered terms for the next cycle
    s.idle_seen := sorter_idle;
    for l: link_t do
      s.link[l].custody_seen := link_custody[l];
    end;

    -- custody count
    if STROBE_REGISTERED then
      s.count := o.count + bit(first_page) - bit(giveback_now) - bit(o.strobe);
    else
      s.count := o.count + bit(first_page) - bit(giveback_now) - bit(s.strobe);
    end;

    if advancing then
      advance();
    end;

    -- drain end: the rebuild takes every page and descriptor from cycle X + 1
    if decided then
      cover "leaked page reclaimed" o.leaked_pages > 0;
      cover "drain ends with a cut-off fragment at a link"
        exists l: link_t do o.link[l].valid & o.link[l].fragment.kind = CUT end;
      rebuild(!allocator_was_idle);
      s.recovery := REBUILD;
    end;
  end;
end;

-- checks

invariant "every page has exactly one holder"
  pages_held() + s.free_count + s.queue_count + s.leaked_pages = PAGES;

invariant "every descriptor has exactly one holder"
  descriptors_held() + s.fifo_count + s.leaked_descriptors = DESCRIPTORS;

invariant "the custody count is the fragments holding pages outside a list"
  !COUNT_AT_WRITE | s.count = pages_outside_lists() + bit(STROBE_REGISTERED & s.strobe);

invariant "nothing live holds a page or descriptor during the rebuild"
  s.recovery = REBUILD -> (pages_held() = 0 & descriptors_held() = 0);

invariant "the cutoff is high exactly while a recovery runs"
  s.cutoff = (s.recovery != IDLE);

liveness "every page and descriptor is free again with no recovery running"
  !CHECK_LIVENESS |
  (s.recovery = IDLE & s.free_count + s.queue_count = PAGES & s.fifo_count = DESCRIPTORS);

cover "a fragment in custody at a link while the count is zero"
  s.recovery = DRAIN & s.count = 0 & exists l: link_t do custody(l) end;
