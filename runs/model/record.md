# Model runs

`make model` checked the four Murphi models, murphi/exchange.m,
murphi/sorter.m, murphi/usb.m and murphi/recovery.m, and the variants
patched from them in murphi/variants.

| Tool | Version |
|---|---|
| rumur | Rumur version v2025.02.02-1 |
| gcc (`-O2 -mcx16`) | gcc (Debian 12.4.0-5) 12.4.0 |

The models and variants are those of commit 81b14f6 with uncommitted changes in murphi/. Each verifier
ran on 3 threads, 5 runs side by side, under a limit of 300 s
each, and the 53 runs took 236 s from the first start to the last end.
Runs side by side slow each other, and the host was shared with other jobs,
so the times only show the margin to the limit.

A run passes when its result matches the expectation in its patch, which
is either no error or a failure of the named property. The four models
themselves must find no error.

| Run | Source | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---:|---:|---:|
| exchange | model | no error | no error | 32,384 | 277,616 | 0.3 |
| sorter | model | no error | no error | 3,744,908 | 10,674,068 | 203.7 |
| usb | model | no error | no error | 79,104 | 532,352 | 0.2 |
| recovery | model | no error | no error | 975,480 | 4,688,279 | 48.7 |
| exchange-acquire-14 | configuration | no error | no error | 132,704 | 1,076,084 | 1.3 |
| exchange-acquire-14-any-loss | acquisition bound | fails | fails | 88,689 | 695,207 | 0.5 |
| exchange-acquire-8-any-loss | acquisition bound | no error | no error | 143,424 | 1,164,248 | 1.3 |
| exchange-late-response-kept | planted bug | fails | fails | 32,384 | 207,472 | 0.7 |
| exchange-open-across-loss | specification reading | fails | fails | 887 | 2,980 | 0.0 |
| exchange-outlier-counted-twice | planted bug | fails | fails | 16,587 | 119,095 | 0.1 |
| exchange-outlier-not-counted | planted bug | fails | fails | 16,731 | 118,836 | 0.1 |
| exchange-retire-flag-lost | planted bug | fails | fails | 1,706 | 6,803 | 0.0 |
| recovery-abort-word | configuration | no error | no error | 1,802,982 | 9,298,657 | 26.2 |
| recovery-count-at-accept | specification reading | no error | no error | 963,530 | 4,628,519 | 10.4 |
| recovery-count-at-accept-without-engine-term | specification reading | fails | fails | 15,654 | 46,206 | 0.4 |
| recovery-count-never-falls | planted bug | fails | fails | 322,054 | 1,273,467 | 2.8 |
| recovery-custody-unregistered | configuration | no error | no error | 773,280 | 3,633,485 | 9.6 |
| recovery-cut-off-in-decision-cycle | specification reading | fails | fails | 975,480 | 4,688,279 | 13.5 |
| recovery-cutoff-at-request | planted bug | fails | fails | 5 | 4 | 0.0 |
| recovery-cutoff-kept-after-rebuild | planted bug | fails | fails | 911 | 2,674 | 0.0 |
| recovery-decision-one-cycle-early | specification reading | fails | fails | 753 | 2,130 | 0.0 |
| recovery-descriptor-not-returned | planted bug | fails | fails | 212,734 | 850,462 | 2.7 |
| recovery-early-strobe-without-engine-term | planted bug | fails | fails | 51,022 | 169,036 | 1.5 |
| recovery-egress-stopped | configuration | no error | no error | 547,492 | 2,533,787 | 28.9 |
| recovery-giveback-not-counted | planted bug | fails | fails | 3,807 | 10,813 | 0.1 |
| recovery-handover-idle | specification reading | fails | fails | 282,139 | 1,153,405 | 3.0 |
| recovery-leak-kept-by-rebuild | planted bug | fails | fails | 344,583 | 1,430,615 | 3.6 |
| recovery-no-allocator-term | specification reading | fails | fails | 350,816 | 1,446,963 | 3.6 |
| recovery-no-custody-count | specification reading | no error | no error | 975,480 | 4,688,279 | 12.1 |
| recovery-no-custody-count-nor-engine-term | specification reading | fails | fails | 9,107 | 23,012 | 0.2 |
| recovery-no-engine-term | specification reading | no error | no error | 1,000,621 | 4,805,618 | 13.5 |
| recovery-no-link-custody | specification reading | fails | fails | 821 | 2,206 | 0.0 |
| recovery-pop-at-decision | specification reading | fails | fails | 871,731 | 3,957,063 | 10.4 |
| recovery-rebuild-of-free-pages | planted bug | fails | fails | 821 | 2,207 | 0.0 |
| recovery-second-recovery | specification reading | fails | fails | 912 | 2,674 | 0.0 |
| recovery-two-descriptors | configuration | no error | no error | 2,988,708 | 14,510,417 | 39.4 |
| sorter-control-tail-read | specification reading | fails | fails | 13,283 | 25,615 | 0.2 |
| sorter-descriptor-leak | planted bug | fails | fails | 131,640 | 235,901 | 1.9 |
| sorter-fixed-priority | planted bug | fails | fails | 128,983 | 232,088 | 2.0 |
| sorter-lane-start-at-handover | specification reading | no error | no error | 3,849,782 | 11,110,952 | 202.1 |
| sorter-late-insert | configuration | no error | no error | 193,052 | 467,752 | 10.5 |
| sorter-missing-mark-rule | planted bug | fails | fails | 22,987 | 43,980 | 0.3 |
| sorter-overlap-without-bypass | planted bug | fails | fails | 2,129 | 4,249 | 0.0 |
| sorter-refusal-without-stall | specification reading | fails | fails | 244,942 | 447,116 | 3.4 |
| sorter-released-from-slot | specification reading | fails | fails | 4,090 | 10,871 | 0.1 |
| sorter-store-never-ready | planted bug | fails | fails | 1,207,262 | 2,562,100 | 80.9 |
| sorter-take-to-busy-lane | specification reading | fails | fails | 332,507 | 626,585 | 4.6 |
| sorter-timing-at-request | specification reading | fails | fails | 725 | 1,778 | 0.0 |
| usb-confirm-without-txe | planted bug | fails | fails | 49 | 140 | 0.0 |
| usb-consecutive-writes | specification reading | fails | fails | 44 | 132 | 0.0 |
| usb-pins-cleared-by-reset | planted bug | fails | fails | 48 | 139 | 0.0 |
| usb-receive-stop-late | planted bug | fails | fails | 3,319 | 14,152 | 0.0 |
| usb-rxf-not-discarded | planted bug | fails | fails | 449 | 1,620 | 0.0 |

## Counterexamples

A specification reading restores the specification as it stood before the
models were written, or drops a rule it states. A planted bug breaks a model
on purpose to show that a check can fail. The traces are kept in
build/murphi/<run>/output.txt.

| Run | Source | Property that failed | Trace steps |
|---|---|---|---:|
| exchange-acquire-14-any-loss | acquisition bound | acquisition exceeds its bound | 53 |
| exchange-late-response-kept | planted bug | a request can be sent again (liveness) | 56 |
| exchange-open-across-loss | specification reading | measurement from before the loss accepted | 17 |
| exchange-outlier-counted-twice | planted bug | link lost before loss_count bad exchanges | 18 |
| exchange-outlier-not-counted | planted bug | acquired link lost after loss_count bad exchanges | 20 |
| exchange-retire-flag-lost | planted bug | second response to one request | 14 |
| recovery-count-at-accept-without-engine-term | specification reading | page rebuilt while a fragment holds it | 11 |
| recovery-count-never-falls | planted bug | the custody count is zero whenever the other terms hold | 35 |
| recovery-cut-off-in-decision-cycle | specification reading | a cut-off fragment accepted in the drain-end cycle (cover not hit) | 0 |
| recovery-cutoff-at-request | planted bug | fragment cut off outside its boundary records | 2 |
| recovery-cutoff-kept-after-rebuild | planted bug | the cutoff is high exactly while a recovery runs | 6 |
| recovery-decision-one-cycle-early | specification reading | uncut word granted during the rebuild | 6 |
| recovery-descriptor-not-returned | planted bug | every descriptor has exactly one holder | 22 |
| recovery-early-strobe-without-engine-term | planted bug | page rebuilt while a fragment holds it | 14 |
| recovery-giveback-not-counted | planted bug | the custody count is the fragments holding pages outside a list | 8 |
| recovery-handover-idle | specification reading | page rebuilt while a fragment holds it | 31 |
| recovery-leak-kept-by-rebuild | planted bug | every page has exactly one holder | 40 |
| recovery-no-allocator-term | specification reading | allocator operation meets the rebuild | 27 |
| recovery-no-custody-count-nor-engine-term | specification reading | page rebuilt while a fragment holds it | 10 |
| recovery-no-link-custody | specification reading | page rebuilt while a fragment holds it | 6 |
| recovery-pop-at-decision | specification reading | allocator operation meets the rebuild | 39 |
| recovery-rebuild-of-free-pages | planted bug | nothing live holds a page or descriptor during the rebuild | 6 |
| recovery-second-recovery | specification reading | every recovery starts with its drain start records | 6 |
| sorter-control-tail-read | specification reading | operation takes more than five cycles | 28 |
| sorter-descriptor-leak | planted bug | every descriptor has exactly one holder | 30 |
| sorter-fixed-priority | planted bug | insertion waits behind more operations than the bound | 27 |
| sorter-missing-mark-rule | planted bug | missing mark disagrees with the fragments inserted | 31 |
| sorter-overlap-without-bypass | planted bug | list entry read before its write | 18 |
| sorter-refusal-without-stall | specification reading | every chain has exactly one holder | 36 |
| sorter-released-from-slot | specification reading | a taken symbol leaves the symbol table with its last take | 7 |
| sorter-store-never-ready | planted bug | every taken list is drained and every chain returned (liveness) | 42 |
| sorter-take-to-busy-lane | specification reading | list handed to a busy lane engine | 35 |
| sorter-timing-at-request | specification reading | released refusal under the timing rule | 17 |
| usb-confirm-without-txe | planted bug | the confirmed count trails the host by the edge in flight | 5 |
| usb-consecutive-writes | specification reading | host receives every word once and in order | 5 |
| usb-pins-cleared-by-reset | planted bug | the confirmed count trails the host by the edge in flight | 5 |
| usb-receive-stop-late | planted bug | receive queue overflow | 21 |
| usb-rxf-not-discarded | planted bug | host words received once and in order | 8 |

## Cut-down of the sorter model

The first complete run of the sorter model found no error but took 531 s,
over the limit, and almost all of that time went into the liveness proof,
which rumur runs on one thread after the search. The model was cut down
without dropping a table, a stall or a check:

- Symbols are numbered from the first symbol whose takes have not begun,
  and the slot-indexed tables rotate with that origin. This removes the
  copies of every state that differ only in the absolute symbol number.
- A lane engine reads a descriptor and its next pointer in one two-cycle
  read, which the two separate tables allow.
- The descriptor no longer carries the fragment count, which only the list
  entry uses.
- The two liveness properties were merged into one.

| Sorter model | States | Time (s) |
|---|---:|---:|
| first run, symbols modulo 8, two liveness properties | 7,134,272 | 531 |
| symbols modulo 4, one liveness property | 3,567,136 | 235 |
| late-insertion variant at that step | 8,469,888 | 652 |
| descriptor and next pointer read together | 2,371,872 | 201 |
| symbols relative to the sequencer | 592,968 | 39 |
| late-insertion variant at that step | 1,493,652 | 113 |

The two-class list entry of the control fragments grew the model again. Its
first version chose a fragment's class and header counts when the link
offered it and counted every insertion's wait in cycles, and it passed 42
million states in 600 s on three threads without finishing. The class is
now chosen when the operation engine accepts the fragment and the counts
when it opens an entry, which are the first points that read them, the
counts take two combinations (own 1 and other 0, own 2 and other 1), the
wait is counted in operations together with a check that each operation
takes five cycles, and the sequencer does not request a symbol's takes
while an insertion that waited through the previous symbol's takes is still
waiting, because takes are at least 1,024 ticks apart. The late-insertion
variant with both classes searched 7.95 million states in 156 s, and its
liveness proof, at about 13,600 states a second, would have run past the
limit, so it was stopped and runs with data fragments only.

| Sorter model, two classes | States | Time (s) |
|---|---:|---:|
| class and counts at the offer, wait in cycles (stopped) | over 42,000,000 | over 600 |
| class and counts where read, without the wait check | 3,123,016 | 159 |
| late-insertion variant with both classes (stopped in liveness) | 7,950,000 | stopped |
| with the wait check (this run) | 3,744,908 | 204 |
| late-insertion variant with data only (this run) | 193,052 | 11 |

## Cut-down of the recovery model

The first recovery model numbered every page and descriptor, gave each link
the judge's two places and a lane engine of its own, and let a fragment miss
its symbol's take. It passed 24.5 million states in 300 s on three threads
without finishing. Nothing it checks depends on which page or descriptor a
holder has, only on whether it has one, so pages and descriptors became
tokens that are counted, and the checks compare the counts. The cuts that
followed kept every term of the drain-end condition, the operation engine's
five stages and every hand-over between the link, the store and the sorter:

- a verdict and a request are choices of the clock rule instead of latches
  set between clocks; a fragment that the judge refuses for its own reasons
  is left out, because it holds nothing and is traced like a cut-off
  fragment; a fragment late for its symbol is left out, because its refused
  chain goes back like a lane budget refusal; the prefetch queue holds one
  page, and both arbiters serve the lower link first;
- each link has one judge place, one lane engine takes both links' lists in
  turn, and the egress state is fixed for a run;
- only link 1 sends an abort word, and a take's list entry is the only leak;
- st_done reaches the link with the page decision, and the lane engine's
  descriptor read is part of its hand-over state;
- the model itself has one descriptor and runs the liveness proof, and
  recovery-two-descriptors searches two descriptors without it;
- the abort word moved to recovery-abort-word, which searches it without
  the liveness proof, after each link's own copy of the cutoff, as the RTL
  has it, had doubled the model.

The pop became a two-cycle read, as the next-page table's macro reads,
after the variant without the allocator term had passed with pops of one
cycle. The rows above this run's were run on the working trees of commits
9a6c090 and 1f7efc6, one to five runs at once.

| Recovery model | States | Time (s) |
|---|---:|---:|
| numbered pages and descriptors (stopped) | over 24,500,000 | over 300 |
| pages and descriptors as tokens (stopped) | over 37,800,000 | over 300 |
| verdicts in the clock rule, one queue page (stopped) | over 14,300,000 | over 300 |
| one judge place, one lane engine, fixed egress | 11,910,056 | 224 |
| abort word on one link, one leak | 3,660,418 | 126 |
| st_done with the decision, read in the hand-over | 2,858,134 | 182 |
| two-cycle pop | 3,330,178 | 203 |
| one descriptor | 1,094,236 | 71 |
| links' copy of the cutoff | 1,802,982 | 101 |
| abort word moved out (this run) | 975,480 | 49 |
| recovery-abort-word, no liveness proof (this run) | 1,802,982 | 26 |
| recovery-two-descriptors, no liveness proof (this run) | 2,988,708 | 39 |

## Decisions

The exchange model failed on the specification as first written: after a
carrier loss and return, a response to the request sent before the loss
still matched the latest sequence number and seeded the estimate
(exchange-open-across-loss). Leaving service now retires the open request.
The bound of acquire_count + 1 exchanges holds only when the one lost
exchange is the first after the return. With the loss anywhere the bound is
2 acquire_count, which exceeds sixteen for acquire_count above 8
(exchange-acquire-14-any-loss against exchange-acquire-8-any-loss).

The sorter pipeline needed three stalls that the specification did not
state: the release sequencer waits until every lane engine has finished its
previous list (sorter-take-to-busy-lane), a refused chain holds the
operation engine in its write cycle until the free port is empty
(sorter-refusal-without-stall), and lane engines take turns at the free
port and the descriptor FIFO. The released refusal must compare the
symbol with the sequencer's position, because the slot no longer holds a
taken symbol (sorter-released-from-slot), and the timing rule must hold at
the operation engine's acceptance, because a take outranks a waiting
insertion (sorter-timing-at-request). The wait of a lane engine for the
take's write cycle is not needed (sorter-lane-start-at-handover passes).

With control fragments each class keeps its own head, tail, stored count
and expected count in the list entry, and the model finds no error with
one list read per insertion. A single list that keeps the control tail
ahead of the data head needs the next pointer at the control tail after
the entry is decoded, and the operation then takes eight cycles instead of
five (sorter-control-tail-read). An insertion waits behind at most one
operation in flight, the takes of one symbol and one insertion of every
other link, and the model reaches that bound; with the lowest link served
first it does not hold (sorter-fixed-priority). For eight links this is
5 + 40 + 35 = 80 cycles, and a 1,440-byte fragment is inserted within
45 + 360 + 80 + 10 = 495 ticks of its arrival stamp, inside the 512-tick
bound. With eight-cycle operations the wait becomes 8 + 40 + 56 = 104
cycles and the insertion 519 ticks. A lane engine that marks only a class
it has started sends no mark when a symbol's only control fragment is lost
(sorter-missing-mark-rule).

The recovery model found no error with the custody condition of the
specification once four timing rules were added. Each link takes
recovery_cutoff through a register of its own and the store takes the links'
custody flags through a register, so the store evaluates the condition from
cycle D + 2: a fragment judged in cycle D is otherwise written during the
rebuild (recovery-decision-one-cycle-early). A list in the take's hand-over
register keeps the lane engine busy (recovery-handover-idle). The allocator
issues no pop in the decision cycle (recovery-pop-at-decision, two pages),
and its term covers every operation in flight in that cycle (recovery-no-
allocator-term). Dropping the link flag fails (recovery-no-link-custody),
and so does the first plan's condition, with the count falling at the
engine's accept and no engine term (recovery-count-at-accept-without-engine-
term). The count and the engine term cover the same window, so either alone
passes (recovery-no-custody-count, recovery-no-engine-term, recovery-count-
at-accept), as long as the sorter registers ins_written and chain_loaded
(recovery-early-strobe-without-engine-term fails), and the model asserts
that the count is zero whenever every other term holds. A cut-off fragment
holds up the decision while its descriptor is collected and traced, because
the engine term sees it: no drain ends in a cycle in which the engine
accepts one (recovery-cut-off-in-decision-cycle). A request during a rebuild
must be merged, since a second recovery would start with the cutoff already
high and emit no drain start record (recovery-second-recovery), and a link
cuts off by its copy of the cutoff, not by the request (recovery-cutoff-at-
request). The drain ends with every lane engine returning its lists unsent
(recovery-egress-stopped).

## Not checked

Time is abstract in both models. The sorter model counts the operations
ahead of an insertion and the cycles of each operation, but the word rate
of the store and the stamp and crossing delays of the 512-tick bound, the
drain time of a lane engine against the next take, and slot reuse under
HOLD_LIMIT rest on the arithmetic of the specification, not on these runs.
The models are small: one link in the exchange model; two links, two
slots, three descriptors, four chains and a lane budget of two fragments of
either class in the sorter model; and two links, three pages, one descriptor
(two in recovery-two-descriptors), one lane engine, a lane budget of one
fragment and fragments of one word (an abort word only in
recovery-abort-word) in the recovery model. Lane bytes, and so the mark and control
reserves and the class limit of 14, are not modeled; the reference model's
unit tests cover them. The late-insertion variant has data fragments only.
The recovery model leaves out the judge's own refusals, fragments late for
their symbol, quota, the page-recovery read, the slot audit, walk poison,
AIR_TIME_LOAD, resets, and a change of the egress state during a run. Its
drain time limit and rebuild end are events at any cycle, and the rebuild
and the descriptor refill take every page and descriptor at once.
Liveness is checked as "always eventually reachable", without fairness.
