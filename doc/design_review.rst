Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Rows
18 to 27 come from the same kind of review of the HyperRAM trace path, PHY
management and memory error plan, made on the specification after the RTL
was written, and row 28 from the routed stop path of the release design.
Rows 29 to 33 come from the review of the second release's control-fragment
priority and of the changes carried from release 1.0, rows 34 to 38 from
the review of release 2.1's host tool, co-simulation and USB pad registers,
and rows 39 to 43 from the review of release 2.2's store recovery.
Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. A row stays open until its test exists
and passes. The statuses name the commit whose test run closed them in the
README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With a deadline offset of 10,000 ticks, a fragment of symbol time
       2^32 - 6,000 arriving at 2^32 - 1,000 has its deadline wrap to 4,000,
       and an unsigned compare discards it as expired; an unsigned minimum
       also releases wrapped deadlines first
     - high
     - every time comparison is a signed 32-bit difference in the RTL and the
       model; symbol times 2^30 or more from the arrival are rejected
     - ``time_wrap``, ``range_limit``, model unit tests
     - closed
   * - 2
     - A reset of ``rx_clk[3]`` alone clears the link buffer's write pointer
       while the read pointer is at 200, so 312 words of old frames are read
       again; a core reset alone restarts the read pointer mid-frame
     - high
     - both pointers reset together, a reset of either side flushes, both
       ports are not-ready until both sides are out of reset, lost frames are
       counted; the same rule for lane buffers and the trace and USB FIFOs
     - ``domain_resets``, ``core_reset_trace_read``, cell unit tests of the reset bridge and FIFO, link and egress unit tests of each side's reset in mid-traffic
     - closed
   * - 3
     - After ``air_time`` is loaded, release times in the new base are compared
       with stale side copies, so lanes start 5.4 s late or at once; a side
       reset reloads its copy with 13.3 ns of uncertainty
     - high
     - the sides count ``sclk`` cycles from the start-up and are cleared only
       by it; the core keeps ``egress_offset``, moves it exactly on a load, and
       a side reset flushes only that side, which resumes at the first symbol
       far enough away
     - ``air_time_load``, ``side_reset``
     - closed
   * - 4
     - One PLL cannot clock both sides: the left edge clock accepts only the
       left corner PLLs, and through the fabric the left side would lag
       3.3 bit times
     - high
     - each side has its own corner PLL fed on a dedicated input pin; the
       skew is budgeted from the PLL phase error and the routed edge clocks
     - pin and clock plan, the two-side start check in every top-level case; routed start-up marker hop 0.92 ns against its bound of 3.33 ns; ``lvds-skew`` of run lvds-01: both clock paths routed through the same number of pips, CLKFB routes 0.699 and 0.651 ns, budget 1.29 ns against 1.667 ns with the PLL, board, edge clock spine, buffer and output figures assumed because nextpnr models none of them
     - closed on assumed figures, for sides whose dividers start together (row 5)
   * - 5
     - The stop release reaches the two ECLKSYNCBs 1 ns apart, so in about 30%
       of start-ups the right divider starts one edge-clock cycle late and
       every right-side symbol is two bit times late
     - high
     - a marker from the left side is sampled by the right side on both
       ``sclk`` edges over a path shorter than half an ``sclk`` period; a
       slip of either divider moves the capture by one half cycle, and the
       start-up repeats, at another release edge, until it is exact
     - ``divider_slip`` (both dividers), egress unit tests; routed stop path in row 28
     - closed with row 28
   * - 6
     - A 500-tick path step makes every measurement an outlier without carrier
       loss, so the link stays acquired with every fragment late; a bad seed
       makes every correct sample an outlier; acquisition took 18 exchanges
     - high
     - an outlier re-seeds while acquiring; once acquired, ``loss_count``
       outliers in a row are a loss; the seed counts towards
       ``acquire_count`` (at most 14)
     - exchange model, ``delay_step``, ``bad_seed``, ``reacquire``
     - closed
   * - 7
     - 256-byte pages held a 1,025-byte payload in 5 pages, so the store held
       168 us of traffic against the 190 us required
     - high
     - 64-byte pages with a next-page table; the spread limit is derived from
       the worst payload length (5,500 ticks)
     - ``full_rate``
     - closed in simulation
   * - 8
     - A restarted remote end stamping 1 s ahead stays acquired and fills the
       store in under 2 ms, so every other link drops
     - medium
     - early fragments are stored only within ``HOLD_LIMIT`` of their
       deadline; each link is held to ``LINK_PAGE_QUOTA`` pages
     - ``flood_early``
     - closed
   * - 9
     - A response 34 ticks behind a fragment can update the estimate before
       the fragment is judged, depending on arbitration
     - medium
     - fragments and responses share the link buffer and each fragment is
       judged as it leaves, against the estimate left by every earlier
       response; the model uses the same rule
     - ``window_edge_responses``
     - closed
   * - 10
     - A block RAM read without its output register plus SECDED decode takes
       7.9 ns against 6.67 ns
     - medium
     - every macro has a two-cycle registered read, and wrappers use the
       output register
     - out-of-context timing of each unit (runs ooc-01 and ooc-02), cell unit tests
     - closed
   * - 11
     - One 72-bit lane buffer written at 50 MHz carries 400 MB/s against the
       600 MB/s four lanes need
     - medium
     - each side's lane buffer is 128 bits wide at the core clock
     - ``full_rate``
     - closed in simulation
   * - 12
     - A second PLL fed through the fabric from the first reference pin uses
       a primary clock, reaching 16 of 16
     - low
     - every PLL takes the oscillator on its own dedicated input pin
     - placed design of run pnr-01 (14 primary clocks)
     - closed
   * - 13
     - Each side's counter leaves its own reset synchronizer, so the right
       counter can start one ``sclk`` cycle after the left one with equal
       divider phases, and every right-side symbol leaves four bit times late
     - high
     - the counters are cleared asynchronously while the edge clocks are
       stopped, and the marker check compares the counts, not only the
       phases
     - ``counter_slip``, egress unit test
     - closed
   * - 14
     - A fragment stamped T + 50 gets its own symbol entry due 1 us after T,
       which every lane must start while still sending T; eleven fragments in
       one symbol overrun the next release
     - high
     - the core holds the symbol schedule and rejects off-schedule symbol
       times; a lane budget per symbol and link refuses what a lane cannot
       send within one period
     - ``off_schedule``, ``lane_budget``
     - closed
   * - 15
     - A link lost after four of its eight fragments delivers a short symbol
       with nothing marked missing
     - high
     - fragments carry their index and count; a lane whose list is short
       sends a missing mark after its fragments
     - ``link_loss_midsymbol``
     - closed
   * - 16
     - A core reset alone returns ``air_time`` and the egress base to their
       reset values while the side counters run on, so later symbols wait for
       the counters to wrap
     - high
     - after every core reset the core rebases ``egress_offset`` from one
       sample of the left side counter before links can be enabled
     - ``core_reset_egress``
     - closed
   * - 17
     - ``air_time`` loaded 1 us after the links were disabled, with 100 us of
       symbols still stored, leaves them stale or blocks the lanes
     - medium
     - a load waits until the links are disabled and the sorter is empty, and
       ``STATUS.load_pending`` shows it. The sorter's registered empty flag
       missed a take accepted in its own cycle or the one before, so a load
       could meet the first take of a symbol; the load now also waits while
       the release sequencer has a take due
     - ``air_time_load``; ``load_at_take``, which makes a load pending in
       the cycle of a take request (run cases-01); the load and take check of
       the testbench in every case and its self-test
       ``selftest_load_at_take``
     - closed
   * - 18
     - tCKD of 2.69 ns gives a normal and a swapped run of 12 sampled taps
       each, both cut off by an end of the delay line; the middle of the
       normal run (tap 22) leaves 0.11 ns of read margin, and -0.19 ns once
       0.3 ns of skew between the nine inputs is counted (-0.05 ns with 20 ps
       taps and no skew)
     - high
     - a run cut off by an end of the line is sampled 64 taps from its
       observed edge, or at the line end when it is shorter; the input skew
       of 0.3 ns (assumed) is in the read budget, whose worst margin is now
       0.40 ns at 25 ps taps, 0.66 ns at 30 ps and 0.08 ns at 20 ps. A 90
       degree capture phase, which the 20 ps case needs, is not made
     - ``hram_capture_sweep``, a sweep of tCKD from 1.0 to 5.5 ns at 20, 25
       and 30 ps taps with the DQ lines at both ends of the skew, and the
       check of every read burst against the words the device sent (run
       hram-sweep-01, which also shows the old rule failing)
     - closed in simulation, on assumed board figures
   * - 19
     - an uncorrectable first-page field of a descriptor returns a chain that
       runs through a live fragment's pages; the next allocation overwrites
       that fragment, which then leaves with a valid CRC. An uncorrectable
       next-page allocation entry does the same
     - high
     - no page is returned from a field that failed its check. A failed
       allocation entry is read again from the walk copy, and a table write
       to it is held back from the walk copy until then; the descriptor's
       page fields are kept in a page copy (one block RAM). If both copies
       fail, the free list or the fragment's chain is leaked and counted in
       ``STORE_LEAKS``
     - ``memory_errors_pages``, ``memory_errors_free_list``, the store unit
       testbench's allocation copy phase; the held-back walk copy write has
       no case that reaches it
     - closed in simulation
   * - 20
     - calibration looks only at RWDS, so a DQ line that lags RWDS by 0.3 ns
       is mis-sampled in every burst and the ring returns wrong records with
       no error
     - medium
     - every calibration writes a pattern into the free ring record at
       ``W`` and classes a tap as good only when all eight words read back
       exactly; taps whose strobe fits but whose data does not are counted
       in ``HRAM_STATUS``, and a final read at the chosen tap must return the
       pattern. With a full ring RWDS alone is checked and a status bit says
       so. A record parity check on fetch is not made
     - ``hram_capture_sweep`` with the odd DQ lines lagging RWDS by
       0.75 ns, ``selftest_hram_capture_check``, ``hram_calibrate_full``
     - closed in simulation
   * - 21
     - an uncorrectable list-table entry leaks about 138 pages of one link,
       which then drops about a third of its fragments as over quota until a
       core reset
     - medium
     - holding the list and next-descriptor tables twice is not made, as it
       takes three block RAMs more. The specification derives the leak (139
       pages, a link at the smallest delay then cut off over quota for a
       third of its fragments), and from release 2.2 the leak event starts
       a store recovery that reclaims the list (Store recovery, rows 39 to
       43)
     - ``memory_errors`` checks the refusal and the missing mark;
       ``recovery_list_take`` and ``recovery_list_insert`` the recovery
     - open
   * - 22
     - a trace read returns at most the 64 records of the readout FIFO, so a
       host that needs 125 us per command reads 512,000 records a second
       against 946,000, and the ring fills in 1.2 s
     - medium
     - a trace read grants min(n, ``W - G``) records up to 4,096, where
       ``G`` counts the records already granted, and the controller fetches
       them while the reply goes out (specification, Trace readout). The
       USB readout budget shows a host reading once a millisecond keeping
       up at full rate
     - ``trace_readout_ms`` (two reads a millisecond apart at full rate) and
       ``trace_readout_full`` (twenty, outside CI)
     - closed by ``trace_readout_ms``; ``trace_readout_full`` loses no record
       but fails on the end of run wait for link 6's response
   * - 23
     - a ``usb_clk`` reset after ``trace_rd_en`` but before the record's words
       have left loses that record uncounted and cuts the reply short
     - medium
     - ``R`` moves when the FT600 takes a record's last word, and the count
       behind it is cleared only with the ring, so a ``usb_clk`` reset
       neither loses nor flushes a record. The reply is cut short and the
       next trace read starts with the record sent in part
     - ``usb_reset_reply`` (a reset with records read and not sent, and one
       in the cycle after ``trace_rd_en``), ``hram_usb_reset``
     - closed in simulation
   * - 24
     - a ``hram_clk`` reset alone discards up to 524,864 records uncounted
     - medium
     - ``TRACE_RING_DISCARDED`` adds ``A - R`` at each ``hram_clk`` reset.
       It can also count records whose last word left from 200 ns before
       the reset on, and a core reset clears it with the other registers
     - ``hram_reset_discarded``; the end check of every case
     - closed in simulation
   * - 25
     - a core or ``usb_clk`` reset in the middle of a burst leaves the
       pointer update of that burst unspecified
     - medium
     - the ring is emptied in the cycle that cuts a burst off, so a burst cut
       off moves no pointer, and no burst starts until the ring's bridge is
       active again. A ``usb_clk`` reset does not cut a burst off
     - ``burst_reset``; the emptied-ring check of every case
     - closed in simulation
   * - 26
     - the burst efficiency arithmetic, the record FIFO time, the retry wait
       of a failed calibration and the CR0 address were wrong or missing
     - low
     - corrected in the specification (HyperRAM controller, Derived sizes)
     - document
     - closed
   * - 27
     - the interface manual listed the register block's ports under the
       trace unit, had two rows for one meeting case, gave the wrong
       ``MDIO_STATUS.busy`` timing and no word on ``HRAM_STATUS`` after a
       ``hram_clk`` reset
     - low
     - corrected in the interface manual and the specification
     - document
     - closed
   * - 28
     - run lvds-01 routes the one merged stop register 5.97 ns to the left
       and 2.45 ns to the right ECLKSYNCB, so the left side sees the
       release 3.56 ns (1.07 edge clock periods) later. ``core_clk`` is six
       edge clock periods and locked to both edge clocks, so every repeat
       of the start-up sees the same phase. A left divider one cycle late
       passes the marker check with the left side two bit times behind the
       right, and one two cycles late fails all eight attempts
     - high
     - a stop release per side, kept apart in synthesis and placed by the
       floorplan next to its ECLKSYNCB; a marker capture on both
       ``sclk_right`` edges; a release edge that steps through four phases a
       quarter edge clock period apart, so that one of four attempts aligns
       while the routed difference stays below 1.4 ns (pin and clock plan,
       Edge clock stop)
     - ``lvds-skew`` and ``crossings`` of every seed (``seed-checks``);
       ``tb_egress_startup`` with the left divider late once, always and at
       one release edge, and the sweep of row 33; ``divider_slip``
     - closed on assumed figures: the release run (commit e93d31b) routed
       the freely placed releases up to 3.29 ns apart and run pnr-14 up to
       2.58 ns; with every stop release cell bound beside its ECLKSYNCB run
       pnr-15 (commit 84d9c31) routes them at most 0.606 ns apart on four
       seeds against 1.4 ns
   * - 29
     - with TXE# registered at the pin, the bridge has already moved past the
       word written at the first edge with TXE# high, so that word is lost
       and ``R`` counts its record as sent. Replies of up to 4,096 records
       meet TXE# high whenever the host falls behind. Resent at once, the
       word after it, already driven at the next edge, is taken first when
       TXE# is high for one edge only
     - high
     - WR# is low at most every second edge, a word written at an edge with
       TXE# high is written again before any later word, a word read at an
       edge with RXF# high is discarded, and ``R`` moves only on a confirmed
       last word (specification, USB bridge)
     - ``usb-flags-test`` and ``trace_readout_ms`` with an FT600 model that
       raises TXE# and RXF# at random edges, single edges included, and
       ignores words written while full
     - closed in simulation: ``usb-test`` under random flags and
       ``trace_readout_ms``; at the top level ``usb_refusals`` checks ``R``
       after every reply under random flags, and the self-tests
       ``selftest_usb_sent_unconfirmed`` and ``selftest_usb_refused_dropped``
       show both checks failing on a planted bridge
   * - 30
     - a control list tail kept behind the data list's head needs the next
       pointer at the control tail, read after the list entry is decoded,
       so an insertion takes 8 cycles instead of 5. Seven such insertions
       and eight takes ahead of a 1,440-byte fragment bring its insertion
       to 519 ticks, and it is refused as released
     - medium
     - each class keeps its head, tail, stored count and expected count in
       the list entry, so an insertion makes one list read and no dependent
       next pointer read (Deadline sorter)
     - the sorter pipeline model with the two-class entry, the sorter
       testbench with eight takes and seven control insertions into mixed
       lists asserting the 512-tick bound, the top-level insertion assertion
     - closed in simulation: the Murphi sorter model with both classes
       (model runs of commits f0a4da7 and 3d5c33c), whose variant with a dependent next
       pointer read fails, and ``sorter-classes-test``, whose 1,440-byte
       insertion behind eight takes and seven control insertions ends 495
       ticks after its stamp
   * - 31
     - link 2 sends one control fragment (count 1) and eight data fragments
       of a symbol, and the control fragment fails its FCS or expires. The
       data list is complete and the control list empty, so no mark goes
       out and the pool board cannot tell the loss from a symbol without
       control
     - high
     - every fragment header carries both classes' counts (bytes 21 and 22),
       the first fragment stored sets both expected counts, and a control
       mark goes out whenever fewer control fragments are stored than
       expected, none included; an empty list sends one count-0 mark
     - model rule and unit test; top-level cases losing the only control
       fragment by FCS error, by expiry and by refusal, each with exactly
       one control mark
     - closed in simulation: ``control_lost`` (FCS error and expiry) and
       ``control_pool`` (refusal for no descriptor, each such symbol with
       exactly one control mark); a control fragment is never refused for
       lane budget by design, so that refusal has no case
   * - 32
     - with 40 lane bytes kept for one mark, nine 1,024-byte data fragments
       (count 10) and one control fragment (count 2) commit 10,640 bytes
       within the 10,694 budget, and both marks bring the lane to 10,720
       bytes against the 10,710 it sends in a period, so the next symbol
       starts late
     - medium
     - 40 bytes kept for each class that may still need a mark, and a
       control reserve of 1,480 bytes for data fragments while control
       fragments are expected (Deadline sorter, lane budget admission;
       Derived sizes, lane budget)
     - model unit test; top-level case with that symbol followed by normal
       ones, a fragment refused for lane budget, both marks sent and no late
       start
     - closed in simulation: the model unit tests and ``control_budget``
       (eight data fragments and the control fragment admitted, one data
       fragment refused for lane budget, both marks sent, no late start).
       ``control_reserve_edge`` admits a data fragment exactly at the limit
       with both reserves and refuses one a byte over it; the sorter before
       commit 8796b2d left the control mark's 40 bytes out under the control
       reserve and admitted it, and ``selftest_reserve_edge`` shows the case
       failing on a sorter that refuses the fragment exactly at the limit
   * - 33
     - Stopping one side's edge clock cannot slip its divider by one cycle:
       a stop held for one ``hram_clk`` period (10 ns) moves that side by
       three edge clock cycles, six bit times. A slip of exactly one edge
       clock cycle through the divider's ALIGNWD input is confirmed by no
       Lattice document available here and by no simulation model (the
       installed Yosys has none for CLKDIVF, and the project's model reports
       ALIGNWD as not modelled). The routed releases
       therefore have to meet the 1.4 ns bound on every seed, which the
       placer alone did not do
     - high
     - every cell of each stop release, its own reset synchronizer included,
       bound by the floorplan to five logic tiles beside its ECLKSYNCB, one
       tile per clock edge; the rising ``hram_clk_90`` release fed from a
       falling ``hram_clk`` register and without a reset, so that its
       crossing from ``hram_clk`` has 7.5 ns instead of 2.5 ns (flow manual,
       Edge clock stop releases)
     - run pnr-15: ``seeds`` and ``seed-checks`` on four seeds;
       ``tb_egress_startup``: 144 start-ups over every release phase against
       the edge clock, both initial divider phases, the stop difference at
       0 and 1.4 ns either way and the right edge clock 0.9 ns early or
       late, each aligned within four attempts, and the failure after eight
       attempts at 3.56 ns; ``divider_slip``; ``flow-test`` refusals of a
       shared release and a mixed slice
     - closed on assumed figures (run pnr-15)
   * - 34
     - ``bringup`` sends a register read and waits for its reply. A
       simulator that blocks on an empty byte stream stops before the reply
       exists and deadlocks; one that polls lets simulated time run while
       the tool idles, so where a host word lands depends on the host's
       scheduling, a failure cannot be replayed and the tool has no
       simulated clock to bound its waits
     - high
     - a framed lock-step transport: the tool sends words with a run limit
       in simulated time or in reply words, the testbench runs only then and
       answers with the words and the simulated time, which is the tool's
       clock; the FT600 model keeps its seeded flag timing (host tool
       manual, Simulation transport)
     - ``host_short`` run twice with one seed, identical transport logs and
       records; a tool wait that expires in simulated time fails naming its
       step
     - closed in simulation: the repeat of ``host_short`` gave 422 equal
       ``RUN`` frames and 1,315 equal records, and ``host_acquire_limit``
       fails at step ``acquire`` after 10 us of simulated time (run host-02)
   * - 35
     - The PHY model answers the status register with the link bit at 0 and
       its RGMII peer starts traffic only from a case task, so a correct
       design fails ``bringup`` at its link check exactly like the planted
       PHY that never raises link
     - high
     - each PHY model has a link state with the clause 22 latched-low link
       bit and read-only status registers, and its peer's carrier and
       traffic follow it
     - the host-mode cases bring every link up through the tool; a PHY that
       never raises link makes ``bringup`` fail naming that link
     - closed in simulation: every host-mode case with traffic brings all
       eight links up through ``bringup``, and ``host_phy_down`` stops at
       step ``phy-link`` naming link 5 (run host-02)
   * - 36
     - The reference model takes link enables, parameters, start-up rebases
       and release-enable intervals from register events that only the
       testbench's own host tasks emit. With the tool driving, the answer
       key sees no release enable and misjudges every symbol, logging the
       tool's writes naively makes it reject the board file's window writes
       as writes during the run, and taking them from the tool's log makes
       the key depend on the tool under test
     - high
     - the testbench makes the events from the host words the FT600 model
       took or from the register bus, never from the tool; writes before the
       first link enable are the run's configuration
     - ``host_short`` with the tool's ``trace check`` agreeing record for
       record with the testbench's judgement; the late-flag plant reported
       by both
     - closed in simulation: ``host_short`` and ``host_full_rate`` agree on
       every record (1,315 and 3,487), and in ``host_late_edge`` both name
       the same 16 late-flag records (run host-02). The first runs found the
       lanes leaving training on a start-up written together with
       ``release_enable``, fixed in commit c651d73
   * - 37
     - No register holds the records admitted. Taking ``W`` as admitted
       makes "read plus in ring" hold by construction, adding the lost
       counts then breaks it at the first loss, the discarded count is left
       out, the 20-bit pointers wrap about once a second at the full-rate
       record rate, and a counter snapshot under traffic spans hundreds of
       microseconds, so per-link counts cannot be reconciled mid-run
     - high
     - records received plus ``TRACE_RING_FILL`` equal ``W`` unwrapped by a
       read at least once per half ring; records offered are ``W`` plus
       ``TRACE_RING_DISCARDED`` plus the lost counts; final and per-link
       comparisons only at a quiet end (interface manual, Trace accounting);
       the planted loss is a reply word dropped in the transport
     - the full-rate host-mode capture closing the identity at its quiet
       end; the pointer wrap in the tool's unit tests; the dropped word
       reported by ``trace capture``
     - closed in simulation: ``host_full_rate`` closes the identity at its
       quiet end over 3,487 records, shorter than one pointer wrap, so the
       wrap rests on the tool's unit tests against a device model that
       streams past 2^20; ``host_drop_word`` reports one record lost
       between the ring and the host (run host-02)
   * - 38
     - The bridge reads its own WR#, RD# and OE# back, one enable flop
       drives eighteen pads through an inverter and BE has no registers, so
       a check that demands I/O-cell registers for all of them cannot pass;
       plain duplicate registers are merged back by synthesis; with the
       input register in the I/O cell the clock insertion delay becomes a
       hold requirement against the FT600's minimum clock to output, which
       the budget has no row for
     - medium
     - the bridge keeps its fabric registers as state; each pad gets its own
       register with the same input, kept from merging and asserted equal
       to its twin; BE has no input register; the USB budget gains an input
       hold row, with an input delay if it needs one
     - the packing check on the routed design, failing with one register
       left in the fabric; the twin assertion in the four-state and short
       runs; the hold row in the pin plan, figures cited or marked assumed
     - closed on assumed figures: 55 of 55 pad registers in their I/O cells
       in the packed design (CI) and on every seed of the release run;
       ``flow-test`` shows the check failing with the WR# register left in
       the fabric; the twin comparisons run in the short cases and the
       four-state run; the input hold row needs the 88-tap input delay, on
       I/O figures from the nextpnr timing model and assumed clock
       insertion, tap and FT600 figures (release-2.1, commit 47e31d3, and
       release-2.1-2, commit 9da53b5)
   * - 39
     - a fragment collected and accepted by the operation engine in cycle A
       leaves the collector empty, and from A to A + 3 no fragment is open,
       nothing is pending, every list is empty and every lane is idle, so a
       drain end made of those places holds. The rebuild puts the
       fragment's pages on the free list, the engine writes it into its list
       at A + 4, its lane later sends another fragment's payload with a good
       CRC, and its return takes the link's page count below zero, so the
       link is cut off over quota until a core reset. The same window opens
       between ``st_done`` and ``ins_valid``, and in light traffic an idle
       audit reports a false leak there
     - high
     - the drain ends by custody, judged from registers: the store's count
       of fragments that hold pages but are in no list (down at the
       sorter's insertion write stage or refused chain loaded), each link's
       custody from the verdict until its descriptor is collected, the
       operation engine in its accept stage with its collector empty, no
       list held, and the lanes, free port, return register and allocator
       idle (specification, Store recovery)
     - the recovery model of ``make model`` with the operation engine's five
       stages and the ``st_done`` to ``ins_valid`` hand-over, and its
       variants without each term; ``recovery_drain_edge``, with an
       insertion accepted in each cycle around the drain-end decision and a
       planted drain end one stage early that the case must report
     - closed: the recovery model finds no error and its variants without
       the count and the engine term together, or without the link custody,
       fail (``make model``, commit 3e8f4b8); ``recovery_drain_edge`` passes
       with the insertion at every offset from 7 cycles before the done pulse
       to 6 after the write stage, and ``selftest_recovery_drain_early``,
       which moves the count's fall to the accept and removes the engine
       term (either alone is covered by the other), is reported (CI dry run
       of commit 5cd2439)
   * - 40
     - link enables take effect only while ``STATUS.store_ready`` is set, so
       clearing it for the rebuild puts all eight links into DISABLED,
       clears every estimate and adds 37,800 to 48,800 ticks of
       re-acquisition, an outage of 1.0 to 1.3 ms. Without the gate, a store
       that takes no word for 3,072 cycles drops about 32 frames as link
       buffer overflows with no fragment record and inserts held frames up
       to 3,100 ticks late, past the 512-tick insertion bound
     - high
     - the link enables are gated by a flag that the first free-list build
       after a core reset sets and only a core reset clears; during the
       rebuild the write arbiter grants and discards the words of fragments
       cut off, the sorter keeps taking and tracing, and the cut-off ends in
       one stated cycle, the rebuild end
     - ``full_rate_recovery`` in the release run: every link stays acquired
       with its estimate, no frame is lost without a record, the insertion
       bound assertion holds on every stored fragment and the outage is
       within the derived bound; ``host_full_rate_recovery`` for the host
       tool's judgement of the same; the ``recovery_modes_*`` cases
     - closed: in the release run (commit c9cc897) ``full_rate_recovery``
       passes with the model agreeing on every fragment, every link acquired,
       the worst insertion 359 ticks against 512 and an outage of 11,878
       ticks against 16,630, and ``host_full_rate_recovery`` agrees with the
       answer key on all 3,839 records
   * - 41
     - the words of fragments cut off are still accepted and discarded, and
       a saturated link offers a word at most every seven cycles, so eight
       saturated links keep the write path open in about 94% of cycles.
       Clock drift moves their phases by only a few ticks during a drain, so
       a drain end that waits for an idle write path reaches its time limit
       and keeps the leak
     - high
     - a fragment cut off holds no page or descriptor and appears in no
       custody term, so it never holds up the drain
     - ``full_rate_recovery`` in the release run, with a recovery that ends
       within the bound on all eight saturated links
     - closed: the drain of ``full_rate_recovery`` ends under eight
       saturated links with no failed drain, outage 11,878 ticks against
       16,630 (release run, commit c9cc897)
   * - 42
     - with the free list abandoned, words wait for pages, so a fragment
       stamped 600 ticks before the request can reach the store 20 ticks
       after it and be rightly cut off, while a model that allows a fixed
       span from stamp to first word expects it stored; a wider span hides a
       cut-off rule several fragments wrong. A host that disables the links
       during the rebuild lets a pending ``AIR_TIME_LOAD`` apply, so the
       rebuild end is stamped in another time base
     - medium
     - the cut-off follows each link's frame order from the verdict: each
       link records the frames read at the drain start and at the end in a
       link event record with a new cause, its state unchanged, carrying
       that count and ``air_time``; a pending load waits while a recovery
       runs
     - ``recovery_free_list``, a recovery started on an abandoned free list
       with words waiting for pages and judged exactly by the reference
       model from the link event records; the ``recovery_modes_*`` case of
       an ``AIR_TIME_LOAD`` during a recovery
     - open: ``recovery_free_list`` and ``recovery_modes_air_time_load``
       pass, but no word waits for pages in the first, because the store
       cuts a fragment off with no space once the free list is empty
   * - 43
     - under saturated traffic some list is always held, so an audit made
       only when the store is idle never runs, and a leak that no decoder
       reports (a triple-bit upset miscorrected into a smaller stored count,
       which leaks the list's last descriptor and its pages) lasts as long
       as the traffic; a leak kept by a failed drain is never retried
     - medium
     - an audit per slot outside ``fh_sorter``: pages and descriptors
       stored into each of the 32 slots are counted at the insertion's
       write stage and removed as the lane engines return them, and once a
       slot's takes are done and every lane has finished or returned its
       list both counts must be zero, or a leak is reported and, with
       automatic recovery, recovered. The counts stay after a failed drain,
       so the slot is found again after its next take
     - ``recovery_audit``, a descriptor dropped from a list with no ECC
       error under full-rate traffic, found by the slot audit and
       recovered; the ``recovery_modes_*`` case of a drain that reaches its
       limit
     - open: ``recovery_audit`` passes on a descriptor whose page count is
       one smaller with good check bits, not on a dropped descriptor, and
       the audit reports a lost slot once, so a leak kept by a failed drain
       is not found again without a host start
