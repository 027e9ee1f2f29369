Verification
============

The top-level testbench drives the eight RGMII peers, decodes both LVDS sides
and reads the trace and the registers through the USB bridge. It writes what
it saw into a run directory. The Python reference model (package ``fhmodel``
under ``model/``) reads the run directory and decides, from the stimulus and
the times the DUT recorded, every fragment's flags and reason, every response's
result and estimate, and the exact content, order and timing of the egress
lanes. The check passes only when every record agrees with the model and at
least one fragment, one estimate and one symbol were compared.

The check is run from the repository root::

    PYTHONPATH=model python3 -m fhmodel.check RUN_DIR [--verdicts FILE]

It prints its counts and every mismatch, and exits with 0 on a pass, 1 on a
mismatch and 2 when a file or line is missing or cannot be parsed, or when
the run is empty. ``--verdicts`` also writes one verdict per trace record
(Host mode).

Run directory
-------------

A run directory holds six files. The testbench writes them when the run ends.
A host-mode run also holds ``stamps.jsonl`` and ``transport.log`` (Host
mode), which the check does not read.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``config.json``
     - case name, register values, peer settings, time base and event
       schedule
   * - ``stimulus.jsonl``
     - every frame a peer put on the wire
   * - ``requests.jsonl``
     - every delay request the DUT sent, as seen by the peer
   * - ``trace.jsonl``
     - every trace record the host read, in the order read
   * - ``egress.jsonl``
     - every egress fragment and missing mark decoded at the LVDS pins
   * - ``registers_end.json``
     - register reads after the run

The ``.jsonl`` files hold one JSON object per line, and every line ends with a
newline. An empty line is an error. A file with no lines is allowed (a run
without requests, for example). Every key listed below is required, and keys
not listed are ignored. Numbers are JSON integers, never strings. Times in
picoseconds (keys ending in ``_ps``) are simulation times and may exceed 32
bits. Times in ticks and every other 32-bit field are unsigned, 0 to
2^32 - 1. Hex strings use digits and the letters a to f in either case,
without a prefix.

``config.json``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``case``
     - string
     - name of the case
   * - ``tick_ps``
     - integer
     - length of one tick (20,000)
   * - ``timebase``
     - list
     - air time reference points, see below
   * - ``registers``
     - object
     - parameter registers by name, see below
   * - ``links``
     - list of 8
     - peer settings, see below
   * - ``expect_no_drop``
     - boolean
     - true when the case must not lose a fragment to a resource
   * - ``recovery``
     - object
     - optional, what the case expects of its store recoveries, see below
   * - ``events``
     - list
     - event schedule in time order, see below
   * - ``end_ps``
     - integer
     - time at which the testbench stopped recording

Each ``timebase`` entry is an object ``{"time_ps": t, "air_time": A}``. It
states that ``air_time`` took the value A at the ``core_clk`` rising edge at
time t. Until the next entry, ``air_time`` at any time u is
``(A + floor((u - t) / tick_ps)) mod 2^32``. The first entry gives the origin
of the run (the ``air_time = 0`` point after the core reset). The testbench
adds an entry for every ``air_time`` load, at the edge at which the load took
effect, and for the restart at zero after every core reset. Entries are in
increasing time.

``registers`` holds the value of each of these registers, as written before
the first link was enabled: ``DEADLINE_OFFSET``, ``WINDOW_EARLY``,
``WINDOW_LATE``, ``HOLD_LIMIT``, ``SYMBOL_PERIOD``, ``SYMBOL_ORIGIN``,
``LANE_BUDGET``, ``LINK_PAGE_QUOTA``, ``EXCHANGE_PERIOD``, ``OUTLIER_LIMIT``
and ``ESTIMATOR``, and optionally ``RECOVERY_MARGIN``, which is taken as its
reset value of 4,000 when absent. Names are those of the interface manual and
values are the full 32-bit register values. ``CONTROL`` and
``RECOVERY_CONTROL`` are not listed here. Every write of them is an event.

``recovery`` holds any of the keys below. A key that is absent is not
compared, except ``failed``, whose default is 0. The keys let a case state
what the model cannot derive from the run directory, such as a leak planted
without a ``memory_error`` event.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``count``
     - integer
     - store recoveries the run must start, counted once for all links
   * - ``failed``
     - integer
     - of these, the recoveries that must end with a failed drain
   * - ``cause``
     - 0 to 8
     - ``RECOVERY_STATUS.cause`` at the end of the run
   * - ``merged``
     - integer
     - ``RECOVERY_COUNT.merged`` at the end of the run
   * - ``reclaimed_pages``, ``reclaimed_descriptors``
     - integer
     - the two fields of ``RECOVERY_RECLAIMED`` at the end of the run
   * - ``audit_found``, ``audit_slot``
     - boolean, 0 to 31
     - the slot audit fields of ``RECOVERY_STATUS`` at the end of the run

Each ``links`` entry is ``{"link": L, "delay_ps": d, "ppm": p, "respond":
r}``: the one-way delay of the peer's cable in ps, the peer clock's offset in
parts per million (an integer, signed), and whether the peer answers delay
requests. The check only reports these values.

Each ``events`` entry has ``time_ps`` and ``kind``, and the keys of its kind:

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Keys
     - Meaning
   * - ``register_write``
     - ``name``, ``value``
     - the host sent a register write (``time_ps`` is when its last word
       left the host). Every ``CONTROL``, ``RECOVERY_CONTROL`` and
       ``RECOVERY_MARGIN`` write is listed, including those of the set-up
       and in host mode, and so is every write of a parameter register after
       a core reset, and in host mode every write of a parameter register
       before the first link enable. Writes of ``SOFT_RESET``,
       ``ECC_INJECT`` and ``AIR_TIME_LOAD`` may be listed, and their effects
       are given by ``reset`` and ``ecc_inject`` events and ``timebase``
       entries
   * - ``reset``
     - ``domain``, ``end_ps``
     - the domain's synchronized reset at ``fh_core`` was low from
       ``time_ps`` to ``end_ps``. ``domain`` is ``rx0`` to ``rx7``, ``tx``,
       ``core``, ``sclk_left``, ``sclk_right``, ``usb`` or ``hram``
   * - ``carrier``
     - ``link``, ``up``
     - the peer changed the RGMII in-band link status to ``up`` (boolean)
   * - ``rx_clock``
     - ``link``, ``running``
     - the peer stopped (``false``) or restarted (``true``) its receive
       clock
   * - ``ecc_inject``
     - ``error``
     - an ``ECC_INJECT`` write with ``single`` or ``double``
   * - ``memory_error``
     - ``memory``, ``error``, ``link``, ``seq``, ``symbol_time``
     - the testbench flipped bits of a word in a memory (see Memory error
       injection). ``link``, ``seq`` and ``symbol_time`` name the fragment
       and lane symbol that the word belongs to, and are -1 where they do
       not apply
   * - ``egress``
     - ``running``
     - ``STATUS.egress_running`` changed to ``running`` (boolean). Listed
       in host mode only

An event of another kind makes the check fail.

``stimulus.jsonl``
~~~~~~~~~~~~~~~~~~

One line per frame that a peer put on the wire, including frames with a bad
FCS, in increasing ``start_ps`` (ties in any order).

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``link``
     - 0 to 7
     - link of the peer
   * - ``kind``
     - string
     - ``fragment``, ``response`` or ``other``
   * - ``fcs_ok``
     - boolean
     - the FCS sent is the frame's correct FCS
   * - ``ethertype``
     - integer
     - EtherType sent
   * - ``frame_bytes``
     - integer
     - bytes from the destination address to the last FCS byte
   * - ``header``
     - 64 hex digits
     - the 32 bytes that follow the EtherType, in wire order (the first two
       digits are byte 0). Missing bytes of a shorter frame are given as 00
   * - ``start_ps``
     - integer
     - time the first preamble byte reached the DUT's RGMII receive pins
   * - ``end_ps``
     - integer
     - time the last FCS byte had been transferred at those pins

A line of kind ``fragment`` also has ``seq``, ``symbol_time``, ``length``,
``frag_index``, ``frag_count``, ``control`` and ``other_count``. ``control``
is a boolean, true for a control fragment (header byte 0 is 0x14) and false
for a data fragment (0x11). ``other_count`` is header byte 22, the count of
the other class. A line without ``control`` and ``other_count`` is read as a
data fragment with ``other_count`` 0, so run directories written before
control fragments existed still load. A line of kind ``response`` also has
``exchange_seq``, ``t1``, ``t2`` and ``t3``. These values must agree with
``header``, so a control fragment whose line lacks ``control`` is rejected.
A frame that the DUT must count as a header error has kind ``other``, and so
has every frame with a bad FCS that is not a well-formed fragment or
response. The check classifies each frame itself (see Frame
acceptance) and rejects a line whose kind disagrees.

``requests.jsonl``
~~~~~~~~~~~~~~~~~~

One line per delay request frame the DUT sent, in increasing ``time_ps``.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``link``
     - 0 to 7
     - link that sent it
   * - ``exchange_seq``
     - 0 to 65,535
     - header bytes 6 and 7
   * - ``t1``
     - 32-bit
     - header bytes 8 to 11
   * - ``fcs_ok``
     - boolean
     - the frame was a well-formed request with a correct FCS
   * - ``time_ps``
     - integer
     - time the first preamble byte left the DUT's RGMII transmit pins

``trace.jsonl``
~~~~~~~~~~~~~~~

One line per trace record, in the order the trace unit emitted them. The
testbench checks that the host read every admitted record through the USB
trace command in the same order (HyperRAM trace path). In host mode the
lines are the records of the trace replies as the FT600 model gave them, in
the order the host read them, which is the ring's order of the records
admitted.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``record``
     - 32 hex digits
     - the 128-bit record with byte k in bits 8k+7..8k, most significant
       digit first, as ``$sformatf("%032h", record)`` prints it
   * - ``time_ps``
     - integer
     - time the trace unit emitted the record (nondecreasing), in host mode
       the time the FT600 model gave its last word

``egress.jsonl``
~~~~~~~~~~~~~~~~

One line per egress fragment or missing mark decoded at the LVDS pins, in
nondecreasing ``start_ps``. A line is written when the fragment's CRC and the
idle bytes after it have been received.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``side``
     - string
     - ``left`` or ``right``
   * - ``lane``
     - 0 to 3
     - lane within the side (pairs 2k and 2k+1)
   * - ``link``
     - 0 to 7
     - the lane's link, lane for the left side and 4 + lane for the right
   * - ``start_ps``
     - integer
     - start of the first bit of the first delimiter byte on pair 2k
   * - ``header``
     - 64 hex digits
     - the 32 header bytes as received, byte 0 first
   * - ``payload_bytes``
     - integer
     - payload bytes taken, which is the header's length field
   * - ``payload_ok``
     - boolean
     - the payload equals the generator's bytes for the header's link,
       sequence number and length (true for a missing mark)
   * - ``crc_ok``
     - boolean
     - the 4 bytes after the payload equal the CRC-32 of header bytes 4 to
       31 and the payload
   * - ``violations``
     - list of strings
     - lane errors since the previous line of this lane, empty when clean:
       ``training`` (a training byte after the first fragment), ``idle``
       (fewer than 4 idle bytes after the previous fragment), ``fill`` (a
       byte other than 0x00 or 0x11 between fragments), ``delimiter`` (a
       broken start delimiter)

``registers_end.json``
~~~~~~~~~~~~~~~~~~~~~~

An object ``{"time_ps": t, "registers": {...}}`` read after the run. The
registers are ``STATUS``, ``LINK_ESTIMATE[L]``, ``LINK_STATE[L]``,
``LINK_COUNT[L][k]``, ``COUNT[k]`` and ``CLASS_COUNT[L][k]`` for every link L
and every counter k, named with their indices as shown (``CLASS_COUNT[3][5]``,
for example), and ``RECOVERY_STATUS``, ``RECOVERY_COUNT``,
``RECOVERY_RECLAIMED`` and ``RECOVERY_CUTOFF[L]``. A run directory without
any ``CLASS_COUNT`` key is accepted and its class counters are not compared.
When one is present, all 64 must be. The same holds for the eleven recovery
registers.

The testbench reads them after the last symbol of the run has been released
and sent and the trace has been drained.

Rules for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The parameter registers are written before the first link is enabled and are
not written again, except after a core reset, which returns them to their
reset values. The testbench then writes every one of them again with the value
listed in ``registers`` before it enables a link. The check treats any other
write of a parameter register, a link enabled after a core reset before all of
them were written again, or a write of any register other than ``CONTROL``,
``SOFT_RESET``, ``ECC_INJECT``, ``AIR_TIME_LOAD``, ``RECOVERY_CONTROL`` and
``RECOVERY_MARGIN``, as unsupported and fails. A parameter write of the
listed value made before the first link enable and before any core reset sets
the run up and is accepted. The recording ends with no store recovery
running. Outside host mode ``CONTROL.release_enable`` is set only after
``STATUS.egress_running`` reads 1. The recording continues until every
symbol that holds a stored fragment has been sent, at least one symbol
period after its release time in simulation time, also across a later
``air_time`` load, because the check fails a run that ends before a stored
fragment has left.

Payload generator
-----------------

The payload of fragment (link L, sequence number s, length n) is generated by
a 32-bit xorshift. The state starts at ``s ^ 0x2545F491 ^ (L * 0x9E3779B9)``
(32-bit product), replaced by 0x2545F491 if it is zero. Before each group of
four bytes the state steps::

    x = x ^ (x << 13);  x = x ^ (x >> 17);  x = x ^ (x << 5);   (32 bits)

and the group is the new state, low byte first. The payload is the first n
bytes of the groups. Link 0, sequence 0 starts with the bytes
``3a b6 24 e1``, and link 5, sequence 1,000 with
``f2 f1 2c 35``.

Reference model
---------------

The model replays each link on its own, in the wire order of the frames with
a good FCS, and compares every decision with the DUT's record of it. Times
from the DUT (arrival stamps, t1 and t4) are taken as recorded after a bound
against the pins. All time arithmetic is 32-bit with signed differences, as in
the specification.

Frame acceptance
~~~~~~~~~~~~~~~~

A frame with a bad FCS counts as an FCS error and never reaches the link
buffer. Every other frame is read from the link buffer and counts toward the
frame count of the link event records. It is a fragment when its EtherType is
0x88B5, its version is 1, its type is 1 (data) or 4 (control), its length is
1,024 to 1,440, its frame is ``50 + length`` bytes long and its fragment
index is below a nonzero fragment count. It is a response when the type is 3,
the length field is 0 and the frame is 64 bytes long. Every other frame,
including a delay request sent by a peer, is a header error. The flags and
reserved bytes are not checked, byte 22 of a fragment is never a reason for a
header error, and a response's exchange sequence is header bytes 6 and 7.

Records and stamps
~~~~~~~~~~~~~~~~~~

The fragment records of a link, in trace order, belong to its fragments in
wire order, and each must carry the frame's sequence number, fragment index
and class (bit 4 of byte 1 set for a control fragment). The exchange records of a link belong to its responses in the same way
and must carry the response's exchange sequence and t1. A frame without its
record and a record without its frame are mismatches, except near a reset
(see Resets). A frame lost to a link buffer overflow is therefore a mismatch,
because the buffer drains faster than a link can fill it.

An arrival stamp or t4 must lie within -5 to +2 ticks of ``air_time`` at the
frame's ``end_ps``, and t1 within the same bounds of ``air_time`` at the
request's ``time_ps``. The bounds cover the one to three ticks of stamp lag and
the RGMII conversion in the shell.

Fragment judgement
~~~~~~~~~~~~~~~~~~

A fragment is judged against the link state and the estimate left by every
earlier frame of its link, with the rules and order of the specification. The
symbol schedule is continuous within one time base entry. It starts from
``SYMBOL_ORIGIN`` taken within 2^31 ticks of the entry's ``air_time``, so it
follows the sorter's moving origin across the wrap. The judgement gives the
late, early and expired flags and one of the reasons stored, expired, early
beyond the hold limit, not acquired, link disabled, out of range, off schedule
and lane budget. The stored flag must equal a reason of 0, and the deadline
field must be ``T + DEADLINE_OFFSET`` for every fragment. From a core reset
until ``DEADLINE_OFFSET`` is written again the register holds its reset value
of 5,700 ticks. A frame that ends from 517 ticks before that write to 21
ticks after it may carry either value, because a fragment is judged within
the insertion bound of its arrival and a write takes effect within 16 ticks.
The same holds from the start of a run that lists its set-up writes until
the first write of ``DEADLINE_OFFSET``.

Out of range, off schedule and link disabled carry no flags. A link that is
not acquired judges with its current estimate, which is zero while the
estimate is invalid. It keeps the flags and gives the reason not acquired in
place of stored, expired and early beyond the hold limit.

While a store recovery runs on its link, a fragment that the judgement stores
is cut off instead (Store recoveries). Otherwise it is refused for the lane
budget when its class already holds 14 fragments of the symbol and link, or when
``committed + n + 40 + M + C > LANE_BUDGET``. Here ``committed`` is the sum
of ``n + 40`` over the fragments of both classes already stored in the same
symbol and link, M is 40 for each class whose stored count would still be
below its expected count after the insertion, and C is 1,480 for a data
fragment while fewer control fragments would be stored than expected, else
0. The first fragment stored for a symbol and link sets the expected count
of its own class from byte 21 and that of the other class from byte 22,
each saturated at 15, and later fragments do not change them. When
``expect_no_drop`` is false, the DUT may instead drop a fragment that the model
stores with the reasons table conflict, no descriptor, no space, over quota or
aborted, and the model then follows the DUT. A leak allows some of these
reasons in every case for a time (Store recoveries). The reason "released" is
always a mismatch.

Exchanges and link states
~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps each link's state, estimate, count of accepted measurements
and count of misses as the specification's state table states. A response is
expected when the link is ACQUIRING or ACQUIRED and its exchange sequence
equals that of the latest request in ``requests.jsonl`` whose t1 is before the
response's t4. A response that arrives at most 520 ticks before the next
request's t1 can meet that request in either order, and the model accepts
either outcome. A request that follows an unanswered one counts a miss.

Each exchange record must carry the result and the estimate that the model
computes. The estimate after a response that makes the link lost is 0.
Consecutive requests of a link in one state must be ``EXCHANGE_PERIOD`` ticks
apart within 52 ticks, the longest a request can wait behind the second trace
record of a response, and a request must not start more than 16 ticks after
the link left ACQUIRING or ACQUIRED.

A request issued during a transmit reset never reaches the pins, and one that
starts at most 672 ns (one request frame) before the reset can be cut into a
malformed frame. Either uses up its exchange sequence number. When the
sequence of two requests in ``requests.jsonl`` skips k numbers across a
transmit reset, the model counts the k requests between them as sent and
unanswered, and their spacing must be k + 1 periods. A malformed request in
that window is not a request of its own.

The model predicts the link event records for acquisition (cause 5) and for a
loss by outliers (cause 4), including their frame counts. The other causes are
applied at the frame count that the record carries and are checked for
plausibility:

.. list-table::
   :header-rows: 1

   * - Cause
     - Accepted when
   * - register
     - a ``CONTROL`` write with the link's enable bit set to match the new
       state lies within 2,000 ticks before the record's ``air_time``
   * - carrier, receive clock, link up
     - a ``carrier``, ``rx_clock`` or reset event of the link, in the matching
       direction, lies within 2,000 ticks before the record's ``air_time``
   * - missed responses
     - the model has counted ``loss_count`` misses in a row, missed
       responses and outliers together

Causes 7 to 9 are the boundaries of a store recovery, which the next section
covers.

Store recoveries
~~~~~~~~~~~~~~~~

Each link places the store recoveries from its own link event records, in
its frame order. A record with cause 7 (drain start) starts a recovery at the
frame count it carries, and a record with cause 8 (end after a rebuild) or 9
(end after a failed drain) ends it at its count. The counts follow the rules
of every link event record: they count every frame read (fragments,
responses and header errors) and restart at every flush of the link buffer.
A fragment read after the count of the drain start and no later than the
count of the end is cut off when the judgement would store it. It must then
carry reason 16 with the stored flag clear and its late and early flags. The
judge's own outcomes (expired, early beyond the hold limit, not acquired,
link disabled, out of range and off schedule) keep their reasons. A fragment
cut off is not checked against the lane budget and does not join its list,
so its lane sends a mark in its place. One whose link buffer word was
uncorrectable (``link_payload``) may carry reason 14 or 16, because the link
finds the error only while it reads the words, after the verdict, and one
near a flush of its link buffer may carry reason 13 (aborted).

A boundary record must carry the link's state unchanged. One made between a
response's verdict and the state change that the response causes carries
the state before the change and comes before the change's record, and the
model accepts it there. A drain start while a recovery runs on the link and
an end without a drain start are mismatches. A core reset ends a recovery
without an end record.

Every link makes its boundaries in the same cycles, enabled or not, so every
link must show the same recoveries with the same ``air_time`` and end cause.
The model takes the recoveries that most links show as those of the run and
reports every other link at its first differing record.

The outage of a recovery is the ``air_time`` of its end record less that of
its drain start. An end after a rebuild must come within the derived bound,
in ticks, with ``HOLD_LIMIT``, ``DEADLINE_OFFSET``, ``WINDOW_EARLY`` and
``LANE_BUDGET`` in force at the drain start (the larger value where a core
reset leaves two possible)::

    hold   = max(HOLD_LIMIT, DEADLINE_OFFSET + WINDOW_EARLY)
    drain  = hold + 512 + max(128 + ceil((LANE_BUDGET - 2,048) / 3),
                              40 + ceil(LANE_BUDGET / 4)) + 34
    outage <= drain + 3,072 + 2

The terms are those of the specification's drain bound (Derived sizes): the
longest hold of a fragment judged before the drain start, the insertion
bound to its take, and the last entry of its lane engine, written either
once the lane has no more than its 2 KiB region left to send at 3 bytes a
tick from the release 128 ticks after the first take, or at 4 bytes a tick
from the last of the eight takes 40 ticks after the first. The return tail of
34 ticks, from that entry to the drain-end decision, is added here rather
than covered by the lead of the fragment's arrival stamp over the drain
start, which the model does not see. The 3,072 ticks are the free-list build
and the 2 are the registered clear before it and the end decision after it. The hold term also takes
``DEADLINE_OFFSET + WINDOW_EARLY``, because a fragment that is not early is
stored whatever its hold, for delay estimates of zero or more. In the
reference configuration the drain term is 10,000 + 512 + 3,010 + 34 = 13,556
ticks and the outage bound 16,630 ticks (332.6 us), 34 ticks above the
specification's figure because of the tail.

An end after a rebuild must also come at least 3,074 ticks after the drain
start, and at least 3,074 ticks after the take (``T + DEADLINE_OFFSET +
512``) of every symbol whose list, on any link, held a fragment stored
before the drain start, because the drain cannot end while a list holds a
fragment. An end after a failed drain must come exactly ``HOLD_LIMIT +
RECOVERY_MARGIN`` ticks after the drain start, with both values taken at the
drain start. A ``RECOVERY_MARGIN`` write within 16 ticks before the drain
start allows the old and the new value. Each of these bounds is reported on
the end record, with the field ``air_time``.

A recovery must have a request. One is a ``RECOVERY_CONTROL`` write with
``start`` set within 2,000 ticks before the drain start. The other, with
``auto_enable`` set at the drain start (its reset value, or the value of the
last ``RECOVERY_CONTROL`` write since the last core reset), is a leak event
that no rebuild has freed, or a case that gives ``recovery.count``. A leak
event is an uncorrectable ``memory_error`` in ``store_alloc_both``,
``sorter_descriptor_both``, ``sorter_list_insert``, ``sorter_list_take``,
``sorter_next`` or ``sorter_free``. A leak planted without a
``memory_error`` event, as for the slot audit, needs ``recovery.count``.
Every write with ``start`` set must also start a recovery within 2,000 ticks
or fall within a running one, which merges it. The run must show
``recovery.count`` recoveries when the case gives it, and exactly
``recovery.failed`` of them (0 by default) must end with a failed drain, so
an unexpected failed drain fails the check. A recovery with no end and no
core reset after it fails the check too.

A leak lets the DUT refuse a fragment that the judgement stores with no
space, over quota or no descriptor on every link, also in a case with
``expect_no_drop``, from 512 ticks before the leak event until the link's
first end after a rebuild that follows the event. After that end the store
is whole again (3,071 pages and 256 descriptors), so such a refusal is a
mismatch again, unless ``expect_no_drop`` is false. A failed drain keeps the
leak. The rule of an uncorrectable list entry at an insertion (Memory
errors) also ends at that rebuild end.

Release
~~~~~~~

A symbol is due on the egress when its take time (``T + DEADLINE_OFFSET +
512``) is at least 17 ticks after the ``CONTROL`` write that set
``release_enable``, and its release time plus one symbol period lies before
the next write that clears it, the next core reset or ``end_ps``. A symbol
taken within 17 ticks of such a write, or whose sending overlaps the end of
the interval, may be present or absent. Every lane must send every due symbol
once, in release order, and nothing else. When the run lists ``egress``
events, release also needs ``STATUS.egress_running``: the interval starts at
the later of the write and the rise of ``egress_running``, and a fall of
``egress_running`` ends it as a core reset does, because the sorter returns
the lists of a symbol taken while the egress is not running and sends
nothing.

A symbol whose sending overlaps a write that clears ``release_enable`` may
also end after any of its lines, because the lane finishes the fragment in
progress and returns the rest of both lists without a mark. The lines it
sends must then equal the first lines the model expects for it. A symbol cut
by a core reset, a side reset, an ``air_time`` load or the end of the run is
sent whole or not at all.

An ``air_time`` load ends the takes of its time base entry but not the
sending. A symbol taken before the load is due at its release time in the old
time base, also when that falls after the load, and the lanes send it in the
old base. A symbol whose take time lies within 2 ticks before the load may be
present or absent, because the load condition is registered, but it must be
sent on every lane or on none. After the load the takes start again in the
new entry as after a ``release_enable`` write. An egress line is matched to
the time base entry, among its own and the entries before it back to the last
core reset, in which its symbol's release lies nearest its start.

For each symbol, each lane must send the control fragments that the model
stored for its link in arrival order, then the data fragments in arrival
order, each with its late and early flags and control fragments with flag
bit 4. A control mark (flags 0x14) follows when fewer control fragments are
stored than expected, none stored included, and then a data mark (flags
0x04) when fewer data fragments are stored than expected. A mark's index is
the number of fragments of its class sent, and its count is the fragment
count of the class's first stored fragment, or the saturated expected count
when the class has none. An empty list sends one mark with index 0, count 0
and flags 0x04. The headers must equal the model's byte for byte. Each line must have ``payload_bytes`` equal to the header's length,
``payload_ok`` and ``crc_ok`` true and no violations. A fragment must start at
least ``(40 + n) * tick_ps / 3`` after the start of the one before it on the
same lane.

The first delimiter of a symbol must start on all eight lanes within one core
cycle (20 ns) of each other, and within one bit time (1,667 ps), because the
pool board takes both sides as one bus. The offset of each lane's start from
the simulation time of the symbol's deadline must lie between 639 and 650
ticks. An ``air_time`` load moves ``egress_offset`` exactly, so between two
rebases (a start-up sequence or a core reset) the offsets of all lanes must
stay within one bit time of each other, loads included. A rebase may move the
offset by whole edge clock periods, at most one ``sclk`` period
(specification, Release offset). For each lane the check takes the offset of
its first symbol after each rebase. Those of two rebases must differ by a
multiple of one sixth of a tick (3,333.3 ps) within 2 ps, because the
simulator puts every edge clock edge on a whole picosecond, and those of all
rebases must lie within 6,669 ps of each other. ``check.log`` lists the
offsets of each lane by rebase.

Final registers
~~~~~~~~~~~~~~~

``COUNT[8]`` (trace records lost) must be 0, because a run with lost records
cannot be checked, unless the run has a reset of the ``hram`` domain. Records
offered while that reset empties the ring are refused and counted, and
``trace.jsonl`` still lists them, because it is written from the trace unit's
output. Each link's ``LINK_STATE`` and ``LINK_ESTIMATE`` must equal
the model's final state and estimate, with the estimate 0 while it is
invalid. Unless ``CONTROL.counters_clear`` was written or the core was reset,
these counters must equal the model's counts:

.. list-table::
   :header-rows: 1

   * - Counter
     - Model count
   * - ``LINK_COUNT[L][0..2]``
     - frames with a good FCS, FCS errors and header errors of the link
       (only for a link without a reset)
   * - ``LINK_COUNT[L][3..7]``
     - fragments stored, late (including expired), early, expired, not
       stored (those cut off by a recovery included)
   * - ``LINK_COUNT[L][9]``
     - unexpected responses
   * - ``COUNT[0..5]``
     - fragments dropped for no space, over quota, table conflict, released,
       lane budget and no descriptor
   * - ``CLASS_COUNT[L][0..4]``, ``CLASS_COUNT[L][6]``
     - control fragments stored, late, early, expired and refused by the
       sorter, and data fragments refused by the sorter (table conflict,
       released, lane budget, no descriptor and list table error)
   * - ``CLASS_COUNT[L][5]``
     - control marks in ``egress.jsonl`` for the link
   * - ``CLASS_COUNT[L][7]``, ``LINK_COUNT[L][14]``
     - data marks, and marks of both classes, in ``egress.jsonl`` for the
       link when release was cleared at least a symbol period and the
       release latency before the recording ended, and otherwise at least
       that number
   * - ``COUNT[14]``
     - symbols with a line on any lane in ``egress.jsonl``, with the same
       condition
   * - ``RECOVERY_CUTOFF[L]``
     - fragments of the link cut off by recoveries, saturated at 65,535

The class counters are compared only when ``registers_end.json`` holds them.
Marks and symbols are counted as they leave on the lanes. Release left on at
the end sends count-0 marks and symbols while the registers are read, after
the recording has ended, so those counts then have a lower bound only. A
side reset removes from ``egress.jsonl`` the lines of the symbols it cuts,
whose marks may have left, so each side reset allows four more marks on
each lane of its side, and a reset of both sides at once two more symbols.

The recovery registers are compared when ``registers_end.json`` holds them,
also after a counter clear or a core reset, with the recoveries since the
last core reset. Fields that follow from the trace are compared exactly.
Those that depend on a request or a leak the trace does not show are
compared with the case's ``recovery`` keys, or exactly where the run shows
that nothing was leaked, and otherwise not at all.

.. list-table::
   :header-rows: 1

   * - Field
     - Model value
   * - ``RECOVERY_STATUS.state``
     - 0, when every recovery has ended
   * - ``RECOVERY_STATUS.drain_failed``
     - 1 when the last recovery ended with a failed drain, else 0
   * - ``RECOVERY_STATUS.cause``
     - 0 without a recovery. Otherwise ``recovery.cause`` when given, 1 when
       ``auto_enable`` was clear at the last drain start, and else any of 1
       to 8
   * - ``RECOVERY_COUNT.recoveries``
     - the recoveries, saturated at 65,535
   * - ``RECOVERY_COUNT.merged``
     - ``recovery.merged`` when given
   * - ``RECOVERY_RECLAIMED``
     - 0 and 0 without a rebuild. Otherwise ``recovery.reclaimed_pages`` and
       ``reclaimed_descriptors`` when given, and 0 and 0 when no leak event
       came before the last rebuild's drain start and the case gives no
       ``recovery.count``
   * - ``RECOVERY_STATUS.audit_found``, ``audit_slot``
     - ``recovery.audit_found`` and ``audit_slot`` when given, and
       ``audit_found`` 0 when the run has no leak event and gives no
       ``recovery.count``

Resets
~~~~~~

A reset makes some frames and records uncertain, and the check allows for
them as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - Allowance
   * - ``rx`` L
     - frames of link L that end from 25 us before the reset to 2 us after it
       may lack records and may be aborted. The frame count restarts with the
       first frame that starts after the reset
   * - ``core``
     - frames of every link that end from 25 us before the reset to 2 us
       after it may lack records. Every link becomes DISABLED without a
       record, frame counts and the exchange sequence restart, and
       ``release_enable`` ends
   * - ``usb``
     - frames that end from 25 us before the reset to 2 us after it may lack
       records. The testbench's own trace check allows no loss here
   * - ``tx``
     - a malformed request is accepted, and a response during the reset or
       within 2 us after it may be expected or unexpected
   * - ``sclk_left``, ``sclk_right``
     - symbols of that side whose sending overlaps the reset, or whose
       release is less than 192 ticks after it, may be absent

The 25 us before a core or usb reset cover a frame that is still in its link
buffer, or whose record is still in the trace FIFOs, when the reset flushes
them. A record is written within the insertion bound (10.24 us) of its frame's
end, and the host polls the trace every 5 us between its other commands,
asking for 256 records each time.

The frame count of a link event record restarts at every flush of the link
buffer, by a receive reset of that link or by a core reset. An event record
belongs to the last flush before it, which for a core reset is found from the
time the host read it, because the reset empties the trace FIFO, and for a
receive reset from the record's ``air_time``. The model applies an event only
between the flush it belongs to and the next one, at the frame count it
carries, and takes a request only after every core reset that started before
it, because ``air_time`` and t1 restart at zero.

An ``ecc_inject`` event lets the descriptor ECC flag (bit 3) appear in any
egress header, and each double-bit injection allows one fragment with a bad
CRC.

Memory errors
~~~~~~~~~~~~~

A ``memory_error`` event with ``error`` single changes nothing, except that
a corrected descriptor sets the descriptor ECC flag in the egress header of
its fragment. An uncorrectable word changes the comparison of exactly the
fragment and lane symbol it names, as the specification's memory errors
table states:

.. list-table::
   :header-rows: 1

   * - ``memory``
     - The check expects
   * - ``store_bank``, ``lane_payload``
     - the fragment's egress line with any payload and a bad CRC
   * - ``store_next_page``
     - the fragment's egress line with any payload and any CRC
   * - ``link_payload``
     - the fragment's record with reason 14 where the judgement stores it
   * - ``link_header``
     - no record for the frame, which counts as a header error
   * - ``link_descriptor``
     - a flush of the link's buffer at ``time_ps``. Frames of the link that
       end from 2 us before it to 2 us after it may lack records
   * - ``lane_control``
     - the symbol absent from the link's lane
   * - ``sorter_list_take``
     - the count-0 mark alone on the link's lane for the symbol
   * - ``sorter_list_insert``
     - the record with reason 15 where the judgement stores it or refuses it
       for the lane budget, the same for every later fragment of the link and
       symbol that arrives before the symbol's take, and any lines or none on
       the link's lane for the symbol
   * - ``sorter_descriptor``
     - any lines or none on the link's lane for the symbol
   * - ``sorter_descriptor_pages``
     - the fragment's egress line with its own payload and a bad CRC, and
       the rest of the lane's symbol as usual
   * - ``sorter_descriptor_both``
     - the fragment's egress line with any payload and a bad CRC, and the
       rest of the lane's symbol as usual
   * - ``sorter_next``
     - the named fragment's class ending after it, the other class sent as
       usual, and the class's missing mark for the fragments not sent
   * - ``store_alloc``, ``store_alloc_both``, ``sorter_free``,
       ``record_fifo``, ``readout_fifo``, ``register_counter``,
       ``register_position``
     - nothing; the testbench checks the counters and the records at the
       host

The expectations of the table hold while no recovery cuts the fragment off.
An uncorrectable word in one of the leak memories of Store recoveries is a
leak event, which requests a store recovery while
``RECOVERY_CONTROL.auto_enable`` is set, its reset value. A case that is about
the leak itself clears ``auto_enable`` before its first injection.

Report and exit status
----------------------

The check prints the case, the peer settings and these counts: fragments
judged and control fragments judged, stored, late, early, expired and
dropped, the drops by reason, responses, estimates compared, link events,
symbols released on all eight lanes, egress fragments and control fragments
among them, missing marks and control marks among them, store recoveries,
failed drains and fragments cut off, and the smallest and largest release
offset. One line per recovery gives its drain start, its end and its outage
with the bound. Every mismatch follows on its own line with the file and line it
concerns where there is one. The last line is ``PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Exit status
     - Meaning
   * - 0
     - every comparison agreed
   * - 1
     - at least one mismatch
   * - 2
     - a file is missing, a line cannot be parsed or is inconsistent, the run
       uses an unsupported event, or no fragment, estimate or released symbol
       was compared

HyperRAM trace path
-------------------

The top-level testbench connects a model of the 64 Mb 1.8 V HyperRAM to the
``hram_*`` pins (``tb/top/hyperram_model.sv``). It is written from the data
sheet figures that the specification's HyperRAM controller section lists. It
holds the 8 MiB array and decodes the CA words as that section gives them,
with ID0 (0x0C81) and ID1 (0x0001) and CR0 and CR1 in the register space.
CR0's latency code and fixed latency bit are honoured, and its reset value
(0x8F1F, 6 clocks, fixed latency) returns with every RESET# pulse. A register
write takes its data word at clock 3, and a memory access takes or drives its
first data word at clock ``L + 2``, or ``2L + 2`` when RWDS was high in the
CA phase. RWDS is high there in fixed latency mode and, in variable latency
mode, on a refresh collision drawn for each transaction with the probability
``refresh_rate`` (0.1 unless a case sets it). Write data is masked by RWDS.

Read data and RWDS leave every CK edge after delays drawn once per case from
a seed. The CK to RWDS delay lies anywhere in 1.0 to 5.5 ns, and each DQ bit
differs from it by up to 0.45 ns either way, kept inside the same range. The
seed comes from ``+hram_seed`` or from the case name, and a case can set the
delays with ``set_timing``. Every change happens at one instant, so the model
shows no transition window beyond the skew.

The pins of the testbench have no FPGA or board delay, so a case can add the
read budget's round trip (``round_trip_ns``, 3.3 ns in the budget) to every
output of the model, and ``set_timing_spread`` puts the even DQ lines a given
skew ahead of RWDS and the odd ones the same skew behind it, with no clamp to
the data sheet range, since the skew stands for the input paths as well.
The ECP5 primitive models used by the testbench take their sampler and tap
from the case. A DELAYF step is ``capture_tap_ns`` (25 ps unless set), and an
IDDRX1F whose input changed less than ``capture_window_ns`` before or after a
sample edge returns a random bit for that sample (0 unless set, 0.4 ns in the
budget).

The model fails the run with a message beginning ``hyperram:`` on each of
these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - CS# low
     - at most 4 us (tCSM)
   * - CS# high between transactions
     - at least 40 ns (tRWR)
   * - RESET# low pulse
     - at least 200 ns (tRP)
   * - CS# low after RESET# rose
     - at least 400 ns, never while RESET# is low
   * - CA words
     - linear burst only, bits 15 to 3 zero, word address inside the array
   * - register writes
     - CR0 or CR1 only, CR0 with a defined latency code, bits 11 to 8 set and
       bit 15 set
   * - DQ during CA and write data, RWDS during write data
     - no change within 1.0 ns of a CK edge that takes it (assumed)
   * - RWDS in a memory write's data phase
     - driven by the controller
   * - DQ and RWDS
     - never driven from both ends
   * - CK
     - low when CS# falls and when CS# rises

The data sheet does not require a free-running clock and lets CK stay idle
while CS# is high. It starts a transaction with CS# falling while CK is low
and ends a read by raising CS# while the clock is idle, so the model checks
CK at both CS# edges and accepts CK edges while CS# is high. The power-up
time before the first access is not checked, because the board configures
the FPGA long after power-up.

Each read burst logs every record whose eight words it sent, with its ring
record number. When the host reads a record over USB, the testbench finds it
at the trace unit's output, in order, and then among the model's logged
records, and the ring record must be the one after the previous record read.
A ring reset (``core`` or ``hram``) sets the expected ring record back to 0.
Each read burst that the controller keeps is also compared word by word with
the words the model sent in it, at the controller's readout FIFO write, so a
mis-sampled DQ line fails the run even when RWDS passes and before any record
reaches the host.
Every record that admission refused must be counted, so refused records
equal ``COUNT[8]`` plus ``ERROR_COUNT[14]`` since the last core reset. A
record is refused only while the ring is reset and for 0.5 us after, unless
the case fills the ring. The readout FIFO must never offer more than 64
records to the USB bridge while its usb side is active, and no grant may
exceed ``trace_available`` or 4,096. From the second ``hram_clk`` cycle in which the
controller sees the record FIFO's bridge inactive, ``W``, ``F`` and ``R``
must be zero and no write or read burst may run.

The testbench splits the records at the trace unit into ring epochs, each
ending in the first ``core_clk`` cycle with the record FIFO's bridge inactive,
and counts per epoch the records admitted and the records the host received,
with the time at which the FT600 model took each one's last word. At the end
of every run ``TRACE_RING_DISCARDED`` must lie between the records never
received from the epochs that a ``hram_clk`` reset ended since the last core
reset, and that number plus the records of those epochs whose last word left
from 200 ns before their reset on. A run drains the trace 25 us after the peers stop,
because a record can wait 1,024 ``hram_clk`` cycles for its write burst and as
long again for its read burst.

A case can plant read faults in the model at any time. The next
``ring_faults`` ring reads hold RWDS low from data word ``ring_fault_word``
on, so with 0 the controller never finds the first word and otherwise it
sees the strobe break inside the burst. The model recognizes a calibration
by its pattern. A write of one whole record that carries the calibration
pattern opens a calibration at that record (``W``), and every read of the
record that follows before any other access of the array is one of its
reads. Read i, from 0 to 31, is the one made at tap 4i and holds RWDS low
while bit i of ``calibration_strobes`` is clear. Read 32 is the check read
at the chosen tap and holds RWDS low while ``check_strobe`` is clear. A
calibration with the ring full writes no pattern, so the model takes its
reads for ring reads, and no case plants a ring fault while the ring is
full. A burst in which the model held RWDS low logs no records, so every
record the host reads must come from a burst that passed. The model also
logs every ring access (read or write, word, time, planted fault) outside
the calibrations, and for each calibration its pattern record, the number
of its reads and the times of its pattern write and its last read.

With read data and RWDS 3.4 ns after each CK edge and no skew, the strobe at
the capture register stays inside the normal pairing's 5 ns window at every
tap from 0 to 124, so all 32 tap reads sample the normal pairing and the
pattern, and ``calibration_strobes`` alone sets the runs that the
calibration sees. The retry cases use that timing and expect
``HRAM_STATUS`` exactly: ready, normal pairing, no data miss, the sample tap
that the specification's placement rule gives for the chosen run, and the
width field n of a run of n samples.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - every case
     - every record read over USB went through the ring, in ring order
   * - ``hram_refresh``
     - three transactions in four with doubled latency, every record compared
   * - ``hram_delay_min``, ``hram_delay_max``
     - CK to RWDS of 1.0 and 5.5 ns, calibration finds a run of at least two
       sampled taps, every record compared
   * - ``hram_capture_sweep``
     - with the budget's sampler window and round trip and the DQ lines
       0.75 ns either side of RWDS, 13 values of tCKD from 1.0 to 5.5 ns
       (among them the worst points of the budget, 2.36, 2.65, 2.7, 2.97 and
       4.15 ns) at taps of 20, 25 and 30 ps. Each point restarts the hram
       domain, reads ``HRAM_STATUS`` as 0 during the reset, must calibrate,
       and must carry at least one read burst, every burst compared word by
       word
   * - ``hram_ring_full``
     - the host stops reading, the ring fills, refused records are counted in
       ``ERROR_COUNT[14]``, ``TRACE_RING_FILL`` reads full and admission
       resumes once the host reads again
   * - ``hram_reset_traffic``
     - ``SOFT_RESET`` bit 12 in mid-traffic: RESET# pulse, CR0 write of
       0x8FF7 and calibration at the model, and the records that follow come
       from ring record 0 on. Five further resets are forced at the domain's
       reset request. In four of them a read of ``TRACE_RING_WRITE``,
       ``TRACE_RING_READ``, ``TRACE_RING_FILL`` or ``HRAM_STATUS`` has its
       setup phase in the first ``core_clk`` cycle with the trace unit's core
       side active and must read 0 (``HRAM_STATUS.ready`` low). In the fifth
       a trace read is decoded in the first ``usb_clk`` cycle with the
       readout FIFO's usb side active and must answer m = 0
   * - ``hram_calibrate_full``
     - a calibration requested while the ring is full (filled as in
       ``hram_ring_full``) checks RWDS alone, passes with
       ``HRAM_STATUS.unchecked`` set, and the read bursts after it compare
   * - ``hram_usb_reset``
     - a usb reset with records in the readout FIFO and the host idle: ``R``
       does not move, the readout FIFO keeps its records, none is lost
   * - ``usb_reset_reply``
     - two usb resets under a trace read's reply, one with the FT600 stalled
       after two records and three words of the third, so that records read
       from the readout FIFO are not yet sent, and one in the ``usb_clk``
       cycle after the third record's ``trace_rd_en``. The reply must arrive
       cut short, the host keeps its whole records, and the record sent in
       part must be the first of the next trace read
   * - ``burst_reset``
     - a usb reset during a read burst of four records or more, which must
       complete and move ``F`` by its records, and a core reset one record
       into a write burst of four records or more, which must still be
       running when the controller sees the ring emptied
   * - ``hram_reset_discarded``
     - ``SOFT_RESET`` bit 12 with 64 records or more in the ring and the
       host idle, where ``TRACE_RING_DISCARDED`` must equal the records
       never received, and again with the host reading, within the window.
       A core reset one record into a read burst comes first, under the
       same check as in ``burst_reset``. The two core resets are in
       separate cases, each early in its run, because symbol times restart
       at every core reset, and the egress checks cannot tell apart two
       symbols of one time in one run
   * - ``selftest_hram_cs_long``
     - CS# forced low for 5 us at the pin must be reported
   * - ``selftest_hram_bad_ca``
     - the controller's DQ outputs forced to zero must be reported as a
       wrapped burst
   * - ``selftest_hram_rwds_mask``
     - the controller's RWDS enable forced off must be reported in the write
       data phase
   * - ``selftest_hram_dq_setup``
     - DQ[0] inverted at the controller's output from 0.6 to 0.5 ns before a
       CA edge must be reported as a setup violation, once
   * - ``selftest_hram_dq_hold``
     - DQ[0] inverted from 0.3 to 0.4 ns after a CA edge must be reported as
       two hold violations
   * - ``hram_read_retry``
     - a ring read without RWDS and one whose RWDS stops after five words,
       each counted once in ``ERROR_COUNT[15]`` and read again at the same
       word after a new calibration, every record compared. The first
       calibration sees all 32 samples (tap 62, run of 128 taps), the one
       after the first fault runs of 10 and 12 samples inside the line and
       takes the middle of the longer (tap 86), and the one after the second
       two runs of 10 and takes the lower (tap 22). The calibration count
       steps each time, and each calibration reads its pattern 33 times
   * - ``hram_calibration_fail``
     - the calibration after a failed ring read sees 1 sample strobe, under
       the shortest run of 2, and fails after its 32 tap reads:
       ``HRAM_STATUS`` has ``ready`` low, ``calibration_failed`` set and a
       width of 1 until the next attempt, its pattern is in record ``W``, and
       the ring is neither written nor read meanwhile. The next attempt
       starts 2^16 to 2^16 + 1,024 ``hram_clk`` cycles after the failed one
       ended, writes its pattern into the same record, sees 2 samples (taps
       12 and 16) and passes with tap 14, and the failed read is read
       again. The peers stop for the wait, because their fragments would
       overflow the record FIFO and the reference model does not check a
       trace with records lost outside a ring reset. From before the failed
       read until the retry has passed the host asks only for records
       already in the readout FIFO, because a reply waits for its records'
       fetch and would hold the case's register reads behind it
   * - ``selftest_hram_cs_gap``
     - CS# held low at the pin past the end of the first calibration's
       pattern write and raised for the one cycle before the pin falls for
       the first tap read must be reported as a gap under 40 ns
   * - ``selftest_hram_ck_cs_fall``
     - CK forced high at the pin just before CS# falls for the first
       calibration's pattern write, and low again 1 ns after, must be
       reported at the CS# fall
   * - ``selftest_hram_retry_count``
     - the retry pulse into the register block held low in
       ``hram_read_retry`` must be reported at ``ERROR_COUNT[15]``
   * - ``selftest_hram_calibration_run``
     - the strobe mask of ``hram_read_retry``'s second calibration moved up
       by one read must be reported as the wrong tap
   * - ``selftest_hram_reset_recovery``
     - RESET# held low at the pin for 340 ns after the controller raises it
       must be reported at the configuration write
   * - ``selftest_hram_ck_idle``
     - CK forced high after the configuration write's data word must be
       reported when CS# rises
   * - ``selftest_hram_capture_check``
     - the read delay forced after calibration to tap 100 at tCKD 1.0 ns with
       0.75 ns of skew, where RWDS still samples well but the lagging DQ
       lines take the previous byte, must be reported by the burst compare
   * - ``full_rate``
     - no record refused, every record compared, bus efficiency of at least
       70%

An access aimed at the first cycle after a reset needs the last word of its
command at a known time. The testbench gives every word but the last, and
gives the last word 1 ns after a clock edge. The usb, core and hram clocks
keep their phase in the testbench, so the latency from that word to the
register block's setup phase or to the bridge's decode is fixed, and so is
the delay from the release of a reset request to each bridge's active
output. The case measures all four in one reset and aims with them in the
next. Every bus rule self-test checks that the model counted exactly the
violations that were planted.

The CS# recovery rule could not fire in earlier versions of the model. The
gap was held in a variable declared with an initializer inside the
``always`` block, which makes it static, so it was computed once at time 0
and read 1,000 ns at every CS# fall. The variable is now automatic, and
``selftest_hram_cs_gap``, whose stimulus was right, reports the 10 ns gap.

The other checks of the retry cases are shown failing by hand with
``+hram_plant=NAME`` on the case named, one run each:

.. list-table::
   :header-rows: 1

   * - Plant
     - Case
     - Fault
     - Reported as
   * - ``retry_word``
     - ``hram_read_retry``
     - the logged retry moved to the next record
     - ``the ring read after the failed read of word``
   * - ``retry_uncalibrated``
     - ``hram_read_retry``
     - the logged calibration starts removed
     - ``was read again without a calibration``
   * - ``strobe_pass``
     - ``hram_calibration_fail``
     - 2 samples strobe in the calibration that must fail
     - ``expected calibration 2 failed and not ready``
   * - ``early_retry``
     - ``hram_calibration_fail``
     - the measured retry wait halved
     - ``cycles after the failed one, expected 65,536 to 66,560``
   * - ``stray_access``
     - ``hram_calibration_fail``
     - a ring write logged inside the wait
     - ``ring write of word 00000100 while the controller was not ready``

A full ring of 524,288 records cannot be filled in simulation time. The ring
full case therefore writes the controller's read pointer R back by 524,160
records between two ``hram_clk`` edges while the host is idle. The core then
sees a ring that holds 524,160 records more than it does, and the records
between the new R and the fetch pointer are never fetched, because the
controller uses ``F - R`` only modulo 128 (readout FIFO room) and a multiple of
128 leaves it unchanged. The write and fetch pointers, and with them the ring
records used, are not moved. A force of the register has no effect in
Verilator, so the case writes it directly.

The full-rate case measures the bus efficiency at the pins as the
specification defines it: data clocks over the clocks with CS# low plus the
recovery gap after each transaction, up to 40 ns. A read counts only the
words of whole records, because the controller holds CS# low for a few
clocks after its last word while the capture pipeline empties.

Unit tests and mutants
----------------------

The unit tests run from the repository root with::

    python3 -m unittest discover -s model/tests -t model

They cover the time arithmetic and its wrap, the 2^30 limit, every window edge
with one tick either side, the schedule with negative differences, the
estimator, the lane budget with the mark and control reserves and the class
limit, the lane order of both classes with the control, data and count-0
marks, a next pointer that ends one class, release order across the wrap,
the egress header and CRC, the payload generator, the parsing of control
fragments and the trace records with their class bit. They also build small
run directories that a correct DUT would produce (normal traffic, the time
wrap, loss by outliers and by missed responses, a carrier loss, resource
drops, an ``air_time`` load before the release of the last held symbol, a
core reset after which ``air_time`` restarts at zero, and both classes on
four links with the lane budget cases of the specification and a control
fragment lost by an FCS error, by expiry and by a refusal) and check that
each passes, and that each of several corrupted copies fails with the
expected message. Copies of the normal run with one request lost in a
transmit reset, and of the core reset run with the release offset moved by
one edge clock period after the reset, must pass. Copies of the core reset run
with the offset moved by two side cycles or by 1,000 ps must fail. Runs with
both classes on link 2 cut by a write that clears ``release_enable`` after
each of their lines must pass, and runs cut the same way by a side reset or
the end of the run must fail. A run with an uncorrectable list entry must
pass only when every later insertion of its link and symbol is refused. A
run directory without the class keys and class counters, as written before
control fragments existed, must still pass.

The environment variable ``FHMODEL_MUTANT`` switches one rule of the model or
the check to a deliberately wrong variant. The run directories used by the
tests are always built with the correct rules. The command::

    PYTHONPATH=model python3 -m fhmodel.mutants

runs the suite once without a mutant and once under each mutant, prints which
tests fail under which mutant, and exits with 1 when a mutant is not caught or
a test fails under none. A failing subtest counts for the test that holds it.
``make model-mutants`` runs it as part of ``make test`` (about 6 minutes).

Store testbench
---------------

``make store-test`` runs ``tb/unit/store/tb_fh_store.sv`` against
``fh_store`` alone with three seeds. Among its phases, 60 allocation copy
entries fail while every link writes, each four pops past the head, and a
flood of lookups at the walk port from the flip until 40 cycles after the
failure holds the second read back, far longer than the lane engines can,
so that the prefetch queue runs dry behind the failed page. Every second
read must give the failed page's successor on the free list, taken from
the walk copy before the flip.

A second phase makes the write to the failed entry that the store holds
back from the walk copy. With fragments of one store word, the failed page
is stored as a fragment of its own and read while the flood holds the second
read back, and the testbench returns that fragment's chain ahead of the
others, so the next return writes the failed page's entry. The phase fails
unless at least one of up to 40 attempts wrote the entry while its read
waited, and after each such write the walk copy's entry must equal the
allocation copy's. A fourth run with ``+plant_no_hold_back`` forces the
hold-back off, so that the write reaches the walk copy before the read, and
the target fails unless that run reports the read's wrong successor.

Sorter class testbench
----------------------

``make sorter-test`` also runs ``tb/unit/sorter/tb_fh_sorter_classes.sv``
(``sorter-classes-test``) against ``fh_sorter`` alone, at the reference
period and lane budget. Every link first stores one data fragment of the
symbol to be taken and fragments of the next symbol, a control and a data
fragment on links 1 to 7 and a data fragment on link 0. In the cycle in
which the take becomes due, links 1 to 7 offer a second control fragment
of the next symbol and link 0 a 1,440-byte data fragment whose arrival
stamp lies 415 ticks before the take time (45 + 45 x 8 + 10, the link side
of the insertion bound in the specification's Derived sizes). The run
fails unless exactly the eight takes and the seven control insertions go
ahead of that fragment and its insertion ends within 512 ticks of its
stamp, and unless every lane then sends the next symbol with its control
fragments first and the marks that its counts call for. Design review row
30 gives 495 ticks for this insertion. A second run with ``+record_hold=8`` holds every fragment record
eight cycles at the trace merge, and the target fails unless that run
reports the bound broken.

Register block testbench
------------------------

``make regs-test`` runs ``tb/unit/regs/tb_regs.sv`` against ``fh_regs``
alone. Events arrive at random on all 224 counters (the 64 class counters
included) at rates of 100%, 50%, 3% and 0% per cycle, and a reference count
per counter keeps the last 16 cycles. Every counter read must return the
count of the cycle six before ``pready`` is high and must not hold
``pready`` low for more than 230 cycles. Reads follow the first scan pass
after reset, and every counter is read in turn, once after the first reads
and once near the end. Twenty ``counters_clear`` writes are each followed at
once by reads that wait for the clear pass. An event in the cycle of a clear
is not counted. One link, one global, one error and one class counter are
lifted to 0xFFFF_FF00 by overriding one scan write-back and must then read
0xFFFF_FFFF. The page-0 words are written and read back against their
masks, and the status inputs, the ring pointers (empty, full at 524,288
records, one short of full, and fills across the 20-bit wrap),
``HRAM_STATUS`` and ``MDIO_STATUS`` are read against the values driven.
Writes to the read-only words, to an error counter and to a class counter
must change nothing, and undefined words (0x500 and above among them)
read 0. A stand-in for the MDIO master raises ``mdio_busy`` from the second
cycle after each accepted ``MDIO_COMMAND`` write for 8 to 60 cycles, and the
testbench checks that exactly the writes made while no frame runs start one,
with the command written, that
``MDIO_COMMAND`` reads the last accepted command and that ``MDIO_STATUS``
shows busy and the read data, busy already in the cycle right after an
accepted write. Neither ECC outcome of the counter memories may fire.

Each planted fault must end the run with ``FAIL regs`` and its message:

.. list-table::
   :header-rows: 1

   * - ``+plant=``
     - Fault
     - Message
   * - ``slip``
     - counts expected one cycle late
     - ``ERROR counter``
   * - ``error_event``
     - the events of ``ERROR_COUNT[5]`` kept from the block
     - ``ERROR counter 149 at 354``
   * - ``ring_read``
     - the block sees ``R`` one above the value the testbench drives
     - ``ERROR register 054``
   * - ``mdio_busy``
     - the block sees ``mdio_busy`` low throughout
     - ``ERROR mdio_start while a frame runs``
   * - ``wrap``
     - the error counter lifted near saturation wraps instead
     - ``ERROR counter 148 at 350``
   * - ``wait_limit``
     - the wait bound lowered to 222 cycles
     - ``ERROR read of ... held pready low``
   * - ``class_address``
     - the events of ``CLASS_COUNT[6][0]`` and ``CLASS_COUNT[6][1]`` reach
       each other's counter, as a wrong address decode would show them
     - ``ERROR counter 208 at 4c0`` or ``ERROR counter 209 at 4c4``

The last one only shows that the bound is checked, because the passing run
never waits as long as the bound.

The testbench takes every register address from the map. ``tb_regs`` uses
the constants of ``fh_regmap_pkg`` and the functions of the generated
``tb/top/fh_tb_regmap.svh``: ``regmap_address`` by name,
``regmap_element`` for an element of an array by its indices, and
``regmap_name``, the name of the register or element at an address or an
empty string where the map defines none. The undefined words that must read
0 are every word address of the 4 KiB page that ``regmap_name`` leaves
empty, eight at random in each pass and all of them once at the end.

``make check-regmap`` compares the register map with the interface manual's
register and counter tables and with the address decode and reset values of
``fh_regs``, and regenerates the package, host table and testbench functions
from the map to compare them byte for byte with the committed files. It
also fails on a literal register address in the testbench sources
(``tb/top/*.sv``, ``tb/top/*.svh`` but the generated file,
``tests/cases/*.svh`` and ``tb_regs``): a hex literal 12 bits wide or
unsized with at most three digits, which is how an address is written
there, or a literal in the address word of a host register command after
``16'hA501`` or ``16'hA502``. Other data of the testbench is written in
other forms. ``make check-regmap-selftest`` plants one disagreement at a
time in copies of these files (an address in the manual, a reset in the
package, an access in the host table, a literal address in ``fh_regs``, in
``fh_tb_flow.svh``, in ``tb_regs`` and in a host command word of a case,
and ten others) and passes only when the check reports each with its
message.

HyperRAM controller testbench
-----------------------------

``make hram-test`` runs ``tb/unit/hram/tb_fh_hram.sv``: ``fh_hram`` with the
prototype PHY (``fh_hram_phy`` and the primitive models) and the device model
of the top-level testbench at the pins, read data 3.4 ns after CK with no
skew. The testbench writes records into a record FIFO built like the trace
unit's, with the same decode pipeline, and admits them only while the FIFO
has room. Whenever ``trace_available`` is not 0 and the readout FIFO holds a
record the usb side has not read, the usb side grants one record, takes it
with ``trace_rd_en`` in the next cycle, and pulses ``trace_sent`` two cycles
after ``trace_rd_valid``, as a bridge that sends the record's words at once
would.
The run checks:

* the configuration write of 0x8FF7, and before ``HRAM_STATUS.ready`` one
  calibration, whose pattern write into record 0 and 33 reads of it are the
  only accesses, after which ``HRAM_STATUS`` reads tap 62 and a run of 32
  samples;
* a single record in a burst of its own once it has waited 1,024 cycles;
* every write burst within one 16-record group, and a burst shorter than its
  group only when its oldest record has waited 1,024 cycles;
* ``trace_rd_valid`` 13 cycles after ``trace_rd_en`` with the records in
  admission order, the readout FIFO never holding more than 64 unread
  records while its usb side is active, ``W`` and ``R``
  stepping by one and ``R <= F <= W``;
* with the usb side stopped, a readout FIFO filled until the next aligned
  burst no longer fits, and the rest in the ring;
* after a usb reset, every record still in the readout FIFO read in order
  and none lost;
* a ring read without RWDS retried, one ``count_retry`` pulse and a new
  calibration;
* a calibration with 1 strobed sample that fails after 32 reads, no ring
  access until the next attempt 2^16 to 2^16 + 1,024 cycles later, which
  writes its pattern into the same record ``W``, sees a run of 26 samples
  from tap 0 to tap 100 and passes with tap 36, 64 taps below the run's
  upper edge;
* every ring word 8r + k holding record bytes 2k and 2k + 1, and no bus rule
  violation at the model.

Each planted fault must end the run with ``FAIL hram`` and its message.
``outputs`` forces two of the controller's outputs, ``check_read`` holds
RWDS low in the check read of the retried calibration at the model, and the
others move an expectation.

.. list-table::
   :header-rows: 1

   * - ``+plant=``
     - Fault
     - Message
   * - ``latency``
     - read latency expected 14
     - ``trace_rd_valid 13 cycles``
   * - ``flush_age``
     - flush age expected 1,100 cycles
     - ``when the oldest waited``
   * - ``retry_wait``
     - retry wait expected from 66,000 cycles
     - ``calibration retried``
   * - ``first_tap``
     - first tap expected 60
     - ``after the first calibration``
   * - ``burst_room``
     - burst groups taken as 15 records
     - ``crosses a multiple of 16``
   * - ``layout``
     - ring bytes expected in the other order
     - ``ring word``
   * - ``outputs``
     - ``ring_read`` forced to 0 and the readout FIFO's unread count to 65
       for 100 ns
     - ``ring_read steps`` and ``readout FIFO holds 65``
   * - ``check_read``
     - RWDS held low in the check read of the retried calibration, which
       then fails, and the attempt after it passes
     - ``after the calibration retried``

USB bridge testbench
--------------------

``make usb-test`` runs two testbenches of ``fh_usb_bridge``.
``tb/unit/usb/tb_usb_bridge.sv`` sends register commands back to back
through an FT600 that never stalls. ``tb/unit/usb/tb_usb_flags.sv`` connects
the bridge to the FT600 model of the top-level testbench, a register slave
that adds 0 to 3 wait states at random, and a stand-in for the usb side of
``fh_hram``. The stand-in writes records into the ring at a rate that changes
every 5,000 cycles (none, 0.5%, 5% or 15% a cycle), fetches them with pauses
of 200 to 1,700 cycles, delivers each 13 cycles after ``trace_rd_en`` or after
its fetch, and offers ``W - G`` up to 4,096 two cycles after a grant. Each
record carries its ring index and a hash of it. TXE# and RXF# rise at 15% of
the edges for 1 to 12 edges, half of the pulses for one edge only, the model's
transmit FIFO holds 64 words, and the host stops reading for 20 to 420 cycles
now and then.

The host first sends directed trace reads that reach the limit of 4,096 and
an empty ring. Then come 600 random commands with up to four outstanding
(register writes and reads of 24 addresses, trace reads of 0 to 64,000
records, and words that the decoder must ignore), 24 trace reads cut by a
usb reset, half of them 1 ns after the edge at which the FT600 took the last
word of a record, and 100 more commands. The run checks:

* every register access in command order with the address and data sent,
  and every reply word in order, register reads against a copy of the
  registers kept in command order;
* each reply's m equal to the grant, and to the smaller of the clamped n and
  ``trace_available`` in the cycle of the grant pulse or the cycle before it,
  in which the bridge decides;
* the records in ring order, each exactly once, no grant beyond ``W``, and no
  ``trace_rd_en`` without a granted record or with a read outstanding;
* every ``trace_sent`` exactly one edge after the edge at which the FT600 took
  a record's eighth word, and ``R`` equal to the whole records received after
  every cut reply and at the end;
* WR# never low at two edges in a row, RD# low only with OE# low, the bus
  driven at every write and never from both ends, and BE 11 on every word.

The target then runs the testbench twice with the pulses hidden from the
bridge. With ``+plant=txe_hidden`` the bridge sees TXE# high only while the
model's FIFO is full, and the run must report a refused word overtaken by the
next and a ``trace_sent`` with no word taken. With ``+plant=rxf_hidden`` it
sees RXF# high only while the host has no word queued, and the run must fail.
The WR# rule was seen to fail once, by hand, on the release 1.0 bridge, which
writes on consecutive edges (a copy with the new ports tied off).

The bridge itself compares, in simulation only, every pad register with its
fabric twin at each ``usb_clk`` edge outside reset, and the copies of the
bridge state that the WR# pad's logic reads with their originals, and stops
the run with an error naming the group that differs. The comparison uses ``!==``, so in the four-state run an
unknown in either register also fails it. It is active in both testbenches,
in every top-level case and in the four-state run, and absent from the
gate-level netlist. ``usb-test`` also builds a copy of the bridge in which
the WR# pad register, the DATA pad registers, the enable pad registers and
the WR# pad's copy of OE# each take their original's output instead of its
input, one cycle late, and runs ``tb_usb_bridge`` on it with the error limit
raised. Each of the four comparisons must report.

The FT600 model (``tb/top/ft600_model.sv``) raises each flag at an edge at
which it is low with a chance per thousand that a case sets
(``txe_busy_permille``, ``rxf_busy_permille``) or the plusargs
``+usb_txe_busy`` and ``+usb_rxf_busy`` give, for one edge in half the
pulses and otherwise for 2 to ``busy_longest`` edges. Each flag has its own
xorshift generator seeded from ``+usb_seed`` (1 by default), so a run repeats
exactly and a change of one rate leaves the other flag's pulses in place. A
word written at an edge with TXE# high is not taken, and a word is read only
at an edge with OE#, RD# and RXF# low. While RXF# is high the bus carries a
random word, so a word kept from such an edge shows. The model logs every
word moved in each direction with its time, counts pulses and refusals, and
reports an error when the word taken after a refused word is another word.
It counts an edge with OE# low and the FPGA driving the data bus as
contention only from 200 ns on, when it starts to answer, because a
two-state simulator starts the enable pad registers at 0, driving, until
the first edge of the usb reset sets them.
The bench forgets the refused word during a usb reset, which drops the reply.
Both rates are 0 unless a case sets them, because the cases that aim a
register write at one core cycle need a fixed bridge latency.

Event crossing testbench
------------------------

``make events-test`` runs ``tb/unit/events/tb_event_cross.sv`` against
``fh_event_cross`` with three event kinds and the chip cell models, whose
synchronizer resolves a late input bit one edge late at random
(``FH_SYNC_RANDOM_DELAY``). ``src_rst_n`` is driven by the chip reset, which
releases at any time, and ``dst_rst_n`` releases through ``cell_reset_sync``
on ``dst_clk``. The register that makes the events is reset with the chip and
starts four ``src_clk`` edges after the release. Verilator runs every clock
pair below with seeds 1 to 4, and Icarus runs the first and the fourth with
seed 1. Each clock starts at a random phase.

.. list-table::
   :header-rows: 1

   * - ``src_clk`` (ns)
     - ``dst_clk`` (ns)
   * - 6.667
     - 20
   * - 10
     - 20
   * - 7.5
     - 20
   * - 20
     - 7.5
   * - 13
     - 6.667

For each kind the testbench counts the events made at the source and the
``dst_event`` cycles since the last reset ended, that is since both resets
were last high. An event made in the first 3 ``dst_clk`` cycles after that
may be counted or not. The run fails on:

* a ``dst_event`` or ``dst_arriving`` cycle while either reset is asserted;
* a ``dst_event`` that differs from ``dst_arriving`` one cycle before, outside
  the cycles in which ``dst_rst_n`` was low;
* more ``dst_event`` cycles than events made since the reset ended, checked at
  every cycle;
* fewer ``dst_event`` cycles than events made after the first 3 cycles, once
  the source has made no event for 64 ``dst_clk`` cycles.

The source never lets a kind fall more than 8 events behind, counting every
event not yet given since the reset ended, outside the overload runs. The
runs are:

* traffic at rates from 2% to 100% of the ``src_clk`` cycles, changed every
  50 ``dst_clk`` cycles;
* four stretches of 20 to 420 ``src_clk`` cycles without events, which is how
  a reset of the logic that makes the events appears at the crossing, since
  that reset does not reach ``src_rst_n``;
* 16 quiet destination resets, one at each source count modulo 16 (count +
  7k for kind k). Every event has arrived before the reset and none is made
  until after the 3 cycles, so the count must be exact;
* 32 busy destination resets, two at each count, with events still crossing
  when the reset comes, events made during the reset, in the first cycle
  after it and in the 3 cycles;
* nine chip resets, released with the source first, the destination first or
  both together. With the source first, events made before the destination's
  release must not be counted;
* when ``src_clk`` is the faster clock, bursts of 9, 12, 16 and 23 events on
  consecutive ``src_clk`` cycles of one kind. The destination may lose some
  of them but must give no more ``dst_event`` cycles than events, and the
  other kinds keep exact counts.

The run ends with ``PASS events`` or ``FAIL events``, prints the first three
errors of each step and a count of errors per group of steps, and fails
unless every kind was reset at all 16 counts and some events were made during
a reset and in the 3 cycles after one.

Top-level cases
---------------

Each case in ``tests/cases/`` is a task of the top-level testbench, chosen at
run time with ``+case``. ``make sim-CASE`` runs one case and the reference
model check of its run directory. ``make sim`` runs every case except
``full_rate``, ``full_rate_recovery``, ``trace_readout_full``, the self-tests
and the host-mode cases
(Host mode), and ``make sim-selftest`` runs the self-tests. A self-test
plants a fault and passes only when the run fails with the message named in
its first line. A case listed in
``tests/cases/known_misses.txt`` must fail and is reported as a miss. It
lists three store recovery cases (Store recovery mode cases).

The testbench is built once, by Verilator into ``build/tb/obj`` with
``TB_JOBS`` (8) compile jobs, and every case runs on that build. Its C++ is
compiled at ``-O1`` (``OPT_FAST`` and ``OPT_SLOW``), and so are the coverage
and gate-level builds. Verilator inlines every testbench task into each
case, which makes 124 MB of C++, and GCC took 266 CPU-minutes for it at
``-O2`` against 33 at ``-O1``, while ``control_memory_errors`` ran in 44 and
47 s on the two builds (measured for commit 7acffc9, not kept as a run
record). The case run times below were taken on the ``-O2`` build.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Case
     - Covers
     - Run time (s)
   * - ``air_time_load``
     - a load requested while data is held waits until the links are disabled and the sorter is empty, and traffic resumes in the new time base
     - 25
   * - ``bad_seed``
     - a first response held 250 ticks in transit gives a wrong seed, the next measurement re-seeds and the link acquires
     - 17
   * - ``core_reset_egress``
     - a core reset alone rebases ``egress_offset`` from the running side counters, and later symbols keep their offset from the deadline
     - 28
   * - ``core_reset_trace_read``
     - a core reset flushes the trace FIFO under a trace read's reply, and the bridge takes the next command
     - 22
   * - ``counter_slip``
     - the right side counter leaves its clear one ``sclk`` cycle late, and the start-up repeats and aligns
     - 21
   * - ``delay_step``
     - a 300-tick path step makes outliers, the link is lost and acquires the new delay
     - 24
   * - ``divider_slip``
     - the right divider slips by half an ``sclk`` period in the first attempt and the left divider in the second, and the third aligns
     - 25
   * - ``domain_resets``
     - every domain is reset alone in mid-traffic, and each port is used in the first cycle after its reset
     - 45
   * - ``flood_early``
     - early fragments are dropped at the hold limit and then fill one link's page quota, the other links lose nothing
     - 31
   * - ``flush_last_word``
     - a receive reset of link 3 reaches the link buffer's core side 1, 2 and 3 cycles after the handshake of a fragment's last store word. The fragment is stored, released with a good payload and CRC, never aborted, and not counted as lost in the flush
     - 24
   * - ``lane_budget``
     - the eleventh 1,024-byte fragment of a symbol is refused for the lane budget and a missing mark follows
     - 35
   * - ``late_early_expired``
     - arrivals sweep the late, early, deadline and hold limit edges in half-tick steps
     - 35
   * - ``link_loss_midsymbol``
     - a carrier loss after four of eight fragments gives the four and a missing mark
     - 37
   * - ``load_at_take``
     - with the links disabled and release on, a load becomes pending in the cycle of a take request while the sorter was empty in the cycle before. The load waits for the take, every lane sends the symbol and ``egress_offset`` moves by exactly three times the jump
     - 23
   * - ``load_in_rebase``
     - a load is applied in the sample cycle of a start-up rebase. The rebase samples again, and the left side counter stays within its first start-up's error of ``3t + egress_offset``
     - 17
   * - ``off_schedule``
     - symbol times off the schedule by 50 ticks, half a period and one tick either way
     - 24
   * - ``range_limit``
     - symbol times 2^30 ticks from the arrival, crossed by a few ticks both ways
     - 25
   * - ``reacquire``
     - with ``acquire_count`` 14 a returning link whose first exchange is lost acquires within sixteen exchanges
     - 34
   * - ``release_off_mark``
     - release is disabled while every lane sends the second of two data fragments that a data mark follows, after the mark is in the lane buffer. No lane sends the mark, and the class counters, ``LINK_COUNT[L][14]`` and ``COUNT[14]`` equal the lines on the lanes
     - not timed
   * - ``side_reset``
     - the left side's logic is reset while it sends a symbol, and the right side keeps its timing
     - 33
   * - ``skip_full_entry``
     - lane 0 is still sending eleven fragments, which a raised lane budget admits, at the next symbol's release cycle. It skips that symbol's three 1,024-byte fragments in exactly 65 entries after each first one, counts one late start and resumes at the next control entry
     - 54
   * - ``smoke``
     - eight links at the short period, two fragments a symbol
     - 22
   * - ``startup_repeat``
     - a second start-up, with the right edge clock restart held back by one edge in its first attempt, aligns on the second attempt and moves the release offset by one edge clock period, within the rule of the specification
     - 27
   * - ``stalls_crc``
     - bad frames and gaps on every link, judged and counted
     - 25
   * - ``time_wrap``
     - ``air_time`` loaded 4,000 ticks below the wrap, with saturated links across it
     - 24
   * - ``trace_readout_ms``
     - every link saturated as in ``full_rate`` with one trace read of 4,096 records a millisecond, twice, under random TXE# and RXF# pulses and host stalls; ``TRACE_RING_READ`` equals the records read after every reply, and no record is refused or lost
     - 213
   * - ``usb_host``
     - the host protocol at the FT600 under random TXE# and RXF# pulses, with commands back to back and every parameter written and read back
     - 16
   * - ``window_edge_responses``
     - responses between fragments move the late edge, and each fragment is judged against the responses before it
     - 28

The run times are the simulator's wall time in ``make -j4 sim sim-selftest``
of commit 7d46e72 on this machine, four cases at a time, without the model
check (at most 1 s each). The whole target took 226 s. ``skip_full_entry``
runs at the reference symbol period and simulates 951 us, the other new cases
396 us or less. ``startup_repeat`` was timed three cases at a time in run
startup-offset-01.

The control class has cases of its own. Their run times are in no run
record. Each clears ``release_enable`` between two symbols once its last
symbol has left, and then compares the class counters, ``LINK_COUNT[L][14]``
and ``COUNT[14]`` exactly with the fragment records at the tap and the lines
decoded on the lanes. ``full_rate`` and ``full_rate_recovery`` end the same
way.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Covers
   * - ``control_order``
     - both classes on every link, the control fragments sent after the
       data on links 0 to 3, ahead of it on links 4 and 5, and two 1,440-byte
       control fragments after one data fragment on links 6 and 7. Every lane
       sends the control fragments first and no mark
   * - ``control_lost``
     - a symbol's only control fragment fails its FCS on link 0, expires on
       link 1 and is never sent on link 2, and each lane sends the data and
       exactly one control mark. Link 3 sends data with a control count of
       0 and no mark, link 4 nothing and one count-0 mark, link 5 control
       fragments alone, and link 6 loses one fragment of each class, so its
       control mark goes ahead of its data mark
   * - ``control_windows``
     - the control fragment of one symbol arrives late on links 0 and 4,
       early on links 1 and 5 and after its deadline on links 2 and 6. The
       late and early ones leave first with their flags, and the expired one
       gives exactly one control mark
   * - ``control_budget``
     - the lane budget case of the specification (Derived sizes) at the
       reference period and budget: nine 1,024-byte data fragments (count
       10) and then one control fragment (count 2) on link 0, of which
       eight data fragments and the control fragment are admitted and the
       lane sends their 9,576 bytes and both marks, and the same symbol
       with the control fragment first on link 4, which admits seven data
       fragments. No lane starts a symbol late
   * - ``control_reserve_edge``
     - the lane budget admission at its edge for a data fragment while both
       classes are short, with ``LANE_BUDGET`` at 8,000: five data fragments
       (count 6) and then a 1,440-byte control fragment on links 0 and 4.
       The fifth data fragment needs exactly 8,000 bytes with the marks and
       the control reserve on link 4 and is admitted, and one byte more on
       link 0 and is refused for lane budget. The control fragment is
       admitted on both
   * - ``control_pool``
     - the descriptor pool brought down to six free descriptors by
       uncorrectable free FIFO entries, so that insertions of both classes
       are refused for no descriptor, and a symbol whose only control
       fragment was refused while its data was stored sends exactly one
       control mark
   * - ``control_link_loss``
     - link 3 loses its carrier after the second of two control fragments
       sent ahead of two data fragments. The lane sends the first with a
       control mark and a data mark, then count-0 marks while the link is
       down, and both classes are stored again once it acquires
   * - ``control_release_reset``
     - release is disabled while every lane sends the first of two 1,440-byte
       control fragments, and each lane finishes the fragment in progress
       (and a second one already in its lane buffer) and returns the rest
       without a mark. Two symbols later the left side is reset in the same
       place, the right side sends the whole symbol and the left side
       resumes with whole symbols

``control_memory_errors`` and ``control_next_errors`` are described under
Memory error injection. ``full_rate`` carries both classes: every link sends
six data and two control fragments of 1,025 bytes a symbol, the control
fragments last on the even links and first on the odd ones, so that every
lane sends both classes and both sides carry both orders. In the release
2.0 run (commit 8796b2d) it passed with 1,344 fragments judged, 336 of them
control, and the class order checked on 256 lane symbols
(``runs/release-2.0/record.md``).

Three cases compare ``LINK_COUNT[L][8]``, ``[10]`` and ``[14]`` and
``COUNT[14]`` with the trace records and the lines decoded on the lanes in
the testbench itself, beside the model's comparison (Final registers). A
fourth checks the reason of an expired fragment on a link that is not
acquired. Each fails on the RTL before the fixes of its counter or reason.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``responses_accepted``
     - two responses in a row on the acquired link 0 carry a t3 500 ticks
       later than the one they were sent at, so both are ignored as
       outliers and the link stays acquired. On every link
       ``LINK_COUNT[L][8]`` equals the exchange records with result seed,
       accepted or outlier re-seed, and ``LINK_COUNT[L][10]`` those with
       outlier ignored or outlier re-seed
   * - ``release_off_marks``
     - every link sends two data fragments of one symbol with a data count
       of three, and release is disabled 580 to 640 ticks after the
       symbol's release, while every lane sends the second fragment. Each
       lane finishes that fragment and sends no mark, the next symbol is
       taken with release off and not sent, and ``LINK_COUNT[L][14]``,
       ``CLASS_COUNT[L][5]`` and ``[7]`` equal the marks decoded on lane L
   * - ``late_start_marks``
     - after the power-up start-up, ``SYMBOL_PERIOD`` and ``SYMBOL_ORIGIN``
       are written with ``DEADLINE_OFFSET`` at its reset value, which is
       then lowered to 600, and ``CONTROL`` = 0xFF01 follows at once, so the
       sequencer takes a backlog of symbols whose release has passed. Late
       starts must be counted, ``LINK_COUNT[L][14]`` must equal the marks
       decoded on lane L and ``COUNT[14]`` the symbols with a line on any
       lane
   * - ``judge_not_acquired``
     - link 4 stays ACQUIRING because its remote end never answers, and one
       of its fragments names the symbol 64 periods before the one it is
       sent for and arrives half a period before that symbol. Its record
       carries the late and expired flags and the reason not acquired

Each of the four took 34 to 46 s of simulator wall time, four at a time on
an ``-O1`` build of the testbench with only these cases and
``recovery_modes_carrier_loss``, and each simulates 390 to 511 us. The link
unit testbench makes the same judgement check on the link alone.

Two cases reset one end of the event crossings by which the egress sides
report to the core. Every link is acquired with release off, link 0 sends
one symbol, which is taken unsent, and release is then enabled, so that every
lane sends one count-0 mark a symbol. The cases compare the counters that
the sides feed (``LINK_COUNT[L][14]``, ``CLASS_COUNT[L][5]`` and ``[7]``,
``COUNT[9]``, ``[10]``, ``[14]`` and ``[15]``, ``ERROR_COUNT[2]`` and
``[3]``) with the lines decoded on the lanes since the start, a reset or an
earlier read, counting the symbol that each lane is still sending. The
numbers of marks are chosen so that a 4-bit event count taken again after
the reset would give 1 to 8 events more.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``core_reset_marks``
     - half a period after the release of the fourth symbol the core alone
       is reset by its pin for 1 us. ``CONTROL`` must read 0 and no lane may
       send anything after the reset, and one period after it and at the end
       every counter the sides feed must read 0
   * - ``side_reset_marks``
     - ``SOFT_RESET`` resets the right side's logic for 1 us half a period
       after the release of the eleventh symbol, and the left side's after
       the thirteenth. The side's ``LINK_COUNT[L][14]`` and
       ``CLASS_COUNT[L][7]``, read between the symbol before and the one the
       reset follows and again after the reset, must differ by the one mark
       each lane sent in between, and at the end every counter the sides
       feed must equal the lines on the lanes

A read of eight counters can take longer than half a period, because
``CLASS_COUNT[L][7]`` of neighbouring links lie 8 words apart in the
register block's scan and a read that follows another 8 words behind it
waits a whole turn. The testbench orders the words of such a read in steps
of at least 16.

On the RTL of commit ce239b3 both cases fail. One period after the core
reset ``LINK_COUNT[L][14]`` and ``CLASS_COUNT[L][7]`` read 4 on every link
and ``COUNT[14]`` reads 1, and after the side resets the side's mark counters
read 16 where 11 and 13 were due. On commit 3b3d1ec both pass, run one at a
time on the ``-O1`` build: ``core_reset_marks`` simulates 454 us in 37 s of
simulator wall time and ``side_reset_marks`` 681 us in 55 s. There the read
after the right side's reset ended 954 ticks after the release, 70 ticks
before the next symbol, and the case fails if a lane sends a line before
that read has ended.

Two cases write ``CONTROL.startup`` with release enabled, links enabled and
every lane sending one count-0 mark a symbol, with ``SYMBOL_PERIOD`` 1,024
and ``DEADLINE_OFFSET`` 600. Each sets ``egress_listed``, so that the
reference model receives the ``egress_running`` changes as in host mode and
leaves a symbol taken while the egress is stopped optional. Both watch the
sorter's takes, ``egress_ready``, the lane framers' WAIT state and the stop of
the left edge clock through internal names, besides the lines decoded on
the lanes. A symbol counts as left at its release cycle when its first line
starts 639 to 650 ticks after its deadline, the model's band, so an error of
a few ticks would pass. Every lane must send training after each restart of
its edge clock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``startup_in_takes``
     - start-ups written 160, 140, 130, 128, 127, 126, 122, 120, 116, 112,
       100, 90, 70 and 124 ticks before the take of a symbol T, so that the
       sequence (126 ticks from the write to ``egress_ready``) ends from 34
       ticks before the take of link 0 to 56 ticks after it, then one more
       start-up and one with an ``AIR_TIME_LOAD`` in the same write (links
       disabled first, because a load waits for them). T must leave on every
       lane or on none, as sampled at the take of link 0, the symbol before T
       and the two after it on every lane at their release cycle within one
       core cycle of each other, ``COUNT[9]`` and ``[10]`` must not move, and
       ``COUNT[11]`` and ``[12]`` must equal the symbols that no lane of the
       side sent. Where ``egress_ready`` rises in the cycle of the take or
       the one before, either outcome is accepted
   * - ``startup_lanes_waiting``
     - start-ups written 64, 96 and 120 ticks after the take of T, when all
       eight lane framers wait for T's release cycle as the edge clocks stop.
       No lane may send T, no late start or skipped symbol may be counted,
       and the next two symbols must leave on every lane at their release
       cycle

Both cases fail on the RTL of commit d14632e. In ``startup_in_takes`` the
leads down to 127 pass, and at 126 link 0 takes T with ``egress_ready`` low
and links 1 to 7 after it rises, so lanes 1 to 7 wait on the release cycle
of the old offset: "symbol 00007c00 left at its release cycle on lanes 01,
expected ff", "COUNT[12] counted 0 skipped symbols, expected 3", and at
every later start-up "lane N sent no training after its edge clock
restarted" for lanes 1 to 7 (165 errors). Every later lead fails only
through these waiting lanes, so the late starts that a load in the same
write can count were not reproduced. ``startup_lanes_waiting`` fails with no
training on all eight lanes after each start-up and "symbol 00002c00 left at
its release cycle on lanes 00, expected ff" (30 errors). With the mend of
commit bc3c8fa applied to d14632e both pass, also with the HyperRAM and
USB seeds 7 and 23: ``startup_in_takes`` simulates 1,698 us in 160 s of
simulator wall time and ``startup_lanes_waiting`` 614 us in 60 s, two cases
at a time. In these runs T left on every lane when ``egress_ready`` rose at
least one cycle before the take of link 0 (leads of 127 ticks and more) and
on none from the cycle of the take on (126 ticks and less).

``full_rate_recovery`` runs a store recovery under the traffic of
``full_rate`` and is left out of ``make sim`` for its length. ``make
sim-full-rate-recovery`` runs it, and so do the release runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``full_rate_recovery``
     - after eight periods of the traffic of ``full_rate``, link 0's list
       entry is hit with a double error at the last insertion of a symbol,
       so the take leaks that list, the leak that would cost link 0 a third
       of its fragments over quota at the largest delay spread. The
       automatic recovery must start with cause 5, rebuild, and reclaim
       exactly the leaked list's pages and descriptors, with the slot audit's
       report of the same slot merged into it. Every link makes both
       boundary records in the store's cycles with its state ACQUIRED,
       keeps its acquisition and its estimate, and has fragments cut off in
       one run of its frame order, counted in ``RECOVERY_CUTOFF[L]``. Every
       fragment sent has its record, stored or cut off, the 512-tick
       insertion bound holds for every stored fragment, the outage is within
       the bound of Store recoveries, and no fragment is refused for a
       resource after the rebuild end. Twelve periods later every link holds
       as many pages as before the leak, within two fragments, and at rest
       the store holds 3,071 free pages, 256 free descriptors and no page of
       any link. Every symbol stored whole leaves whole, the leaked one as a
       count-0 mark, and the model agrees on every fragment

In a run on the working tree that became commit 77232ff (``build/fullrate``,
not kept as a run record) ``full_rate_recovery`` passed in 243 s of simulator
time beside three host-mode cases, and ``full_rate`` passed on the same RTL
in 241 s in an earlier build of that tree. The
take of slot 16 at ``air_time`` 63,482 started the recovery with cause 5, the
drain took 8,804 ticks and the outage between the boundary records 11,878
ticks against the bound of 16,630. The slot audit's request came during the
drain and was merged, and the rebuild reclaimed 136 pages and 8
descriptors. 209 of the 1,664 fragments judged were cut off (26 or 27 a
link), the worst insertion took 359 ticks, the fewest free pages outside the
recovery were 289 (the free count restarts from zero in the rebuild), every
link held at most 374 pages
before the leak and after the recovery (link 6 167), and the model agreed on
every fragment with the outage it derived.

``trace_readout_ms`` took 213 s in ``make -j2 sim`` of commit fa3a5ef, the
second longest case. ``trace_readout_full`` runs the same readout over twenty
reads and is left out of ``make sim`` because of its length (31 minutes in the
same commit). In that run every read was answered with 916 to 934 records in
at most 407 us under the pulses (20% of the edges for TXE#, 10% for RXF#, up to
16 edges) and 255 host stalls, the ring held at most 930 records before a
read, and all 18,935 records at the tap reached the host with
``TRACE_RING_READ`` equal to the host's count after every reply. The run
still failed, because a response of link 6, whose round trip is about 221 us,
was waiting for its line when the end of the run allowed 100 us for the
peers' responses. The end of a run now allows 100 us plus the longest round
trip of the peers, and the case passed in run trace-readout-01 (commit
7acffc9) with 18,935 records read by the host over 24 reads and none lost.

``usb_refusals`` reads the trace every 20 us with the background drain off,
while the FT600 model raises TXE# at 20% and RXF# at 10% of the edges for up
to 16 edges. After every reply and at the end, ``TRACE_RING_READ`` must equal
the records the host has read, as in ``trace_readout_ms``. Only a refused
last word of a record can move ``R`` before its confirmation, so the case
fails unless the FT600 model refused last words as well as other words. On
commit 2d2d8c3 it read 604 records with 7,462 words refused, 730 of them
last words, and took 86 s with four cases at a time on the ``-O1`` build
(``build/openitems``, not kept as a run record). Its two self-tests run the
same case on a planted bridge (Self-tests).

The store recovery has cases of its own. Each leak case runs every link at
the short period, injects its leak in the second period with automatic
recovery on, and gives the model the count and cause of its recoveries.
After the recovery every link that was acquired at the drain start must
still be acquired, with no link event record but its two boundary records
and its estimate within two ticks of the one it had. The boundary records
must carry the cycles in which the store started and ended the recovery,
``RECOVERY_STATUS`` must read idle with the store's cause, no fragment
judged after the rebuild end may be refused for over quota, no space or no
descriptor, and once the run has drained the store must hold 3,071 free
pages, 256 free descriptors and no page of any link. In every case the
testbench also checks each drain-end decision against the operation engine
and the links: the engine must be in its accept stage with its collector
empty, and no link may be in custody or offer a descriptor.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Case
     - Covers
     - Run time (s)
   * - ``recovery_list_take``
     - a list entry of link 6 uncorrectable at the take. The recovery starts
       with cause 5, and the slot audit reports the same slot, which is
       merged
     - 90
   * - ``recovery_list_insert``
     - a list entry of link 2 uncorrectable at the insertion of its second
       fragment, which is refused with reason 15. The recovery starts with
       cause 4, and the take of the damaged entry and the slot audit are
       merged into it
     - 89
   * - ``recovery_next_desc``
     - a next-descriptor entry of link 7 uncorrectable where the lane
       follows it, recovered with cause 6
     - 87
   * - ``recovery_free_fifo``
     - a descriptor free FIFO entry made uncorrectable just ahead of its
       read once every fresh descriptor is used, recovered with cause 7
       without a slot audit report
     - 115
   * - ``recovery_desc_page``
     - a descriptor of link 5 and its page copy both uncorrectable. The
       chain is kept (``STORE_LEAKS`` counts one) and recovered with cause
       3
     - 91
   * - ``recovery_free_list``
     - the free list abandoned in both copies of the next-page table under
       traffic with automatic recovery off, so that the store runs on the
       few pages that come back. Once fewer pages than a 1,024-byte fragment
       needs have been free for 100 cycles, a host start begins the
       recovery. The model places every cut-off from the boundary records
       alone, and the recovery reclaims at least 2,000 pages. The store cuts
       a fragment off with no space when it finds the free list empty, so
       no word waits long for a page: in the run below the longest wait of
       a store word was 17 cycles, and the two fragments stored in the drain
       were inserted at most 399 ticks after their arrival. While the store
       is short of pages, links can be lost for missed responses at the
       short profile's exchange period (links 5 to 7 were, in a run that
       waited 200 us for the shortage), so this case requires only that
       every link is acquired again after the recovery
     - 37
   * - ``recovery_drain_edge``
     - link 0 alone sends one fragment every sixth symbol, and a host start
       is aimed so that the earliest cycle in which the drain can end meets
       each cycle from the store's done pulse to two cycles after the
       operation engine's write stage, one recovery for each. Every
       fragment is stored and sent, every drain ends after its take, and
       each recovery reclaims nothing
     - 186
   * - ``recovery_audit``
     - under traffic on every link, the page count of a link 3 descriptor
       written one smaller with good check bits, so that its lane returns
       one page fewer than its insertion stored. No decoder sees it. The
       slot audit reports the slot (``RECOVERY_STATUS.audit_found`` and
       ``audit_slot``), and the recovery (cause 8) reclaims exactly one page
       and no descriptor
     - 92
   * - ``recovery_walk_poison``
     - the walk copy's next-page entry of a link 4 fragment's first page
       made uncorrectable. The fragment leaves with its CRC inverted and no
       recovery runs
     - 75

The run times are the simulator's wall time on commit 0941fd9 with the
changes of this section (build ``build/leaks``, not kept as a run record),
with 23 cases at a time on 15 processors that other builds loaded as well,
and the model check took at most 1 s each. ``recovery_free_fifo`` waits
450 us for the sorter to use every fresh descriptor and simulates 812 us.
``recovery_drain_edge`` runs 14 recoveries in 2.07 ms, each offset met in
its first attempt, and every drain ended 1,411 cycles after its
insertion's accept, after the take. In the same run
``selftest_recovery_drain_early`` reported its drain end two cycles after
the accept (operation engine in its decode stage), after which the sorter's
own assertion on a descriptor returned during the refill stopped the
simulation, and ``selftest_recovery_walk_unpoisoned`` reported link 4's
fragment with a good CRC. The six cases that turn automatic recovery off
and the other ``memory_errors`` cases passed on the same build.
``recovery_free_list`` was run alone afterwards, in its final form.

The slot audit case does not drop a descriptor from its list, which is the
leak of a miscorrected list count, because the lane then sends a mark in
place of the fragment and the model has no event by which a case can state
a leak that no decoder reports. A smaller page count is a leak of the same
kind that leaves the egress unchanged.

Some cases aim an event at one core cycle, which they name by the value of
``air_time`` in that cycle, and fail when the event did not land in it. A
register write is aimed by holding its last command word in the FT600 model
and handing it over 1 ns after a core clock edge. The USB and core clocks of
the testbench keep a fixed phase, so the bridge then takes a fixed number of
cycles to the register access (6 in the runs above). Each such case measures
it with a first write of its own, and no load may fall between that write and
the aimed one. ``flush_last_word`` also measures the span from a fragment's
first store word to its last (248 cycles with no other link sending) and the
delay from the ``SOFT_RESET`` access to the flush (3 cycles), and tries again
with the next fragment when a flush misses, up to eight times.

A load and a take request in one cycle fail every case through a monitor of
the testbench. The self-test ``selftest_load_at_take`` (8 s) forces the load
condition true in a cycle of a take request with a load pending, and must be
reported by that monitor.

The reference model has no rule for a late start. ``skip_full_entry``
therefore turns release off and on again once the skipped symbol has left
the other lanes and before the next take, which makes the skipped symbol
optional in the model (see Release). The case itself checks the skip on
lane 0 from the lane framer and the late start counter.

The store recovery has cases for the modes and requests that can meet a
drain or a rebuild. Each runs at the short period of ``smoke`` and starts its
recoveries with ``RECOVERY_CONTROL.start`` unless a leak is named. After each
recovery the case reads ``RECOVERY_STATUS`` with its setup phase in the first
cycle of the idle state, the end cycle of the specification (E after a
rebuild, F after a failed drain), and checks state 0 with the recovery's cause
and ``drain_failed`` there (``access_after_recovery_end``). The read is aimed
like the aimed writes above, with its own measured latency of 6 cycles from
the last command word to the setup phase, at the drain's first cycle plus
``HOLD_LIMIT + RECOVERY_MARGIN`` while the drain runs, and at the rebuild's
first cycle plus 3,074 cycles once it runs, the length of the rebuild state
in the store. The case then checks that every link outside the mode change
kept its state, its acquisition and its estimate within two ticks, that every
link made its two boundary records in the store's cycles, the recovery
registers against the recoveries since the last core reset, and at the end
that no fragment was refused for a resource after the last rebuild and that
the store holds 3,071 free pages, 256 free descriptors and no page of any
link at rest. The model is given the recovery keys of each case.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Case
     - Covers
     - CPU time (s)
   * - ``recovery_modes_release_off``
     - release is disabled while lists are held, then a host start; the
       sequencer takes every symbol, the lane engines return the lists
       unsent, the drain ends and the rebuild follows
     - 45
   * - ``recovery_modes_side_stopped``
     - the left side is held in reset from before a host start until after
       the rebuild; its lane engines return the lists unsent and the drain
       ends
     - 48
   * - ``recovery_modes_link_disabled``
     - link 3 is disabled during a drain. Its later fragments are refused as
       from a disabled link, none is cut off, its end record carries
       DISABLED, and it acquires again once enabled
     - 49
   * - ``recovery_modes_carrier_loss``
     - link 5 loses its carrier during a drain and goes DOWN. Its end record
       carries DOWN, none of its fragments is cut off after the loss, and it
       acquires again when the carrier returns
     - 50
   * - ``recovery_modes_core_reset_drain``
     - a core reset by its pin during a drain ends the recovery without an
       end record. A ``RECOVERY_STATUS`` read held at the bridge across the
       reset reads 0, and so does ``RECOVERY_COUNT``. After the links acquire
       again a second host start recovers and counts as the first
     - 52
   * - ``recovery_modes_core_reset_rebuild``
     - as ``recovery_modes_core_reset_drain``, with the reset in the
       rebuild
     - 55
   * - ``recovery_modes_hram_reset``
     - the ``hram_clk`` domain is reset in the drain and again in the
       rebuild, and the recovery runs on unchanged
     - 46
   * - ``recovery_modes_usb_reset``
     - the ``usb_clk`` domain is reset in the drain, and in the rebuild with
       a ``RECOVERY_CONTROL`` write held in the bridge without its last word.
       The recovery runs on, and the write cut by the reset merges nothing
       and starts nothing
     - 42
   * - ``recovery_modes_second_error``
     - list entries are hit for a take of link 2 and for the next symbol's
       take of link 7, whose list holds one fragment at the drain start. The
       first leak starts the recovery (cause 5) and the second is merged in
       the drain with the slot audit's reports. ``RECOVERY_RECLAIMED`` holds
       the pages and descriptors of both lists, and every merged request is
       a take leak or an audit report
     - 47
   * - ``recovery_modes_host_start_rebuild``
     - a second host start and a take leak of an empty list entry of link 6,
       hit after its symbol's deadline, during the rebuild. Both are merged
       and counted, no second recovery starts, and every link makes one pair
       of boundary records
     - 44
   * - ``recovery_modes_start_at_end``
     - host starts aimed at the end of a rebuild: one that reaches the store
       in the rebuild's last cycle is merged, and one that reaches it in the
       end cycle starts a new recovery whose drain starts in the next cycle,
       with every link's boundary records of the two recoveries in order
     - 62
   * - ``recovery_modes_air_time_load``
     - with the peers silent, a host start, every link disabled and an
       ``AIR_TIME_LOAD`` requested in the drain. The load is still pending in
       the rebuild and is applied from the end cycle on, and both boundary
       records of every link must carry times of the old time base
     - 42
   * - ``recovery_modes_auto_off``
     - with automatic recovery off and ``LINK_PAGE_QUOTA`` at 72 pages, 8
       above the most a link holds at this period (as the reference quota
       is at the largest delay spread), a take leaks link 4's list. No
       recovery starts and link 4 is cut off over quota, as in release 2.1,
       until a host start recovers the leak. ``RECOVERY_RECLAIMED`` holds
       the leaked list's pages and descriptors
     - 47
   * - ``recovery_modes_drain_limit``
     - ``HOLD_LIMIT`` 1,700 and ``RECOVERY_MARGIN`` 100; link 0's fragment
       of one symbol arrives 1,600 ticks before its deadline and is stored
       early, and a host start follows its verdict. The drain cannot end
       before the symbol's take, so it fails exactly 1,800 cycles after its
       first: every link makes a cause 9 record, ``drain_failed`` is set and
       nothing is reclaimed. A second start with the margin at 4,000 rebuilds
       and clears ``drain_failed``
     - 50

The CPU times are the simulator's, with all fifteen cases run side by side
on the ``-O1`` build of the working tree on commit 0941fd9 (``build/modes``,
not kept as a run record), each simulating 490 to 690 us. In that run
``recovery_modes_air_time_load``, ``recovery_modes_carrier_loss`` and
``recovery_modes_second_error`` fail, and ``tests/cases/known_misses.txt``
lists them. The load pending during a recovery was applied in the end cycle,
so every link's end record carried the new time base and the model reported
an outage of 268,435,476 ticks. Commit e609535 holds the load two cycles
beyond the recovery, the case passes on it and is no longer listed. The
case's own page check fails: link 5's peer keeps scheduling
fragments while the carrier is down and sends them after its return, so
every later fragment of link 5 expires and the link holds no page after the
recovery, against 60 before it. A fragment cut off during the drain reads
the hit list entry at its insertion and raises a leak of cause 4 besides the
take's. ``recovery_modes_start_at_end`` fails too, and is listed: the drain
of its second recovery ends while the operation engine is still collecting a
descriptor (a fragment's that holds no page), which the testbench's
drain-end check reports because the drain term of the specification needs
the collector empty. Its boundary check, which takes the end record of the
second recovery and the drain start record of the third in consecutive
cycles, passed in a run of its own on the rebuilt bench. Runs that went on past about 340 us at this period
lost links 6 and 7 to missed responses at the same times whatever the
recovery did, with the model agreeing, so the cases end their recoveries
before then.

PHY management
--------------

``tb/top/mdio_phy_model.sv`` holds eight clause 22 PHYs on the shared MDC and
MDIO, PHY i at address i, each with 32 registers of 16 bits. Register 2
resets to 0x4648 and register 3 to 0x5A00 + 16i. Registers 1, 2, 3, 15 and
17 are read-only and ignore writes. Every other register r of PHY i resets
to 0xA000 + 256i + r. A PHY answers a read with the second turnaround bit and
the data, each driven after its own output delay from MDC rising, 0 ns for
PHY 0 and 300 ns for PHY 7 in equal steps, and releases MDIO after the same
delay past the last data bit. Frames to addresses 8 to 31 are ignored, so
the board's pull-up returns 0xFFFF. The model reports each of these as an
error of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - MDC period
     - at least 400 ns (2.5 MHz)
   * - MDC high and low time
     - at least 160 ns each
   * - MDIO setup and hold around MDC rising while the master drives
     - at least 10 ns each
   * - preamble and start
     - 32 ones or more, then 01
   * - opcode
     - 01 or 10
   * - write turnaround
     - 10
   * - contention
     - the master and a PHY never drive MDIO together
   * - frame length
     - MDC never stops for 2 us inside a frame

``mdio_phys`` writes a register of every PHY and reads it back while all
links carry traffic, reads both identifier registers of every PHY, reads an
address without a PHY, and writes a second command while a frame runs, which
must be ignored. It checks ``MDIO_STATUS.busy`` after every command, the
register contents in the model and the number of frames each PHY saw. The
34 frames take about 0.9 ms of simulated time.

Each PHY has a link. It comes up ``link_up_ns`` after power-up (0 unless a
case sets it, never when negative), and a case can drop and raise it with
``link_set``. Register 1 reads 0x7949, a gigabit full-duplex PHY, with bit 5
(autonegotiation complete) showing the link and bit 2 (link status) latched
low as clause 22 defines it: a read returns 0 once after every drop, the one
at power-up included, and then the current state. Register 15 reads 0x3000,
and register 17, a vendor status register, 0xA000 with bit 10 showing the
link. The peer behind each PHY follows its link: while the link is down its
RGMII in-band status shows no carrier and it sends nothing, and its symbol
schedule starts when the link comes up. The cases outside host mode leave
every link up from 0.5 ns, before the first RGMII clock edge, so that their
peers behave as before.

Host mode
---------

In host mode the testbench has no host of its own. The host tool (Host tool
manual) drives the USB protocol at the FT600 model through its simulation
transport, and the testbench serves the transport, drives the peers and the
PHYs, and records the run. A host-mode case is a task
``tests/cases/host_*.svh`` with a session script ``tests/cases/host_*.fhs``
for the tool's ``run`` command. No task of the testbench reads or writes a
register in host mode, and the background trace readout is off.

Transport
~~~~~~~~~

``+host_pipes=DIR`` selects host mode. The testbench opens ``DIR/to_bench``
for reading and then ``DIR/to_host`` for writing, applies its power-up reset
and sends ``READY`` with the FT600 model's seed (``+usb_seed``, 1 by
default). It then serves the frames of the manual's Simulation transport
section until ``END``, answers it with ``BYE`` and ends its run. The words of
a ``RUN`` frame go into the FT600 model's receive buffer. The model triggers
an event at every rising ``usb_clk`` edge once it has moved that edge's
words. The testbench then moves every word that the model took from the FPGA
into its hold, tests the stop conditions, and answers with ``AT`` and the
time of that edge.

A frame is read with a blocking ``$fgets`` on the pipe, which holds the whole
simulator, so simulated time moves only between a ``RUN`` and its ``AT``.
While the tool keeps the testbench waiting, the simulator uses no processor
time: with a stand-in client that slept for 5 s before its next frame, the
process's user and system time did not move (run host-01). A frame that does
not parse, and pipes that close before ``END``, end the run with an error
that names the frame. Every frame received and sent is written with its
simulated time to ``transport.log`` in the run directory, as
``<time_ps> < frame`` for a frame received and ``<time_ps> > frame`` for one
sent.

The FT600 model keeps its seeded flag pulses, 100 per thousand edges for
each flag in the host-mode cases, so a run replays from its seed. With
``+host_drop_word=N`` the testbench leaves record word N, counted from 0 over
the words of the records of every trace reply, out of its hold. The tool
never receives that word, while the answer key still decodes it.

Answer key
~~~~~~~~~~

The answer key is the reference model's check of the run directory, as in
every case. In host mode the testbench fills the directory from what crossed
the FT600 pins and never from the tool's files. It decodes the host words
that the FT600 model took as the USB bridge does (a register write is
0xA501, the address, the data high and low, a register read 0xA502 and the
address, a trace read 0xA503 and the count, and other words are skipped up
to a command word) and pairs each reply with its command.

.. list-table::
   :header-rows: 1

   * - File
     - Source in host mode
   * - ``config.json`` ``registers``
     - the last value written to each parameter register before the first
       ``CONTROL`` write that enables a link, or the reset value of the
       interface manual where the tool wrote none
   * - ``config.json`` ``events``
     - every write of ``CONTROL``, ``SOFT_RESET``, ``ECC_INJECT``,
       ``AIR_TIME_LOAD``, ``RECOVERY_CONTROL``, ``RECOVERY_MARGIN`` and of a
       parameter register, at the time the FPGA
       took its last word (writes of other registers, ``MDIO_COMMAND`` among
       them, are left out), an ``egress`` event at every change of
       ``STATUS.egress_running``, and the reset and carrier events of every
       case
   * - ``trace.jsonl``
     - the records of the trace replies as the FT600 model gave them, in the
       host's read order, each with the time of its last word
   * - ``registers_end.json``
     - the last value that the tool read of each register that the model
       compares. The run fails when the tool never read one of them, and the
       recording ends where these reads begin
   * - ``stamps.jsonl``
     - t2 and t3 of every response that a peer sent with a good FCS, as JSON
       lines ``{"link", "exchange_seq", "t2", "t3"}``, for the tool's
       ``trace check --stamps``

Because the peers send from the moment their PHY links come up, the records
of the run start with fragments of links that are not enabled yet, judged
with the reset value of ``DEADLINE_OFFSET`` until the tool's ``configure``
step writes it. The tool's bring-up writes ``CONTROL.startup`` and
``release_enable`` in one write (Host tool manual, Bring-up), and the
start-up sequence holds ``egress_running`` low while the sorter returns the
lists of the symbols it takes meanwhile. The model learns both from the
listed writes and the ``egress`` events (Fragment judgement, Release). Every
record that the host reads is also compared with the trace unit's output and
the HyperRAM ring reads (HyperRAM trace path), and at the end every record
admitted before ``END`` must have reached the host.

``fhmodel.check RUN_DIR --verdicts FILE`` writes one JSON line per line of
``trace.jsonl``, in the form of the tool's ``trace check --verdicts``:
``index`` (the line number less one), ``type``, ``link``, ``verdict`` (``ok``
or ``mismatch``), ``fields`` and ``text``. A record is a mismatch when a
comparison of the check names it, and its fields are those of that
comparison:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Fields
   * - fragment record against its frame (order, or no frame)
     - ``seq``, ``frag_index``
   * - arrival stamp against the pins, deadline, reason, class
     - ``arrival``, ``deadline``, ``reason``, ``control``
   * - flags
     - each of ``late``, ``early``, ``expired``, ``stored`` that differs
   * - exchange record against its response (order, or no response)
     - ``exchange_seq``, ``t1``
   * - t4 against the pins, result, estimate
     - ``t4``, ``result``, ``estimate``
   * - an acquisition or loss event that a response should have caused, on
       that response's record
     - ``state``, ``cause``
   * - link event at a frame count the model has passed or never reaches
     - ``frames``
   * - link event without its cause (a write, a stimulus event or the
       missed responses)
     - ``cause``, or ``state`` and ``cause``
   * - recovery boundary that changes the link's state
     - ``state``
   * - recovery boundary out of order, or unlike those of the other links
     - ``cause``, or ``cause`` and ``air_time``
   * - end of a recovery outside its bounds (Store recoveries)
     - ``air_time``

The requests of a recovery, the case's recovery expectations and the final
registers name no record. The tool cannot judge a resource refusal during a
leak, so a run in which the answer key finds one after a rebuild end makes
the comparison disagree.

Comparison
~~~~~~~~~~

``tb/top/compare_verdicts.py TOOL KEY --records TRACE --stamps STAMPS
--capture CAPTURE`` compares the tool's verdicts with the answer key's. The
case runner gives it the run directory's ``trace.jsonl`` and
``stamps.jsonl`` and the tool's capture folder. It passes only when all of
these hold:

#. both files list records 0 to n - 1 once each, with the same n;
#. every record has the same type and link in both;
#. exactly the same records are judged ``mismatch`` in both, where
   ``undetermined`` and ``damaged`` count as not mismatching;
#. for every record judged ``mismatch`` in both, the two field lists share at
   least one field;
#. every record that the tool judges ``undetermined`` is one that the trace
   leaves open.

A record is left open when it is a fragment whose arrival stamp lies 1 to
512 ticks before a link event of its link that no response caused (the
insertion bound of the specification's Release section), an exchange record
without stamps, or a record of a link whose history the capture cannot
know. That is the case before the link's first link event when the capture
did not begin at the core reset (``r0`` or the start snapshot's
``TRACE_RING_DISCARDED`` not 0 in ``capture.json``), and after a damaged
record until the link's next link event. The comparison takes the times and
causes from the testbench's own ``trace.jsonl``, decoded without the tool or
the model, and so a host-mode case without link events has no undetermined
record.

It prints one ``UNDETERMINED`` line with the reason for each undetermined
record, then ``AGREE n records, k mismatching, u undetermined, d damaged``,
or each disagreement and the same counts. It exits with 0 when they agree,
1 when they do not and 2 when a file is missing or a line cannot be read.
``--plant INDEX`` turns the key's verdict of one record around first, and
``--plant-undetermined INDEX`` makes the tool's verdict of one record
undetermined, and either must make the comparison fail on a record that
nothing leaves open.

The records left open are a limit of the trace, not of the tool. The tool's
bring-up enables all eight links in one ``CONTROL`` write while the peers
already send, and a fragment that arrives within 512 ticks before the
write's link event may have been judged on either side of it. ``host_short``
keeps 8 such records, one per link, each matching the DISABLED state only.
The peers' PHY links drop 12 us (600 ticks) after the last fragment of the
run, so the carrier events leave no record open. ``host_ring_wrap``, whose
peers start only at the link enable, has none.

Cases
~~~~~

``tb/top/run_host_case.sh BINARY CASE OUT [SEED]`` makes the two pipes,
starts the testbench and the tool's session (``host/fh-host --transport
sim:OUT/pipes --transcript OUT/transcript.txt run tests/cases/CASE.fhs``
with ``board``, ``capture`` and ``state`` set), each under a time limit, and
waits for both. ``FH_HOST_TOOL`` names another copy of the tool in place of
``host/fh-host``. Once one side has ended, the other gets a minute. It then
runs the answer key, the tool's ``trace check`` of the capture with the
stamps and the verdicts of both, and the comparison. The comment lines at the
head of the session script give the board file (``tests/cases/host_board.json``
unless named), extra plusargs, a text that the tool's output must contain
(``expect-output``), the outcome expected of the answer key, the trace
check and the comparison, and with ``expect-wrap: yes`` that the capture's
unwrapped ``W`` ran from below 1,048,576 to at least 1,048,576 and that the
capture ended at a quiet point with its identity closed. A case passes only
when the testbench passes, the session ends with exit code 0 (a script line
that must fail starts with ``!``) and every expectation holds. A side that
cannot start, a time-out, a crash or a missing file fails the case, and the
result line names each outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Session and pass condition
   * - ``host_short``
     - ``bringup`` of all eight links, ``status``, ``trace capture
       --until-quiet`` while every link sends two data fragments and one
       control fragment a symbol, and ``status`` again. The peers stop eight
       symbols after the capture's first trace read and their PHYs drop the
       links 12 us after the last fragment, so the trace goes quiet. The
       answer key and the trace check pass, and the comparison agrees
   * - ``host_late_edge``
     - the session of ``host_short`` on a design whose late rule is one tick
       early in every link's judge: the late margin is forced one above
       ``r - d - WINDOW_LATE``, again at every falling ``core_clk`` edge,
       because Verilator evaluates a forced expression only when the force
       runs. Once the capture runs, every link sweeps the late edge in
       half-tick steps, one fragment a symbol, and the case checks that every
       link has a fragment exactly on the edge and that every fragment of the
       sweep carries the flag of the planted rule. The answer key and the
       trace check both report mismatches, and the comparison agrees on at
       least one mismatching record
   * - ``host_drop_word``
     - ``host_short`` with ``+host_drop_word=2403`` (word 3 of record 300).
       The capture must report one record lost between the ring and the
       host and fail, and the answer key must pass
   * - ``host_phy_down``
     - the PHY of link 5 never raises its link, and ``bringup`` must stop
       at its ``phy-link`` step naming link 5 (limit 300 us)
   * - ``host_acquire_limit``
     - a board file with an acquisition limit of 10 us, below one exchange
       period, and ``bringup`` must stop at its ``acquire`` step when the
       limit passes in simulated time
   * - ``host_full_rate``
     - the traffic of ``full_rate`` (all eight links saturated with six data
       and two control fragments of 1,025 bytes a symbol, link 6 5,500 ticks
       further than the others) under the tool, the capture running through
       the traffic until 24 symbols after its first trace read and closing its
       accounting identity at the quiet end, the trace check agreeing with the
       answer key record for record
   * - ``host_ring_wrap``
     - the session and traffic of ``host_short`` with the ring pointers
       preset 448 records below the wrap of their 20 bits and the peers
       sending from the link enable on (Ring pointer preset). The capture
       must cross the wrap and close its identity at the quiet end
       (``expect-wrap``), the answer key and the trace check pass, the
       comparison agrees, and at the end the controller's ``W`` must stand
       below the preset
   * - ``host_recovery``
     - the session of ``host_short`` with ``recover`` between the first
       ``status`` and the capture, so that the store recovery runs under the
       traffic and the capture holds its boundary records and the fragments
       cut off. ``recover`` must report a rebuild that reclaimed 0 pages and
       0 descriptors, the answer key and the trace check pass and the
       comparison agrees. The testbench checks that the one recovery has
       cause 1 and rebuilt, that every link makes both boundary records in
       the store's cycles with its state ACQUIRED, keeps its acquisition and
       has fragments cut off in one run of its frame order, that no fragment
       is refused for a resource after the rebuild end, that the outage is
       within the bound of Store recoveries, and that the store holds 3,071
       free pages, 256 free descriptors and no page of any link at rest
   * - ``host_full_rate_recovery``
     - ``host_full_rate`` with ``recover`` after the bring-up, under all
       eight saturated links, with the checks of ``host_recovery``

``make sim-host`` runs every case of the table except ``host_full_rate``
and ``host_full_rate_recovery``, and also the repeat, the
comparison's self-test and the wrap self-test, and is part of
``make test``. The repeat runs ``host_short`` a second time with the same
seed and passes only when the two transport logs are equal byte for byte,
so every frame carries the same words at the same simulated time, the
captured ``records.bin`` are equal and the two result lines name the same
outcomes. The comparison's self-test runs the comparison on ``host_short``'s
verdicts once with ``--plant 7`` and once with ``--plant-undetermined 7``
(a fragment of a link not yet enabled, far from any link event) and passes
only when both report record 7. The wrap self-test runs ``host_ring_wrap``
with a copy of the tool in ``build/.../host/wrap_plant`` whose pointer unwrap
returns the 20-bit value as read, and passes only when that session fails
with the capture's identity open. ``make sim-host-full-rate`` runs
``host_full_rate`` and ``make sim-host-full-rate-recovery`` runs
``host_full_rate_recovery``, both with the release runs. The gate-level build runs
``smoke`` alone, so no host-mode case runs on the netlist.

Ring pointer preset
~~~~~~~~~~~~~~~~~~~

A capture across the wrap of the 20-bit ring pointers needs 1,048,576
records, about 1.1 s of simulated time at the full-rate record rate, which
no case of the testbench reaches. ``host_ring_wrap`` therefore sets every
count of records in the trace path to a value ``P`` (0xFFE40, 448 records
below the wrap) before the first record is admitted, with the testbench
task ``ring_preset`` of ``tb/top/fh_tb_cosim.svh``. The task waits until the
trace path's reset bridges are active and then, in a time step in which
neither ``hram_clk`` nor ``usb_clk`` has an edge, writes these registers
through their hierarchical names:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers set to ``P``
     - Registers set to the low bits of ``P``
   * - ``hram_clk``
     - ``W``, ``F`` and ``R`` of the controller, and the Gray source
       register of each 20-bit synchronizer (``W`` to ``usb_clk``, ``W``
       and ``R`` to ``core_clk``)
     - the arrival count (10 bits), the record FIFO read address (9 bits),
       the records seen sent (7 bits), the Gray source of the 7-bit fetch
       count, and both stages and the outputs of the 10-bit admission and
       7-bit sent synchronizers
   * - ``usb_clk``
     - ``G``, the records taken from the readout FIFO, the records sent
       that move ``R``, and both stages and the output of the ``W``
       synchronizer
     - the Gray source of the 7-bit sent count, and both stages and the
       output of the 7-bit fetch synchronizer
   * - ``core_clk``
     - ``A``, and both stages and the outputs of the ``W`` and ``R``
       synchronizers
     - the Gray source of the 10-bit admission count

``P`` is a multiple of 16, so the 16-record burst alignment and the record
age tables, which are indexed by the four low pointer bits, start as after a
reset. After the preset every register of the trace path holds the value it
would hold had ``P`` records been admitted, written, fetched and sent with
nothing in flight, which is the state of a ring that the host has read to
empty. What differs is state that the design never reads back: the
HyperRAM below ``W`` holds none of those records, because the controller
fetches only below ``W``, and no counter moved. The task fails the run when
a count was not zero or a record had reached the trace unit's output before
the preset, and when any of them does not hold its value eight core cycles
later. The testbench's check of the ring order then expects ring record
``P`` mod 524,288 first. The capture crosses the 20-bit wrap of ``W``,
``R``, ``G`` and ``A``, and the end of the HyperRAM array after ring record
524,287, where a write and a read burst must stop.

The capture then begins with ``R0 = P``, so the trace check takes each
link's state before its first link event from the start snapshot (Host
tool manual, Trace check). The peers of ``host_ring_wrap`` therefore send
only from the tool's link enable on, as the testbench sees it in the host
words, so that no record of a link comes before its first link event.

The host-mode recovery cases were run on the working tree that became
commit 77232ff (``build/fullrate``, not kept as a run record), four cases at a
time. ``host_recovery`` passed in 241 s of simulator time, against 217 s for
``host_short`` in the same run. ``recover`` found the recovery idle 125.2 us
after its start with 8 fragments cut off on every link, the outage was 5,553
ticks against a bound of 8,160, and the comparison agreed on all 1,491
records. ``host_full_rate_recovery`` passed in 527 s. Its recovery was idle
249.0 us after the start with 26 fragments cut off on every link, the outage
was 11,633 ticks against 16,630, and the comparison agreed on all 3,839
records.

Runs
~~~~

In run host-01 (commit 22f2f89) the two cases without traffic, the repeat and
the comparison's self-test passed, and the four cases with traffic failed for
one cause, which the co-simulation found. The tool's ``egress`` step writes
``startup`` and ``release_enable`` in one ``CONTROL`` write, and the lanes
left training as soon as ``release_enable`` was set, although the
specification's egress lane rule keeps them training until a start-up has
completed. After the serializers restarted the lanes sent idle bytes and
fragments at once, and the testbench's LVDS receivers, like the pool board,
found no training to take the byte boundaries from and decoded no symbol
(``runs/host-01/record.md``). Commit c651d73 gates the lanes' enable with the
start-up flags in the core. Run host-02 (commit 22f2f89 with that change)
passed every host-mode case:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Case
     - Result
     - Wall time (s)
     - Outcomes
   * - ``host_short``
     - pass
     - 239
     - every step of ``bringup`` passed; the capture of 1,315 records closes
       its identity at the quiet end, the trace check finds no mismatch and
       the comparison agrees on every record
   * - ``host_late_edge``
     - pass
     - 268
     - the trace check and the answer key name the same 16 records for
       their late flag
   * - ``host_drop_word``
     - pass
     - 355
     - the capture reports one record lost between the ring and the host
   * - ``host_phy_down``
     - pass
     - 121
     - ``bringup: step phy-link failed: link 5 PHY address 5 shows no link
       within 300 us``
   * - ``host_acquire_limit``
     - pass
     - 135
     - ``bringup: step acquire failed`` after 10 us of simulated time
   * - repeat of ``host_short``
     - pass
     - 242
     - 422 ``RUN`` frames and 1,315 records equal
   * - comparison self-test
     - pass
     - under 1
     - the planted disagreement at record 7 reported
   * - ``host_full_rate``
     - pass
     - 532
     - 3,487 records, identity closed at the quiet end, no mismatch, the
       comparison agreeing on every record

The wall times are the simulator's in ``make -j7 sim-host sim-host-full-rate``,
which took 8 min 54 s in all beside other runs on the machine. Without the
counter stride of the tool's every-register reads, ``host_short`` took 706 s,
because each such read then took 1,018 us of simulated time instead of 90 us.

Run cases-03 (commit 9a6c090 with the ring preset, the comparison's
undetermined check and the peers' later link drop) passed ``make sim-host``
with these outcomes, beside the short cases and self-tests of the same build
and other builds on the machine, so its wall times are about twice those
above (``runs/cases-03/record.md``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Case
     - Result
     - Wall time (s)
     - Outcomes
   * - ``host_short``
     - pass
     - 625
     - 1,315 records, 8 undetermined, the comparison agreeing
   * - ``host_late_edge``
     - pass
     - 723
     - 16 records named by both for their late flag, 8 undetermined
   * - ``host_drop_word``
     - pass
     - 984
     - one record lost between the ring and the host
   * - ``host_phy_down``, ``host_acquire_limit``
     - pass
     - 299, 303
     - as in run host-02
   * - ``host_ring_wrap``
     - pass
     - 577
     - 616 records from ``W`` 1,048,368 to 1,048,744, the identity closed at
       12 still points and at the quiet end, none undetermined
   * - repeat, comparison self-test, wrap self-test
     - pass
     - 632 for the repeat
     - 422 frames and 1,315 records equal; both planted verdicts at record 7
       reported; the tool without the unwrap fails with ``W 168`` against
       1,048,744

Memory error injection
----------------------

The chip SRAM cell models (``cell_sram_1c``, ``cell_sram_1c_clear`` and
``cell_sram_2c``) have test hooks outside synthesis. ``flip_next_write``
flips the given bits of the next word written, or of the next word written
at one address, and ``flip_word`` flips bits of a stored word at the next
clock edge. ``flips_done`` and ``flipped_address`` tell the testbench when
and where a flip landed. The ECP5 cell mappings have no hooks. At the top
level they are simulated only as synthesized, in the gate-level smoke run.

The testbench flips data bit 0 for a single error and data bits 0 and 1 for
a double error, both in the first SECDED group of the word, and records a
``memory_error`` event. The word is chosen so that the fragment or lane
symbol it belongs to is known:

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
   * - link buffer
     - a payload word in the middle of a fragment, a header word while the
       source address is received, or the descriptor at the address before
       the frame's first word
   * - store bank
     - quarter 0 of the first word of a stored fragment, after its insertion
   * - store next-page table
     - the walk copy's entry of the fragment's first page
   * - lane buffer
     - the first payload entry after a fragment's header, or the control
       entry of the lane's next symbol as soon as it is written
   * - sorter list table
     - the entry as a symbol's last data fragment is written, so that the
       take reads it, or as its first data fragment is written, so that the
       next insertion reads it. ``control_memory_errors`` also hits the
       entry as a symbol's first control fragment is written
   * - sorter descriptor table
     - arrival bits 0 and 1 of a data fragment's descriptor as it is
       written. ``control_memory_errors`` flips the class bit (bit 122 of
       the 123 data bits) of a control fragment's descriptor, and the late
       flag below it as well for a double error
   * - sorter next-descriptor table
     - the pointer written as a symbol's second data fragment is linked, or
       in ``control_next_errors`` its second control fragment
   * - descriptor free FIFO
     - the next two descriptors returned into the FIFO
   * - counter memory
     - the word of ``COUNT[13]``, which the model never compares
   * - record FIFO
     - a fragment record of a given link as it is written
   * - readout FIFO
     - word 0 (record bytes 0 and 1) of a fragment record as the controller
       writes it, so the flipped data bits are record bits 8 and 9
   * - position memory
     - the entry of the start state 0x01, for a window of cycles after
       which the testbench flips it back

``memory_errors`` runs every injection of the table up to the counter memory, a single and a double
error of each kind, on a link or symbol of its own. Three double errors run
in cases of their own, because each disturbs more than its own fragment:
``memory_errors_next_page`` (the walk copy of the store's next-page table),
``memory_errors_flush`` (a link buffer descriptor, where the model also
rejects any link event that the flush would cause) and
``memory_errors_lane_header`` (a sorter descriptor, whose fragment the
testbench lets carry a bad CRC). ``memory_errors`` then runs until the
sorter has used every fresh descriptor so that the free FIFO entries are
read. After the run it reads ``ERROR_COUNT[k]`` and ``COUNT[k]`` over USB
and compares each with its bounds. A bound is a range where the
specification leaves the count open: the lane buffer's uncorrectable count
includes one or two poisoned entries for the store word (and one or two
poisoned header entries in ``memory_errors_lane_header``), and the list
table's count may include a take that reads the entry a refused insertion
left.

``control_memory_errors`` hits the two-class list entry at a control
insertion and at a data insertion, and the class bit of a control
fragment's descriptor. ``control_next_errors`` hits the next pointer of the
first of three control fragments of link 6 with a single and then a double
error, and compares the lane's lines for each symbol as a whole: the
corrected symbol whole, and for the uncorrectable one the fragment whose
pointer failed, the data fragment and a control mark with index 1 and count
3, with no data mark.

``memory_errors_trace`` hits one fragment record in each trace FIFO with a
single error and another with a double error while all links carry traffic.
The testbench takes each record as it is written and expects it at the host
once, in exactly one form: unchanged after a single error, and after a double
error with the flipped bits and bits 7:4 of byte 0 set to 15. A damaged record
from the record FIFO is also what the HyperRAM ring holds, while one from the
readout FIFO was read from the ring intact, and the ring check takes the form
that applies. The host's record is then compared with the tap as the record
written, so that exactly this record is excused and every other is compared
as usual. A record expected in a form that never arrives fails the case, and
so does a damaged record that was not expected. ``ERROR_COUNT[4]`` to
``ERROR_COUNT[7]`` must read 1 each and every other memory error counter 0.
``trace.jsonl`` is written at the tap, so the model judges the records as
written.

``memory_errors_pages`` injects the errors that the page recovery of the
specification's Memory errors section handles, while every link carries
traffic: a double error in the allocation copy entry of the page at the
head of the free list, read by the next pop, a double error in bits 0 and 1
of a descriptor's first page (``sorter_descriptor_pages``), and on another
link the same flip in a descriptor and its page copy
(``sorter_descriptor_both``). The errors are placed in the first symbols of
the run, and the run goes on for long enough that every page of the store
is allocated again. A page handed out while a fragment still held it would
show as a payload mismatch of another fragment, which the testbench and the
model both report. ``COUNT[7]`` must read 1, ``ERROR_COUNT[11]`` 3,
``STORE_LEAKS`` 0 pages and 1 fragment, and exactly one second read of a
failed entry must be seen.

Every top-level case checks the two figures on which the page recovery's
17-cycle bound rests. The testbench keeps, in each core cycle, the largest
value of 2L - W over the windows of W cycles that end there, L being the
lookups issued at the store's walk port in the window, and fails the run
when it passes 16, that is when more than 8 + W/2 lookups fall in W cycles.
It also counts the cycles in which the second read of a failed allocation
entry waits, its issue cycle included, and fails the run in the 18th.
``memory_errors_pages`` reports the longest wait. ``selftest_recovery_delay``
runs ``memory_errors_pages`` with the read's issue forced low for 20 cycles
after the failure, and the bound check must report it.

A table write to the failed entry while its second read waits, which the
store holds back from the walk copy, cannot happen at the top level while
the 17-cycle bound holds. The failed page is the last one popped, so its
entry cannot be written by linking it to a next page of its fragment before
popping resumes. It can only be written as the tail of the free list, when
a chain comes back behind a chain that ended at the failed page. The store
admits a word only while the prefetch queue keeps a page for it, so once
the failed page has been allocated no word of any link is admitted until
popping resumes, and no cut-off or aborted chain can end at it. A chain that the sorter
returns has been stored, inserted and released, which takes far longer than
17 cycles. The store testbench reaches the write by holding the read back
with lookups beyond the bound (Store testbench).

``memory_errors_free_list`` flips the same entry in both copies of the
store's next-page table, so the free list is abandoned. Fragments are cut off
with no space until the next chain comes back and starts a new list, and the
model judges them from their records. The store then has only the pages
that were held at the loss, so the case lifts the testbench's insertion
bound after the injection. ``COUNT[7]`` must read 2, and once the
links are disabled and the sorter is empty ``STORE_LEAKS.pages`` must equal
3,071 less the pages on the new free list, and be at least 2,000.

``memory_errors``, ``memory_errors_free_list``, ``memory_errors_pages``,
``control_memory_errors``, ``control_next_errors`` and ``control_pool``
check what a leak does while it lasts, so each of them clears
``RECOVERY_CONTROL.auto_enable`` after its bring-up and its leaks stay until
the end of the run. The store recovery cases cover the same leaks with
automatic recovery on.

``memory_errors_positions`` injects into the position memory of the register
block. The entry of the start state 0x01 is read at every visit of a counter
that has no events since the last reset, so most visits read it. A single
error is held there for 320 cycles, two scan passes, and then flipped back.
The testbench counts the reads of the entry at the macro while it is
flipped, and ``ERROR_COUNT[12]`` must equal that count, while the model
compares the counters as in every case. A double error is set for exactly
one read, the one made by the visit of ``COUNT[13]`` (start-up failures),
which has no events and which the model never compares. The position is
used as read, 3 instead of 0, so the visit adds 3, and the next visit reads
0 and adds 252, the step from 3 to 0 modulo the period of 255.
``COUNT[13]`` must therefore read 255 and ``ERROR_COUNT[13]`` 1. The double
error is not checked on a counter with events, because the effect then
depends on the counter's position at each of its visits, which neither the
host nor the model sees. A double error left in place for longer is not
injected either, because every counter without events would read it.

Self-tests
----------

Each self-test plants a fault and must produce the message named in its
first line. The HyperRAM self-tests are listed under HyperRAM trace path,
``selftest_load_at_take`` under Top-level cases and
``selftest_recovery_delay`` under Memory error injection.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
   * - ``selftest_air_jump``
     - ``air_time`` forced 1,000 ticks forward and then released
   * - ``selftest_class_order``
     - the first data fragment of a symbol on lane 2 moved ahead of its
       control fragment as the lane is decoded, reported as a class order
       error
   * - ``selftest_clock_gate``
     - the testbench's own clock gate counted as a gate of the design, which
       has no hold check behind it
   * - ``selftest_egress_crc``
     - one payload bit of a left lane 0 fragment inverted at the pins
   * - ``selftest_insert_bound``
     - the insertion bound lowered to 100 ticks, below the latency the
       design has
   * - ``selftest_lane_fill``
     - an idle byte between two fragments of left lane 1 corrupted
   * - ``selftest_load_race``
     - the ``air_time`` load condition forced true in the middle of a
       symbol's takes while later symbols are held
   * - ``selftest_released``
     - a fragment record with the reason "released" fed to the trace check
   * - ``selftest_request_fcs``
     - one transmit nibble of a link 0 request corrupted at the pins
   * - ``selftest_reset_transfer``
     - the FT600 read strobes forced low while the usb domain is held in
       reset
   * - ``selftest_side_shift``
     - the right side reaching its receiver 2 ns late, more than one bit
       time
   * - ``selftest_usb_trace``
     - one bit of the fourth record read over USB inverted by the host
   * - ``selftest_mdio_read``
     - an MDIO read compared against a wrong identifier
   * - ``selftest_mdio_bus``
     - the bench takes over MDC and MDIO and plants one fault of each kind
       the PHY model checks; the message appears only when every kind was
       reported
   * - ``selftest_error_index``
     - a corrected link buffer word looked for in the lane buffer's counter
   * - ``selftest_trace_damage``
     - the damaged record of a readout FIFO double error expected with
       record bit 9 intact
   * - ``selftest_error_event``
     - an uncorrectable link buffer word reported to the check against the
       next fragment
   * - ``selftest_startup_repeat``
     - ``egress_offset`` forced two ``sclk`` cycles above its value after the
       second start-up of ``startup_repeat``, which the check must report as
       a step of more than one ``sclk`` period
   * - ``selftest_usb_sent_unconfirmed``
     - the USB bridge's ``trace_sent`` forced to every last word written,
       with TXE# high or low, in ``usb_refusals``. A refused last word then
       moves ``R`` once at the refusal and once when it is written again,
       and ``TRACE_RING_READ`` exceeds the host's count after a reply
   * - ``selftest_usb_refused_dropped``
     - the bridge's word confirmation forced to every word written, in
       ``usb_refusals`` from the first trace record the host reads, with
       ``trace_sent`` kept on the real confirmation. The FT600 model reports
       the word taken in place of the refused one
   * - ``selftest_recovery_modes_end_early``
     - the read of ``recovery_modes_release_off`` after the recovery's end
       aimed one cycle early, into the rebuild's last cycle, which
       ``access_after_recovery_end`` must report
   * - ``selftest_reserve_edge``
     - the sorter's lane budget comparison forced to refuse at the limit
       itself in ``control_reserve_edge``. Link 4's fifth data fragment,
       which needs exactly 8,000 bytes, is refused for lane budget, and both
       the case and the reference model report it
   * - ``selftest_recovery_drain_early``
     - the drain of ``recovery_drain_edge`` ends one stage early: the
       custody count falls in the cycle after the operation engine accepts a
       stored insertion instead of after its write stage, and the sorter's
       idle term leaves out the operation engine. Either change alone is
       covered by the other term
   * - ``selftest_recovery_walk_unpoisoned``
     - the walk poison of lane engine 4 held off in ``recovery_walk_poison``,
       so the fragment leaves from the pages as read with a good CRC

``selftest_usb_sent_unconfirmed``, ``selftest_usb_refused_dropped``,
``selftest_reserve_edge`` and ``selftest_recovery_drain_early`` force a
design signal to an expression of other design signals. Verilator holds a forced expression at the value it had when
the force ran, so each of them runs its force again at every falling edge of
the signal's clock, where the inputs have settled and no reader samples the
signal. A single force of the comparison was tried first and admitted link
0's fragment one byte over the limit. The FT600 model reports a refused word
that is never written again only when another word is taken after it, and a
dropped last word of a reply shows only as the host's time-out, so
``selftest_usb_refused_dropped`` starts its plant with the trace replies. In
the run of commit 2d2d8c3 named under Top-level cases they reported
``TRACE_RING_READ 66 after a reply, the host has read 32 records``, ``word
0231 refused at 116211 ns, word 0c94 taken before it is written again`` and
``link 4 seq 67108876 at place 4: reason 9, expected 0``, the last with the
model's mismatch ``reason lane budget, expected stored``. ``usb_refusals``
and ``control_reserve_edge`` passed on the same build.

Four-state run
--------------

``make sim-xcheck`` builds the top level with the chip cell models, the shell
and the primitive models in Icarus Verilog and runs about 72 us: the board
reset and the PLL locks release every domain but the core, the core reset
follows, the start-up restarts the edge clocks, the links are enabled through
a register write over a small FT600 model of its own, and one register read
checks that all eight links are up. Every output pin, every bidirectional pin
while its output enable is on, and every output enable is checked for x or z
on each change and on a 10 ns strobe, from the release of the reset of the
domain that drives it. The run passes only if nothing was found, every link
sent a request, the LVDS pins moved, the FPGA drove the USB bus and every pin
was sampled. Every reset synchronizer of ``fh_clocks`` must release on the
second clock edge after its request, and the start-up's alignment flag must
read 1, not x, while the core reset pin still holds the core, and 0 once the
egress runs. Its self-test, started with ``+xcheck_force_x``, forces link 3's
transmit state to x for 100 ns and must report ``rgmii_tx_ctl[3]``. The
HyperRAM data pins and MDIO are never driven in this version, so only their
enables are checked.

I/O cell registers
------------------

The 55 registers of the USB FIFO pads must sit in their pads' I/O cells
(pin and clock plan, USB FIFO). ``make check-io-registers`` checks that on
the packed design in CI, ``make pnr`` on the routed design of each seed, and
``make flow-test`` shows the check failing on a bridge whose WR# pad
register is left in the fabric (flow manual, I/O cell registers). The
synthesized top of commit d5b6049 holds the 55 pad flip-flops, each marked
``syn_useioff`` and ``keep``, and 31 kept fabric flip-flops of the bridge
beside them: the twins of RD#, OE#, WR# and the 16 DATA outputs, each with
the same input as its pad flip-flop, the twin of the data enable, whose pad
flip-flops take its inverse, the registered WR#, the two queue flags and the
receive room flag, and the copies of WR#, OE#, the idle receive state, the
registered WR# and the three flags from which the WR# pad's next value is
built. The logic cone of the WR# pad flip-flop (3 LUT4) and that of a DATA
pad flip-flop (10 LUT4 and carry cells) share no cell.

Gate-level smoke run
--------------------

``make sim-gate`` runs the ``smoke`` case on the synthesized netlist in place
of the RTL of ``fh_top``. Yosys writes the netlist with ``write_verilog`` from
``build/synth/fh_top.json``, the output of ``make synth`` that is packed and
placed, so the simulated netlist is the one that goes to the device. The
testbench, the device models at the pins and the reference model check are
those of ``make sim``, built with Verilator and ``FH_GATE`` defined, and the
run passes on the same two conditions: ``fh_tb: PASS`` and a model check that
passes. A missing file, a crash, the one-hour limit of ``run_case.sh`` or a
result line that does not read ``smoke PASS`` fails the target. The build
takes about 8 minutes, so the target is not part of ``make test`` and runs in
``make release-runs``.

The netlist holds these cells, simulated with these models:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - ``ecp5/cells_sim.v`` of the installed Yosys, read in place
   * - ``DP16KD``, ``PDPW16KD``
     - ``tb/cells/dp16kd_sim.sv`` and ``tb/cells/pdpw16kd_sim.sv``, the block
       RAM models of the cell testbenches
   * - ``MULT18X18D``
     - ``tb/cells/mult18x18d_sim.sv``, unregistered use only
   * - ``TRELLIS_IO``
     - ``tb/cells/trellis_io_sim.sv``
   * - ``EHXPLLL``, ``ECLKBRIDGECS``, ``ECLKSYNCB``, ``CLKDIVF``, ``ODDRX1F``,
       ``ODDRX2F``, ``IDDRX1F``, ``DELAYG``, ``DELAYF``
     - ``tb/shell/ecp5_prims_sim.sv``, as in the RTL testbench

The Yosys library is read with Verilator's ``-v``, so a model of the project
takes the place of a library cell of the same name. The library's ``DP16KD``
is a parameter list without behaviour and ``PDPW16KD`` and ``MULT18X18D``
exist only as black boxes. The library's ``TRELLIS_IO`` reads an open T as
low through a test for z, which Verilator rejects as a tristate on T, and the
project's model takes T as it is. The build fails if a library cell other
than ``DP16KD`` and ``TRELLIS_IO`` is replaced. The netlist's block RAMs have
no initial contents, and the ``PDPW16KD`` model stops on a nonzero
``INITVAL``. Every ``TRELLIS_FF`` starts at its ``REGSET`` value, as in the
Yosys model, while the RTL run in Verilator starts every register at 0.

Synthesis flattens the design and keeps a name on some nets only. A name can
also stay on a wire that nothing drives: ``stages[1]`` of every reset
synchronizer is such a wire, and the real output is the second flip-flop's
``stages_TRELLIS_FF_DI_Q``. The monitors therefore read the design through
the paths of ``tb/top/fh_tb_paths.svh``, which the gate-level build maps onto
the probes of ``tb/top/fh_tb_probes_gate.svh``, and before the build
``tb/top/check_gate_probes.py`` checks that every bit of every probe is driven
by a cell output or a top-level input in the JSON netlist. The probes are the
fourteen domain resets at their synchronizers, ``air_time``, the sorter's
insertion strobe and descriptor, the trace unit's record and admission, and
the output enables of the bidirectional pins. The register behind the trace
unit's ``merged_valid`` keeps no name, so the tap takes the admitted records
only. A refused record is still counted as lost, and the end of the run
compares that count. When the run starts, every domain reset probe must read
high.

These parts of the testbench are left out of the gate-level build, because
the netlist keeps none of the signals they read:

* the two monitors of an ``air_time`` load against the sorter's takes, and
  the store's lowest free page count
* the monitors of lane buffer writes during a side reset and of register
  accesses during a core reset
* the readout FIFO's offer to the USB bridge, whose name is left on a wire
  that nothing drives, and the word by word check of HyperRAM read bursts,
  whose ``commit_left`` keeps no name (the host's trace compare still covers
  the read data)
* the capture window and tap settings of the HyperRAM cases, which leave the
  models at their defaults
* the memory injection hooks, aimed register writes, which report an error
  when called, and the clock gate probe (``cell_clock_gate`` maps onto clock
  enables, so the netlist holds no gate)

The other cases are not built at gate level, because they reach into the RTL
hierarchy. The run is zero-delay: the library's specify blocks are ignored,
no delays are annotated and routing is not part of the netlist, so timing is
left to the place and route reports. Verilator is two-state, so the run shows
no unknown values, and the four-state check remains the RTL run in Icarus.

``make sim-gate-selftest`` runs the same build with ``+gate_fault``, which
forces bit 4 of link 3's estimator difference (``p_diff``, an input of the
link's ``MULT18X18D``) to 1. The model check must fail with a mismatch of
link 3's estimates. The target also gives the probe check a copy of the probe
file that reads the core reset synchronizer's ``stages[1]``, which must be
rejected as driven by nothing.

In run gate-01 (commit 69c3285) the build took 451 s and the run 55 s for
350 us of simulated time, against 22 s for the RTL. The six files of the run
directory were byte for byte those of the RTL run of ``smoke`` on the same
commit, and the self-test's fault gave 11 mismatches, the first in the
estimate that link 3 took from its response of sequence number 2
(``runs/gate-01/record.md``). The release 1.0 run (commit e93d31b) passed
the smoke run and its self-test again, and so did the release 2.0 run
(commit 8796b2d), on the design with the control class.

Line coverage
-------------

``make coverage`` measures the line coverage of the RTL under the short
top-level cases. It is a release check, run by hand and not in CI. The
testbench is built a second time with Verilator's ``--coverage-line`` in
``build/coverage/``. Every short case runs on that build, writes its own
coverage file and is judged by the reference model as in ``make sim``. A
case that fails fails the target, unless it is a listed known miss, which
must fail there too and still counts its coverage. The self-tests are left out because they
plant faults, and the full-rate case is left out because of its length.

The coverage files are merged with ``verilator_coverage``, and
``scripts/coverage_summary.py`` counts the merged file. Verilator places a
point on every procedural block, every branch of an ``if`` or ``case`` and
every arm of a conditional operator, and records the source lines of the
statements that the point covers. Each such line is counted once, whatever
the number of instances, and is hit when at least one point that covers it
was reached in some instance. The implicit ``else`` of an ``if`` covers no
statement, so it adds no line. This is stricter than Verilator's own lcov
output, which also counts an implicit ``else`` on the line of its ``if`` and
so marks a one-line ``if`` as hit when its statement never ran. Continuous
assignments without a conditional operator and instances hold no point, and
neither do packages. Note that a function called only to compute a parameter
holds points that no run can reach, so its lines count as missed.

The counted files are the RTL list of the top-level testbench build: the
packages, the chip cell models, ``rtl/common/``, ``rtl/core/`` and
``rtl/shell/``. The testbench and its primitive models are not counted. The ECP5 cell mappings
are not part of the top level and are covered by the cell testbenches.
``COVERAGE_NO_POINTS`` in ``tb/top/coverage.mk`` lists the counted files that
hold no point, and the summary fails when one of them has a point or when any
other counted file has none. ``build/coverage/summary.md`` gives lines hit,
lines and percent (rounded down) per directory, per file and in total. In the
annotated sources in ``build/coverage/annotated/``, a line that holds a point
never reached begins with ``%``.

The bar is 90% of the counted lines in total, not per file. The script exits
with 1 when the total is below the bar, and with 2 when the coverage file is
missing, empty or cut off in a line, holds a line it cannot parse or a point
of a type other than line or branch, or when a file is missing from the data
or from the list as above. ``COVERAGE_MIN`` sets a different bar for a trial
run and never for a release.

The last measurement is that of the third release 2.2 run (commit
d25c764): 4,003 of 4,138 lines, 96.7%, over 92 short cases, the three
listed misses among them. The second release 2.2 run (commit 3b3d1ec) had
3,991 of 4,126 lines. The release 2.0 run
(commit 8796b2d) had 3,612 of 3,729 lines, 96.8%. The release 1.0 run (commit e93d31b) had 3,491 of 3,613
lines, 96.6%.
