# Model runs

`make model` checked the three Murphi models, murphi/exchange.m,
murphi/sorter.m and murphi/usb.m, and the variants patched from them in
murphi/variants.

| Tool | Version |
|---|---|
| rumur | Rumur version v2025.02.02-1 |
| gcc (`-O2 -mcx16`) | gcc (Debian 12.4.0-5) 12.4.0 |

The models and variants are those of commit 3d5c33c. Each verifier
ran on 3 threads, one run at a time, under a limit of 300 s. The
host was shared with other jobs, so the times only show the margin to the
limit.

A run passes when its result matches the expectation in its patch, which
is either no error or a failure of the named property. The three models
themselves must find no error.

| Run | Source | Expected | Result | States | Rules fired | Time (s) |
|---|---|---|---|---:|---:|---:|
| exchange | model | no error | no error | 32,384 | 277,616 | 0.3 |
| sorter | model | no error | no error | 3,744,908 | 10,674,068 | 194.1 |
| usb | model | no error | no error | 79,104 | 532,352 | 0.1 |
| exchange-acquire-14 | configuration | no error | no error | 132,704 | 1,076,084 | 1.1 |
| exchange-acquire-14-any-loss | acquisition bound | fails | fails | 108,456 | 863,489 | 0.5 |
| exchange-acquire-8-any-loss | acquisition bound | no error | no error | 143,424 | 1,164,248 | 1.1 |
| exchange-late-response-kept | planted bug | fails | fails | 32,384 | 207,472 | 0.4 |
| exchange-open-across-loss | specification reading | fails | fails | 1,182 | 4,158 | 0.0 |
| exchange-outlier-counted-twice | planted bug | fails | fails | 16,471 | 114,235 | 0.1 |
| exchange-outlier-not-counted | planted bug | fails | fails | 23,504 | 175,332 | 0.1 |
| exchange-retire-flag-lost | planted bug | fails | fails | 1,635 | 6,120 | 0.0 |
| sorter-control-tail-read | specification reading | fails | fails | 108,007 | 194,154 | 1.3 |
| sorter-descriptor-leak | planted bug | fails | fails | 6,144 | 12,214 | 0.1 |
| sorter-fixed-priority | planted bug | fails | fails | 105,487 | 191,092 | 1.4 |
| sorter-lane-start-at-handover | specification reading | no error | no error | 3,849,782 | 11,110,952 | 195.0 |
| sorter-late-insert | configuration | no error | no error | 193,052 | 467,752 | 10.8 |
| sorter-missing-mark-rule | planted bug | fails | fails | 133,423 | 239,666 | 1.9 |
| sorter-overlap-without-bypass | planted bug | fails | fails | 3,451 | 6,987 | 0.1 |
| sorter-refusal-without-stall | specification reading | fails | fails | 298,113 | 560,470 | 4.6 |
| sorter-released-from-slot | specification reading | fails | fails | 1,458 | 4,255 | 0.1 |
| sorter-store-never-ready | planted bug | fails | fails | 1,207,262 | 2,562,100 | 83.7 |
| sorter-take-to-busy-lane | specification reading | fails | fails | 234,076 | 438,487 | 3.3 |
| sorter-timing-at-request | specification reading | fails | fails | 616 | 1,532 | 0.0 |
| usb-confirm-without-txe | planted bug | fails | fails | 49 | 140 | 0.0 |
| usb-consecutive-writes | specification reading | fails | fails | 44 | 132 | 0.0 |
| usb-pins-cleared-by-reset | planted bug | fails | fails | 48 | 139 | 0.0 |
| usb-receive-stop-late | planted bug | fails | fails | 8,261 | 39,986 | 0.0 |
| usb-rxf-not-discarded | planted bug | fails | fails | 477 | 1,668 | 0.0 |

## Counterexamples

A specification reading restores the specification as it stood before the
models were written, or drops a rule it states. A planted bug breaks a model
on purpose to show that a check can fail. The traces are kept in
build/murphi/<run>/output.txt.

| Run | Source | Property that failed | Trace steps |
|---|---|---|---:|
| exchange-acquire-14-any-loss | acquisition bound | acquisition exceeds its bound | 66 |
| exchange-late-response-kept | planted bug | a request can be sent again (liveness) | 46 |
| exchange-open-across-loss | specification reading | measurement from before the loss accepted | 12 |
| exchange-outlier-counted-twice | planted bug | link lost before loss_count bad exchanges | 18 |
| exchange-outlier-not-counted | planted bug | acquired link lost after loss_count bad exchanges | 18 |
| exchange-retire-flag-lost | planted bug | second response to one request | 12 |
| sorter-control-tail-read | specification reading | operation takes more than five cycles | 28 |
| sorter-descriptor-leak | planted bug | every descriptor has exactly one holder | 31 |
| sorter-fixed-priority | planted bug | insertion waits behind more operations than the bound | 27 |
| sorter-missing-mark-rule | planted bug | missing mark disagrees with the fragments inserted | 30 |
| sorter-overlap-without-bypass | planted bug | list entry read before its write | 14 |
| sorter-refusal-without-stall | specification reading | every chain has exactly one holder | 36 |
| sorter-released-from-slot | specification reading | a taken symbol leaves the symbol table with its last take | 13 |
| sorter-store-never-ready | planted bug | every taken list is drained and every chain returned (liveness) | 42 |
| sorter-take-to-busy-lane | specification reading | list handed to a busy lane engine | 29 |
| sorter-timing-at-request | specification reading | released refusal under the timing rule | 17 |
| usb-confirm-without-txe | planted bug | the confirmed count trails the host by the edge in flight | 5 |
| usb-consecutive-writes | specification reading | host receives every word once and in order | 5 |
| usb-pins-cleared-by-reset | planted bug | the confirmed count trails the host by the edge in flight | 5 |
| usb-receive-stop-late | planted bug | receive queue overflow | 15 |
| usb-rxf-not-discarded | planted bug | host words received once and in order | 11 |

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
| with the wait check (this run) | 3,744,908 | 194 |
| late-insertion variant with data only (this run) | 193,052 | 11 |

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

## Not checked

Time is abstract in both models. The sorter model counts the operations
ahead of an insertion and the cycles of each operation, but the word rate
of the store and the stamp and crossing delays of the 512-tick bound, the
drain time of a lane engine against the next take, and slot reuse under
HOLD_LIMIT rest on the arithmetic of the specification, not on these runs.
The models are small: one link in the exchange model, and two links, two
slots, three descriptors, four chains and a lane budget of two fragments of
either class in the sorter model. Lane bytes, and so the mark and control
reserves and the class limit of 14, are not modeled; the reference model's
unit tests cover them. The late-insertion variant has data fragments only.
Liveness is checked as "always eventually reachable", without fairness.
