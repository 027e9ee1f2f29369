Protocol models
===============

The delay exchange, the sorter's insert and release pipeline, the USB
bridge's FT600 pins and the store recovery's drain and rebuild are checked
with four Murphi models before their RTL is written: ``murphi/exchange.m``, a
message-level model of one link's exchange with link loss and
re-acquisition, ``murphi/sorter.m``, a cycle-level model of the sorter with
all its tables, ``murphi/usb.m``, a cycle-level model of the bridge's pin
registers, strobes and queues against an FT600, and ``murphi/recovery.m``, a
cycle-level model of the custody handshake between the links, the store and
the sorter during a recovery. All run at the smallest sizes at which
requests collide. In each, a message or
request that a state does not expect is an explicit ``error`` unless the
specification states its handling.

``make model`` generates each verifier with rumur for ``MODEL_THREADS``
threads (3), compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of
300 s, together with the variants in ``murphi/variants``. ``MODEL_JOBS`` (5)
verifiers run side by side, the longest first, because one after another
the runs take about eight minutes. A variant is one of the models with a
patch applied, and its first lines give the result it must produce. The
target fails when any run differs from its expectation, when a patch does
not apply exactly, when a run does not build or when a run reaches the
limit. It writes ``runs/model/record.md`` with the figures. Outputs and
traces are placed in ``build/murphi``. The record is the run of commit
81b14f6 with the recovery model's last changes uncommitted: the four models
and their 49 variants ran in 236 s from the first start to the last end,
and the whole target took 4 min 0 s. The two long sorter runs took 204 s
and 202 s beside the others, against 188 s and 198 s one at a time in a run
on commit 9a6c090.

Delay exchange model
--------------------

The model holds one link. Links share no estimator state, request timer or
exchange sequence, so every other link behaves the same and is left out.

.. list-table::
   :header-rows: 1

   * - Actor
     - Model
   * - link state machine
     - DISABLED, DOWN, ACQUIRING and ACQUIRED with the accepted count, the
       miss count, the estimate valid bit, the latest exchange sequence and
       whether the latest request is open or retired
   * - request timer
     - fires at any time while the link is ACQUIRING or ACQUIRED, so a
       response can arrive before or after the next request
   * - channel
     - holds up to three exchanges in flight in both directions, loses any
       message at any time, delivers in any order, and delivers or loses
       every message before two later requests are sent
   * - remote end
     - answers every request it receives, once
   * - environment
     - toggles the enable bit, the carrier and the receive clock at any
       time. The link notices a change at any later time, or never if it
       is undone first
   * - measurement
     - in range or outlier, chosen by the remote end, in place of t1 to t4

The sequence is kept modulo 4. The invariant below shows that no two
messages in flight share a sequence number, so a wider sequence behaves the
same. The reference sizes are ``acquire_count`` = 3 and ``loss_count`` = 2.

.. list-table:: Checks of the exchange model
   :header-rows: 1

   * - Check
     - Kind
   * - every response that can reach a state has a stated handling (a
       second response to one request is an ``error``)
     - rule
   * - the accepted response belongs to the latest request, is answered
       once, and was not sent before the last loss
     - assertion
   * - sequence numbers in flight are distinct
     - invariant
   * - the estimate is valid only after a seed since the last loss, always
       while ACQUIRED, never while DOWN or DISABLED
     - invariants
   * - an acquired link is lost after exactly ``loss_count`` bad exchanges
       in a row (missed responses or outliers), never fewer
     - assertion, invariant
   * - when only the first exchange after entering ACQUIRING is lost and no
       outlier arrives, the link is acquired by exchange
       ``acquire_count`` + 1
     - assertion, cover
   * - a request can always be sent again, and the link can always be
       acquired again
     - liveness

The variant ``exchange-acquire-14`` checks the largest ``acquire_count``,
for which the bound is 15 exchanges. The variants
``exchange-acquire-8-any-loss`` and ``exchange-acquire-14-any-loss`` allow
the one lost exchange anywhere in the acquisition and check the bound of
sixteen. The first passes and the second fails.

The model leaves out the times and the estimator arithmetic (a measurement
is only in range or an outlier), the judging of fragments, the trace records
and counters, and the 64-tick clock monitor (a change is noticed after any
delay). A ``tx_clk`` reset and a link buffer flush appear as lost messages.
The channel never duplicates a frame.

Sorter pipeline model
---------------------

The sorter model advances by one clock rule per ``core_clk`` cycle. In that
rule the operation engine runs cycles 1 to 5 of its operation, the two lane
engines step, the descriptor free FIFO takes and gives descriptors, and the
store may take the chain offered on the sorter's free port. Between clocks a
link may offer an insertion and the release sequencer may request the takes
of the next symbol. A lane engine may take any number of cycles to send a
fragment, and the store may hold the free port for any number of cycles.

.. list-table:: Sizes of the sorter model
   :header-rows: 1

   * - Item
     - Model
     - RTL
   * - links and lane engines
     - 2
     - 8
   * - slots
     - 2
     - 32
   * - descriptors
     - 3
     - 256
   * - page chains
     - 4
     - one per stored fragment
   * - lane budget
     - 2 fragments of either class
     - ``LANE_BUDGET`` bytes with the mark and control reserves, 14
       fragments of a class
   * - classes
     - control and data
     - control and data
   * - header counts of a first fragment (own class, other class)
     - 1 and 0, or 2 and 1
     - 1 to 255 and 0 to 255, saturated at 15

The model contains the symbol table (registers), the list table with its
two-cycle read issued in cycle 1, the descriptor table, the next-descriptor
table, the descriptor free FIFO and the sorter's free port. A list entry
holds a head, a tail, a stored count and an expected count for each class,
and it is empty when both stored counts are 0. An insertion reads the entry
once and writes the descriptor, the entry and the next pointer at its own
class's tail, and reads no next pointer. A take hands both classes' heads
and counts to the lane engine, which sends the control list, follows it
with the data list from the data head it was handed, and then decides the
marks. A page chain is one token, because the sorter never splits a chain.
A lane engine reads a descriptor and its next pointer in one two-cycle read
from its own ports. The pipeline has only the stalls and bypasses of the
Sorter pipeline section and those decided below.

A fragment's class is first read when the operation engine accepts it, and
its header counts when it is written into an empty entry. The model chooses
them at those points rather than when the link offers the fragment, which
gives the same behaviours with fewer states. The clear pass over the list
table after reset is checked by the sorter's unit test and the top-level
cases, not by the model.

The timing rule is an ordering: an insertion of a symbol may be offered at
any time before the sequencer requests the symbol's takes, and the
sequencer requests them only after every such insertion was accepted. The
variant ``sorter-late-insert`` also lets an insertion of the last symbol
taken arrive at any time, to check the "released" refusal. Symbols are
numbered from the first symbol whose takes have not begun, and the
slot-indexed tables rotate with that origin, which keeps every state once.

.. list-table:: Checks of the sorter model
   :header-rows: 1

   * - Check
     - Kind
   * - every descriptor is held exactly once: by the free FIFO, the
       operation engine, a list (walked through the next pointers) or a lane
       engine
     - invariant
   * - every chain is held exactly once: by the store, a link, the
       operation engine, a list, a lane engine or the free port
     - invariant
   * - a lane sends exactly the fragments stored for its link and symbol,
       control before data and each class in arrival order
     - assertions
   * - a lane sends a control mark when fewer control fragments are stored
       than expected, none stored included, a data mark when fewer data
       fragments are stored than expected, and one count-0 mark for an
       empty list
     - assertions
   * - a lane takes the symbols in schedule order
     - assertion
   * - no list entry, descriptor or next pointer is read in the cycle it is
       written, and no list entry is used before its write
     - rule
   * - a take never finds another symbol in its slot and never meets a busy
       lane engine, and a taken symbol leaves the symbol table with its
       last take
     - rule, invariant
   * - a list entry that holds fragments of either class belongs to a valid
       symbol, and a class list is opened only once for a symbol
     - invariant, assertion
   * - under the timing rule no insertion is refused as released
     - assertion
   * - every operation leaves the engine five cycles after its acceptance,
       not counting a refusal's wait at the free port
     - assertion
   * - an insertion is accepted after at most 2 x ``LINKS`` other
       operations: one in flight, the takes of one symbol and one insertion
       of every other link
     - assertion, cover
   * - every taken list is drained and every chain returned, from every
       reachable state
     - liveness

The covers show that a list of two fragments is sent, that a control
fragment goes out ahead of a data fragment, that a short list gets a missing
mark, that a data list without its expected control fragment gets a control
mark, that one list gets both marks, that an insertion waits behind the
most operations the bound allows, that the lane budget refuses and that no
descriptor is free, and in the late variant that a late insertion is refused
as released and meets a table conflict.

The model leaves out trace-only insertions, the flush of a list while
release is disabled, the store reads and the page walk, the lane buffer and
its space, ECC, resets, register writes and the origin advance. The time
between a symbol's takes and the reuse of its slot 32 periods later is not
modeled, so two slots stand for the 32 of the table. Takes of two symbols
are at least 1,024 ticks apart, far longer than an insertion waits, so the
sequencer does not request the next symbol's takes while an insertion that
waited through the previous ones is still waiting.

Lane bytes are not modeled. The lane budget is a count of two fragments
shared by both classes, so the mark and control reserves and the class
limit of 14 are left to the reference model's unit tests, which work the
byte arithmetic. The header counts of a first fragment take two of their
combinations. With two fragments per list these still give a control mark
with no control fragment stored, a short class with one stored, and a
symbol without control. The late variant runs with data fragments only,
because with both classes its liveness proof would have run past the
limit.

The first complete sorter model took 531 s, mostly in the liveness proof.
The relative symbol numbering, the single read of a descriptor and its next
pointer, and a descriptor without the unused fragment count brought it to
about 600,000 states, and the late variant to about 1.5 million. No table,
stall or check was dropped. The two-class entry, the class and counts chosen
where they are offered and the wait check at first took the model past 42
million states without an end. Choosing the class and counts where they are
read, two combinations of the counts and the spacing of the takes brought it
to 3,744,908 states, checked in 212 s on three threads in the run of commit
f0a4da7 and in 194 s in the run of commit 3d5c33c (``runs/model/record.md``).

USB bridge pin model
--------------------

The model advances by one rule per rising edge of ``usb_clk``, in which the
FT600 shows any TXE# and any RXF# (RXF# low only while it holds a host
word). At that edge the FT600 takes the word on the bus when WR# and TXE#
are low and gives one when OE#, RD# and RXF# are low; the bridge's pin
registers take WR#, RD#, OE#, TXE#, RXF# and the bus; and the bridge decides
its strobes from the registers of the edge before, as the specification's
USB bridge section states. Further rules queue a reply word, let the
decoder take a received word, let the host give the FT600 a word, and
assert and end a ``usb_clk`` reset. The reset clears the bridge at once
except its pin registers and the count of confirmed words, and the reply
then starts again from the first word not confirmed, as the readout starts
again from ``R``. Words carry sequence numbers modulo 8, the transmit queue
holds 2 words, the receive queue 4 with a stop threshold of 1 (16 and 10 in
the RTL, the same three words of headroom), and the FT600 holds 2 host
words. The model has 79,104 states (model record, commit 3d5c33c).

.. list-table:: Checks of the USB bridge pin model
   :header-rows: 1

   * - Check
     - Kind
   * - the host receives every reply word exactly once and in order, across
       usb resets
     - assertion
   * - the bridge receives every host word of a read exactly once and in
       order
     - assertion
   * - the receive queue never overflows
     - assertion
   * - the confirmed count equals the words the host received, less the
       word of the last edge when it was taken
     - invariant
   * - a confirmation never finds the transmit queue empty
     - assertion

The variants each fail on the check named in their first line:
``usb-consecutive-writes`` writes the oldest unconfirmed word at every edge
(the host receives a word twice), ``usb-pins-cleared-by-reset`` clears the
write's pin register with the reset (a word taken before the reset is not
confirmed and is sent again), ``usb-rxf-not-discarded`` keeps words sampled
with RXF# high, ``usb-receive-stop-late`` stops reading one word later than
the headroom allows (overflow), and ``usb-confirm-without-txe`` confirms
every write.

The model leaves out the register bus, the command decoder, the record
structure of trace replies (a word stands for a record's last word) and the
readout FIFO. A reset is asserted between edges and lasts at least one
edge, and metastability at the pins is not modeled.

Store recovery model
--------------------

The recovery model advances by one clock rule per ``core_clk`` cycle. The
rule reads every register of the cycle before it writes those of the next,
so a term that the store takes from another unit through a register is one
cycle old, as in the RTL. In the cycle each link may reach the verdict of a
fragment that its judge would store, a recovery may be requested (a host
start, or a leak or slot audit event with automatic recovery on), a drain
may reach its time limit and a rebuild its end. Between clocks the release
sequencer may request the takes of the next symbol, the lane engine may
finish sending, and a take may read an uncorrectable list entry and leak
the list.

.. list-table::
   :header-rows: 1

   * - Unit
     - Model
   * - link
     - one judge place. The verdict counts the frame as read, and the
       fragment is cut off when the link's copy of ``recovery_cutoff``,
       registered a cycle after the store's, is high in that cycle; the
       link's boundary records are made from the same copy. The link offers
       the fragment's words (one word, with ``st_wr_cut`` for a cut-off
       fragment, and in ``recovery-abort-word`` on link 1 also an abort
       word after it), waits for ``st_done``, then offers the descriptor to
       the collector. ``custody`` is high from the verdict of an uncut
       fragment until the collector takes its last beat
   * - store write path
     - one grant per cycle, lower link first. A word that may need a page is
       granted under the rule of the Symbol store section and never during
       the rebuild, a cut-off word at any time. In the next cycle the word
       takes its page from the prefetch queue, is cut for no space, or
       returns the chain of an aborted fragment, and ``st_done`` follows
   * - allocator
     - free list, a prefetch queue of one page, a pop as a two-cycle
       table read, and a return holding register and a return splice of one
       cycle each
   * - custody count
     - up at a first page, down when the store returns an aborted chain
       and one cycle after ``ins_written`` or ``chain_loaded``, which the
       sorter registers
   * - collector and operation engine
     - two beats per descriptor; the five stages of the Sorter pipeline
       section with a take ahead of the collected descriptor; refusals for
       the lane budget and for no descriptor, a refused chain holding the
       write stage until the free port is empty
   * - list table
     - two slots, that of the symbol to be taken next and that of the
       symbol whose takes run; list occupancy is the number of entries that
       hold a list
   * - lane engine
     - one engine takes both links' lists in turn: the hand-over register
       with the descriptor read, sending for any number of cycles, and the
       return of the chain on the free port with its descriptor
   * - ``drain_idle``
     - a sorter register, so the store sees the sorter of the previous cycle
   * - recovery sequencer
     - idle, drain and rebuild, ``recovery_cutoff``, a request merged while
       not idle, the drain-end decision from registers, the time limit and
       the rebuild end at any cycle. The rebuild takes every page and
       descriptor at once, and its length is free

.. list-table:: Sizes of the recovery model
   :header-rows: 1

   * - Item
     - Model
     - RTL
   * - links
     - 2
     - 8
   * - pages
     - 3
     - 3,071 in use at most
   * - descriptors
     - 1, and 2 in ``recovery-two-descriptors``
     - 256
   * - prefetch queue
     - 1 page
     - 8 pages
   * - lane engines
     - 1 for both links
     - 1 per link
   * - lane budget
     - 1 fragment
     - ``LANE_BUDGET`` bytes
   * - descriptor beats
     - 2
     - 4
   * - words of a fragment
     - 1, and 2 with an abort word on link 1 in ``recovery-abort-word``
     - up to 46
   * - ``st_done``
     - with the page decision, one cycle after the grant
     - 6 cycles after the last word's handshake

Pages and descriptors are tokens without numbers, because every check is
about who holds one and a stored fragment holds one of each. The checks
count the holders.

.. list-table:: Checks of the recovery model
   :header-rows: 1

   * - Check
     - Kind
   * - no page or descriptor is rebuilt while a fragment holds it, at a
       link, in the store's chain register, the collector, the operation
       engine, a list, the lane engine or the free port
     - error at the drain end, invariant through the rebuild
   * - no allocator operation is in flight in the decision cycle or after
       it
     - error
   * - no uncut word is granted during the rebuild
     - error
   * - every page and every descriptor has exactly one holder, a leak
       included
     - invariants
   * - the custody count equals the fragments that hold pages outside a
       list, with a registered strobe on its way
     - invariant
   * - the custody count is zero whenever every other term holds
     - assertion
   * - a fragment is cut off exactly when its verdict falls between its
       link's drain start and end records, which the link makes from its
       copy of the cutoff, and every recovery starts with its drain start
       records
     - assertions
   * - ``recovery_cutoff`` is high exactly while the state is not idle
     - invariant
   * - every page and descriptor is free again with no recovery running,
       from every reachable state
     - liveness

The covers show a request merged during a drain and during a rebuild, a
drain that reaches its limit and one that ends in its limit's last cycle, a
word cut off for no space, a word waiting for a page during a drain, a
refusal for no descriptor and an insertion written during a drain, a leaked
page reclaimed, a drain that ends with a cut-off fragment at a link, and a
fragment in custody at a link while the count is zero.

.. list-table:: Variants of the recovery model
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - ``recovery-no-link-custody``
     - no link custody term
     - fails: page rebuilt while a fragment holds it
   * - ``recovery-no-custody-count``
     - no custody count term
     - no error
   * - ``recovery-no-engine-term``
     - ``drain_idle`` without the engine in its accept stage and the
       collector empty
     - no error
   * - ``recovery-count-at-accept``
     - the count falls at the engine's accept
     - no error
   * - ``recovery-count-at-accept-without-engine-term``
     - both of the above, the first plan's condition
     - fails: page rebuilt while a fragment holds it
   * - ``recovery-no-custody-count-nor-engine-term``
     - neither term
     - fails: page rebuilt while a fragment holds it
   * - ``recovery-early-strobe-without-engine-term``
     - the strobes reach the count in the write cycle, no engine term
     - fails: page rebuilt while a fragment holds it
   * - ``recovery-handover-idle``
     - a list in the hand-over register leaves the lane engine idle
     - fails: page rebuilt while a fragment holds it
   * - ``recovery-no-allocator-term``
     - no allocator term
     - fails: allocator operation meets the rebuild
   * - ``recovery-pop-at-decision``
     - a pop may start in the decision cycle; two pages
     - fails: allocator operation meets the rebuild
   * - ``recovery-decision-one-cycle-early``
     - the condition is evaluated from cycle D + 1
     - fails: uncut word granted during the rebuild
   * - ``recovery-custody-unregistered``
     - the store takes the custody flags without a register and evaluates
       the condition from cycle D + 1
     - no error
   * - ``recovery-second-recovery``
     - a request during the rebuild starts a drain
     - fails: every recovery starts with its drain start records
   * - ``recovery-cutoff-at-request``
     - a link also cuts off by the request of its cycle
     - fails: fragment cut off outside its boundary records
   * - ``recovery-cut-off-in-decision-cycle``
     - a cover of a cut-off fragment accepted in the decision cycle
     - fails: cover not hit
   * - ``recovery-egress-stopped``
     - release disabled or a side stopped from reset; the lane engine
       returns every list unsent
     - no error
   * - ``recovery-abort-word``
     - link 1 may send an abort word, which returns the fragment's chain
       from the store; without the liveness proof
     - no error
   * - ``recovery-two-descriptors``
     - two descriptors, without the liveness proof
     - no error
   * - ``recovery-leak-kept-by-rebuild``
     - the rebuild keeps the leaked pages as leaked
     - fails: every page has exactly one holder
   * - ``recovery-descriptor-not-returned``
     - the lane engine returns the chain without the descriptor
     - fails: every descriptor has exactly one holder
   * - ``recovery-giveback-not-counted``
     - with abort words, the count does not fall at the return of an
       aborted chain
     - fails: the custody count is the fragments holding pages outside a
       list
   * - ``recovery-count-never-falls``
     - the count falls at neither the accept nor the write stage
     - fails: the custody count is zero whenever the other terms hold
   * - ``recovery-rebuild-of-free-pages``
     - no link custody term, and the rebuild frees only the pages nobody
       holds
     - fails: nothing live holds a page or descriptor during the rebuild
   * - ``recovery-cutoff-kept-after-rebuild``
     - the rebuild end leaves ``recovery_cutoff`` high
     - fails: the cutoff is high exactly while a recovery runs

The variants that are expected to pass, except ``recovery-egress-stopped``,
run without the liveness proof. Dropping a term or evaluating it earlier can
only end a drain sooner, so only the safety checks can change. The last
six variants are planted bugs that show each remaining check failing. Three
checks were seen to fail on a planted change in working-tree runs of commit
9a6c090 and are not kept as variants, because a liveness failure needs the
whole search and the proof: the liveness property, with a lane engine that
waits to send while the egress is stopped (two pages, 605,000 states), and
the model's two consistency assertions, with a done pulse after an abort
fragment's first word (a done pulse without a waiting fragment) and with
one take per symbol (the takes of a symbol beginning before those of the
previous one end).

The model leaves out the judge's own refusals, which hold nothing and are
traced like cut-off fragments, fragments late for their symbol and table
conflicts, whose refused chains go back like a lane budget refusal, the
link page quota, a cut-off after a fragment's first page, which returns its
chain like an abort, the page-recovery read, ECC other than the take's leak,
the slot audit, walk poison, ``AIR_TIME_LOAD``, resets, and a change of the
egress state during a run. The abandoned free list is left out as a leak
event; its effect on a drain, an empty free list while chains still come
back, is reached with the take's leak in ``recovery-pop-at-decision``.
Times are abstract: the drain limit, the rebuild end, a take and the end of
a lane's send come at any cycle, so the derived drain bound rests on the
specification's arithmetic, not on this model.

The first version numbered every page and descriptor, gave each link the
judge's two places and a lane engine of its own, and let fragments miss
their symbol. It passed 24.5 million states in 300 s without an end. Pages
and descriptors as tokens, verdicts chosen in the clock rule, one judge
place and one lane engine, an abort word on one link only and a single
leak brought it to 2.9 million states, and a single descriptor to
1,094,236 states with the liveness proof. The links' copy of the cutoff
then doubled it, and the abort word moved to ``recovery-abort-word``,
which leaves 975,480 states, checked with the liveness proof in 49 s in
the run of commit 81b14f6. The earlier steps are working-tree runs on
commits 9a6c090 and 1f7efc6, and the record of the model runs gives each
with its figures.

Decisions
---------

The models needed these rules, which the specification did not state or
stated otherwise. Each is written as it should read in the specification.

#. Leaving service retires the open request. "When a link enters DOWN or
   DISABLED, its latest request is retired, and a response to it that
   arrives later is counted as unexpected and ignored." Without it, a
   response held across a carrier loss matched the latest sequence number
   after the return and seeded the estimate with a measurement that spans
   the loss (``exchange-open-across-loss``).

#. An expected response is expected once. "A response is expected when its
   sequence number equals that of the latest request sent, that request has
   not been retired, and no response to it has been accepted." The model
   shows the last case unreachable while frames are not duplicated
   (``exchange-retire-flag-lost`` reaches it when the retirement is lost).

#. An outlier answers its request. "A request whose expected response was an
   outlier is not counted as missed again when the next request is sent."
   Counting both makes the link lost after fewer than ``loss_count`` bad
   exchanges (``exchange-outlier-counted-twice``).

#. The acquisition bound depends on where the loss falls. "When one
   exchange, the j-th after the link enters ACQUIRING, gets no response, the
   link is acquired by exchange j + ``acquire_count``. With the loss at the
   first exchange this is ``acquire_count`` + 1, at most 15. With one loss
   anywhere it is at most 2 ``acquire_count``, within sixteen only for
   ``acquire_count`` up to 8." The reference ``acquire_count`` of 4 meets
   sixteen in both cases (``exchange-acquire-14-any-loss``).

#. The exchange sequence continues. "The exchange sequence is kept in the
   core domain and continues across link loss, disable and a ``tx_clk``
   reset. Only a core reset clears it." The model relies on this and does
   not check a restart.

#. The sequencer waits for the lane engines. "The release sequencer
   requests the takes of a symbol only when the last take of the previous
   symbol has completed and every lane engine has finished its list. Under
   the reference configuration a full list is written about 560 ticks before
   the next take. A take that waits longer starts its lanes late, and the
   lanes count a late start." Without the wait a take handed a list to a
   busy lane engine (``sorter-take-to-busy-lane``). The first version of the
   model waited only for idle lane engines and failed the same way, because
   the last take of the previous symbol had not yet handed over its list.

#. A refusal stalls at the free port. "A refused insertion holds the
   operation engine in cycle 5 until the sorter's free port is empty. The
   operation engine has priority at the port over the lane engines, which
   are served lowest link first." Without the stall the refused chain
   overwrote a chain waiting at the port (``sorter-refusal-without-stall``).

#. Descriptors return one per cycle. "The descriptor free FIFO takes one
   descriptor per cycle, lowest lane engine first. A descriptor returned in
   one cycle can be allocated from the next cycle. A lane engine returns a
   descriptor after it has read the descriptor and its next pointer."

#. The slot is freed by the last take. "The last take operation of a symbol
   clears its symbol table entry." This replaces the freeing when every lane
   engine has taken its last descriptor. Only the operation engine writes
   the symbol table, and the lane engines have no operation of their own.

#. Released is decided by order. "An insertion is refused as released when
   its symbol time is not after the symbol whose takes began last (signed
   comparison), whether or not the slot still holds that symbol." Judged
   from the slot, a late insertion reopened a free slot for a symbol already
   taken, and the entry stayed there (``sorter-released-from-slot``).

#. The timing rule holds at acceptance. "Every insertion of symbol T is
   accepted by the operation engine before the sequencer requests the first
   take of T." A take outranks a waiting insertion, so an insertion that
   was only offered in time was refused as released
   (``sorter-timing-at-request``). The wait in the arbiter then counts
   against the 512-tick bound. It is at most one operation in flight, eight
   takes of an earlier symbol and seven other links, 80 cycles in all,
   against the 48 of the derivation. A 1,440-byte fragment is accepted
   45 + 360 + 80 + 10 = 495 ticks after its arrival stamp, and any free
   port stall of decision 7 must fit in the 17 ticks left. The model checks
   both terms of the 80 cycles with two classes: no insertion waits behind
   more than 1 + ``LINKS`` + (``LINKS`` - 1) operations, a bound it reaches,
   and every operation takes five cycles (``sorter-fixed-priority`` serves
   the lowest link first and fails the first check).

#. A refused insertion opens nothing. "Only a stored fragment creates a
   symbol table entry or a list."

#. Reads never meet writes. "No list entry, descriptor or next pointer is
   read in the cycle it is written." The model checks this rule in every
   state, so the read-during-write result of the macros never matters.

#. Each class keeps its own tail. "An insertion of either class reads the
   list entry once and reads no next pointer." With one list that keeps the
   control tail ahead of the data head, a control insertion into an entry
   that holds both classes needs the next pointer at the control tail, read
   after the entry is decoded, and its operation takes eight cycles
   (``sorter-control-tail-read``). The wait then becomes 8 + 40 + 7 x 8 =
   104 cycles and the worst insertion 45 + 360 + 104 + 10 = 519 ticks,
   beyond the 512-tick bound.

#. A control mark does not need a stored control fragment. "A control mark
   goes out when fewer control fragments are stored than expected, none
   stored included." A lane engine that marks only a class it has started
   sends no mark when a symbol's only control fragment is lost
   (``sorter-missing-mark-rule``).

The wait of a lane engine for the take's write cycle is not needed: the
variant ``sorter-lane-start-at-handover`` starts the first read in the
cycle after the handover and passes. The wait costs one cycle per list and
can stay.

The USB model and its variants led to three rules, now in the
specification's USB bridge section:

#. A write follows only an edge without one. "Because WR# is never low at
   two edges in a row, the outcome of every write is known before the next
   write is decided." Writing at every edge, whether the next word or the
   refused one again, either reorders or repeats words under a TXE# pulse
   of one edge.
#. The confirmation survives the reset. "The pin registers of WR# and TXE#
   and the word's last-word mark are not cleared by a ``usb_clk`` reset."
   Otherwise a record taken at the last edge before a reset is sent twice.
#. The receive headroom is three words. "The queue count lags the words
   received by two edges, so at most three words arrive after a decision
   to stop."

The counterexamples of the USB variants are covered by the USB bridge
testbench under random TXE# and RXF# pulses, single edges included, with
its two planted bridges (``+plant=txe_hidden`` and ``+plant=rxf_hidden``),
and by the top-level case ``trace_readout_ms`` (verification manual, USB
bridge testbench and Top-level cases).

The recovery model found no error with the custody condition of the Store
recovery section once it had the rules below. Each is written as it should
read in the specification.

#. The condition waits for the last uncut verdict. "The store evaluates the
   custody condition from cycle D + 2 on. Each link takes
   ``recovery_cutoff`` through a register of its own, so a fragment judged
   in cycle D is still uncut; its link raises ``custody`` in D + 1, and the
   store, which takes the flags through a register, sees it in D + 2."
   Evaluated from D + 1, the condition held while a fragment judged in
   cycle D had its first word granted, and the word was written during the
   rebuild (``recovery-decision-one-cycle-early``). Flags taken without a
   register would allow D + 1 (``recovery-custody-unregistered``), and links
   reading ``recovery_cutoff`` itself would take one cycle off either. The
   rule is one cycle after every verdict made with a low cutoff can show at
   the store; a later first cycle is safe.

#. The hand-over register keeps its lane engine busy. "For ``drain_idle`` a
   lane engine is busy from the take's write stage, while its list waits in
   the hand-over register." The take writes the list entry empty in the
   cycle in which it loads the register, so ``drain_idle``, one cycle late,
   saw neither the list nor a busy lane engine, and the engine then sent a
   fragment whose page was on the rebuilt free list
   (``recovery-handover-idle``).

#. No pop in the decision cycle. "In cycle X the allocator starts no pop."
   After a take had leaked a list, the last chain returned was spliced onto
   the empty free list in the cycle before the decision, and the allocator
   started a pop in the decision cycle, which was still reading the
   next-page table when the build began (``recovery-pop-at-decision``).

#. The allocator term covers every operation in flight. "The allocator term
   is false while the return holding register is full, a return is being
   spliced, or a pop's two-cycle read runs." Each of these writes the free
   list, the next-page table or the prefetch queue in the build's first
   cycle. Without the term, a chain that the lane engine returned in the
   request cycle was still being spliced onto the free list in the first
   decision cycle (``recovery-no-allocator-term``).

#. The count and the engine term cover the same window. "The custody count
   falls one cycle after ``ins_written`` or ``chain_loaded``, which the
   sorter registers, and ``drain_idle`` requires the operation engine in its
   accept stage with its collector empty." The link's ``custody`` covers a
   fragment from its verdict to its collection, and either of the two terms
   covers it from the collector to its list or the free port: the model
   finds no error without the count, without the engine term, or with the
   count falling at the engine's accept (``recovery-no-custody-count``,
   ``recovery-no-engine-term``, ``recovery-count-at-accept``), and asserts
   that the count is zero whenever every other term holds, which the RTL
   can assert too. With neither term, or with the first plan's condition
   (the count falling at the accept and no engine term), the drain ended
   while the operation engine held an insertion, as in design review row 39
   (``recovery-no-custody-count-nor-engine-term``,
   ``recovery-count-at-accept-without-engine-term``). Without the engine
   term, strobes that reach the count in the write cycle let the drain end
   with the fragment just written into its list, because ``drain_idle`` shows
   the list a cycle later (``recovery-early-strobe-without-engine-term``).
   Both terms stay, so a planted fault that moves only the count, or only
   removes the engine term, is not seen by any case.

#. A cut-off fragment holds up the decision while it is traced. "A fragment
   cut off holds no page and no descriptor and raises neither the count nor
   its link's ``custody``, but its descriptor is collected and traced by the
   operation engine, and ``drain_idle`` is false meanwhile." No drain ends
   in a cycle in which the engine accepts a cut-off fragment
   (``recovery-cut-off-in-decision-cycle`` adds that cover, and it is never
   hit). Under full-rate traffic the collector and the engine are idle
   between descriptors most of the time, so the decision waits at most for
   the descriptors queued at that moment, a few tens of cycles. The
   specification's statement that cut-off fragments appear in no term, and
   design review row 41, hold for the count and the link flags only.

#. A request during the rebuild is merged. A recovery started from the
   rebuild would start with ``recovery_cutoff`` already high, so no drain
   start record marks it and its cut-off fragments cannot be placed from the
   trace (``recovery-second-recovery``).

#. A link cuts off by the copy that makes its records. "A link decides a
   cut-off from its copy of ``recovery_cutoff`` in the cycle of the
   verdict, the copy from which it makes its boundary records, never from
   the request." A fragment judged in the request cycle or in cycle D is
   stored and is in the frame count of its link's drain start record
   (``recovery-cutoff-at-request`` cuts it off and fails the record check).

#. The drain does not wait for the egress. With release disabled or a side
   stopped, the lane engine returns each list it takes without sending, and
   every drain can end (``recovery-egress-stopped``). When the drain limit
   and the custody condition fall in the same cycle, the drain ends
   normally, as the specification states.

The RTL of commit 1f7efc6 follows rules 1 to 5. ``fh_store_recovery``
evaluates the condition from the drain's fourth cycle (D + 3), one later
than rule 1 needs. ``drain_idle`` is the sorter's registered idle flag,
which counts the hand-over registers as busy, ``ins_written`` and
``chain_loaded`` are registered, and the allocator's idle term includes a
pop issued in the same cycle, so no pop starts in the decision cycle. The
specification's statement that a cut-off fragment appears in no term still
needs rule 6.

Testbench cases
---------------

Each counterexample was to become a case of the top-level testbench with
the scenario and outcome below. None of these cases exists under its name,
and the nearest checks are listed after the table.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Outcome
   * - ``held_response_across_loss``
     - The peer holds the response to request n, drops the in-band status
       long enough for DOWN, restores it and sends the held response
       before the next request.
     - The response is recorded as unexpected and does not seed. The link
       acquires from the following exchanges.
   * - ``held_response_across_disable``
     - As above, with the link disabled and enabled again instead of the
       status drop.
     - Unexpected, no seed.
   * - ``clock_stop_reacquire``
     - The peer stops ``rx_clk`` for more than 1.28 us during an exchange,
       restarts it and loses the first request after the return, with
       ``acquire_count`` = 14.
     - The link is acquired at exchange 15.
   * - ``late_loss_reacquire``
     - After a return the peer loses only the response of exchange
       ``acquire_count``, once with ``acquire_count`` = 8 and once with 14.
     - Acquired at exchange 16, and at exchange 28 (the stated limit).
   * - ``single_outlier``
     - An acquired link with ``loss_count`` = 2 gets one outlier and then
       an in-range response.
     - The link stays ACQUIRED. Only one miss is counted.
   * - ``outliers_in_row``
     - An acquired link gets ``loss_count`` outliers in a row while every
       response arrives.
     - The link is lost with cause "outliers" and re-acquires.
   * - ``late_response``
     - A response arrives after the next request was sent, and fragments
       follow it in the link buffer.
     - The response is unexpected, the fragments are judged and the link
       keeps exchanging.
   * - ``slow_lane_take``
     - ``SYMBOL_PERIOD`` is 1,024 ticks with the reference ``LANE_BUDGET``
       and one link saturated, so a lane engine is still busy at the next
       take.
     - The take waits, the next symbol starts late and is counted as a
       late start, and no fragment is lost or sent with the wrong symbol.
   * - ``refusal_at_busy_port``
     - A lane budget refusal falls in the cycle a lane engine returns a
       chain while the store returns a cut-off fragment.
     - Every page is back on the free list at the end (``pages_free`` =
       3,071).
   * - ``insertion_after_take``
     - A forced delay holds one link's insertion until after the last take
       of its symbol, with the slot empty.
     - Refused as released and counted, pages returned, the slot stays
       free, and the symbol 32 periods later is stored and released.
   * - ``insertion_at_take_time``
     - A fragment arrives at its deadline while seven other links insert
       and an earlier symbol's takes run.
     - It is released with its symbol. The released counter stays 0.
   * - ``back_to_back_same_list``
     - Two fragments of one link and symbol are inserted in consecutive
       operations.
     - Both are sent in arrival order.
   * - ``short_list_mark``
     - The first fragment of a link's part carries count 2 and the second
       is lost on the wire.
     - The fragment is sent, then a missing mark with index 1 and count 2.
   * - ``descriptor_cycle``
     - More than 256 fragments pass through the sorter in a run with
       refusals of every kind.
     - All 256 descriptors are free again at the end.
   * - ``store_holds_free_port``
     - The store keeps ``free_ready`` low for many cycles while lane
       engines finish their lists.
     - Afterwards every chain returns and every lane drains.

Of these scenarios, ``reacquire`` loses the first exchange after a carrier
return with ``acquire_count`` 14 and acquires within sixteen exchanges,
``delay_step`` loses an acquired link to outliers in a row and acquires
again, and ``link_loss_midsymbol`` sends a short list with its missing mark.
The sorter class testbench makes a 1,440-byte fragment wait behind the
eight takes of an earlier symbol and seven other insertions, and the sorter
unit testbench uses every descriptor and checks that every chain comes
back. The other scenarios, the held responses across a loss or a disable
among them, have no case of their own.

The counterexamples of the control class are covered by the sorter class
testbench (``sorter-classes-test``), in which eight takes and seven control
insertions into mixed lists meet a 1,440-byte data fragment and the
512-tick bound is asserted, and by the top-level cases ``control_lost`` and
``control_pool``, which lose a symbol's only control fragment by an FCS
error, by expiry and by a refusal for no descriptor, each with exactly one
control mark (design review rows 30 and 31).

The counterexamples of the recovery model become the top-level cases below,
planned for release 2.2 with the names of design review rows 39 to 43. None
exists yet. Each ends with every link holding its full quota again, 3,071
pages and 256 descriptors free when idle, and every link still acquired.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Outcome
   * - ``recovery_drain_edge``
     - A host start with insertions accepted by the operation engine in
       each cycle from four before to two after the drain-end decision; a
       fragment judged in cycle D, before the links' copy of the cutoff
       rises, whose first word is granted in D + 1; a take whose list
       enters the hand-over register in the request cycle; a lane engine
       that returns the last chain in the request cycle, so that the chain
       is still on its way to the free list two cycles later. The planted
       drain end lets the count fall at the engine's accept and removes the
       engine term together, because either change alone is covered by the
       other term.
     - Every insertion is released, the fragment judged in cycle D is
       stored and counted in its link's drain start record, the handed list
       is sent from its own pages. The planted drain end is reported.
   * - ``recovery_free_list``
     - The free list is abandoned and a take leaks a list, so that the last
       chain returned during the drain is spliced onto an empty free list
       in the cycle before the drain-end decision.
     - No pop starts in the decision cycle, and the rebuild leaves 3,071
       pages free with none handed out twice.
   * - ``recovery_modes_host_start_rebuild``
     - A host start and a leak event during the rebuild.
     - Both are merged and counted, and each link emits one drain start and
       one end record.
   * - ``recovery_modes_release_disabled``, ``recovery_modes_side_stopped``
     - Release disabled, or one side stopped, with stored lists before the
       request.
     - The lane engines return the lists unsent and the drain ends.
   * - ``full_rate_recovery``
     - A recovery under full-rate traffic on all eight links.
     - The drain ends within the derived bound although every cut-off
       fragment's descriptor passes through the operation engine.

Differences between the sorter model and the RTL
------------------------------------------------

The RTL holds an insertion's last cycle until the trace merge has taken its
fragment record. The model leaves this stall out because the merge serves
fragment records first, so the stall lasts at most one cycle and delays the
next operation without reordering anything. The RTL's lane engines return a
chain and its descriptor together, where the model returns the chain first;
a lane engine keeps its own copy of the chain, so the order does not matter.
