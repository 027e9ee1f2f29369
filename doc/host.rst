Host tool manual
================

``fh-host`` is the lab's program for the board. It brings the board up over
the USB FIFO bridge, shows its state, reads the trace ring while traffic runs
and judges the captured trace with the reference model. It is a Python 3.11
package, ``fhhost`` in ``host/``, started as ``host/fh-host``, and it uses
only the standard library and the reference model ``fhmodel``. Every device
access goes through the USB host protocol of the interface manual (USB host
protocol) and the register map, whose host table ``fhhost.registers`` is
generated from the map.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Layer
     - Contents
   * - transport
     - moves host words to the FT600 and reply words back, and keeps the
       tool's clock
   * - device
     - register read and write, trace read, clause 22 access through
       ``MDIO_COMMAND`` and ``MDIO_STATUS``, each with a time limit on the
       tool's clock
   * - commands
     - ``reg``, ``status``, ``phy``, ``bringup``, ``recover``, ``trace
       capture``, ``trace decode``, ``trace check`` and ``run``

Every wait of the tool is measured on the transport's clock, which is
simulated time under the simulation transport and monotonic wall-clock time
under the FT600 transport. No command reads the wall clock directly, so a
simulated run gives the same words at the same simulated times when it is
repeated with the same seed.

The window rules, the estimator and the record layout are those of the
reference model (``fhmodel.judge``, ``fhmodel.estimator``,
``fhmodel.frames``), which the tool imports rather than restates.

Transports
----------

A transport has four operations:

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - ``now_ps()``
     - the tool's clock in picoseconds
   * - ``exchange(words, reply_words, until_ps)``
     - sends the host words, then waits until ``reply_words`` reply words
       have arrived or the clock reaches ``until_ps``, and returns the reply
       words that arrived, at most ``reply_words``; words beyond that are
       kept for the next exchange
   * - ``wait_until(until_ps)``
     - lets the clock run to ``until_ps`` with nothing sent; words that
       arrive meanwhile are kept for the next exchange
   * - ``close(code)``
     - ends the session with the command's exit code

The tool opens the transport at the first command that needs the device
and closes it once, with the exit code, at the end of the command line, a
transport given through the package interface included. ``trace decode``
and ``trace check`` work on files alone and open no transport. Without
``--transport`` the tool opens ``ft600:0``.

Simulation transport
~~~~~~~~~~~~~~~~~~~~

``--transport sim:DIR`` connects to the top-level testbench in host mode
through two named pipes in ``DIR``: ``to_bench``, which the tool writes, and
``to_host``, which the testbench writes. Both sides open ``to_bench`` first
and ``to_host`` second. The pipes carry frames of one ASCII line each, with
fields separated by one space. Times are decimal picoseconds of simulated
time and words are four hexadecimal digits.

.. list-table::
   :header-rows: 1

   * - Frame
     - Sender
     - Meaning
   * - ``READY <time> <seed>``
     - testbench
     - the bench is ready for host words; sent once, after its power-up
       reset, with the FT600 model's seed
   * - ``RUN <until> <reply_words> <n> <word_1> ... <word_n>``
     - tool
     - append the ``n`` words to the FT600 model's receive buffer, then run
       until ``reply_words`` reply words are held (when ``reply_words`` is
       above 0) or until simulated time reaches ``until``
   * - ``AT <time> <m> <word_1> ... <word_m>``
     - testbench
     - answer to one ``RUN``: the simulated time at which it stopped and the
       reply words taken from the bench's hold, oldest first, at most
       ``reply_words`` of them, or every held word when ``reply_words`` is 0
   * - ``END <code>``
     - tool
     - the session is over with the given exit code
   * - ``BYE <time>``
     - testbench
     - answer to ``END``; the bench then ends its run and makes its own
       judgement

The testbench runs only between a ``RUN`` and its ``AT``. It checks the stop
conditions at every rising ``usb_clk`` edge after the FT600 model has acted
on it, so ``AT`` carries the time of that edge, at or after ``until``. A
word that the FT600 model takes from the FPGA is held by the bench until an
``AT`` carries it. The FT600 model keeps its seeded random flag pulses, so a
failing run replays from its seed. A frame that does not parse ends the run
on either side with an error naming the frame. The tool also fails when the
pipes close early, a ``RUN`` is answered by anything but ``AT``, an ``AT``
carries more words than were asked for or its time goes back.

An exchange whose reply words are already held by the tool sends no frame.
``wait_until`` sends ``RUN <until> 0 0``.

FT600 transport
~~~~~~~~~~~~~~~

``--transport ft600[:INDEX]`` opens FT600 device ``INDEX`` (default 0) in
245 synchronous FIFO mode with a 16-bit bus through the vendor's D3XX
library, loaded at run time with ``ctypes`` (``libftd3xx.so``). Host words
go to the OUT pipe 0x02 and reply words come from the IN pipe 0x82, each
word as two bytes with bits 7:0 first. The clock is ``time.monotonic_ns``.
The library and a board are not available to the project, so this
transport has never been run. It is kept small and reaches the library
only through ``FT_Create``, ``FT_WritePipe``, ``FT_ReadPipe``,
``FT_SetPipeTimeout`` and ``FT_Close``, whose argument lists are taken from
the library's programmer's guide and are assumed until a board is at hand.
The IN pipe is read with a 10 ms pipe time-out, so a wait can end up to
10 ms after its limit, and an odd byte is kept until its partner arrives.
The selftests check the word packing against a stand-in for the library,
which is not the library.

Device access
-------------

.. list-table:: Time limits on the tool's clock
   :header-rows: 1

   * - Access
     - Limit
   * - register write or read, including a counter read
     - 1 ms from the command
   * - several register reads sent back to back
     - 1 ms plus 10 us per read
   * - trace read, the reply's first two words
     - 1 ms from the command
   * - trace read, the rest of the reply
     - 1 ms with no new word
   * - clause 22 frame (``MDIO_STATUS.busy`` falling)
     - 200 us from the command, polled every 10 us

A reply that misses its limit is a transport failure: the command stops
with exit code 3 and names the access and the time. A register reply with a
wrong first word (not 0x5A01 or 0x5A02), a trace reply that does not start
with 0x5A03 or grants more records than it was asked for, and a clause 22
frame whose busy flag is still set at its limit are failures of the same
kind. Because a write to ``MDIO_COMMAND`` while a frame runs is ignored, the
tool first waits for ``MDIO_STATUS.busy`` to be clear, with the same limit,
and then starts the frame.

A trace read asks for ``n`` records (1 to 4,096) and receives ``0x5A03``,
``m`` and ``m`` records of eight words. Word ``k`` of a record holds record
byte ``2k`` in bits 7:0 and byte ``2k + 1`` in bits 15:8. A reply that stops
short of ``m`` records (a word lost between the FT600 and the tool) keeps
the whole records before the missing words, discards the incomplete one and
counts the missing records as lost between the ring and the host. Because
the tool cannot tell which word was lost, it marks as possibly misframed the
first record of the reply that breaks the record layout (Trace decode), the
record before it, which may hold the gap, and every later record of the
reply. When no record breaks the layout, none is marked.

Commands
--------

.. code-block:: text

   fh-host [--transport sim:DIR | ft600[:INDEX]] [--transcript FILE] COMMAND ...

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``reg read NAME|ADDRESS ...``
     - reads each register and prints ``NAME 0xVALUE`` with its fields
       decoded; array registers are named like ``LINK_COUNT[3][4]``
   * - ``reg write NAME|ADDRESS VALUE``
     - writes the register; a read-only register is refused before
       anything is sent
   * - ``status [--state FILE]``
     - the status view (below)
   * - ``phy read LINK REGISTER``, ``phy read --address A REGISTER``
     - clause 22 read of the link's PHY, at the address equal to the link
       as the board straps it (specification, PHY management), or of PHY
       address ``A``
   * - ``phy write LINK REGISTER VALUE``, ``phy write --address A REGISTER VALUE``
     - clause 22 write
   * - ``phy scan``
     - reads registers 2 and 3 of every PHY address 0 to 31 and lists the
       addresses that answer with neither 0xFFFF nor 0x0000
   * - ``bringup BOARD``
     - the bring-up sequence (below)
   * - ``recover [--limit-us T] [--poll-us T]``
     - starts a store recovery and waits for its end (below)
   * - ``trace capture OUT [--until-quiet] [--duration-us T] [--limit-us T] [--request N]``
     - streams the ring into the capture folder ``OUT`` (below)
   * - ``trace decode CAPTURE [--format csv|jsonl] [--out FILE]``
     - writes every record of a capture folder or record file as CSV or
       JSON lines (below)
   * - ``trace check CAPTURE [--stamps FILE] [--verdicts FILE]``
     - the lab judge (below)
   * - ``run SCRIPT [--set NAME=VALUE ...]``
     - runs the commands of ``SCRIPT`` in one session, one per line, with
       ``${NAME}`` replaced; blank lines and lines starting with ``#`` are
       skipped, and a line starting with ``!`` must fail for the session to
       go on
   * - ``--transcript FILE``
     - writes every exchange with the tool's clock, the words sent and the
       words received

Numbers on the command line and in the board file may be given in decimal
or with ``0x``. Every line the tool prints goes to standard output, error
messages included, and states one fact. The lines of each command are
given below.

.. list-table:: Lines of the register and PHY commands
   :header-rows: 1

   * - Command
     - Lines
   * - ``reg read``
     - ``NAME 0xVALUE``, then ``NAME.FIELD VALUE`` in decimal for each field
       that can be read, or ``NAME.value VALUE`` for a register without
       fields, and ``NAME counts MEANING`` for a counter
   * - ``reg write``
     - ``NAME written 0xVALUE``
   * - ``phy read``
     - ``phy address A register R 0xVALUE``
   * - ``phy write``
     - ``phy address A register R written 0xVALUE``
   * - ``phy scan``
     - ``phy address A identifier 0xWORD2 0xWORD3`` for each address whose
       registers 2 and 3 are both neither 0xFFFF nor 0x0000, and nothing
       else

An address that is not in the map can be read, and its line is named by
the address (``0x0DC 0x00000000``). It cannot be written, and neither can a
read-only register, and a write-only register cannot be read; each is
refused with exit code 2 before anything is sent.

.. list-table:: Exit codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - the command completed and every check passed
   * - 1
     - a check failed or the bring-up stopped at a step; the message names
       the step, the link or the record
   * - 2
     - bad command line or input file
   * - 3
     - transport failure: a reply missed its time limit, a reply word was
       wrong or the transport closed

Under ``run`` each command line is printed as ``run line N: TEXT`` before
it runs. A line starting with ``!`` passes when its command ends with exit
code 1 or 2, and then ``run line N failed as expected with exit code C``
is printed. The session stops at the first command whose exit code differs
from what its line expects, and the session's exit code is that command's,
except that a ``!`` line whose command passes stops the session with exit
code 1. A transport failure (exit code 3) always stops the session, because
the words still in flight are unknown. A ``${NAME}`` that ``--set`` does not
give, a script that cannot be read and a ``run`` inside a script end the
session with exit code 2. A session that completes prints ``run passed N
commands``.

The transcript has one line per transport operation:
``exchange at T ps until U ps for K words sent WORDS``, then ``received at
T ps M words WORDS``, ``wait at T ps until U ps`` and ``close at T ps code
C``, with ``-`` for no words.

Status view
-----------

``status`` reads every readable register of the map (the write-only
``ECC_INJECT`` is left out) in one batch and prints:

* one line per link, ``link L STATE estimate valid|not valid E sixteenths
  N ns window FROM to TO ticks``, with the state DISABLED, DOWN, ACQUIRING
  or ACQUIRED, the estimate in sixteenths of a tick and in nanoseconds, and
  its receive window relative to the symbol time, from
  ``d - WINDOW_EARLY`` to ``d + WINDOW_LATE`` ticks with
  ``d = floor(estimate / 16)``;
* ``STATUS FIELD VALUE`` for each field of ``STATUS`` (egress running,
  start-up busy or failed, load pending, offset valid, links acquired and
  up, sorter empty, store ready), ``STARTUP_STATUS attempts N``,
  ``STARTUP_STATUS capture C aligned|not aligned`` (513 is aligned) and
  ``EGRESS_OFFSET VALUE``;
* the ring: ``ring W``, ``ring R``, ``ring fill``,
  ``TRACE_RING_DISCARDED`` and ``HRAM_STATUS FIELD VALUE`` for each field;
* the store recovery, in the lines of the table below;
* every counter as ``NAME VALUE change +N MEANING``, the change taken
  since the previous view.

.. list-table:: Store recovery lines of the status view
   :header-rows: 1

   * - Line
     - Source
   * - ``recovery state idle|drain|rebuild``
     - ``RECOVERY_STATUS.state``
   * - ``recovery auto_enable A margin M ticks drain limit L ticks``
     - ``RECOVERY_CONTROL.auto_enable``, ``RECOVERY_MARGIN`` and
       ``L = HOLD_LIMIT + M``
   * - ``recovery last cause C NAME``
     - ``RECOVERY_STATUS.cause`` with its name from the interface manual
       (``none`` before the first recovery)
   * - ``recovery drain_failed F``
     - ``RECOVERY_STATUS.drain_failed``
   * - ``recovery audit found a leak in slot S``, or ``recovery audit found
       no leak``
     - ``RECOVERY_STATUS.audit_found`` and ``audit_slot``
   * - ``recovery count started N merged M``
     - ``RECOVERY_COUNT``
   * - ``recovery reclaimed pages P descriptors D``
     - ``RECOVERY_RECLAIMED``, what the last rebuild reclaimed
   * - ``recovery cutoff link L N change +C``
     - ``RECOVERY_CUTOFF[L]`` and its change since the previous view

The previous view is kept in the state file (default
``fh-host-status.json`` in the working folder), a JSON object with the
tool's clock of the view and every counter and ``RECOVERY_CUTOFF[L]``. A
state file written before ``RECOVERY_CUTOFF`` existed gives no change for it.
The first view shows no
changes and says so with the line ``counters first view, no changes
shown``. A state file that does not parse is refused with exit code 2.

Bring-up
--------

The board file is JSON:

.. code-block:: json

   {
     "phys": [
       {"link": 0, "address": 0, "identifier": ["0x4648", "0x5A00"],
        "writes": [[0, "0x1140"]]}
     ],
     "registers": {"DEADLINE_OFFSET": 5700, "WINDOW_EARLY": 3700,
                   "WINDOW_LATE": 100, "EXCHANGE_PERIOD": 5000},
     "links": [0, 1, 2, 3, 4, 5, 6, 7],
     "limits_us": {"phy_link": 5000, "acquire": 2000, "startup": 1000}
   }

``phys`` gives each link's PHY address, optionally the identifier that
registers 2 and 3 must read, and the register writes that the board needs
(such as the RGMII delay mode), in order. ``registers`` are written by name
before any link is enabled. Windows, hold limit and release offset
(``DEADLINE_OFFSET``) are common to every link in this design, because each
link's window follows its own estimate. ``links`` are the links to enable.
``limits_us`` bound the three waits on the tool's clock; a limit left out
takes the value of the example. A key that the file format does not name, a
link outside 0 to 7 or given twice, and a register that is not a read-write
register of the map are refused with exit code 2. ``CONTROL`` cannot be
given, because the enable and egress steps write it.

.. list-table:: Bring-up steps
   :header-rows: 1

   * - Step
     - Action and pass condition
   * - ``device``
     - ``ID`` reads 0x4648_0001 and ``STATUS.store_ready`` is set within
       1 ms, polled every 10 us (the free list takes 3,072 core cycles after
       a reset)
   * - ``phy-id``
     - each board PHY's registers 2 and 3 are neither 0xFFFF nor 0x0000,
       and equal the board file's identifier where one is given
   * - ``phy-setup``
     - each board write is made and read back equal
   * - ``phy-link``
     - each board PHY's status register (1) shows link (bit 2) within
       ``limits_us.phy_link``; the register is read twice at each poll,
       because the link bit latches low
   * - ``configure``
     - each register of ``registers`` is written and read back equal
   * - ``enable``
     - ``CONTROL.link_enable`` is written with ``links``
   * - ``acquire``
     - every enabled link's ``LINK_STATE`` shows ACQUIRED with a valid
       estimate within ``limits_us.acquire``, polled every 10 us
   * - ``egress``
     - ``CONTROL`` is written with ``startup``, ``release_enable`` and the
       link enables; ``STATUS.startup_busy`` is clear with
       ``egress_running`` or ``startup_failed`` set within
       ``limits_us.startup``, polled every 10 us, and then
       ``startup_failed`` must be clear and ``egress_running`` set
       (``release_enable`` stays set from then on)

Each step prints ``bringup: step <step> passed: <detail>`` when it passes.
The first step that does not pass ends the command with exit code 1 and a
line ``bringup: step <step> failed: <reason>``, where the reason names the
link and PHY address, the register and the values, or the limit that
passed. A transport failure inside a step gives the same line with the
failure as the reason and exit code 3. The last line, ``bringup: done:``,
reports each link's estimate and the start-up attempts and side alignment.

Recovery
--------

``recover`` starts a store recovery from the host and reports its outcome.
It reads ``RECOVERY_CONTROL``, ``RECOVERY_STATUS``, ``RECOVERY_COUNT``,
``RECOVERY_MARGIN``, ``HOLD_LIMIT`` and ``RECOVERY_CUTOFF[L]``, and refuses
with exit code 1 when a recovery is running, because its start would only be
merged. It then writes ``RECOVERY_CONTROL`` with ``start`` set and
``auto_enable`` as read, and polls ``RECOVERY_STATUS`` and
``RECOVERY_COUNT`` every ``--poll-us`` (default 20 us) until the recovery has
started (the count has moved or the state has left idle) and the state is
idle again. A recovery lasts at least the 3,074 ticks of its rebuild, 61 us,
so a poll sees it run even when the count has saturated.

Every wait is on the tool's clock, so in simulation the limit is simulated
time. Its default follows the registers: a drain ends by its limit of
``HOLD_LIMIT + RECOVERY_MARGIN`` ticks, and a rebuild takes 3,074 more, so
the command waits ``(HOLD_LIMIT + RECOVERY_MARGIN + 3,074) x 20 ns`` plus
1 ms for the register accesses, 1,341.5 us with the reset values.
``--limit-us`` replaces it.

.. list-table:: Lines of ``recover``
   :header-rows: 1

   * - Line
     - Meaning
   * - ``recover: drain limit L ticks, waiting up to T us``
     - before the start
   * - ``recover: started, recoveries N (were M), requests merged K``
     - ``RECOVERY_COUNT`` after the recovery
   * - ``recover: cause C NAME``
     - ``RECOVERY_STATUS.cause``, 1 (host start) unless a leak event
       started a recovery just before the write
   * - ``recover: idle T us after the start``
     - the first poll that found the state idle, measured from the write
   * - ``recover: cut off link L N fragments``
     - the change of ``RECOVERY_CUTOFF[L]`` over the command
   * - ``recover: rebuilt, reclaimed pages P descriptors D``
     - the recovery rebuilt, with ``RECOVERY_RECLAIMED``; exit code 0
   * - ``recover: failed: REASON``
     - a recovery was running, the drain reached its limit (nothing was
       rebuilt and the leak is kept) or the limit passed; exit code 1

Trace capture
-------------

``trace capture OUT`` makes the folder ``OUT`` when it is missing and
writes, replacing earlier files of the same name:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``records.bin``
     - every record received, 16 bytes each in record byte order, in the
       order received
   * - ``capture.json``
     - the register snapshots at start and end, every pointer read, every
       trace read (time, records asked, granted, received, words missing),
       the losses found, and the accounting result

.. list-table:: Keys of capture.json
   :header-rows: 1

   * - Key
     - Contents
   * - ``start``, ``end``
     - the snapshots: ``first_ps``, ``last_ps``, ``quiet`` and ``registers``
       (name to value)
   * - ``r0``
     - ``TRACE_RING_READ`` of the start snapshot
   * - ``write_start``, ``write_end``
     - the unwrapped ``W`` at the start and at the end
   * - ``records``, ``lost``, ``misframed``
     - records received, records lost between the ring and the host, and
       the indices of the records marked possibly misframed
   * - ``pointer_columns``, ``pointer_reads``
     - every pointer read as ``[time_ps, write, read, fill, discarded,
       write_unwrapped]``
   * - ``trace_reads``
     - every trace read: ``time_ps``, ``asked``, ``granted``, ``received``,
       ``words_missing`` and ``first_index``
   * - ``losses``
     - each short reply: time, records lost, the index at which they are
       missing, the records marked and the text reported
   * - ``emptied_ps``, ``messages``, ``failures``, ``accounting``,
       ``ended``, ``exit_code``
     - the ring emptyings seen, the lines reported, the end-of-capture
       identity, how the capture ended (``quiet``, ``duration`` or ``null``
       at the limit) and the exit code

A snapshot holds every readable register of the map, read once in one
batch, with the tool's clock at its first and last read and a flag saying
whether it was taken at a quiet point. A quiet point is two reads of
``TRACE_RING_WRITE``, ``TRACE_RING_READ``, ``TRACE_RING_FILL``,
``TRACE_RING_DISCARDED``, ``LINK_COUNT[L][3]`` and ``LINK_COUNT[L][7]`` of
every link (stored and dropped, which between them count every fragment),
``COUNT[8]`` and ``ERROR_COUNT[14]``, back to back in one batch with no
trace read between them, that give equal values. A snapshot is quiet when
the quiet point just before it holds and the snapshot reads the same
values. Note that every response adds an exchange record, so the ring is
quiet only while the remote ends are silent or the links are disabled.

The capture loop reads ``W``, ``R``, the fill and ``TRACE_RING_DISCARDED``
together (a pointer read) after every trace read and, while the ring is
empty, every 20 us. While the ring holds records it sends trace reads of up
to ``--request`` records (default 4,096). A reply of 4,096 records takes
at least 0.66 ms at one word every second ``usb_clk`` cycle, and longer
while the readout waits for HyperRAM, which is still far less than the half
second in which half a ring fills at the full-rate record rate. The capture
ends after ``--duration-us``, or with
``--until-quiet`` at the first quiet point with the ring empty that follows
a still ring (``W`` unchanged and the ring empty) of at least
``(ESTIMATOR.loss_count + 1) x EXCHANGE_PERIOD`` ticks, taken from the start
snapshot. The wait covers a remote end that fell silent, which is declared
lost after ``loss_count`` missed exchanges and adds a link event to a ring
that was already still. The capture ends in every case at ``--limit-us``
(default 10,000,000, measured from the start of the command) with exit code
1 if the wanted end has not come. One of ``--duration-us`` and
``--until-quiet`` must be given, and the duration may not exceed the
limit.

The tool keeps ``W`` unwrapped: each read adds ``(W_new - W_old) mod 2^20``
to the first value read. Between trace reads the capture's accounting
identity (interface manual, Trace accounting) is

``R0 + received + TRACE_RING_FILL = W``

where ``R0`` is ``TRACE_RING_READ`` at the start and ``received`` the
records received since. It is checked at the end, which must be a quiet
point for the check to count, and whenever a pointer read finds the ring
still, that is when it agrees with the previous pointer read and no trace
read came between them. Because ``R`` reaches the core up to 200 ns after a
record's last word is taken, a single pointer read just after a reply is
never used for the identity. An identity that opens is reported once, with
its difference, and when the difference equals the records lost in short
replies the line says so. The records offered to the trace over the capture
are the change of ``W`` plus the changes of ``TRACE_RING_DISCARDED``,
``COUNT[8]`` (lost to a full record FIFO) and ``ERROR_COUNT[14]`` (lost to a
full ring). The capture fails with exit code 1 when the identity does not
close, when a reply was short (records lost between the ring and the host),
or when a loss counter or ``TRACE_RING_DISCARDED`` moved, and says which. A
change of ``TRACE_RING_DISCARDED`` or a fall of ``W`` or ``R`` (a step of
half the pointer range or more) means that the ring was emptied, and the
identity is then not checked across it: it restarts at the next still
point, and the records offered are not counted. The capture says so.

The capture prints ``capture start W R fill quiet``, then at the end
``capture end at T quiet yes|no``, ``capture records received N``,
``capture records lost between the ring and the host N``, ``capture
identity checked at N still points, open at M``, the end identity, the
records offered with each of their terms, one ``capture failed: REASON``
line per failure and finally ``capture passed`` when there is none. A
transport failure still writes ``capture.json`` with what was read.

Trace decode
------------

``trace decode`` writes one row per record with the columns ``index``,
``type`` (fragment, exchange, event, damaged or unknown), ``link`` and the
record's fields: for fragments ``late``, ``early``, ``expired``, ``stored``,
``control``, ``reason`` (code and name), ``frag_index``, ``seq``,
``arrival``, ``deadline``; for exchanges ``result`` (code and name),
``exchange_seq``, ``t1``, ``t4``, ``estimate``; for link events ``state``,
``cause``, ``frames``, ``air_time``. A damaged record (type 15) and a record
that breaks the layout (unknown type, bit 3 of byte 0 set, a field out of
range) are written with their 16 bytes in hexadecimal and the reason, never
left out.

The CSV header is ``index, type, link, late, early, expired, stored,
control, reason, reason_name, frag_index, seq, arrival, deadline, result,
result_name, exchange_seq, t1, t4, estimate, state, state_name, cause,
cause_name, frames, air_time, bytes, error, note``, with the columns that a
record does not have left empty. JSON lines carry only the keys of the
record. Numbers are decimal, flags 0 or 1, the estimate signed, and the
index counts from 0 in the order received. A record that breaks the layout
has the type ``unknown`` whatever its type field says. Out of range are
fragment flags bits 7:5, a reason above 16, an exchange result above 4, a
link event state above 3 or cause above 9, and a nonzero byte 3, 6, 7 or 12
to 15 of a link event. A record of 16 zero bytes (a record of a grant that a
ring reset discarded, interface manual, USB host protocol) is named so. The
``note`` column marks the records that the capture marked as possibly
misframed. A record file whose size is not a whole number of records is
refused with exit code 2.

Trace check
-----------

``trace check CAPTURE`` judges the captured records against the reference
model with the parameter registers of the start snapshot. It fails with
exit code 2 when a parameter register differs between the two snapshots,
because the check has no time for the write, and when the capture folder,
a snapshot or the stamps file is missing or does not parse.

Every record time is unwrapped along the capture, each near the one
before. A link's history is known from the core reset when the capture
began with ``R0`` at 0 and ``TRACE_RING_DISCARDED`` at 0, because the ring
then holds every record since the reset. Otherwise the start snapshot's
``LINK_STATE`` and ``LINK_ESTIMATE`` stand in for the state before the
link's first event in the capture and for the estimate before its first
exchange record, and a record that does not match under them is counted as
undetermined rather than as a mismatch. A damaged, misframed or lost record
may have been any link's event, so it makes every link's history unknown in
the same way until that link's next event.

#. Estimates. The link's exchange and event records, which leave its
   collector in order, are replayed through the model's estimator. With
   ``--stamps FILE`` (JSON lines ``{"link": L, "exchange_seq": S, "t2": t2,
   "t3": t3}`` from the remote ends), each expected response is replayed
   from t1 and t4 of the record and t2 and t3 of the stamps, and each
   record's result and estimate must match. Where a link and sequence
   number have several stamps, the one whose t2 lies nearest t1 is taken;
   an exchange without stamps is undetermined and its recorded estimate is
   taken. Without stamps the recorded results drive the estimator's states,
   counts and estimate, and the report says so. In both cases:

   * requests that no expected response answered are found from the gaps in
     the exchange sequence between two expected responses, and each counts
     as a miss; a loss by missed responses that falls due must have come
     before the next response;
   * a response whose result is ``unexpected`` is taken as recorded, because
     the trace holds no requests, and must carry the estimate in force;
   * any other result while the link is DOWN or DISABLED is a mismatch, and
     so is a result that the link's state does not allow (a seed with a
     valid estimate, an outlier ignored while acquiring);
   * a response that completes the acquisition or makes the link lost by
     outliers must be followed by the link event the estimator predicts, and
     a link event with cause 4 or 5 that no response predicted is a
     mismatch;
   * a link event must lead to a state its cause allows (register:
     DISABLED, DOWN or ACQUIRING; carrier and receive clock: DOWN; missed
     responses, outliers and link up: ACQUIRING; acquisition complete:
     ACQUIRED) and must change the state, and a loss by missed responses
     must come from ACQUIRED;
   * a store recovery boundary (cause 7, 8 or 9) must carry the link's
     state unchanged, or the state before a change that a response caused
     and whose record follows it. It changes no state and is not the
     record that such a response must be followed by.
#. Fragments. Each fragment record is judged by the model's window rules
   from its arrival, its symbol time (deadline less ``DEADLINE_OFFSET``)
   and the estimate and link state in force: the estimate after the last
   exchange record of the link whose t4 precedes the arrival, and the
   state after the last link event of the link that precedes the arrival.
   A state change that a response caused takes effect at that response's
   t4, which orders it exactly against the arrival. The flags and, for
   reasons 0 to 6, the reason must match, and the stored flag must be set
   exactly for reason 0. Reasons 7 to 15 come from the sorter and the store,
   which the trace does not determine, so for them the check tests only
   that the window judgement would have stored the fragment and that the
   flags match. Reason 16 follows the recovery windows of the next step. A fragment whose arrival lies within the state uncertainty
   of a link event (events not caused by a response, whose ``air_time`` is
   taken after the fragment may already have been judged) is checked
   against both states and counted as undetermined when they differ and it
   matches one. The uncertainty covers events whose ``air_time`` is 1 to
   512 ticks after the arrival, the bound from a fragment's arrival stamp to
   its insertion (specification, Release). The symbol schedule is
   ``SYMBOL_ORIGIN``, unwrapped near ``AIR_TIME`` of the start snapshot and
   advanced by whole table cycles of 32 periods to the fragment.
#. Store recoveries. The boundaries of each link are paired in record
   order: a drain start (cause 7) while a recovery runs and an end (cause 8
   or 9) without a drain start are mismatches. The fragments of a
   recovery's window are those read after the frame count of its drain
   start and no later than that of its end. Inside a window a fragment that
   the window judgement stores must carry reason 16 (13 and 14, a flush or
   an uncorrectable link buffer word while its words are read, are also
   accepted), and outside every window reason 16 is a mismatch. The window is placed exactly when the frame counts can be
   matched to the records: the link history is known from the core reset,
   the end snapshot shows no header error (``LINK_COUNT[L][2]``) and no
   frame lost in a flush (``LINK_COUNT[L][13]``) on the link, the link went
   neither DOWN nor through a flush in the capture and no record was lost or
   damaged. The link's fragment and exchange records in the order of their
   stamps are then its frames read, one for one. Otherwise the window is
   placed by its reason 16 records, assigned to the first recovery that
   ends after their stamp. Every record between the first and the last of
   them is in the window, and so is every record stamped at or after the
   drain start that comes before the first. A reason 16 record stamped at or
   after the end is outside, and a window whose reason 16 records span more
   frames than the counts of its boundaries allow is a mismatch on its last
   one. Every link must show the same boundaries, with the same
   ``air_time`` and end causes, unless records were lost or damaged. An end
   after a rebuild must lie within the outage bound of the reference model
   (Verification, Store recoveries), taken with ``HOLD_LIMIT``,
   ``DEADLINE_OFFSET``, ``WINDOW_EARLY`` and ``LANE_BUDGET`` of the start
   snapshot, at least 3,074 ticks after its drain start, and at least 3,074
   ticks after the take (deadline plus 512) of every stored fragment
   stamped before the drain start. An end after a failed drain must lie
   ``HOLD_LIMIT + RECOVERY_MARGIN`` ticks after its drain start, with
   ``RECOVERY_MARGIN`` from either snapshot. These bounds are mismatches on
   the end record with the field ``air_time``. At a quiet end,
   ``RECOVERY_STATUS.drain_failed`` of the end snapshot must equal the
   outcome of the last recovery that ended in the capture.
#. Sequence gaps. The two classes share a link's fragment sequence, so the
   gaps are found per link over both classes, and each gap is listed with
   the class of the fragment on either side
   (``check gap link L after seq S data before seq S' control missing N``).
   A number received twice is listed as repeated.
#. Counts. The fragment, exchange and event records are reconciled with the
   counters when the end snapshot is quiet, the ring was empty at the end,
   no record was lost, damaged or discarded and no loss counter moved, over
   one of two spans: between the two snapshots when the start snapshot is
   quiet too (the records from index ``(W - R) mod 2^20`` of the start
   snapshot on), or from the core reset when the link history is known
   from it (every record, against the counters' end values). The second
   assumes that the counters were not cleared since the reset, because
   ``CONTROL.counters_clear`` leaves no trace. Otherwise the check says why
   it could not reconcile.

.. list-table:: Counters reconciled with the records of the span
   :header-rows: 1

   * - Counter
     - Records
   * - ``LINK_COUNT[L][0]``
     - the link's fragment and exchange records plus the change of
       ``LINK_COUNT[L][2]``, only when ``LINK_COUNT[L][13]`` did not move
   * - ``LINK_COUNT[L][3]``, ``[7]``
     - fragment records with reason 0, and with any other reason
   * - ``LINK_COUNT[L][4]``, ``[5]``, ``[6]``
     - fragment records with the late, early and expired flag
   * - ``LINK_COUNT[L][8]``, ``[9]``, ``[10]``
     - exchange records with result seed, accepted or outlier re-seed; with
       result unexpected; with result outlier ignored or outlier re-seed
   * - ``LINK_COUNT[L][11]``
     - link events with cause carrier, receive clock, missed responses or
       outliers
   * - ``CLASS_COUNT[L][0]`` to ``[3]``
     - control fragment records stored, late, early and expired
   * - ``CLASS_COUNT[L][4]``, ``[6]``
     - control and data fragment records with reason 7, 8, 9, 10 or 15
   * - ``COUNT[0]`` to ``[5]``
     - fragment records of every link with reason 11, 12, 7, 8, 9 and 10
   * - ``RECOVERY_CUTOFF[L]``
     - fragment records of the link with reason 16, unless the end value
       has saturated at 65,535
   * - ``RECOVERY_COUNT.recoveries``
     - drain start records, once for every ``air_time`` they carry, unless
       the end value has saturated at 65,535

The marks and released symbols (``LINK_COUNT[L][14]``, ``CLASS_COUNT[L][5]``
and ``[7]``, ``COUNT[14]``) are counted as they leave on the lanes, which the
trace does not record, so they are not reconciled.

The sequence gaps of a link must not exceed the change of its frame loss
counters ``LINK_COUNT[L][1]``, ``[2]``, ``[12]`` and ``[13]``. They are not
reconciled for a link that went DOWN in the span, because frames that
arrive while its buffer is held in reset are not counted anywhere.

The report prints ``check records N``, how the estimates were found, how
the link history was known, ``check verdict V N`` for each verdict, and
names every mismatching record by its index in the capture, link, sequence
number or exchange sequence, field, value and expected value
(``check mismatch record 17 link 2 seq 345 late 1 expected 0``). Then come
a line that tells on which links the recovery windows were placed by frame
counts and on which by cut-off records, one line per store recovery
(``check recovery at air_time A rebuilt, outage N ticks bound B``, ``drain
failed after N ticks`` or ``no end in the capture``), a ``check recovery status mismatch drain_failed V expected W``
line when the status disagrees, which counts as a count that differs, the
sequence gaps, the counts (``check count mismatch NAME change C
records R`` for each counter that differs, and ``check counts compared N
differing M``) and ``check passed`` or ``check failed``. ``--verdicts
FILE`` writes one JSON line per record: ``{"index": i, "type": t, "link":
L, "verdict": v, "fields": [...], "text": "..."}`` with ``v`` one of
``ok``, ``mismatch``, ``undetermined`` and ``damaged`` and the index
counting from 0 in the capture. The field names are those of Trace decode
(``late``, ``early``, ``expired``, ``stored``, ``reason``, ``result``,
``estimate``, ``state``, ``cause``, ``air_time``); an undetermined record keeps the
fields that differed under the state taken. A record that is damaged,
breaks the layout or was marked possibly misframed has the verdict
``damaged`` and is not judged. The exit code is 0 when no record mismatches
and every count reconciled or was stated as not reconciled, and 1
otherwise.

Package interface
-----------------

The tool's tests drive it through these names, which stay stable:

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``fhhost.cli.main(argv, transport=None, out=None)``
     - runs one command line (without the program name) and returns the
       exit code; a given transport object replaces ``--transport``, and
       ``out`` replaces standard output
   * - ``fhhost.transport.Transport``
     - base class with ``now_ps``, ``exchange``, ``wait_until`` and
       ``close`` as above
   * - ``fhhost.transport.SimTransport(folder)``
     - the simulation transport
   * - ``fhhost.transport.Ft600Transport(index)``
     - the FT600 transport
   * - ``fhhost.trace.unwrap(unwrapped, pointer)``
     - the unwrapped ``W`` after a read of the 20-bit ``pointer``; with
       ``unwrapped`` None, the first value read
   * - ``fhhost.trace.decode(data)``
     - one decoded record (a dict with ``type``, ``link`` and the fields
       of Trace decode) from 16 bytes in record byte order
   * - ``fhhost.registers``
     - the generated register table

Limits
------

The FT600 transport has never been run, and the D3XX argument lists it
uses are assumed. The smoke tests in ``host/selftest`` run the tool against
a fake board of their own, directly and through a stand-in for the
testbench that serves the simulation frames over named pipes; the stand-in
mimics the frames only, and the board behind it is not the design.

The schedule of ``trace check`` is right only while the capture starts less
than 2^31 ticks (42.9 s) after the schedule last restarted (a reset, an
``air_time`` load or a write of ``SYMBOL_PERIOD`` or ``SYMBOL_ORIGIN``),
because the core's advanced origin follows the wraps of ``air_time``, which
the registers do not show. A later capture judges symbol times against the
wrong phase and reports them off schedule.

A record lost in a short reply is found, but the records marked around it
are found by their layout alone, so a shifted record that happens to fit
the layout is judged as read.

Where the recovery windows cannot be placed by frame counts, a fragment
that should have been cut off but was stored is found only when it lies
between two cut-off records or is stamped after the drain start, and one
cut off after the window only when it is stamped after the end. A window
with no reason 16 record cannot be placed at all. ``trace check`` does not
judge what asked for a recovery, because the trace holds no register
writes and no leak events, and it accepts the store's refusals (no space,
over quota, no descriptor) after a rebuild, which the reference model
rejects in a case that allows no drop.
