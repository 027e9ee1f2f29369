Fronthaul delay compensator specification
=========================================

The fronthaul delay compensator receives fragments of air-interface symbols
from eight remote radio links, holds each fragment until its symbol's
deadline and releases every symbol on all eight egress lanes at the same
instant. The subsystem (``fh_core`` and ``fh_clocks``) is chip RTL. The
prototype shell (``fh_top``) maps it onto an LFE5U-85F-8BG381 with the
board's PHYs, the LVDS connector to the baseband pool board, a HyperRAM and
a USB FIFO bridge.

Ports, registers and the outcome of colliding requests are given in the
interface manual. Pins, banks, clocks and resets are given in the pin and
clock plan. The cell library is described in the cell library manual.

Conventions
-----------

A tick is 20 ns, one cycle of ``core_clk``. Every time in the subsystem is a
32-bit count of ticks. Two times are compared only through their signed
32-bit difference: ``a`` is after ``b`` when ``signed32(a - b) > 0``. The
Python reference model uses the same arithmetic.

Multi-byte fields on the wire (ingress frames and egress lanes) are big-endian
unless the table says otherwise. Trace records and lane buffer entries are
little-endian words: byte ``k`` of a record is bits ``8k+7..8k``.

The CRC-32 is the Ethernet CRC (polynomial 0x04C11DB7, reflected, initial
value and final inversion 0xFFFFFFFF, sent low byte first).

Ingress frames
--------------

Every frame between the compensator and a remote end is an Ethernet II frame
with EtherType 0x88B5, a 32-byte fronthaul header, a payload and the FCS. The
destination and source addresses are not checked. A frame is accepted when
its FCS is good, its EtherType is 0x88B5, the header version is 1 and the
frame length agrees with the header's length field.

.. list-table:: Fronthaul header (bytes after the EtherType)
   :header-rows: 1

   * - Bytes
     - Field
     - Fragment (type 1)
     - Delay request (type 2)
     - Delay response (type 3)
   * - 0
     - version (bits 7:4), type (bits 3:0)
     - 0x11
     - 0x12
     - 0x13
   * - 1
     - flags
     - 0
     - 0
     - 0
   * - 2-3
     - payload length in bytes
     - 1,024 to 1,440
     - 0
     - 0
   * - 4-7
     - sequence number
     - per-link fragment sequence
     - exchange sequence (bits 15:0), bits 31:16 zero
     - exchange sequence of the request
   * - 8-11
     - time
     - symbol time T
     - t1
     - t1 copied from the request
   * - 12-15
     - time
     - 0
     - 0
     - t2
   * - 16-19
     - time
     - 0
     - 0
     - t3
   * - 20
     - fragment index
     - 0 to count - 1, within the fragment's class
     - 0
     - 0
   * - 21
     - fragment count
     - 1 to 255, fragments of the fragment's own class in this link's part
       of the symbol
     - 0
     - 0
   * - 22
     - other class count
     - 0 to 255, fragments of the other class in this link's part of the
       symbol
     - 0
     - 0
   * - 23-31
     - reserved
     - 0
     - 0
     - 0

A control fragment (type 4, byte 0 = 0x14) has the layout, length range and
rules of a type 1 fragment, which is a data fragment. The two classes share
the link's fragment sequence, so a lost fragment of either class leaves a gap
in the sequence numbers. Fragment index and fragment count run per class.
Byte 21 gives the count of the fragment's own class and byte 22 that of the
other class, so every fragment of a symbol tells how many of each class the
link sends. The class travels with the fragment as one bit through the link,
the sorter, the egress header and the trace record. Windows, early, late and
expired flags, the store and the counters treat a control fragment as a
fragment.

A fragment frame is 14 + 32 + length + 4 bytes long, 1,074 to 1,490 bytes,
and occupies 20 more bytes of wire time for the preamble and the inter-frame
gap. Request and response frames carry 14 bytes of zero padding after the
header, so they are 64 bytes long and occupy 84 bytes of wire time. A frame
whose length disagrees with its header, whose version or type is unknown, or
whose fragment fields are out of range (index not below count, or a count
of 0 in byte 21) is counted as a header error and discarded. A delay request received from a remote end is a header error. The
flags byte, the reserved bytes and bits 31:16 of a response's sequence field
are not checked. The frame count of a link event record counts every
frame with a good FCS read from the link buffer. The frames accepted counter
counts every frame with a good FCS committed to the link buffer, header
errors included.

The remote end sends the fragments of its part of symbol T during the symbol
period before T, each class in fragment index order, every fragment with the
same symbol time and the same two counts, and consecutive sequence numbers
across both classes. The order of the two classes on the link is free.

Time base
---------

The core keeps ``air_time``, which advances by one every ``core_clk`` cycle
and wraps every 85.9 s. The remote ends are kept on the same time base by
means outside the subsystem. ``air_time`` is loaded from the register
``AIR_TIME_LOAD`` only when every link is disabled, every link buffer is
empty, the symbol table is empty, no release is pending and no store
recovery runs. A load requested earlier waits, and ``STATUS.load_pending``
shows it. A load moves ``egress_offset`` by three times the jump, so the
egress lanes keep their timing (see Egress timing).

A load and a release take never fall in one cycle. The sorter's empty flag is
registered, so it cannot show a take accepted in its own cycle or in the cycle
before. The load therefore also waits while the release sequencer has a
take due. A take is due from the cycle in which ``air_time`` reaches the take
time of a symbol's first take until the write of its last take, so a load
falls between the takes of two symbols. In the cycle after a load the
sequencer stops requesting takes and searches again from the loaded value, so
no take is made in the old time base.

Every live time is within 2^30 ticks of ``air_time``. A fragment whose symbol
time is 2^30 ticks or more from its arrival time (in either direction) is
rejected as out of range, counted and traced.

Each link's receive MAC and transmit side keep a copy of ``air_time`` carried
by a Gray-coded synchronizer. The copy lags ``air_time`` by one to three ticks
and never runs ahead of it. A stamp is taken from the copy: the arrival time
of a frame is the copy's value in the ``rx_clk`` cycle that receives the last
FCS byte, and t1 of a request is the copy's value in the ``tx_clk`` cycle that
sends the first preamble byte. Both copies stay in Gray code, and only the
stamps are decoded: the receive MAC decodes its stamp in the two cycles after
the last byte, and the transmit side decodes t1 two bits a cycle while the
request header is sent. The testbench bounds every recorded time against the
time the frame crossed the pins.

Symbol schedule
---------------

Symbols follow a fixed schedule. A symbol time is on the schedule when
``signed32(T - SYMBOL_ORIGIN)`` is a whole multiple of ``SYMBOL_PERIOD``.
The reference symbol duration is 3,570 ticks (71.4 us, one fourteenth of a
1 ms subframe), which all derived sizes below use. ``SYMBOL_PERIOD`` may be
set from 1,024 to 65,535 ticks. The core advances its origin by 32 periods
whenever the release sequencer passes the last symbol of a table cycle, so the
difference stays small and the schedule is continuous across the wrap of
``air_time``. A fragment whose symbol time is off the schedule is rejected,
counted and traced. Each link's judge finds the table slot and whether the
remainder is zero with a serial divider in 34 cycles.

The symbol number of T is ``q = floor(signed32(T - origin) / SYMBOL_PERIOD)``.
Its table slot is ``q mod 32``, which does not change when the origin
advances by 32 periods.

Deadlines and windows
---------------------

The deadline of a symbol is ``T + DEADLINE_OFFSET``, common to all links. Link
L expects a fragment of symbol T from ``T + d_L - WINDOW_EARLY`` to
``T + d_L + WINDOW_LATE``, where ``d_L = floor(estimate_L / 16)`` is the
link's delay estimate in whole ticks. A fragment with arrival time ``a`` is
judged in this order:

#. Out of range: ``a`` is 2^30 ticks or more from T.
#. Off schedule: T is not on the symbol schedule.
#. Expired: ``a`` is after the deadline. It is flagged late and expired, and
   its payload is discarded because its symbol has left.
#. Late: ``a`` is after ``T + d_L + WINDOW_LATE``. It is flagged late, stored
   and released with its symbol with the late bit set.
#. Early: ``a`` is before ``T + d_L - WINDOW_EARLY``. It is flagged early. It
   is stored if ``signed32(deadline - a) <= HOLD_LIMIT``, and otherwise dropped
   as beyond the hold limit.
#. Otherwise the fragment is on time and stored.

Because the deadline is tested before the window, the window never closes
after the deadline. A link that is not acquired stores nothing. Its fragments
are judged as above with the estimate in force, which is zero until the
first response of an acquisition seeds it, keep their flags, and the
reasons stored, expired and early beyond the hold limit become "not
acquired". Out of range and off schedule keep their reasons. A disabled
link's fragments are dropped with the reason "link disabled" without
judgement. A fragment rejected as out of range or off schedule, or dropped
as link disabled, carries no flags. The deadline field of every fragment
record is ``T + DEADLINE_OFFSET``. Every fragment produces one trace record with
its flags and the reason it was stored or dropped.

``HOLD_LIMIT`` must not exceed 30 symbol periods, so that a held symbol never
meets an unreleased symbol in the same table slot.

A fragment is judged when its header leaves the link buffer, against the
estimate left by every response that arrived before it on the same link.
Fragments and responses share the link buffer, so this is their order on the
wire.

Delay exchange and estimator
----------------------------

Each enabled link sends a delay request every ``EXCHANGE_PERIOD`` ticks with
the next 16-bit exchange sequence number and t1. The remote end answers with
t1, t2 (its stamp of the request's last byte) and t3 (its stamp of the
response's first preamble byte). The compensator stamps the response's
arrival as t4. The measurement in sixteenths of a tick is::

    m = 8 * ((t4 - t1) - (t3 - t2))        (32-bit wrapping arithmetic)

which is the one-way delay plus half the request and response frame times,
assuming a symmetric link. The estimate ``e`` is a signed 32-bit value in
sixteenths of a tick. With ``g = ESTIMATOR.gain`` (0 to 255)::

    seed:    e = m
    update:  e = e + ((g * (m - e)) >>> 8)         (arithmetic shift, floor)
    outlier: |m - e| > 16 * OUTLIER_LIMIT

``OUTLIER_LIMIT`` is at most 4,095 ticks, so ``m - e`` of an accepted
measurement fits 17 signed bits and the product fits the link's 18 x 18
multiplier.

A response is expected when its sequence number (bits 15:0) equals that of
the latest request sent, that request has not been retired, and no response
to it has been accepted. When a link enters DOWN or DISABLED its latest
request is retired. Any other response, and any response
while the link is down or disabled, is counted as unexpected and ignored, and
it produces an exchange record with result "unexpected". A request that has
no expected response by the time the next request is sent counts as missed
(a request whose response was an outlier is not counted again),
so ``EXCHANGE_PERIOD`` must exceed the longest round trip, twice the largest
one-way delay plus the remote end's turnaround. The reference value of 12,500
ticks (250 us) covers one-way delays up to 6,000 ticks.

When a link's estimate becomes invalid its value is cleared to zero. The
estimate in the exchange record of a response that makes the link lost is
zero. "Responses accepted" counts the results seed, accepted and outlier
re-seed, and "outliers" counts outlier ignored and outlier re-seed.

.. list-table:: Link states
   :header-rows: 1

   * - State
     - Entered when
     - Behaviour
   * - DISABLED
     - the link's enable bit is clear, or after reset
     - no requests, fragments dropped as "link disabled", estimate invalid
   * - DOWN
     - enabled, and the receive clock is stopped or the in-band status
       reports link down
     - no requests, fragments dropped as "not acquired", estimate invalid
   * - ACQUIRING
     - enabled with the receive clock running and the in-band status up, or
       after a loss by missed responses or outliers
     - requests run. The first accepted response seeds the estimate. A
       measurement outside the outlier limit of the estimate re-seeds it. The
       link is acquired after ``ESTIMATOR.acquire_count`` consecutive accepted
       measurements, the seed included. Fragments are dropped as "not
       acquired". A missed response clears the estimate and restarts the count
       at zero, so the next response seeds
   * - ACQUIRED
     - acquisition completed
     - fragments are stored. A measurement within the limit updates the
       estimate and clears the miss count. An outlier is ignored and counts
       as a miss. ``ESTIMATOR.loss_count`` misses in a row (missed responses
       or outliers) make the link lost: the estimate becomes invalid and the
       link returns to ACQUIRING

``acquire_count`` is 1 to 14. When the link returns with one exchange lost in
flight, the first request after the return gets no response, the second seeds
and the link is acquired by exchange ``acquire_count + 1``, within sixteen
exchanges. More generally, when the j-th exchange after the link enters
ACQUIRING gets no response, the link is acquired by exchange
``j + acquire_count``; with one loss anywhere this is at most
``2 * acquire_count``, within sixteen only for ``acquire_count`` up to 8. The
exchange sequence is kept in the core domain and continues across link loss,
disable and a ``tx_clk`` reset. Only a core reset clears it. A lost link stores no new fragments. Fragments it stored earlier
are released normally, and its lane marks every later symbol missing until
it has re-acquired. The other links keep their windows throughout, because
no state is shared between estimators.

The receive clock counts as stopped when the core sees no edge of a divided
copy of ``rx_clk`` for 64 ticks (1.28 us). The in-band status is the RGMII
link bit (RXD[0] while RX_DV and RX_ER are both low), sampled between frames.

Every link state change produces a link event record in the trace. It carries
the number of frames the link's core side had read from the link buffer when
the change took effect, so the reference model applies it at the same place
in the link's frame order.

Link front end
--------------

The receive MAC runs in ``rx_clk``. It checks the preamble and FCS, stamps
the arrival time and writes the frame into the link buffer, a two-clock
SRAM of 512 words of 64 data bits and 8 check bits. Each frame occupies a
descriptor word (arrival time, byte count, address of the next descriptor)
followed by its bytes from the destination address up to the last header byte
and the payload. The buffer is store and forward: the write pointer visible to
the core moves only after the FCS has passed, so a bad frame never reaches the
store. A frame that does not fit is dropped and counted as an overflow. The
core side reads 64 bits a cycle into an output queue of four words and judges
a fragment from its header. A 256-bit store word is offered to the store once
its four words, or the rest of the payload, are in the queue, and they cross
in four 64-bit beats straight from the queue. Descriptors and trace records
cross to the sorter and the trace unit in four beats too, and every unit that
receives from another registers what arrives.

The two pointers of the link buffer reset together. A reset of either side
flushes the buffer. Both ports stay not-ready until both sides are out of
reset and each has seen the other's flush. Frames lost in a flush are counted.
A fragment that was partly written into the store when its link buffer was
flushed is aborted and its pages are returned. The lane buffers and the trace
and USB FIFOs follow the same rule.

The receive MAC accepts any number of 0x55 bytes before 0xD5 and frames of 64
to 1,518 bytes including the FCS. A bad FCS, RX_ER during a frame, a bad
preamble byte, a missing SFD or an out-of-range length count as FCS errors.
Each frame is counted once, as accepted, as a receive error or as an overflow,
and frames that arrive while the buffer's reset bridge is inactive are dropped
uncounted. In the buffer, two zero pad bytes precede the destination address,
so frame byte k sits in word ``(k + 2) div 8``, byte ``(k + 2) mod 8``, and
the payload starts on a word boundary. The frames lost in a flush are those
committed but not fully read; a commit within about three ticks of a receive
reset can go uncounted. A fragment judged for storing that has already passed
a store word to the store is aborted with ``st_wr_abort`` and inserted after
the store's done pulse; one that has passed none is inserted at once with the
reason "aborted"; a fragment not yet judged produces no insertion. A word
whose handshake has been taken always sends its four beats, so a fragment
whose last word was taken before the flush is stored whole and counts as read.
Any receive reset makes the link DOWN with the cause "receive clock", and
after a core reset an enabled link goes DOWN and then ACQUIRING. A flush
after an uncorrectable descriptor leaves the link state alone. The receive
clock monitor ignores the inactive reset bridge from the flush request until
the bridge is active again, for at most 64 ticks, so a receive reset that
meets the flush makes the link DOWN up to 64 ticks late.

The transmit side runs in ``tx_clk`` and sends only delay requests. Between
requests it sends idle (TX_EN low). The first request goes out on entering
ACQUIRING, then one every ``EXCHANGE_PERIOD`` ticks. A request falls due on
that schedule and leaves when the estimator is free, at most 16 ticks later
while a response or a trace record is being handled, without moving the
schedule. The second record of a response can wait while the trace unit
empties the collectors of the other seven links, which brings the worst
case to 52 ticks. A request also waits until the transmit side has taken the
previous one, and a request issued during a
transmit reset uses up its sequence number and counts as missed. Sequence
numbers start at 1. ``acquire_count`` and ``loss_count`` of 0 act as 1.

The judge takes its reasons in this order: link disabled (no judgement, no
flags), out of range, off schedule, expired, late and early, and last "not
acquired", which replaces the stored, expired and beyond-hold outcomes. Late
wins over early.

Symbol store
------------

The store is 12 banks of 512 words of 256 data bits and 32 check bits, four
64-bit SECDED groups per word, which is 192 KiB of payload in 96 block RAMs.
Space is allocated in pages of two words (64 bytes). Page number ``p`` has
the bank in bits 11:8 (0 to 11) and the page within the bank in bits 7:0, so
3,072 page numbers are used. A next-page table of 4,096 entries (12 bits and 6
check bits) links the pages of a fragment and also holds the free list. It
exists twice, written together, so that allocation and the release walk each
have a read port.

The store has one write port and one read port, each one word per cycle. The
write arbiter raises ``st_wr_ready`` for one link per cycle, in round-robin
order among the links that offer a word, and only when the store can take that
word whatever it needs. A word that may need a page is let in only when the
prefetch queue keeps one for it after every allocation still in flight, or
when the free list is empty and no return can reach it before the word is
decided. The word is decided from its sideband bits in the cycle after the
handshake. Beat q of the word goes straight into macro q of the chosen bank,
through a select of the eight links' beats for that quarter and the quarter's
SECDED encoder. Macros 0 and 1 are written three cycles after the handshake
and macro q > 1 q + 2 cycles after it, so every macro takes at most one write
per cycle. At the start of a fragment and at every second word the store
takes a page from the free list. The free list keeps one page back as a
sentinel, so at most 3,071 pages are in use. A fragment that finds the free
list empty or its link at ``LINK_PAGE_QUOTA`` pages is cut off: the rest of its words are accepted and discarded, its pages are
returned, and the link is told "no space" or "over quota".

After a reset the store builds the free list in 3,072 cycles, and a link's
enable bit takes effect only once it is done (``STATUS.store_ready``), so no
fragment can wait for the store's start and break the insertion bound. Only
a core reset clears that flag, so the rebuild of a store recovery leaves the
links alone (Store recovery). The list starts with pages 0x000, 0x100, ...
so that consecutive allocations visit every bank, and the store accepts no
word until it is done. ``st_done``
follows the handshake of the last word by 6 cycles, one cycle after its last
quarter is written. The quota and space checks are made at words 0, 2, 4 and
so on of a fragment, over quota before no space, against the count of the
previous cycle, so a link can hold ``LINK_PAGE_QUOTA + 1`` pages. A cut-off returns the
partial chain at once; an abort reports "aborted" even after a cut-off. A
single-bit injection flips data bit 0 and a double-bit injection bits 0 and 1
of the next word written, and with both bits written, bits 0 and 1 (a
double-bit error). A word read with an uncorrectable error is returned
as stored with ``rd_double_error`` set.

Pages are returned a fragment at a time by splicing its chain onto the tail
of the free list. Three sources return fragments: the store itself (cut-off
and aborted fragments), the sorter (fragments it rejects at insertion) and the
release engines (fragments whose last word has been read). Store reads are
SECDED-decoded. A corrected error is counted. An uncorrectable error is
counted and poisons each lane entry that carries part of the word (see
Egress lanes).

Deadline sorter
---------------

The sorter keeps a symbol table of 32 entries, one per slot. An entry holds a
valid bit and its symbol time. For every slot and link a list entry keeps the
fragments of that link's part of the symbol as two lists, control and data.

.. list-table:: List entry (64 data bits, one SECDED word)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0, 15:8
     - control head and tail descriptor
   * - 19:16
     - control fragments stored, 0 to 15
   * - 23:20
     - control fragments expected, saturated at 15
   * - 31:24, 39:32
     - data head and tail descriptor
   * - 43:40
     - data fragments stored, 0 to 15
   * - 47:44
     - data fragments expected, saturated at 15
   * - 63:48
     - lane bytes committed

An entry holds a list when either stored count is nonzero, and an entry of
all zeros is empty, so the entry needs no valid bit. The first fragment
stored in an empty entry sets both expected counts from its header, its own
class's from byte 21 and the other class's from byte 22, each saturated at
15. The counts of later fragments are not compared with them. Because the
stored count of a class never exceeds 14 (admission below), a stored count is
below the saturated expected count exactly when it is below the count in the
header.

Each stored fragment has a descriptor: link, class, sequence number, arrival
time, length, flags, fragment index and count of its own class, first and
last page, page count and the next descriptor of its class's list. There are
256 descriptors, shared by both classes.
The first page, last page and page count are also written to a page copy, a
table of its own that is read with every descriptor and used only when the
descriptor fails its check (Memory errors).

Insertions arrive from the eight links through one descriptor collector, one
operation at a time. The sorter raises ``ins_ready`` of one link at a time,
round robin among the links whose ``ins_valid`` is high, and only while the
collector is empty. The four beats of the chosen link are collected while the
operation engine runs the previous operation, so that a descriptor waits in
the collector whenever the engine returns to accept. An insertion is refused,
counted and traced, and its pages are returned, when:

* the slot holds another symbol ("table conflict");
* the symbol's release has already begun ("released"), which the timing rule
  below excludes, so the testbench asserts that it never happens;
* the lane bytes of the list would exceed ``LANE_BUDGET`` ("lane budget"),
  with the reserves below, or its class already holds 14 fragments;
* no descriptor is free ("no descriptor").

An insertion that reads an uncorrectable list entry is refused for that
(reason 15) before any of these is considered (Memory errors).

Lane budget admission. A fragment of length n commits n + 40 lane bytes. It
is admitted when ``B + n + 40 + M + C <= LANE_BUDGET``, where B is the lane
bytes already committed, M the mark reserve and C the control reserve, both
taken with the counts as they would be after the insertion:

* M is 40 bytes for each class whose stored count would still be below its
  expected count, 0, 40 or 80 bytes. An entry that stores its first fragment
  takes the expected counts from that fragment.
* C is 1,480 bytes (one control fragment of 1,440 bytes with its 40) for a
  data fragment while fewer control fragments are stored than expected, and
  0 for a control fragment or once every expected control fragment is
  stored.

The mark reserve keeps room for both marks, so a symbol never needs more
lane bytes than ``LANE_BUDGET`` + 40 (the count-0 mark of an empty list,
which has no reserve because it commits nothing). The control reserve keeps
room for a control fragment that arrives after the data of its symbol. A
refused fragment commits nothing, so the reserves of the entry stay as they
were. The derived sizes show that a saturated link never meets either
reserve.

The next symbol is always the next scheduled one, which among valid entries
is also the one with the smallest deadline, since every live symbol is within
32 periods. The insert and release pipeline, its stalls and its bypasses are
specified in the sorter pipeline section below and were model-checked.

Release
-------

The release time of symbol T is ``T + DEADLINE_OFFSET + RELEASE_LATENCY``
with ``RELEASE_LATENCY = 640`` ticks, the same for every link. At
``T + DEADLINE_OFFSET + 512`` ticks the release sequencer takes the symbol's
slot and hands each link's list to that link's lane engine. The 512 ticks
bound the time from a fragment's arrival stamp to its insertion (derived
below), so every fragment that arrived by the deadline is in its list when the
sequencer takes it. The remaining 128 ticks cover the prefetch of every lane's
control entry, first header and first payload words.

For every scheduled symbol, while ``CONTROL.release_enable`` is set and the
egress is running, each lane sends, back to back:

#. the control fragments of its link's list in arrival order, each with the
   late and early flags it was stored with and the control flag;
#. the data fragments of the list in arrival order, with their flags;
#. a control mark when fewer control fragments are stored than the list
   entry's expected control count, none stored included;
#. a data mark when fewer data fragments are stored than the entry's
   expected data count.

The entry's two expected counts are those of the first fragment stored of
either class, so a later fragment whose header disagrees changes neither.

A mark is a header with the missing flag set, length 0, the class's flag,
the number of fragments of the class sent as the fragment index and the
expected count of the class as the fragment count. The expected count is the
fragment count of the class's first stored fragment when the class has one,
and otherwise the saturated expected count of the list entry. A symbol whose
expected control count is 0 sends no control mark. An empty list sends one
mark with index 0, count 0 and the control flag clear, which stands for both
classes. A lane therefore sends at most two marks per symbol. Marks are
counted when they leave on the lane (Egress timing).

Arrival order is the order in which the operation engine inserted the
fragments, which follows their order on the link.

A symbol's slot is freed by its last take (Sorter pipeline). A fragment's
pages are returned when its last word has been read.

The sequencer takes every scheduled symbol, whether or not release is
enabled, so that stored data never outlives its symbol. A side is open
while release is enabled, the egress is running and the side's reset bridge
is active. The sorter samples the state of both sides once per symbol, at
the take of link 0, in the same cycle as the release cycle, which is
computed with the ``egress_offset`` that goes with that state. A lane engine
sends its list only if its side was open at the take of link 0 and is still
open at its own take. Otherwise it returns the list's fragments without
sending them. When a start-up or the rebase of a load ends, or a side's
bridge turns active, between the takes of link 0 and link 7, no lane of the
side sends the symbol, and the next symbol is the first that it sends. When
release is disabled, the egress stops or a side enters reset during the
takes, the lanes that take afterwards return their lists. A symbol is
counted as skipped on a side when, at the take of link 0, release is
enabled and the egress is not running (a start-up or a rebase) or the
side's reset bridge is inactive, so the count and the side's lanes go by the
same sample. A symbol taken while its side was open
and then abandoned is not counted. After a reset, an ``air_time`` load and a write to
``SYMBOL_PERIOD`` or ``SYMBOL_ORIGIN`` the sequencer starts again with the
first scheduled symbol whose take time has not passed, found with the serial
divider, with ``SYMBOL_ORIGIN`` taken within 2^31 ticks of ``air_time``. ``SYMBOL_PERIOD`` and ``SYMBOL_ORIGIN`` are written only while every
link is disabled and the sorter is empty.

Egress lanes
------------

Each link owns one lane of two LVDS pairs. The left side carries links 0 to 3
and the right side links 4 to 7. A lane moves one byte per ``sclk`` cycle.
Bits 3:0 of the byte go out on the lane's first pair and bits 7:4 on its
second pair, least significant bit first. Pair ``2k`` and ``2k+1`` of a side
belong to lane ``k``.

A lane sends training bytes (0x11) until a start-up has completed
(``STATUS.startup_busy`` and ``startup_failed`` clear) and release is enabled,
and idle bytes (0x00) between fragments. The rebase of a load, which clears
``STATUS.egress_running`` for a few cycles, leaves the lanes as they are.
An egress fragment is a 32-byte header, the payload and a CRC-32 over header
bytes 4 to 31 and the payload, followed by at least 4 idle bytes.

.. list-table:: Egress header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-3
     - start delimiter 0x55 0x55 0x55 0xD5
   * - 4
     - flags: bit 0 late, bit 1 early, bit 2 missing, bit 3 descriptor ECC
       correction, bit 4 control, bits 7:5 zero
   * - 5
     - link number
   * - 6-7
     - payload length (0 for a missing mark)
   * - 8-11
     - symbol time
   * - 12-15
     - sequence number (0 for a missing mark)
   * - 16-19
     - arrival time (0 for a missing mark)
   * - 20
     - fragment index within the class
   * - 21
     - fragment count of the class
   * - 22-23
     - zero
   * - 24-27
     - deadline
   * - 28-31
     - zero

A fragment of 1,024 bytes takes 1,064 lane bytes, 7.09 us, against 8.75 us on
its link, so a saturated lane is at most 81% busy. A payload word that had an
uncorrectable error in the store or the lane buffer is sent as read, and the
fragment's CRC is inverted so that the pool board discards it.

Lane buffers
------------

Each side has one two-clock lane buffer of 512 entries of 128 data bits and
16 check bits, shared by its four lanes as four regions of 128 entries
(2 KiB). The core writes at most one entry per cycle per side, 800 MB/s
against the 600 MB/s that four lanes drain. A lane's stream is a sequence of
16-byte entries:

* a control entry starts each symbol: byte 0 is 0xC5, bytes 4 to 7 the
  release cycle (little-endian), all else zero;
* a header takes two entries, the 32 header bytes in wire order;
* the payload follows in entries of 16 bytes, the last one partly used. The
  next header or control entry starts a new entry.

The core poisons an entry by flipping hamming bits 0 and 1 of each 64-bit
SECDED group as it is written. The entry then reads as uncorrectable with its
data intact, so a poisoned header still frames its fragment and a poisoned
payload entry is sent exactly as the store returned it.

Egress timing
-------------

Both sides count ``sclk`` cycles in 32-bit side counters that are cleared only
by the start-up sequence. Side cycle ``c`` corresponds to tick ``t`` when
``c = 3t + egress_offset`` (modulo 2^32). The release sequencer writes the
release cycle ``3 * release_time + egress_offset`` into each control entry.
A lane presents the first delimiter byte of its symbol in the ``sclk`` cycle
whose side counter equals the release cycle, so every lane of both sides
starts the symbol in the same cycle and the asynchronous crossing adds no
jitter. A lane that reads a control entry whose release cycle has already
passed skips that symbol's entries and counts a late start.

Marks and symbols are counted as they leave. A lane counts a mark in
``LINK_COUNT[L][14]`` and in ``CLASS_COUNT[L][5]`` or ``[7]`` by its
control flag when it loads the mark's first header entry for sending, so a
mark among skipped entries is never counted. A side reports a symbol start
when its lanes start a symbol in its release cycle, with that release cycle,
which it holds until its next start. The core counts ``COUNT[14]`` at the
first start of either side whose release cycle differs from the one it
counted last. Both sides carry the same release cycle for a symbol, so a
symbol is counted once, and a symbol that every lane skips is not counted.

The core finds ``egress_offset`` from ``A``, the value of ``air_time`` in one
cycle, and one Gray-synchronized sample ``S`` of the left side counter taken
in the next cycle: ``egress_offset = S - 3A``. The synchronizer lags by one
tick, so ``S`` is the counter at ``A``. This rebase runs when the start-up
sequence completes and after every core reset, before any link can be
enabled. An ``air_time`` load in the cycle that takes ``A`` or during the
rebase starts the rebase again. An ``air_time`` load of value V when
``air_time`` is A subtracts ``3(V - A)`` from the offset exactly.

Release offset
~~~~~~~~~~~~~~

The release offset is the time from a symbol's deadline to the first bit of
its delimiter. The rebase finds the side counter in whole ``sclk`` cycles, so
the offset is ``D + p``. ``D`` is fixed by the design (the release latency,
the lane pipeline and the gearing). ``p`` is the time from the ``core_clk``
edge at which the synchronizer's first stage takes ``S`` to the next change
of the left side counter, with ``0 <= p < 6.667 ns`` (one ``sclk`` period).
Every lane of both sides uses the same ``egress_offset``, so ``p`` is common
to all of them, and between two rebases the offset of every symbol is fixed,
loads included.

``p`` is set by the edge clock cycle on which the dividers start. A core cycle
(20 ns) is exactly six edge clock periods and three ``sclk`` periods, and the
core, HyperRAM and left edge clocks come from one PLL, so the ``sclk`` edges
keep their place in the core cycle for as long as the dividers run. A rebase
after a core reset that finds the counters running therefore gives the same
offset. A start-up restarts both dividers on the edge clock cycle that the
release edge of its aligning attempt and the routed stop paths select, and
which attempt aligns can differ from one start-up to the next. Dividers that
start one edge clock cycle later move every ``sclk`` edge by 3.333 ns against
``core_clk``, which moves ``p`` by 3.333 ns modulo 6.667 ns. Dividers that
start two cycles later leave ``p`` as it was, because the counter is then one
lower at every instant and ``S`` takes that up. The offset after a start-up
therefore takes one of two values, one edge clock period (two bit times)
apart.

A counter change that falls inside the setup and hold window of the
synchronizer's first stage can be taken on either side, which puts ``p`` at
0 or at 6.667 ns. In that case the offsets of start-ups and core resets lie
within one ``sclk`` period (four bit times) of each other. In every case two
rebases give offsets that differ by a whole number of edge clock periods, at
most two (6.667 ns).

.. list-table:: Release timing across start-ups
   :header-rows: 1

   * - Requirement
     - Between two rebases
     - Across start-ups and core resets
   * - every symbol leaves at a fixed offset from its deadline
     - holds exactly
     - a start-up can move the offset by one edge clock period (3.333 ns),
       and by up to one ``sclk`` period (6.667 ns) when the rebase sample
       falls on a counter change
   * - the offset is identical across links to within one core cycle
     - holds, the lanes differ only by the side skew
     - holds, because every lane moves with the shared ``egress_offset``
       and a step is at most 6.667 ns against 20 ns
   * - the two sides stay within one bit time of each other
     - holds
     - holds at every start-up that completes, because the marker check
       accepts only both dividers on one edge clock cycle, within the side
       skew budget of the pin and clock plan. A core reset skips the
       sequence only while no whole-chip reset or stop request has come
       since the last aligned check

Start-up sequence
-----------------

Writing ``CONTROL.startup`` runs the sequence, which also runs after a reset
unless the side counters are running and known to be aligned (below):

#. Select the release edge of the attempt (table below), wait one tick, then
   stop both edge clocks (``eclk_stop_*``) and wait 8 ticks.
#. Assert both divider resets and ``side_clear`` and request a reset of both
   sides' logic, wait 8 ticks, then release them while the clocks are
   stopped.
#. Release both stops in the same cycle. Each side retimes its own stop
   request to ``hram_clk`` and releases its edge clock stop on the selected
   edge of ``hram_clk`` or ``hram_clk_90``. Each side counter starts at zero on
   its side's first ``sclk`` edge.
#. When both sides are out of reset, the left side raises a marker in the
   cycle its counter reads 256. The marker crosses the die through four relay
   registers on ``sclk_left``, started four cycles early so that the last one
   rises at 256, and the hop from the last relay into the right side is one
   register-to-register path whose routed delay is bounded below half an
   ``sclk`` period. The right side samples the marker on both edges of its
   ``sclk`` and stores its capture in half cycles: twice the counter value of
   the cycle in which the first sample to see the marker was taken (a rising
   edge belongs to the cycle it starts), plus one when that sample was taken
   on a falling edge.
#. The core reads both values through synchronizers after they are static.
   The sides are aligned when the right side's capture is 513, which is the
   marker seen first by the falling edge inside right cycle 256. Otherwise the
   sequence repeats, up to 8 times, and then reports a failure.

.. list-table:: Release edge by attempt
   :header-rows: 1

   * - Attempts
     - Release edge
     - Phase against the edge clock
   * - 1, 5
     - ``hram_clk`` rising
     - 0
   * - 2, 6
     - ``hram_clk`` falling
     - 1/2 period
   * - 3, 7
     - ``hram_clk_90`` falling
     - 1/4 period
   * - 4, 8
     - ``hram_clk_90`` rising
     - 3/4 period

The HyperRAM clocks and the edge clocks come from the same 600 MHz PLL
oscillator frequency, and a ``hram_clk`` half period is 1.5 edge clock
periods, so the four edges fall at four phases a quarter of an edge clock
period apart. The pin and clock plan (Edge clock stop) derives from this and
the routed stop paths that one of any four consecutive attempts starts both
dividers on the same edge clock cycle.

The check catches every failure mode of a restart, because each moves the
marker's arrival at the right side by at least half an ``sclk`` period.

.. list-table:: Marker capture by failure mode
   :header-rows: 1

   * - Mode
     - Capture
   * - aligned
     - 513
   * - right divider one edge clock cycle late
     - 512
   * - left divider one edge clock cycle late
     - 514
   * - left divider two edge clock cycles late
     - 515
   * - right counter leaving its clear one ``sclk`` cycle late
     - 511

The testbench produces the divider and counter modes by forcing them, on one
attempt, on every attempt, or on every attempt at one release edge.

Each step of the sequence waits 8 ticks. After the restart the core waits up
to 255 ticks for both sides to report their counters running, and 4 more for
the capture to settle. A failed sequence leaves ``egress_ready`` low.

The reset of both sides' logic in the second step flushes every lane buffer
and lane, so every lane sends training bytes when the clocks run again and
no entry written in the time base before the start-up is read in the new
one. The symbol that a lane held for its release is lost without a late
start. The request is the side's reset request of ``SOFT_RESET`` (Resets),
and it rises and falls while the edge clocks are stopped. The sides'
reset bridges turn active again a few cycles after the restart, while the
core still waits for the marker, which takes 256 ``sclk`` cycles. A side
whose bridge is not active when ``egress_ready`` rises has its symbols
skipped and counted until it is (Release).

After a reset the core rebases from the running counters without the
sequence only if the left side is running, the right side has seen the
marker, its capture reads 513 and the alignment flag of ``fh_startup`` is
clear. Otherwise the sequence runs, which also covers flops that power up at
random. The side flags are cleared only by ``side_clear``, so they outlast a
lock loss in which an edge clock slips, and a core reset that releases the
edge clock stops outside the sequence. A whole-chip reset (``reset_n`` low
or a PLL out of lock) and the stop request of every attempt set the
alignment flag, and only a marker check that finds the sides aligned clears
it. No core reset clears it. A core reset therefore keeps the offset when
the edge clocks have run untouched since an aligned check, and the sequence
runs before ``egress_ready`` rises after a board reset, a lock loss, a
failed sequence or a reset that cuts a sequence before its check has passed.

Inside a side, each lane compares the release cycle with the counter plus 6,
the fixed depth of its pipeline, so the first delimiter byte reaches
``egress_data`` in the cycle whose counter equals the release cycle on both
sides. A control entry whose release cycle is less than 0 or at least 2^24
cycles after the counter plus 6 is late. A lane switches to or from training
only between fragments; a symbol whose control entry is read while training
is skipped without a count. An underrun sends idle bytes until the entry
arrives and counts once per stall, and the CRC is not inverted for it.
Exactly 4 idle bytes follow a fragment when the next header is ready. After
an entry that is neither a header nor a control entry, a lane resumes at the
next control entry read without an ECC error. The lane buffer keeps the
library's SECDED code and is read through three registers after the macro
output (the word with the first level of each syndrome tree, the syndromes
and the corrected entry) so that the 150 MHz read side closes timing.

A reset of one side's logic flushes that side's lane buffer and lanes. The
side counters keep running. The release sequencer skips that side until its
reset bridge is active again and resumes it with the first symbol whose
release cycle is at least 128 ticks away. Skipped symbols are counted as
under Release.

Trace
-----

Every fragment, including dropped and expired ones, every response, every
link state change and every link at each boundary of a store recovery
produces one 16-byte trace record. The trace unit merges
the records in the core domain and admits each one to the ring in HyperRAM,
through a two-clock record FIFO of 512 records towards the HyperRAM
controller. The controller writes the records into the ring and reads them
back into a two-clock readout FIFO of 64 records towards the USB bridge, so
the host reads every record through HyperRAM and never straight from the
record FIFO.

Each link hands its records to a collector of its own in four beats. The
collectors are emptied one at a time, four cycles a record, in round-robin
order from the link after the last one emptied. Fragment records from the
sorter go first and never wait, and a link record that meets one waits a
cycle. The records of one link keep their order.

A record is admitted when the ring has room for it and the record FIFO has
room for it, in that order of checks. The ring has room when the records
admitted since the ring was last emptied, less the ring's read pointer, are
fewer than 524,288. A record refused for the ring is counted as lost to a
full ring, and one refused for the FIFO as lost to a full FIFO. Because
admission reserves the ring space, the controller never finds the ring full
and never overwrites a record that the host has not read.

.. list-table:: Fragment record (type 1)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - bits 7:4 = 1, bits 2:0 link
   * - 1
     - flags: bit 0 late, bit 1 early, bit 2 expired, bit 3 stored, bit 4
       control
   * - 2
     - reason (table below)
   * - 3
     - fragment index
   * - 4-7
     - sequence number
   * - 8-11
     - arrival time
   * - 12-15
     - deadline

.. list-table:: Fragment reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 0
     - stored
   * - 1
     - expired
   * - 2
     - early beyond the hold limit
   * - 3
     - not acquired
   * - 4
     - link disabled
   * - 5
     - out of range
   * - 6
     - off schedule
   * - 7
     - table conflict
   * - 8
     - released
   * - 9
     - lane budget
   * - 10
     - no descriptor
   * - 11
     - no space
   * - 12
     - over quota
   * - 13
     - aborted by a link buffer flush
   * - 14
     - uncorrectable error in the link buffer
   * - 15
     - uncorrectable error in the sorter's list table
   * - 16
     - cut off by a store recovery

.. list-table:: Exchange record (type 2)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - bits 7:4 = 2, bits 2:0 link
   * - 1
     - result: 0 seed, 1 accepted, 2 outlier ignored, 3 outlier re-seed,
       4 unexpected
   * - 2-3
     - exchange sequence
   * - 4-7
     - t1
   * - 8-11
     - t4
   * - 12-15
     - estimate after the response (sixteenths of a tick)

.. list-table:: Link event record (type 3)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - bits 7:4 = 3, bits 2:0 link
   * - 1
     - new state: 0 DISABLED, 1 DOWN, 2 ACQUIRING, 3 ACQUIRED
   * - 2
     - cause: 0 register, 1 carrier, 2 receive clock, 3 missed responses,
       4 outliers, 5 acquisition complete, 6 link up, 7 store recovery drain
       start, 8 store recovery end after a rebuild, 9 store recovery end
       after a failed drain (the state is then the link's state, unchanged)
   * - 3
     - zero
   * - 4-5
     - frames read from the link buffer since its last flush (16 bits)
   * - 6-7
     - zero
   * - 8-11
     - ``air_time`` at the change
   * - 12-15
     - zero

A record read with an uncorrectable error from the record FIFO or the
readout FIFO is passed on with bits 7:4 of byte 0 set to 15 (damaged record)
and the rest as read, and the error is counted (Memory errors).

HyperRAM ring
-------------

The ring fills the whole HyperRAM, 8 MiB, as 524,288 records of 16 bytes.
Record ``r`` of the ring (``r`` = pointer modulo 524,288) occupies bytes
``16r`` to ``16r + 15``, which is HyperRAM word address ``8r`` to ``8r + 7``.
Record byte ``2k`` is the high byte (bits 15:8) and byte ``2k + 1`` the low
byte of word ``8r + k``, so the bytes are stored in record order.

Three 20-bit pointers in the ``hram_clk`` domain count records modulo 2^20:

* the write pointer ``W``, records written into HyperRAM;
* the fetch pointer ``F``, records read back into the readout FIFO;
* the read pointer ``R``, records whose last word the USB bridge has seen
  the FT600 take (confirmed, USB bridge).

``R <= F <= W`` always holds in modulo arithmetic, ``W - R`` is the ring's
fill and ``F - R`` the number of records in the readout FIFO. Ring record
``r`` is held in readout FIFO entry ``r`` modulo 64 from its fetch until
``R`` passes it, so a record that the bridge has read but not yet sent stays
in the FIFO and can be read again. The core domain keeps ``A``, the records
admitted since the ring was last emptied, and sees ``R`` through a Gray-coded
synchronizer. It admits a record only while ``A - R < 524,288``, so ``W - R``
never exceeds 524,288 and a write never reaches a record that has not been
read.

The bridge counts the records it has sent in the ``usb_clk`` domain, and that
count moves ``R``. A record counts as sent when its last word is confirmed.
The count is cleared only when the ring is emptied, never by a ``usb_clk``
reset, so a record whose last word the FT600 took just before a ``usb_clk``
reset is still counted. A record that the bridge read from the readout FIFO
before the ring was emptied and sends afterwards is not counted.

The ``usb_clk`` domain also keeps ``G``, the records granted to trace reads
since the ring was last emptied, and sees ``W`` through a Gray-coded
synchronizer. ``R <= G <= W`` holds, and ``G - R`` is the number of records
granted and not yet confirmed. A trace read grants only records below ``W``,
so every record it announces is already in HyperRAM or the readout FIFO
(Trace readout).

The controller writes a burst when 16 records wait in the record FIFO, or when
at least one record has waited 1,024 ``hram_clk`` cycles. A burst never
crosses a multiple of 16 records, so it holds ``16 - (W mod 16)`` records at
most. It reads a burst into the readout FIFO when ``W - F`` is at least 16 or
the oldest unfetched record has been in the ring for 1,024 cycles, and the
readout FIFO has room for the burst, with the same 16-record alignment. Writes
have priority over reads when both are due.

Emptying the ring
~~~~~~~~~~~~~~~~~

The ring is emptied by a reset of ``core_clk`` or of ``hram_clk``, because the
record FIFO's reset bridge goes inactive on either. The controller sees it as
the bridge's ``hram_clk`` side going inactive. In the first cycle in which it
is inactive the controller raises CS#, which cuts off a burst in flight, sets
``W``, ``F`` and ``R`` to zero and clears its record count. It starts no burst
until the bridge is active again. A write or read burst that is cut off moves
no pointer, because the pointers return to zero in the same cycle, and the
records it carried are discarded with the ring. In the core domain ``A``
returns to zero, and the records in the ring, the record FIFO and the readout
FIFO are discarded.

A reset of ``hram_clk`` alone adds the number of records discarded to
``TRACE_RING_DISCARDED``. The core takes it as ``A - R`` in the cycle before
it sees the record FIFO's bridge go inactive, so every record that the host
does not receive is counted. The core's copy of ``R`` trails the bridge's
count by at most 200 ns (one ``usb_clk`` cycle and four ``hram_clk`` cycles to
``R``, then one ``hram_clk`` and six ``core_clk`` cycles to the core, 180 ns at
the nominal clocks), and the bridge still sends the words it holds once the
ring is emptied. The count therefore also includes the records whose last word
leaves the bridge from 200 ns before the reset on. A reply in progress keeps
its length: the records of its grant that were not yet handed to the bridge
are sent as zero records (16 zero bytes), and neither they nor the records
handed to the bridge before the ring was emptied move ``R``. A core reset clears
``TRACE_RING_DISCARDED`` with the other registers, so the records that it
discards are not reported.

A reset of ``usb_clk`` alone does not touch the controller or the ring. A
burst in flight completes, the readout FIFO keeps its records and ``R`` keeps
the count of records sent. ``G`` returns to that count, so the records
granted and not confirmed are granted again. The bridge drops the reply in
progress, so the host receives it cut short, and a record whose last word was
not confirmed is read again from the readout FIFO by the next trace read. No
record is lost and none is sent twice in full. The host must discard a
partial record at the end of a reply cut short.

USB bridge
----------

The bridge connects the host to the register bus and to the trace readout
through an FT600 in 245 synchronous FIFO mode, on the FT600's 100 MHz clock
(``usb_clk``). The FT600 samples OE#, RD#, WR#, BE and DATA on every rising
edge of its clock and changes RXF#, TXE# and the data it drives after that
edge. A word passes from the FT600 on an edge at which OE#, RD# and RXF# are
all low, and to the FT600 on an edge at which WR# and TXE# are both low. No
other edge moves a word.

The bridge takes DATA, RXF# and TXE# into pad registers on every edge, with
nothing between pin and register but the pad buffer, and drives OE#, RD#,
WR#, DATA and the data enable of each DATA and BE pad from pad registers. A
pad register sits in the pad ring on the chip and in the pad's I/O cell in
the prototype (cell library manual, Pad registers). The bridge reads OE#,
RD# and WR# back, and one data enable serves eighteen pads, so it keeps
these and DATA in fabric registers of its own, and each pad register takes
the same input as its fabric twin and equals it at every edge. Edge k below
is a rising edge of ``usb_clk`` at which the FT600 samples the bridge's
outputs. What the bridge drives at edge k + 1 is decided at edge k, from
flags sampled at edge k - 1 or earlier, so the bridge acts on flags one
cycle old. BE is driven as 11 and never read, so its pads have no input
register.

Receive. The bridge starts a read when, deciding at edge k, RXF# was low at
edge k - 1, its receive queue holds fewer than 10 words, WR# is high at edge k
and no read is in progress. OE# is then low from edge k + 1 and RD# from edge
k + 2. A word is received at every edge at which OE#, RD# and RXF# are low.
The bridge learns which edges those were one cycle later from the registered
RXF#, and it discards the word sampled at an edge with RXF# high. The read
ends when, deciding at edge k, RXF# was high at edge k - 1 or the queue holds
10 words or more. RD# and OE# are then high together from edge k + 1. The
queue count lags the words received by two edges, so at most three words
arrive after a decision to stop, and the queue of 16 words never overflows.

Transmit. The bridge writes at edge k + 1 when, deciding at edge k, WR# is
high at edge k, OE# is high, no read is in progress or starting, and its
transmit queue holds a word that is not confirmed. It writes the oldest such
word. A word written at edge k is confirmed when TXE# was low at edge k. The
bridge learns that at edge k + 1 from the registered TXE# and removes the word
from its queue. A word written at an edge with TXE# high stays first in the
queue and is written again at edge k + 2, or at the first later edge at which
the conditions hold. Because WR# is never low at two edges in a row, the
outcome of every write is known before the next write is decided, so the host
receives every word exactly once and in order whatever TXE# does. Writing on
consecutive edges would not be safe: with TXE# high at edge k alone, the word
written at edge k is refused and the next word, already driven at edge k + 1,
would be taken before it. The bridge therefore moves at most one word every
second cycle to the FT600, 100 MB/s.

DATA holds the word last written until the next write. The data enable is
high at every edge with a write and at the edge after it, so it stays high
through a run of writes, and it is low at every other edge. A read decided at
the edge after a write makes OE# fall at the same edge as the data enable.

.. list-table:: Bus edges of a reply of words w0 to w3 (L low, H high, - no word taken)
   :header-rows: 1

   * - Edge
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - WR#
     - L
     - H
     - L
     - H
     - L
     - H
     - L
     - H
     - L
     - H
     - H
   * - DATA
     - w0
     - w0
     - w1
     - w1
     - w1
     - w1
     - w2
     - w2
     - w3
     - w3
     - w3
   * - TXE#, pulse of one edge at an edge with a write
     - L
     - L
     - H
     - L
     - L
     - L
     - L
     - L
     - L
     - L
     - L
   * - word taken
     - w0
     - \-
     - \-
     - \-
     - w1
     - \-
     - w2
     - \-
     - w3
     - \-
     - \-

With the same TXE# pulse at an edge without a write (edge 1, 3, 5 or 7) the
reply is taken at edges 0, 2, 4 and 6. With TXE# high from edge 2 to edge 5,
w1 is written at edges 2 and 4 and taken at edge 6, and w2 and w3 follow at
edges 8 and 10. With TXE# high from edge 3 to edge 4, w1 is taken at edge 2
and w2 at edge 6. When TXE# goes low at edge j while a word waits and no read
intervenes, that word is taken at edge j or j + 1.

Confirmation. A word is confirmed at edge k + 1 when WR# and TXE# were both
low at edge k, and a trace record counts as sent, which moves ``R``, when its
eighth word is confirmed. The registers that hold WR# and TXE# of the last
edge and the word's last-word mark are not cleared by a ``usb_clk`` reset,
so a confirmation due at the first edge of a reset is still made, and a
record whose last word the FT600 took before the reset counts as sent. The
DATA pad registers are cleared by the reset, because they share the reset of
the I/O cell with the data pads' output registers. No word is taken into the
receive queue from a cleared register, because the queue pointers are held
during the reset, and after it a word is taken only at an edge that follows
OE# and RD# low, which the reset sets high.

When host words and reply words wait together, the read goes first. It is
decided at the latest at the edge after a write, and reply words resume
after it.

Trace readout
~~~~~~~~~~~~~

A trace read (0xA503, n) asks for up to n records. n is 1 to 4,096; 0 counts
as 1 and a value above 4,096 as 4,096. When the bridge decodes the command it
grants m = min(n, ``W`` - ``G``) records, with ``W`` as the ``usb_clk``
domain sees it in the cycle in which the reply's first word is queued (up to six
``usb_clk`` cycles behind the controller). It sends 0x5A03 and m, adds m to
``G``, and then sends the m records from ring record ``G`` (before the
addition) on, in ring order, eight words each, record bytes 0 and 1 first.
m is 0 while the ring is emptied and while the readout FIFO's ``usb_clk``
side is not active.

Every granted record is in the ring when the count is sent, and the
controller fetches it into the readout FIFO by the rules above (a read burst
when 16 records are unfetched or the oldest has waited 1,024 cycles, and the
readout FIFO has room). The reply goes out while the controller fetches, so
a reply can be far longer than the readout FIFO. When the next record of a
reply is not yet in the readout FIFO, the reply pauses between two records
until it is. A reply never carries a record outside the grant and never
leaves out a granted record, except that records of the grant that a core or
``hram_clk`` reset discards are sent as zero records (Emptying the ring).

HyperRAM controller
-------------------

The device is a 64 Mb HyperRAM at 1.8 V with a differential clock. The
figures below are typed in from the data sheet "S27KL0641/S27KS0641 3.0 V/1.8
V, 64 Mb (8 MB) HyperRAM Self-Refresh DRAM" (sections Command-Address bit
assignments, Configuration Register 0 and AC Characteristics). Those marked
assumed are not read from a data sheet and are set here until the board's
part is measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Use
   * - initial latency at 100 MHz
     - 4 clocks (CR0 bits 7:4 = 1111)
     - written at start-up
   * - latency mode
     - variable (CR0 bit 3 = 0); RWDS high during CA doubles it to 8 clocks
     - every write reads RWDS in the CA phase
   * - CS# low time
     - at most 4 us (tCSM, industrial range)
     - bounds a transaction to 400 clocks
   * - CS# high between transactions
     - at least 40 ns (tRWR)
     - 4 clocks between transactions
   * - RESET# low pulse
     - at least 200 ns (tRP)
     - 32 clocks
   * - RESET# high to CS# low
     - at least 400 ns (tRPH from RESET# low, tRH from RESET# high)
     - 64 clocks after RESET# rises
   * - CK to DQ and to RWDS valid
     - 1.0 to 5.5 ns (tCKD, tCKDS)
     - read capture range
   * - RWDS to DQ skew
     - -0.45 to +0.45 ns (tDSS, tDSH)
     - read capture margin
   * - DQ input setup and hold to CK
     - 1.0 ns each (assumed)
     - write margin

A transaction starts with CS# low and three clocks of command and address
(CA, 48 bits, bits 47 to 40 on the first CK rising edge): bit 47 is 1 for a
read, bit 46 is 1 for the register space, bit 45 is 1 for a linear burst,
bits 44 to 16 are word address bits 31 to 3 and bits 2 to 0 are word address
bits 2 to 0. The controller uses linear bursts only. The latency count starts
at the CK edge that carries CA bits 23 to 16, so with a latency of L clocks
the first data word is on the CK rising edge of clock ``L + 2`` after the first
CA clock (clock 0), 6 with single and 10 with doubled latency. Every data
word is two bytes, the high byte on the rising and the low byte on the falling
edge of CK. During a write the controller drives RWDS low (no mask) from the
first data clock. A register write has no latency: its one data word follows
the CA at clock 3.

Start-up. After ``hram_rst_n`` rises the controller holds RESET# low for 32
clocks, waits 64 clocks with RESET# high, writes CR0 (register space, word address 0x800) with 0x8FF7 (normal
operation, default drive strength, latency 4, variable latency, hybrid burst
off, 32-byte wrap length; the controller issues linear bursts only, so the
wrap settings do not apply), and calibrates the read capture. Until then it
fetches nothing and writes nothing, and the record FIFO fills behind it.
``HRAM_STATUS.ready`` is set when the first calibration has passed.

Read capture. Bank 0 has no DQS logic, so read data is sampled with
``hram_clk`` in the pin's DDR input register, after a delay line of 128 taps
(about 25 ps each) in each DQ and RWDS input. The device drives RWDS
edge-aligned with DQ, high with the first byte of every word. The controller
sets one delay for all nine inputs and chooses it by calibration.

A calibration first writes the calibration pattern into ring record
``W mod 524,288``, which holds no unread record while ``W - R`` is below
524,288. Every read of the calibration then reads those eight words. The
pattern drives every DQ line to both levels on both edges, and each line's
sequence of 16 bytes differs from every other line's and from itself shifted
by one or two bytes:

.. list-table::
   :header-rows: 1

   * - Word
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Value
     - 0xFF00
     - 0x55AA
     - 0x0FF0
     - 0x33CC
     - 0x00FF
     - 0xAA55
     - 0xF00F
     - 0xCC33

With a full ring the pattern is not written, the record at ``W`` is read as
it stands, and the calibration checks RWDS alone
(``HRAM_STATUS.unchecked``). The calibration then runs as follows:

#. It reads the eight words once for each tap 0, 4, 8 and so on to 124. A
   tap is normal when the RWDS samples of every word are exactly high on the
   rising and low on the falling sample, and swapped when they are low and
   high. In both cases every word must also equal the pattern, paired as
   below. Any other tap is an edge. A tap whose RWDS samples fit but whose
   data does not is counted in ``HRAM_STATUS.data_misses``.
#. The run used is the longest run of consecutive normal or of consecutive
   swapped taps, the normal one when the two are equally long, and of two
   runs of one class and equal length the lower. A longest run of fewer
   than 2 sampled taps fails the calibration. With a swapped run the bytes
   are paired across cycles (the falling sample of one cycle is the first
   byte of a word, the rising sample of the next cycle its second byte).
#. The sample tap depends on where the run ends. A run of n sampled taps
   from tap 4a to tap 4b = 4(a + n - 1) is placed as follows:

   .. list-table::
      :header-rows: 1

      * - Run
        - Sample tap
      * - within the line (4a > 0 and 4b < 124), or over the whole line
        - the middle, 2(a + b)
      * - from tap 0, ending before tap 124
        - 4b - 64, and 0 when 4b is below 64
      * - to tap 124, starting after tap 0
        - 4a + 64, and 124 when that exceeds 124

   A run that meets an end of the line shows only one edge of the valid
   window. Its sample is placed 64 taps from that edge, or at the line end
   when the run is shorter. The read capture budget of the pin and clock
   plan derives the distance.
#. The controller moves the delay lines to the sample tap and reads the
   pattern once more. The calibration passes when that read is of the
   chosen class and, when the pattern was written, returns it exactly.
   Otherwise it fails.
#. During every read the controller waits for the first word whose RWDS
   samples match the chosen pairing, which also absorbs the doubled latency,
   and takes exactly as many words as it asked for. A burst whose RWDS samples
   break the pattern before its last word, or whose first word has not come
   within 32 clocks of the CA, is discarded, counted as a read retry and
   read again after a new calibration.

The next write burst writes its first trace record over the pattern, so the
pattern needs no room of its own in the ring.

Calibration reruns every 2^20 ``hram_clk`` cycles (10.5 ms), between bursts,
so the chosen tap follows the drift of the device's delays with temperature
and voltage. A failed calibration clears ``HRAM_STATUS.ready``, sets
``calibration_failed`` and is retried after 2^16 cycles; while ``ready`` is
low no burst is written or read.

The 128 taps span about 3.2 ns of the 5 ns bit, and the device's CK to data
range of 4.5 ns moves the data eye anywhere within a bit, so a sample point
in the middle of the eye cannot always be reached. The pairing choice makes
both edges of ``hram_clk`` usable, and the calibration takes the widest run
it sees. The budget for the worst case is given in the pin and clock plan.

``HRAM_STATUS`` is copied into the core domain whole when the controller's
status toggle changes. A reset of ``hram_clk`` clears the controller's status
and toggle, and the copy is cleared as well from at most three ``core_clk``
cycles after ``hram_rst_n`` is asserted, through a synchronized level that
the reset clears. ``HRAM_STATUS`` therefore reads 0, ``ready`` included,
during a ``hram_clk`` reset and until the first calibration of the restart
ends.

Bus efficiency is the share of clocks with CS# low or in the recovery gap
that carry data words. A 16-record write burst takes 3 CA clocks, 3 or 7
further latency clocks (the count overlaps the last CA clock), 128 data
clocks, 1 clock for CS# to rise and 4 recovery clocks, 139 or 143 clocks,
92% or 90%. A read burst keeps CS# low a few clocks longer, until its last
word has been captured. The trace needs 16 MB/s of writes and as much of
reads against 200 MB/s, so the bus is busy about 18% of the time at full
rate. At that rate a group of 16 records takes longer to gather than the
1,024-cycle flush timeout, so write bursts carry about eight records and the
efficiency falls towards 82%. The full-rate case measures the efficiency at
the pins and must show at least 70%.

PHY management
--------------

An IEEE 802.3 clause 22 MDIO master serves the eight PHYs on one shared MDC
and MDIO pair. MDC is ``core_clk`` divided by 24 (2.08 MHz), made from a clock
enable and a register, and stays low while idle. A write to ``MDIO_COMMAND``
sends one frame: 32 ones of preamble, start 01, opcode (01 write, 10 read),
PHY address and register address of five bits each, most significant bit
first, then the turnaround and 16 data bits. The master changes MDIO one core
cycle after the MDC falling edge and, for a read, releases it from the
turnaround on and samples it in the last core cycle before each MDC rising
edge, after a two-register synchronizer. The divider is 24 rather than 20
because clause 22 allows no MDC period below 400 ns, which 20 cycles reach
exactly at the nominal clock. A frame takes 64 MDC cycles (30.72 us).
``MDIO_STATUS.busy`` is high from the cycle after the write until the last MDC
cycle has ended, because the register block shows the pending start as busy. A read from a PHY address without a PHY returns 0xFFFF,
because the pull-up keeps MDIO high. The board straps PHY i of link i to MDIO
address i (assumed until the board's schematic is read).

Memory errors
-------------

Every memory keeps the library's SECDED code, and every decoder reports a
corrected and an uncorrectable outcome to a counter of its own (interface
manual, memory error counters). A corrected word is used corrected. What an
uncorrectable word does depends on the memory. Where it leaves pages or
descriptors that nothing will return, it also raises a leak event, which
requests a store recovery (Store recovery).

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Memory
     - Uncorrectable word
     - Leak event
   * - store banks
     - the word is sent as read and the fragment's CRC is inverted at the
       egress
     - no
   * - store next-page table, walk copy
     - counted with the store's words. The lane engine that asked for the
       pointer poisons the rest of its fragment (walk poison below), and
       each entry poisoned counts as an uncorrectable lane buffer entry. The
       pages returned come from the descriptor, so the free list is not
       affected
     - no
   * - store next-page table, allocation copy
     - counted with the store's words; the pointer is read again from the
       walk copy (page recovery below), so no fragment is affected. If the
       walk copy's entry fails as well, the rest of the free list is
       abandoned
     - for an abandoned free list
   * - link buffer, descriptor word
     - the link buffer is flushed through its reset bridge once the
       descriptor reaches the head of the output queue, so the frames before
       it are read whole; the frames lost are counted as in a flush. The
       link state does not change (see Link front end)
     - no
   * - link buffer, header word
     - the frame is discarded and counted as a header error
     - no
   * - link buffer, payload word
     - the store word that holds it is sent as the fragment's abort word and
       the rest of the frame is discarded, so the fragment is inserted with
       reason 14 after the store's done pulse; a fragment whose first store
       word holds it passes nothing to the store and is inserted with reason
       14 at once. A fragment cut off by a store recovery keeps reason 16
     - no
   * - lane buffer
     - a payload entry is sent as read and the fragment's CRC is inverted; a
       control entry makes the lane resume at the next control entry
     - no
   * - record FIFO, readout FIFO
     - the record is passed on as a damaged record (type 15)
     - no
   * - sorter list table
     - an insertion that reads it is refused with reason 15 and its pages
       are returned. A refused insertion leaves the entry as it is, so every
       later insertion of that link and symbol is refused too. A release
       take that reads it hands an empty list to the lane engine, which
       sends the count-0 mark, and writes the entry empty. Both classes'
       fields are in the one word, so both lists are lost together, and
       their descriptors and pages stay allocated until a rebuild (list leak
       below)
     - at every insertion and every take that reads it, trace-only
       insertions and takes of another symbol's slot included
   * - sorter descriptor table
     - the egress header's descriptor ECC flag is set and both header entries
       are poisoned (the control flag is sent as read), so the fragment is
       sent with its CRC inverted and the lane goes on with the next
       fragment. The page fields come from the page copy, so the payload is
       read from the fragment's own pages and its chain is returned. If the
       page copy is uncorrectable as well, the chain is kept (page recovery
       below)
     - when the page copy fails too
   * - sorter page copy
     - counted with the descriptor table; nothing else, because the copy is
       used only when the descriptor is uncorrectable
     - no
   * - sorter next-descriptor table and descriptor free FIFO
     - the lane engine ends that class's list at that descriptor, goes on
       with the data list after a control list, and sends the class's
       missing mark for the fragments not sent; a free FIFO entry is
       discarded. The descriptors lost stay allocated until a rebuild
     - yes
   * - register block counter and position memories
     - the word is used as read
     - no

Page recovery. A page is never returned to the free list from a word that
failed its check, because a wrong chain on the free list hands out pages
that a stored fragment still holds, and that fragment then leaves with
another fragment's payload and a CRC that matches it.

When the allocator reads an uncorrectable entry from the allocation copy,
it pops no further page and reads the same entry from the walk copy in the
first cycle in which the walk port has no lookup. The lane engines keep at
most one lookup each in flight and issue the next only after two store words
of their own have been read, and the store reads one word per cycle, so at
most 8 + W/2 lookups fall in any W cycles and the port is idle at least once
in every 17 cycles. The page whose entry failed is already in the prefetch
queue. It cannot be linked before that read, because no page is popped
after it, but it can be allocated and returned as the last page of a cut-off
or aborted fragment, and the next return then writes its entry. A table
write to the entry in the meantime is therefore made at once in the
allocation copy and held back from the walk copy until the read has been
issued, and it is made there in the next cycle without a table write. The pointer from the walk
copy becomes the head of the free list and popping resumes. The allocator
stops popping for at most 20 cycles, during which a word that needs a page
waits once the 8 pages of the prefetch queue are used. The second read
counts with the store's words as well.

If the walk copy's entry is uncorrectable too, the rest of the free list
cannot be found and is abandoned. Its pages, and the sentinel, are leaked
and counted in ``STORE_LEAKS.pages_leaked``, and the store raises a leak
event. The pages already in the prefetch queue are still allocated, after
which fragments are cut off with no space. The next chain returned starts a
new free list, with its last page as the new sentinel, so the store goes on
with the pages that were held when the list was lost until a rebuild. With
that few pages a word can wait for a page to come back, so insertions can
take longer than the 512-tick bound and fragments can miss their release.

If a descriptor and its page copy are both uncorrectable, the lane engine
sends the fragment from the page fields as read, which only reads the
store, returns the descriptor but not the chain, and raises a leak event.
The pages stay held by the link and count against ``LINK_PAGE_QUOTA`` until
a rebuild, and ``STORE_LEAKS.chains_kept`` counts the fragment. A fragment
holds at most 23 pages (1,440 bytes).

Walk poison. A lane engine follows a fragment's chain through the walk copy.
When the pointer it asked for is uncorrectable, it poisons every payload
entry of that fragment that reaches the lane buffer from the next cycle to
the fragment's end, so the fragment leaves with its CRC inverted instead of
with another fragment's payload under a matching CRC. Each entry poisoned
counts as an uncorrectable lane buffer entry when the egress side reads it.
The lane goes on with the next fragment, and the chain is returned from the
descriptor's page fields.

List leak. An uncorrectable list entry at a release take leaks one symbol's
list of one link. A saturated link adds r P = 0.03888 x 3,570 = 139 pages a
period (Derived sizes), so the list holds about 139 pages and 8 to 10
descriptors. A link at the smallest delay of the largest spread holds
r (S + 4,310) = 381 pages of its quota of 384 in normal operation (Store
hold and the largest delay spread), so after one such leak it can hold only
245 and about a third of its fragments are cut off over quota. The leak
event starts a store recovery, which ends the leak within its outage
(Derived sizes). With automatic recovery off the leak lasts until a host start or a
core reset, each further leak on the link takes as much again, and the
leaked descriptors reduce the 256 for every link. Holding the list and
next-descriptor tables twice would avoid the leak, but it takes three more
block RAMs (two for the list table, one for the next-descriptor table) on top
of the page copy, which already puts the sorter one block RAM above its
estimate of 8, so it is not done.

Store recovery
--------------

A store recovery puts every page and descriptor back into use after a leak,
without a core reset. Live state cannot be told from leaked state by reading
the damaged tables, but every fragment that the store holds correctly leaves
it within a bounded time. The store therefore stops storing new fragments,
lets every fragment it holds be released or returned as usual (the drain),
and then builds its free list and the sorter's descriptor pool as after a
reset (the rebuild). The links, the time base, the egress and the trace carry
on throughout. The recovery sequencer is part of ``fh_store``, and the drain
and rebuild handshake is model-checked (Protocol models).

Requests
~~~~~~~~

A recovery is requested by:

* a leak event (Memory errors): an abandoned free list, a descriptor whose
  page copy also fails, an uncorrectable list entry at an insertion or at a
  take, or an uncorrectable next-descriptor or descriptor free FIFO entry;
* a leak found by the slot audit (below);
* a write of 1 to ``RECOVERY_CONTROL.start``.

Leak events and the slot audit request a recovery only while
``RECOVERY_CONTROL.auto_enable`` is set, which is its reset value. With it
clear they are ignored, during a recovery too. A host start always requests
one. The requests of one cycle are registered on their way to the store as
one request with the lowest of their cause numbers (interface manual,
Registers), so an event in cycle t - 1 reaches the store in cycle t. A
request that reaches the store before the first free-list build after a core
reset is done is ignored and not counted. A request while a recovery runs,
up to and including its last cycle, starts no second recovery. It is
merged, counted in ``RECOVERY_COUNT.merged``, and the cause of the running
recovery stays. The rebuild frees every page and descriptor, so it also
reclaims whatever a merged request reported.

Some leaks are reported twice. A descriptor whose page copy also fails
(cause 3), an uncorrectable list entry at a take (cause 5) and an
uncorrectable next-descriptor entry (cause 6) leave pages or descriptors of
their slot unreturned, so the slot audit reports that slot too once the
symbol's lanes are idle. An uncorrectable list entry at an insertion
(cause 4) leaves the entry as it is, and the take of that slot and link
reads it again (cause 5). The drain waits for that symbol's takes and
lanes, so these later reports reach the store while the recovery runs, at
the latest a few cycles into the rebuild, and are merged. The slot audit's
report also sets ``RECOVERY_STATUS.audit_found`` and ``audit_slot``.

Cut-off
~~~~~~~

The store takes a request in cycle t. From cycle t + 1 its
``recovery_cutoff`` register is high, ``RECOVERY_STATUS.state`` reads drain
with the request's cause and ``drain_failed`` clear, and
``RECOVERY_COUNT.recoveries`` has counted the recovery. Each link takes
``recovery_cutoff`` through a register of its own, which is high from cycle
t + 2. A link cuts off every fragment whose verdict (the cycle in which it
counts as read) falls in a cycle in which its copy is high and which the
judge would store. The judge's own outcomes keep their reasons and their
precedence, so a fragment that is expired, early beyond the hold limit, not
acquired, off schedule, out of range or from a disabled link is dropped for
that. A fragment cut off keeps its late and early flags and gets reason 16,
which it keeps when a flush aborts it or the link buffer finds one of its
words uncorrectable. Its words are still offered to the store, every one
marked with ``st_wr_cut``, and the write arbiter grants them like any other
word and discards them with no page, no bank write and no quota or space
check. The store's done pulse reports the cut-off, and the link sends the
fragment to the sorter, which traces it and gives it no descriptor and no
list. It counts in ``LINK_COUNT`` 7 and in ``RECOVERY_CUTOFF[L]``. The link
buffers therefore drain at their usual rate and no frame is lost without a
record.

A fragment judged in cycle t + 1 or earlier is written, inserted, and
released or refused as usual, and the drain waits for it. The last cycle of
the recovery, after a rebuild or a failed drain, is called e. From cycle
e + 1 ``recovery_cutoff`` is low and the state reads idle, and from cycle
e + 2 the links' copies are low, so a verdict in cycle e + 2 is judged as
usual.

Every link, enabled or not, makes a link event record in the first cycle in
which its copy is high (t + 2, cause 7, drain start) and in the first cycle
in which it is low again (e + 2, cause 8 after a rebuild, 9 after a failed
drain). The frame count is the link's frames read in that cycle, which
counts the verdicts of earlier cycles, and the time is ``air_time`` in that
cycle. The fragments cut off on a link are therefore exactly those after
the frame count of its cause 7 record, up to and including the count of its
cause 8 or 9 record, in the link's frame order, so the reference model and
the host tool find them from the trace alone. A link buffer flush in
between restarts the count, as for every link event record.

A link queues up to two boundary records, because a recovery that starts in
cycle e + 1 raises the copy again in cycle e + 3. A waiting boundary record
goes out before any other record of the link's estimator. It carries the
link's state when it goes out, unchanged by the recovery, which is the state
of the link's last event record before it. A state change in the cycle of
the boundary, or one made by an exchange response already in the estimator,
therefore has its record first, and the boundary record carries the new
state.

Drain
~~~~~

The drain-end decision is made in cycle d, the first cycle from t + 4 on in
which every term of the custody condition holds. Every term is a register or
is made from registers, so the decision never depends on a request of its
own cycle.

.. list-table:: Custody condition
   :header-rows: 1
   :widths: 18 42 40

   * - Term
     - Holds when
     - Needed because
   * - store custody count
     - the count of fragments that hold pages but are not yet in a list is
       zero. It rises at an uncut fragment's first page and falls when the
       store returns the chain of a fragment it cut off (no space, over
       quota) or that was aborted, and at each ``ins_written`` (the write
       stage of a stored insertion) and ``chain_loaded`` (a refused chain
       loaded into the sorter's free port)
     - the operation engine accepts an insertion four cycles before it
       writes the list, and between ``st_done`` and ``ins_valid`` a fragment
       is in neither the store nor the sorter. A condition made only of the
       places where a fragment can be seen holds in both windows, and the
       rebuild then hands out the fragment's pages while it still holds them
   * - no link custody
     - no link's ``custody`` was high in the cycle before, as the store's
       register of the eight flags shows. A link raises it in the cycle
       after the verdict of an uncut fragment that it sends to be stored and
       lowers it once the sorter has collected the fragment's descriptor
     - a fragment judged before the cut-off whose first word is still
       waiting for a page holds no page, so the count cannot see it, and its
       words would reach the store during the rebuild
   * - sorter ``drain_idle``
     - in the cycle before, the operation engine was in its accept stage
       with its collector empty, no symbol table entry was valid, every lane
       engine was idle, the free port was empty and no fragment record was
       waiting for the trace unit
     - a stored fragment stays in its list until the take, in its lane
       engine until its chain is returned and in the free port on its way
       back, and the operation engine holds a take or a refused chain
       between these places
   * - store allocator idle
     - the return holding register is empty, and no splice, chain write,
       page-recovery read (waiting or in flight), held-back walk copy write
       or pop (issued or in flight) is under way
     - a return or a pop in flight writes the next-page table or the
       prefetch queue that the rebuild is writing

The store registers the links' flags because they come from across the die.
The last uncut fragment is judged in cycle t + 1, raises its link's
``custody`` in t + 2, and shows in the store's register in t + 3, so the
decision, made from t + 4, never misses it.

Fragments cut off hold no page and no descriptor and appear in no term, so
they never hold up the drain for long. Their trace-only insertions, like the
takes of later symbols, pass through the operation engine and keep
``drain_idle`` low for the cycles they take, so under full-rate traffic the
decision waits for a cycle after one in which the engine had nothing to do.

Drain time limit. The limit L is ``HOLD_LIMIT + RECOVERY_MARGIN``, both as
the store sees them in cycle t. When no decision has been made by cycle
t + L, the recovery fails in that cycle, e = t + L (t + 1 when L is 0). A
decision in cycle t + L wins, and the drain ends normally. After a failure
``recovery_cutoff`` falls, every link makes its cause 9 record,
``RECOVERY_STATUS.drain_failed`` is set and the state returns to idle.
Nothing is rebuilt, because a rebuild with a fragment still held would hand
its pages out twice, so the leak stays and storing resumes. The limit
follows ``HOLD_LIMIT`` because the longest drain does (Derived sizes).

Rebuild
~~~~~~~

In cycle d the store takes the pages in use (3,071 less those on the free
list and in the prefetch queue) and the descriptors in use (256 less those
free) into ``RECOVERY_RECLAIMED``. With nothing held, they are what the
recovery reclaims.

From cycle d + 1 ``RECOVERY_STATUS.state`` reads rebuild. In cycle d + 1 a
register clears the prefetch queue and every link's page count, and the
store then builds its free list exactly as after a reset, from the
next-page tables alone, in the 3,072 cycles d + 2 to d + 3,073. The sorter
frees all 256 descriptors in cycle d + 1, and its pool is ready from
d + 3. The end is decided in cycle e = d + 3,074, the first
cycle after the build, so the state reads rebuild for 3,074 cycles and
``recovery_cutoff`` is low from d + 3,075. Meanwhile the write arbiter keeps
granting the words of fragments cut off and discarding them, the only words
that can arrive, so no link buffer stalls and every fragment stored meets
the insertion bound. The sorter keeps taking every scheduled symbol, whose
lists are all empty, so each lane sends its count-0 mark, and it keeps
tracing.

Link enables take effect once the first free-list build after a core reset
is done, which ``STATUS.store_ready`` shows, and only a core reset clears
that flag. The rebuild therefore leaves every link enabled, with its state,
estimate and exchange running. ``air_time``, ``egress_offset``, the release
sequencer and its origin, the egress sides, and the trace unit and its ring
are not touched. Every register keeps its value except the recovery's own
status, and every counter counts on. ``STORE_LEAKS`` keeps its counts, which
only a core reset clears, although the rebuild puts the leaked pages and
kept chains back into use. After a rebuild the pages free, held and leaked
therefore no longer add up to 3,071. A pending ``AIR_TIME_LOAD`` waits while
the state is not idle and for two cycles after it, so it is applied in cycle
e + 3 at the earliest, after the end records of cycle e + 2, and both
records of a recovery are in one time base.

The outage on a link runs from its cause 7 record to its cause 8 record,
(d - t) + 3,074 ticks, and after a failed drain to its cause 9 record, L
ticks. Derived sizes bounds it.

Slot audit
~~~~~~~~~~

The slot audit (``fh_slot_audit``) finds a leak that no decoder reports,
such as a triple-bit upset that SECDED miscorrects into a smaller stored
count, under any traffic. For each of the 32 slots it counts the pages and
descriptors stored, added at ``ins_written``. The take of link 0 of a symbol
moves the slot's counts to a held pair and clears them, and every chain and
descriptor that a lane engine returns is subtracted from the held pair. The
take of link 7 arms the check, which is made once every lane engine has been
idle for a cycle. A held pair that is not zero then is a leak of that slot.
The audit reports it in ``RECOVERY_STATUS.audit_slot``, sets
``audit_found`` and, with automatic recovery, requests a recovery.

The audit has no clear of its own and is reset with the sorter. It needs
none for a rebuild, because the drain cannot end before every valid slot
has been taken, which clears its counts, and before every lane engine is
idle. Each loss is reported once, at the check of the symbol whose lists
lost it. The pages and descriptors lost are in no later count, so after a
failed drain the audit does not find them again.

Resets
------

Each clock domain has its own reset synchronizer. Inside the core domain every
unit (each link, the store, the sorter with the slot audit, each egress
side, the start-up unit, the trace unit, the USB bridge and the register
block) releases through a further synchronizer of its own, so all of them leave reset together two
cycles after the domain. Each link likewise takes the transmit domain's reset
through a synchronizer of its own, so its transmit side leaves reset two
``tx_clk`` cycles after the domain. In the ``sclk_left``, ``sclk_right`` and
``hram_clk`` domains every unit takes the domain's reset through a reset
stage of its own instead, a register that the domain's reset request clears
together with the synchronizer and that releases one edge after it. Each
egress side, the trace unit, the HyperRAM controller and the HyperRAM pins
therefore leave reset together one cycle after their domain. A reset of one domain alone has these effects,
and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect of its reset alone
   * - ``rx_clk[i]``
     - link i's buffer is flushed (frames lost are counted), the fragment
       being stored is aborted, the link's receive clock monitor sees the
       stop and the link goes DOWN until the reset ends
   * - ``tx_clk``
     - requests in flight are lost and count as missed, which can make
       acquired links lost
   * - ``core_clk``
     - registers return to their reset values (links disabled, release
       disabled), except ``HRAM_STATUS``, which shows the HyperRAM
       controller's status throughout, the store, sorter and trace FIFO are emptied, the ring is
       emptied as under Emptying the ring, every link
       buffer and lane buffer is flushed, a request being sent is cut off and
       lost, ``air_time`` restarts at zero and
       the core rebases ``egress_offset`` from the running side counters
       before any link can be enabled, or runs the start-up sequence first
       when the alignment flag is set (Start-up sequence). A store
       recovery in its drain or rebuild ends with the reset and makes no
       end record, and the store builds its free list as after every reset
   * - ``sclk_left``, ``sclk_right``
     - that side's lane buffer and lanes are flushed and it resumes as
       described under Egress timing. The side counters keep running. The
       start-up sequence resets both sides in this way while it clears their
       counters
   * - ``usb_clk``
     - the bridge drops a half-received command and the reply in progress,
       and the register bus finishes any access in flight. The readout FIFO
       and the ring keep their records, and the records not confirmed are
       granted again by the next trace read (Emptying the ring). A store
       recovery runs on
   * - ``hram_clk``
     - CS# goes high at once (a burst in flight is cut off), the ring is
       emptied and its pointers return to zero, the record FIFO and the
       readout FIFO are flushed, the records discarded are added to
       ``TRACE_RING_DISCARDED``, and the controller starts again with the
       device reset, the configuration write and a calibration.
       ``HRAM_STATUS`` reads 0 until that calibration ends. Records offered
       meanwhile wait in the record FIFO or are counted as lost to a full
       FIFO. A store recovery runs on, and those of its boundary records that
       were in the ring or the FIFOs are discarded with them

Events of the ``sclk_left``, ``sclk_right``, ``hram_clk`` and ``usb_clk``
domains reach the core's counters through event crossings, one 4-bit Gray
count per kind of event. The source count is cleared only by a whole-chip
reset (``reset_n`` low or a PLL lock loss), which it takes through a
synchronizer of its own in the source domain. A reset of the source domain
alone therefore stops its events but leaves the count. After a core reset
the crossing waits three ``core_clk`` edges for its synchronizer to refill
and takes the count it then sees as already counted. A reset of either end
alone neither counts an event again nor loses one made after it. Only an
event that reaches the crossing's synchronizer before the third edge after
a core reset ends is taken as made before the reset.

A domain's reset request is a ``core_clk`` register that follows its
``SOFT_RESET`` bit one cycle later, and for the two egress sides also
``side_clear`` of the start-up sequence. It clears the domain's reset
synchronizer, and the domain's reset stages where it has them,
asynchronously. The synchronizer releases through two flops of the domain
clock and a stage one edge after the synchronizer, so the request may reach
them at any time relative to that clock, and the domain clock sets no bound on
its path. Only the core relies on
the reset, and it sees the reset only through the domain's reset bridges.
The core side of a bridge drops ``active`` on the second or third
``core_clk`` edge after the domain enters reset. After the bit is cleared it
raises ``active`` only when the handshake that starts from the domain's
released reset has completed, so nothing in the core counts cycles from the
write (Reset bridge in the cell library manual). The request is therefore
bounded in ``core_clk``. It must reach the domain's synchronizer and the
reset stages of its units within one ``core_clk`` period, and the domain's
reset must reach the core side of each bridge within one more. Every bridge
of the domain then drops ``active`` in the core by the fourth ``core_clk``
edge after the edge that sets the request, the fifth after the edge that
sets the ``SOFT_RESET`` bit.

The edge clocks, ``hram_clk_90`` and the MDIO clock enable have no reset
request of their own, so none of them is reset alone. ``hram_clk_90`` takes
the ``hram_clk`` reset through a synchronizer of its own and holds CK low
while it lasts. The ODDRX2F gearing on an edge clock and the side's divider
are reset only by the start-up sequence. The MDIO master is part of the core
domain, and a core reset ends a frame in progress with MDC low and MDIO
released.

Sorter pipeline
---------------

The sorter has one operation engine for insertions and release takes, and
eight lane engines. Only the operation engine writes the symbol table and list
table, so insertion and release never race on a list entry.

The operation engine runs one operation at a time in five cycles:

#. accept: pick a request (the release sequencer has priority over the
   collected descriptor), issue the read of the list entry of (slot, link);
#. read the slot's symbol table entry from registers;
#. list entry available (two-cycle read), decode;
#. decide: refuse, append or create;
#. write the descriptor, the list entry and the next pointer of the old
   tail of the fragment's class, or for a release take hand the list to the
   lane engine and write its list entry empty.

No bypass is needed because the next operation's list read is issued only
after the previous operation's write, and no list entry, descriptor or next
pointer is read in the cycle it is written. A release take reads the eight
lists of one slot as eight consecutive operations, and the last take of a
symbol clears its symbol table entry. Only a stored fragment creates a symbol
table entry or a list. The sequencer requests the takes of a symbol only when
the last take of the previous symbol has completed and every lane engine has
finished its list; in the reference configuration this holds with about 560
ticks to spare.

After a reset the operation engine writes every list entry empty, one per
cycle, and accepts no operation until the 256 writes are done. No stored
fragment can meet this pass, because link enables take effect only after the
store has built its free list.

An insertion is refused as released when its symbol time is not after the
symbol whose takes began last (signed comparison), whether or not the slot
still holds that symbol. A refused insertion holds the operation engine in
its last cycle until the sorter's free port is empty; the operation engine
has priority at that port over the lane engines, which are served lowest link
first. Lane engines read a descriptor and its next pointer in one read and
return the descriptor to the free FIFO after that read. The free FIFO takes
one descriptor per cycle, lowest lane engine first, and a descriptor returned
in one cycle can be allocated from the next. An insertion also holds its
last cycle until its fragment record has been taken by the trace merge, which
serves fragment records first, so this costs at most one cycle. Without holds
an operation takes five cycles and a symbol's eight takes take 40 cycles.

A take hands over the list only if the slot holds the scheduled symbol and
its list entry reads without an uncorrectable error, and an empty list
otherwise. The take hands over both classes' heads, stored counts and
expected counts in one list read, and an insertion reads the entry once and
never reads a next pointer, because each class keeps its own tail. The first take of a symbol waits until every lane
engine is idle, the take of link 7 clears the slot, and the sequencer then
advances by one period, and the origin by 32 periods after slot 31. The take
request rises in the cycle in which ``air_time`` equals
``T + DEADLINE_OFFSET + 512``. A write that lowers ``DEADLINE_OFFSET`` can
leave the take time of the next symbols in the past. The sequencer then takes
them at once, one after another, and with release enabled their lanes skip
them as late starts. If a side stops (egress not ready or its reset
bridge inactive) after a take, its lane engines abandon their lists at once
and return them. If release is disabled after a take, the fragment in
progress is finished and the rest is returned without a missing mark. Once
a lane has read the symbol's control entry, the fragment in progress is the
symbol's first fragment or mark, which the lane sends at the release cycle.
The sorter counts neither marks nor released symbols, because a lane can
still skip what it has written. The
header's deadline is ``T + DEADLINE_OFFSET`` at the take; its ECC flag is
set on a single or uncorrectable error in the descriptor, and an
uncorrectable one also poisons both header entries.

Derived sizes
-------------

The figures below use the reference symbol period of 3,570 ticks and the
register values of the reference configuration in the interface manual.

Rates. A saturated link with payload n delivers one fragment per
``0.4 (n + 70)`` ticks (n + 70 bytes of wire time at 8 ns a byte), 114,300
fragments/s at 1,024 bytes, 936 MB/s of payload on eight links. The store
write demand is 0.60 words per cycle at 1,025 bytes against one word per
cycle, and the allocator pops one page per two cycles against a demand of
0.31.

Page rounding. A payload of n bytes takes ``ceil(n / 64)`` pages. Over the
legal lengths, pages per tick of wire time peak at n = 1,409 (23 pages every
591.6 ticks, 0.03888 pages per tick); n = 1,025 gives 0.03881.

Insertion latency. A link's core side drains at least one store word per eight
cycles when all links contend, 4 bytes a tick against 2.5 bytes a tick of
arrival. Its output queue holds the next word seven cycles after a take, so
the link is ready again before its next turn at the store. A 1,440-byte
fragment takes at most 45 + 45 * 8 + 48 = 453 ticks from its commit to the end
of its insertion (header and divider, 45 words, sorter arbitration), the frame
before it has always drained by then, and the stamp, FCS and pointer crossing
add at most 10 ticks. The sorter model shows that an insertion can wait 80
cycles rather than 48 when seven other links and a take compete, which brings
the worst case to 495 ticks. With the single collector the wait runs from
``ins_valid`` to the accept cycle and stays within 80 cycles. It is made of
the descriptor being collected when ``ins_valid`` rises (4 cycles), the eight
takes (40) and the seven other links (35), because each link's beats are
collected while the operation before it runs. 512 ticks bound the insertion,
and a testbench assertion checks that bound on every fragment.
Control fragments change none of these terms: an insertion of either class is
one operation of five cycles with one list read, the length range and so the
fragment rate per link are those of data fragments, and the sorter model
checks the pipeline with the two-class list entry.

Release latency. ``RELEASE_LATENCY`` = 512 + 128 = 640 ticks (12.8 us).

Lane budget. A lane sends 3 bytes per tick, 10,710 bytes per reference
period. Admission keeps the committed bytes and the mark reserve within
``LANE_BUDGET``, so a lane never sends more than ``LANE_BUDGET`` bytes for a
symbol with a fragment, or 40 for an empty list. ``LANE_BUDGET`` = 10,694
admits ten 1,024-byte data fragments of a symbol without control (10 *
1,064 + 40 = 10,680 with a data mark still due) and refuses an eleventh.

A saturated link sends at most 3,570 x 2.5 = 8,925 bytes of wire time per
period, and a fragment's n + 40 lane bytes are fewer than its n + 70 bytes of
wire time, so it commits at most 8,925 lane bytes per symbol, 8.2 fragments
of 1,024 bytes. A data fragment is admitted against the control reserve
when the bytes committed after it are at most 10,694 - 80 - 1,480 = 9,134,
and a control fragment when they are at most 10,694 - 80 = 10,614, so a
saturated link never has a fragment refused by a reserve. The class limit of
14 fragments is never reached either, since ``LANE_BUDGET`` / 1,064 is 10.

With both classes the reserves decide. Nine 1,024-byte data fragments
(count 10) and one control fragment (count 2), data first, are admitted as
eight data fragments (8,512 bytes, the ninth would need 8,512 + 1,064 + 80 +
1,480 = 11,136) and the control fragment (9,576), and the lane sends 9,576
bytes and two marks, 9,656 bytes in all. With the control fragment first,
seven data fragments are admitted (8,512 bytes) and the eighth is refused.
Without the reserves the ten fragments would commit 10,640 bytes and the two
marks would bring the lane to 10,720 bytes, more than it sends in a period.

Control class size bar. The requirements let the second release priority
grow the sorter and the egress framer by no more than a tenth each. Both are
measured out of context, ``fh_sorter`` and one ``fh_egress_side``, in LUT4s
and block RAMs, the resources of the requirements' unit table, against the
release 1.0 figures of the release run of commit e93d31b. Every change made
to these units after that run counts, whatever its reason. A tenth of 9 or
of 4 block RAMs is less than one, so neither unit may add a block RAM.

.. list-table:: Size bar
   :header-rows: 1

   * - Unit
     - LUT4 (release 1.0)
     - Flip-flops (release 1.0)
     - Block RAMs (release 1.0)
     - LUT4 bar
     - Block RAM bar
   * - ``fh_sorter``
     - 6,590
     - 5,533
     - 9
     - 7,249
     - 9
   * - ``fh_egress_side``
     - 2,151
     - 3,254
     - 4
     - 2,366
     - 4

The control class keeps both units within the bar in the release 2.0 run
(commit 8796b2d), as in run ooc-13 (commit 9725435, sorter 7,054 LUT4). The
lane engines of the sorter build every header and mark, so the class bit and
the control marks cost the egress side nothing.

.. list-table:: Growth of the control class
   :header-rows: 1

   * - Unit
     - Release 1.0 (LUT4, FF, block RAMs)
     - Release 2.0 (LUT4, FF, block RAMs)
     - LUT4 growth
     - Bar (LUT4, block RAMs)
   * - ``fh_sorter``
     - 6,590, 5,533, 9
     - 7,063, 5,773, 9
     - +7.2%
     - 7,249, 9
   * - ``fh_egress_side``
     - 2,151, 3,254, 4
     - 2,151, 3,254, 4
     - 0
     - 2,366, 4

List entry and descriptor width. The list entry holds 64 data bits and 8
check bits, the width of the two block RAMs that held the 49 bits and 7 check
bits of a single-class entry. The class bit takes one of the six spare data
bits of the descriptor's two 64-bit SECDED groups, so the descriptor table
keeps its four block RAMs. The stored counts fit 4 bits because a class
holds at most 14 fragments, and the expected counts are saturated at 15 for
the same reason.

Store hold and the largest delay spread. Let r = 0.03888 pages per tick per
link, P = 3,570 ticks, ``WINDOW_LATE`` = 100 ticks and R = 640 ticks. The
remote ends send symbol T during the period before T. Just before the
release of symbol T, link L holds everything that arrived since the start of
symbol T's arrival at ``T - P + d_L``, which is
``r (d_max - d_L + WINDOW_LATE + R + P)`` pages with ``DEADLINE_OFFSET =
d_max + WINDOW_LATE``. With seven links at the smallest delay and one at the
largest, and a quota that lets one misbehaving link hold as much as a
well-behaved one, ``8 r (S + 4,310) <= 3,071``, so the spread S may reach
5,563 ticks. The specification takes S = 5,500 ticks (110 us) and
``LINK_PAGE_QUOTA`` = 384 pages. Without the quota case seven links could
absorb 6,358 ticks.

The requirements put the store at about 190 us of full aggregate traffic and
let that figure set the spread. The store's 3,071 pages hold 3,071 / (8 r) =
9,873 ticks, 197 us, of saturated traffic at the worst length. The spread is
smaller than that because each link also holds a symbol period of
accumulation, the late window and the release latency, 4,310 ticks in all.

Buffer depths. A link buffer of 4 KiB holds two maximum frames plus the
frame being received; a link drains at 4 bytes a tick against 2.5 arriving,
so it holds at most one complete frame and the frame in progress. A lane
region of 2 KiB holds more than one maximum egress fragment (1,476 bytes) and
covers 683 ticks of draining against a refill delay of at most 8 cycles of
side arbitration and 4 cycles of pointer crossing.

Store recovery outage. The outage on a link after a rebuild is
(d - t) + 3,074 ticks (Store recovery), so it is bounded by the drain,
d - t. The last fragment
that the drain waits for is judged in cycle t + 1 at the latest. It is held
longest when it is early by the whole hold limit, with its deadline
``HOLD_LIMIT`` after its arrival stamp. An on-time fragment is held at most
``DEADLINE_OFFSET + WINDOW_EARLY`` = 9,400 ticks with a delay estimate of
zero or more, which is less. The stamp is the time of the frame's last byte
and lags ``air_time`` by at least a tick. The parser reads the frame's
descriptor word only after that byte, and the verdict comes at least 40
cycles after that read (four header words, then the division, which starts
in the next cycle and is valid 35 cycles later), so the stamp lies at least
42 ticks before the verdict, at or before t - 41.

The takes of the symbol begin 512 ticks after the deadline (the insertion
bound), the last of the eight within 40 cycles, and the release follows 128
ticks after the first. A lane engine gets at least 4 bytes a tick, its share
of one store word a cycle among eight and of one lane buffer entry a cycle
among four, and its lane sends 3 bytes a tick from the release. A lane
engine whose list commits at most ``LANE_BUDGET`` bytes therefore has its
last entry picked ``LANE_BUDGET / 4`` ticks after its take, or, when its
2 KiB region has filled first, once the lane has no more than the region
left to send, ``(LANE_BUDGET - 2,048) / 3`` ticks after the release. The
return tail after that takes at most 40 cycles:

* the region's refill delay, 12 cycles;
* 11 cycles from the pick of the last entry to the decision: the store read
  until the lane engine ends the fragment (7), the chain into the free port
  (2), the store's return register (1) and the registered idle terms (1);
* 17 cycles more when the chain returned lets the allocator refill its
  prefetch queue from an otherwise empty free list (eight pops, one every
  two cycles, and the two cycles of the last one's read).

The tail stays within the 41 ticks between the stamp and cycle t, so it
adds nothing, and the drain lasts at most::

    HOLD_LIMIT + 512 + max(128 + ceil((LANE_BUDGET - 2,048) / 3),
                           40 + ceil(LANE_BUDGET / 4))

ticks, the region term ruling when ``LANE_BUDGET`` is above 7,136. In the
reference configuration this is 10,000 + 512 + 128 + 2,882 = 13,522 ticks,
and the outage is at most 13,522 + 3,074 = 16,596 ticks (332 us, 4.65
symbol periods). The bound leaves out the cycles in which the operation
engine, busy with the trace-only insertions of fragments cut off or dropped
or with the takes of a later symbol, keeps ``drain_idle`` low after the last
return (Known limits).

``RECOVERY_MARGIN`` must cover the bound less ``HOLD_LIMIT``, 3,522 ticks in
the reference configuration, and its reset value of 4,000 leaves 478 ticks,
which also cover the wait for the operation engine. Because the drain time limit adds ``HOLD_LIMIT`` itself, it follows the hold
limit up to its largest value of 30 symbol periods with no change to the
margin. The margin depends only on ``LANE_BUDGET``, and its 16 bits hold the
largest need, 21,803 ticks at a ``LANE_BUDGET`` of 65,535. A configuration
whose ``DEADLINE_OFFSET + WINDOW_EARLY`` exceeds ``HOLD_LIMIT`` must add the
difference to the margin, and a ``HOLD_LIMIT`` lowered shortly before a
request leaves fragments held under the old value, which the limit does not
cover.

Trace bandwidth. Eight saturated links produce 914,000 fragment records per
second, 14.6 MB/s, and exchanges at the reference period of 12,500 ticks add
0.5 MB/s, about 15 MB/s in all. Writing and reading the ring needs 32 MB/s
against 140 MB/s, 70% of the HyperRAM's 200 MB/s at 100 MHz DDR on eight
bits. At 16-record bursts the bus reaches 90% to 92% (HyperRAM
controller). The record FIFO of 512 records holds 541 us of full-rate records
(946,000 records a second with the exchanges), which covers a calibration
(about 33 bursts of 16 words, under 20 us) and the start-up of the device,
but not the 655 us wait before a failed calibration is retried, which can
lose about 110 records at full rate, counted.

USB readout. The FT600 in 245 synchronous FIFO mode moves one 16-bit word per
100 MHz clock, and the bridge writes one word every second clock (USB
bridge), 50 million words a second. A trace read answers with 2 words and 8
words per record, so the 946,000 records a second of full rate need 7.6
million words a second, 15% of the bridge's rate, plus the replies' headers.
A host that sends a trace read of 4,096 records once a millisecond is granted
the records written since the previous grant, about 946, which the limit of
4,096 does not cut. The reply is 2 + 8 x 946 = 7,570 words, 151 us at the
bridge's rate if TXE# stays low, so it ends well inside the millisecond.

The reply is fetched while it goes out. The bridge empties the 64 records of
the readout FIFO in 64 x 8 x 20 ns = 10.2 us, and a read burst of 16 records
takes about 150 ``hram_clk`` cycles (1.5 us), so the controller refills the
FIFO faster than the bridge drains it, and the reply pauses only for the tail
of its grant, whose last records can wait up to 1,024 cycles (10.2 us) for
the flush age, and for write bursts and calibrations. The ring then holds at
most the records of one millisecond and one reply, under 2,000, against
524,288, so admission refuses none. A host that falls behind catches up at
up to 4,096 - 946 = 3,150 records a millisecond, and a reply of 4,096
records takes 655 us at the bridge's rate. The host's own time per command
(USB scheduling, driver and software) is not known here; the budget needs it
below 1 ms less the reply time.

Known limits
------------

* The board leaves the FT600's SIWU# input without an FPGA pin; it is pulled
  high on the board, so ``usb_siwu_n`` stays unconnected in the shell.

* The receive and transmit stamps come from synchronized copies of
  ``air_time`` and carry one to three ticks of lag, which the windows absorb.
* A duplicate fragment (same sequence number) is stored twice.
* The bridge writes one word every second ``usb_clk`` cycle, half the FT600's
  rate, because the outcome of a write is known only one cycle after its
  edge (USB bridge).
* A reply pauses while its next record is still in HyperRAM. While
  ``HRAM_STATUS.ready`` is low after a failed calibration nothing is
  fetched, so the reply, and every command behind it, waits until a
  calibration passes (retried every 655 us) or until a core or ``hram_clk``
  reset empties the ring, after which the rest of the reply is sent as zero
  records. A calibration that never passes again holds the bridge until such
  a reset, and the host cannot request one through the bridge meanwhile.
* A store recovery cuts off every fragment that would be stored, on all
  eight links, from the drain start to the rebuild end, for up to the
  outage of Derived sizes, and the lanes send marks for those symbols. It
  replaces a leak that cuts off about a third of one link's fragments until
  a core reset (Memory errors).
* A drain that reaches its time limit keeps its leak, and nothing raises
  a second event for it. The slot audit reports each loss once, so it does
  not find the leak again either, and the leak lasts until a host start or
  a core reset.
* The drain bound of Derived sizes leaves out the wait for a cycle in which
  the operation engine was idle. Trace-only insertions of fragments cut off
  or dropped, and the takes of a later symbol, each keep it busy for five
  cycles, so a burst of them at the last return delays the decision by
  their number times five cycles. ``RECOVERY_MARGIN`` covers this, but an
  outage can exceed the derived bound by that much.
* Every insertion and every take that reads an uncorrectable list entry
  raises a leak event, also when the entry held no list, so an upset in an
  unused entry starts a recovery that reclaims nothing. The drain does not
  wait for the take of a slot without a symbol, so an insertion and the
  later take that read the same unused entry can start two such recoveries.
* A next-page or descriptor free FIFO entry that SECDED miscorrects (three
  or more bit errors) is seen by no decoder and by no slot count, and can
  hand out a page or a descriptor that is still held.
