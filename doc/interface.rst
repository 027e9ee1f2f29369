Interface manual
================

This manual gives every port of the subsystem and its units, every register,
and the outcome wherever two requests can meet on one address or resource.
Formats and rules referred to here are defined in the specification.

Subsystem ports
---------------

``fh_core`` contains all functional logic. ``fh_clocks`` contains the egress
clock stop and divider cells, the stop release of each side
(``fh_stop_release``) and the reset synchronizers. Besides the clocks and
resets of the table below, it takes ``hram_clk_90`` and ``release_phase``
for the stop releases. Every reset input
of ``fh_core`` is active low and, except the three reset requests, already
synchronized to its domain. A request clears the reset stages of its
domain's units at once and takes no part in their release.

.. list-table:: ``fh_core`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core
     - 50 MHz core clock and reset
   * - ``core_global_rst_n``
     - in
     - 1
     - core
     - whole-chip reset (``reset_n`` or a PLL out of lock) alone, from a
       synchronizer of its own that no core reset request reaches; sets the
       start-up's alignment flag
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - tx
     - 125 MHz transmit clock shared by all links
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 8
     - rx[i]
     - 125 MHz receive clock of each PHY
   * - ``sclk_left``, ``sclk_left_rst_n``, ``sclk_right``, ``sclk_right_rst_n``
     - in
     - 1
     - sclk
     - 150 MHz side clocks from the dividers
   * - ``usb_clk``, ``usb_rst_n``
     - in
     - 1
     - usb
     - 100 MHz clock from the FT600
   * - ``hram_clk``, ``hram_rst_n``
     - in
     - 1
     - hram
     - 100 MHz HyperRAM clock
   * - ``sclk_left_request_n``, ``sclk_right_request_n``, ``hram_request_n``
     - in
     - 1
     - none
     - the requests that clear the ``sclk_left``, ``sclk_right`` and
       ``hram_clk`` synchronizers, for the units' reset stages
   * - ``gmii_rxd[i]``, ``gmii_rx_dv[i]``, ``gmii_rx_er[i]``
     - in
     - 8, 1, 1
     - rx[i]
     - receive byte stream of link i
   * - ``gmii_txd[i]``, ``gmii_tx_en[i]``, ``gmii_tx_er[i]``
     - out
     - 8, 1, 1
     - tx
     - transmit byte stream of link i (``gmii_tx_er`` is always 0)
   * - ``egress_left_data``, ``egress_right_data``
     - out
     - 32
     - sclk
     - four bits per pair per cycle, pair p in bits 4p+3..4p, bit 4p first
   * - ``eclk_stop_left``, ``eclk_stop_right``
     - out
     - 1
     - core
     - edge clock stop request, high stops
   * - ``release_phase``
     - out
     - 2
     - core
     - release edge of the stop releases: 0 ``hram_clk`` rising, 1
       ``hram_clk`` falling, 2 ``hram_clk_90`` falling, 3 ``hram_clk_90``
       rising; changed only while both requests are low, one tick or more
       before they rise
   * - ``div_reset_left``, ``div_reset_right``
     - out
     - 1
     - core
     - divider reset, high resets
   * - ``side_clear``
     - out
     - 1
     - core
     - asynchronous clear of both side counters, changed only while the edge
       clocks are stopped
   * - ``soft_reset``
     - out
     - 13
     - core
     - per-domain reset requests: 7..0 rx links, 8 tx, 9 sclk_left,
       10 sclk_right, 11 usb, 12 hram. Each is a register that follows its
       ``SOFT_RESET`` bit, and bits 9 and 10 also ``side_clear``
   * - ``usb_data_in``
     - in
     - 16
     - usb
     - FT600 data, taken into a pad register at every edge with no logic
       before it, cleared by ``usb_rst_n``
   * - ``usb_data_out``, ``usb_data_oe_n``
     - out
     - 16
     - usb
     - FT600 data and the data enable of each data pad (low drives), each bit
       from a pad register
   * - ``usb_data_oe``
     - out
     - 1
     - usb
     - data enable (high drives), the fabric twin of every enable pad
       register
   * - ``usb_be_in``, ``usb_be_out``, ``usb_be_oe_n``
     - in, out, out
     - 2
     - usb
     - FT600 byte enables, driven as 11 and not read, and the data enable of
       each BE pad (low drives) from a pad register
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1
     - usb
     - receive FIFO not empty, transmit FIFO not full (low active), each
       taken into a pad register at every edge with no logic before it and
       no reset; the bridge acts on them one cycle later
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1
     - usb
     - FT600 strobes (low active), RD#, WR# and OE# each from a pad register
   * - ``hram_cs_n``, ``hram_reset_n``
     - out
     - 1
     - hram
     - HyperRAM CS# and RESET#
   * - ``hram_ck_en``
     - out
     - 1
     - hram
     - CK makes one period in this cycle's word slot
   * - ``hram_dq_out``, ``hram_dq_oe``
     - out
     - 16, 1
     - hram
     - one data word per cycle, bits 15:8 on the CK rising edge and 7:0 on
       the falling edge, and the output enable
   * - ``hram_rwds_out``, ``hram_rwds_oe``
     - out
     - 2, 1
     - hram
     - RWDS for the rising (bit 1) and falling (bit 0) half, and its enable
   * - ``hram_dq_in``, ``hram_rwds_in``
     - in
     - 16, 2
     - hram
     - DQ and RWDS sampled on the rising (bits 15:8, bit 1) and the
       following falling (bits 7:0, bit 0) edge of ``hram_clk`` after the
       delay lines, ``HRAM_CAPTURE_LATENCY`` (2) cycles after the cycle in
       which the rising sample was taken
   * - ``hram_read_delay``
     - out
     - 7
     - hram
     - delay line tap for the nine HyperRAM inputs
   * - ``hram_delay_ready``
     - in
     - 1
     - hram
     - the delay lines have reached ``hram_read_delay``
   * - ``mdc``
     - out
     - 1
     - core
     - MDIO clock, 2.08 MHz from a clock enable, low while idle
   * - ``mdio_out``, ``mdio_oe``, ``mdio_in``
     - out, out, in
     - 1
     - core
     - MDIO data; ``mdio_in`` is asynchronous and synchronized inside

Every output of one ``hram_clk`` cycle reaches the pins together: the shell
delays CS#, DQ and RWDS by the same number of cycles as CK, and CK rises a
quarter of a period (2.5 ns) into the word's first byte.

Units
-----

The core contains these units. Their ports are listed below as far as they
cross a unit boundary.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``fh_link``
     - 8
     - receive MAC, link buffer, transmit request generator, core-side
       parser and judge, delay estimator
   * - ``fh_store``
     - 1
     - write arbiter, page allocator, next-page tables, banks, read port,
       store recovery sequencer and custody count
   * - ``fh_sorter``
     - 1
     - insertion arbiter, operation engine, symbol and list tables,
       descriptors, release sequencer, lane engines
   * - ``fh_slot_audit``
     - 1
     - per-slot counts of the pages and descriptors stored and returned
       (slot audit)
   * - ``fh_egress_side``
     - 2
     - lane buffer, four lane framers, side counter, marker
   * - ``fh_startup``
     - 1
     - start-up sequence, marker check, rebase
   * - ``fh_regs``
     - 1
     - register block, counters, ``air_time``
   * - ``fh_trace``
     - 1
     - record merge, ring admission, two-clock record FIFO
   * - ``fh_usb_bridge``
     - 1
     - FT600 interface, command decoder, register bus master
   * - ``fh_hram``
     - 1
     - HyperRAM controller (start-up, calibration, ring pointers, bursts)
       and the readout FIFO
   * - ``fh_mdio``
     - 1
     - clause 22 MDIO master

Common configuration bundle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fh_regs`` drives these core-domain signals to the units, each the value of
the register of the same name (see Registers). They change only on a register
write. A unit samples them when it uses them.

``link_enable[7:0]``, ``release_enable``, ``deadline_offset[31:0]``,
``window_early[31:0]``, ``window_late[31:0]``, ``hold_limit[31:0]``,
``symbol_period[15:0]``, ``symbol_origin[31:0]``, ``lane_budget[15:0]``,
``link_page_quota[11:0]``, ``exchange_period[19:0]``, ``outlier_limit[11:0]``,
``gain[7:0]``, ``acquire_count[3:0]``, ``loss_count[3:0]``, and
``air_time[31:0]``, which is the live counter.

``fh_link`` (one per link)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rx_rst_n``, GMII receive
     - in
     -
     - as ``fh_core``
   * - ``tx_clk``, ``tx_rst_n``, GMII transmit
     - in, out
     -
     - as ``fh_core``
   * - ``link_index``
     - in
     - 3
     - constant link number
   * - configuration
     - in
     -
     - the bundle above
   * - ``origin``
     - in
     - 32
     - the sorter's current origin (symbol time of slot 0 of the current
       table cycle)
   * - ``st_wr_valid``, ``st_wr_ready``
     - out, in
     - 1
     - one staged 256-bit store word; the handshake is taken when both are
       high. ``st_wr_ready`` is a store register, low in reset and until
       the free list is built. It is high for at most one link at a time,
       chosen round robin among the links with ``st_wr_valid`` high, and
       only when the store can take the word. It stays low during the three
       beats after a handshake, so a link passes at most one word every
       four cycles
   * - ``st_wr_data``
     - out
     - 64
     - the word in four beats: bytes 0 to 7 in the handshake cycle, then
       bytes 8 to 15, 16 to 23 and 24 to 31 in the three cycles after it,
       whatever ``st_wr_ready`` does then. Byte k of a beat is in bits
       8k+7..8k; the first payload byte is byte 0 of the word
   * - ``st_wr_first``, ``st_wr_last``, ``st_wr_abort``
     - out
     - 1
     - first word of a fragment, last word, and last word of a fragment that
       must be discarded (with ``st_wr_last``), valid in the handshake cycle
   * - ``st_wr_cut``
     - out
     - 1
     - the word belongs to a fragment cut off by a store recovery, valid
       with ``st_wr_valid`` and the same on every word of the fragment,
       abort word included
   * - ``st_done_valid``
     - in
     - 1
     - pulse after the last word's write, one per fragment
   * - ``st_done_status``
     - in
     - 3
     - 0 stored, 1 no space, 2 over quota, 3 aborted, 4 recovery cut-off
       (the fragment's words were granted and discarded)
   * - ``st_done_first``, ``st_done_last``
     - in
     - 12
     - first and last page (valid when status is 0)
   * - ``st_done_pages``
     - in
     - 5
     - pages in the chain (valid when status is 0)
   * - ``ins_valid``, ``ins_ready``
     - out, in
     - 1
     - one insertion request (stored fragment or trace-only drop).
       ``ins_ready`` is a sorter register, low in reset. It is high for at
       most one link at a time, chosen round robin among the links with
       ``ins_valid`` high, and only while the sorter's collector is empty
   * - ``ins_beat``
     - out
     - 53
     - the 210-bit ``fh_pkg::desc_t`` with two zero bits above it, 212
       bits in four beats, bits 52..0 in the handshake cycle and the next 53
       bits in each of the three cycles after it
   * - ``ev_valid``, ``ev_ready``
     - out, in
     - 1
     - exchange or link event record towards the trace. ``ev_ready`` is a
       register of the trace unit, low in reset and while it collects or
       holds the link's previous record
   * - ``ev_beat``
     - out
     - 32
     - the 128-bit trace record (type 2 or 3) in four beats, bits 31..0 in
       the handshake cycle and the next 32 bits in each of the three cycles
       after it
   * - ``recovery_cutoff``
     - in
     - 1
     - the store's recovery cut-off. The link registers its own copy, one
       cycle later, and a fragment whose verdict falls in a cycle in which
       the copy is 1 and that the judge would store is cut off. The copy's
       rise and fall are link event records with cause 7 and cause 8 or 9,
       made in the cycle of the change
   * - ``recovery_failed``
     - in
     - 1
     - level, valid in the cycle in which ``recovery_cutoff`` falls: 1 when
       the drain reached its time limit (cause 9), 0 after a rebuild
       (cause 8)
   * - ``custody``
     - out
     - 1
     - register, 1 from the cycle after the verdict of a fragment that is not
       cut off until the cycle after its descriptor's last beat has left,
       while the fragment is in the judge's stages or queue and, after the
       decision, only if the judge would store it
   * - ``count_recovery``
     - out
     - 1
     - pulse at the insertion handshake of a fragment with reason 16, for
       ``RECOVERY_CUTOFF``
   * - ``state``
     - out
     - 2
     - 0 DISABLED, 1 DOWN, 2 ACQUIRING, 3 ACQUIRED
   * - ``estimate``, ``estimate_valid``
     - out
     - 32, 1
     - current estimate in sixteenths of a tick
   * - ``count_inc``
     - out
     - 16
     - one-cycle increments of the link's 16 counters (Registers)
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1
     - SECDED outcome of a link buffer word read by the core side, one pulse
       per word

``fh_pkg::desc_t`` carries: ``link`` (3), ``store`` (1, the fragment has a
page chain to keep or return), ``reason`` (5, the judge's reason code, 0 when
the fragment is to be stored), ``late``, ``early``, ``expired`` (1 each),
``seq`` (32), ``symbol_time`` (32), ``slot`` (5), ``arrival`` (32),
``deadline`` (32), ``length`` (11), ``control`` (1, type 4),
``frag_index`` (8), ``frag_count`` (8, header byte 21), ``other_count`` (8,
header byte 22), ``first_page``, ``last_page`` (12 each) and ``pages`` (5),
210 bits in all. A fragment that the
store cut off or that was aborted arrives with ``store`` = 0 and the reason
set from the store status. A fragment cut off by a recovery arrives with
``store`` = 0 and reason 16, whatever its store status or an abort says.
The link sends its insertion after the store's done pulse, or at once for a
fragment it dropped before the store.

``fh_store``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``st_wr_*``, ``st_done_*``
     - in, out
     - x8
     - one set per link as above. A word with ``st_wr_cut`` is granted at
       any time after the first free-list build, the rebuild included, and
       discarded with no page, no bank write and no quota or space check
   * - ``rd_valid``
     - in
     - 1
     - read request, one per cycle, always accepted
   * - ``rd_page``, ``rd_word``
     - in
     - 12, 1
     - page and word within the page
   * - ``rd_tag``
     - in
     - 4
     - returned with the data (lane number and last-word flag)
   * - ``rd_data_valid``, ``rd_data``, ``rd_data_tag``
     - out
     - 1, 256, 4
     - data exactly ``STORE_RD_LATENCY`` (5) cycles after the request
   * - ``rd_single_error``, ``rd_double_error``
     - out
     - 1
     - SECDED outcome of the returned word
   * - ``walk_valid``, ``walk_page``
     - in
     - 1, 12
     - next-page lookup, one per cycle, always accepted
   * - ``walk_next_valid``, ``walk_next``
     - out
     - 1, 12
     - next page exactly ``STORE_WALK_LATENCY`` (4) cycles after the request
   * - ``walk_next_error``
     - out
     - 1
     - with ``walk_next_valid``: the walk copy entry was uncorrectable and
       ``walk_next`` is the pointer as read
   * - ``free_valid``, ``free_ready``
     - in, out
     - 1
     - return of one chain from the sorter
   * - ``free_link``, ``free_first``, ``free_last``, ``free_pages``
     - in
     - 3, 12, 12, 5
     - the chain
   * - ``pages_free``
     - out
     - 12
     - pages on the free list
   * - ``pages_held``
     - out
     - 8 x 12
     - pages held per link
   * - ``pages_leaked``
     - out
     - 12
     - pages put out of use by abandoned free lists since the last reset
       (specification, Memory errors). A rebuild puts them back on the free
       list but does not clear the count
   * - ``leak_free_list``
     - out
     - 1
     - pulse in the cycle after a free list is abandoned
   * - ``recovery_request``, ``recovery_cause``
     - in
     - 1, 4
     - one request a cycle with its ``RECOVERY_STATUS.cause`` code. It is
       taken when ``recovery_auto`` is 1 or the cause is 1 (host start), and
       ignored otherwise and before the first free-list build after a reset
       is done. Taken in state 0 it starts a recovery in the next cycle;
       taken in state 1 or 2 it is merged and counted
   * - ``recovery_auto``
     - in
     - 1
     - ``RECOVERY_CONTROL.auto_enable``
   * - ``hold_limit``, ``recovery_margin``
     - in
     - 32, 16
     - their sum L is the drain time limit, taken in the request cycle t.
       The drain fails in cycle t + L (t + 1 when L is 0) unless it has
       ended by then, and a drain end in that cycle wins
   * - ``link_custody``
     - in
     - 8
     - each link's ``custody``, registered in the store
   * - ``sorter_ins_written``, ``sorter_chain_loaded``
     - in
     - 1
     - the sorter's strobes; each takes one fragment out of the store's
       custody count
   * - ``sorter_drain_idle``, ``sorter_pool_ready``
     - in
     - 1
     - the sorter's drain term and its descriptor free FIFO refilled
   * - ``descriptors_free``
     - in
     - 9
     - descriptors in the sorter's free FIFO
   * - ``recovery_cutoff``
     - out
     - 1
     - register, 1 from the cycle after the request is taken to the cycle in
       which the recovery ends, the last cycle of state 1 or 2
   * - ``recovery_failed``
     - out
     - 1
     - register, set with the fall of the cut-off of a drain that reached its
       limit and cleared when the next recovery starts
       (``RECOVERY_STATUS.drain_failed``)
   * - ``recovery_state``, ``rebuild``
     - out
     - 2, 1
     - 0 idle, 1 drain, 2 rebuild; ``rebuild`` is 1 in state 2, for the
       sorter
   * - ``recovery_last_cause``, ``recoveries``, ``recoveries_merged``
     - out
     - 4, 16, 16
     - cause of the last recovery started, recoveries started and requests
       merged, both saturating (``RECOVERY_STATUS``, ``RECOVERY_COUNT``)
   * - ``reclaimed_pages``, ``reclaimed_descriptors``
     - out
     - 12, 9
     - 3,071 less ``pages_free`` and 256 less ``descriptors_free``, taken in
       the cycle that ends the drain (``RECOVERY_RECLAIMED``)
   * - ``ecc_inject_single``, ``ecc_inject_double``
     - in
     - 1
     - corrupt the next word written (test)
   * - ``count_no_space``, ``count_quota``, ``count_corrected``, ``count_uncorrectable``
     - out
     - 1
     - counter increments

``fh_sorter``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ins_valid``, ``ins_ready``, ``ins_beat``
     - in, out
     - x8
     - from each link
   * - store read, walk and free ports
     - out, in
     -
     - as ``fh_store``
   * - ``walk_next_error``
     - in
     - 1
     - with ``walk_next_valid``: the walk copy entry of that lookup was
       uncorrectable. The lane engine that made the lookup poisons every
       payload entry of the fragment that reaches the lane buffer from the
       next cycle on, so the fragment leaves with its CRC inverted (each
       such entry also counts as uncorrectable at the egress side)
   * - ``lb_left_*``, ``lb_right_*``
     - out, in
     -
     - lane buffer write ports of the two sides (``fh_egress_side``)
   * - ``egress_offset``, ``egress_ready``
     - in
     - 32, 1
     - from ``fh_startup``; releases run only while ``egress_ready``, as
       sampled at the take of link 0 for every lane of a symbol
   * - ``origin``
     - out
     - 32
     - the current origin
   * - ``frag_valid``, ``frag_ready``, ``frag_record``
     - out, in, out
     - 1, 1, 128
     - fragment trace records
   * - ``empty``
     - out
     - 1
     - no valid symbol and no lane engine busy
   * - counter increments
     - out
     -
     - table conflict, released, lane budget, no descriptor, skipped
       symbols per side
   * - ``count_list_corrected``, ``count_list_uncorrectable``
     - out
     - 1
     - SECDED outcome of a list table read by the operation engine
   * - ``count_table_corrected``, ``count_table_uncorrectable``
     - out
     - 1
     - SECDED outcomes of the descriptor table, its page copy, the
       next-descriptor table and the descriptor free FIFO, merged into one
       pulse a cycle. A next pointer is judged only when the lane engine
       follows it, because the pointer of a list's last descriptor is not
       written for that list
   * - ``chains_kept``
     - out
     - 8
     - fragments whose chain was not returned because the descriptor and
       its page copy were both uncorrectable, since the last reset; stops
       at 255
   * - ``ins_written``
     - out
     - 1
     - pulse in the cycle after the write stage of a stored insertion,
       which is the first cycle in which its list entry holds the fragment
   * - ``ins_written_slot``, ``ins_written_pages``
     - out
     - 5, 5
     - slot and page count of that fragment, valid with ``ins_written``
   * - ``chain_loaded``
     - out
     - 1
     - pulse in the cycle after the operation engine loaded a refused
       chain into the free port, which is the first cycle in which
       ``free_valid`` shows it
   * - ``drain_idle``
     - out
     - 1
     - register, high when in the cycle before the operation engine was in
       its accept stage with its collector empty, no symbol table entry was
       valid, every lane engine was idle, the free port was empty and no
       fragment record was waiting for the trace unit
   * - ``rebuild``
     - in
     - 1
     - level from the store. Its first cycle makes every one of the 256
       descriptors free as after a reset and empties the free FIFO, and so
       does every further cycle. It must stay high until ``pool_ready``
       has been high for a cycle. No descriptor is allocated or returned
       while it is high, which the drain ensures; takes and trace-only
       insertions go on
   * - ``pool_ready``
     - out
     - 1
     - register, high from the third cycle of ``rebuild`` to the first
       cycle in which it is low again
   * - ``descriptors_free``
     - out
     - 9
     - register, the descriptors that can be allocated one cycle before:
       never used since the last reset or refill, in the free FIFO, at its
       head, or being fetched from it until the fetch is found
       uncorrectable. 256 after a reset and a refill
   * - ``leak_valid``, ``leak_cause``
     - out
     - 1, 4
     - pulse with the cause of a leak that only a rebuild repairs, in
       ``RECOVERY_STATUS.cause`` numbers: 3 descriptor and page copy both
       uncorrectable, 4 list entry uncorrectable at an insertion, 5 list
       entry uncorrectable at a take, 6 next-descriptor entry uncorrectable
       where it is followed, 7 free FIFO entry uncorrectable. Events of one
       cycle make one pulse with the first cause in that order
   * - ``take_written``
     - out
     - 1
     - pulse in the cycle after the write stage of a take that found the
       scheduled symbol in its slot, whether it handed over the list or
       read the entry uncorrectable
   * - ``take_written_slot``, ``take_written_link``
     - out
     - 5, 3
     - slot and link of that take, valid with ``take_written``
   * - ``return_chain``, ``return_chain_pages``
     - out
     - 1, 5
     - pulse in the cycle after a lane engine's chain was loaded into the
       free port, and its page count (``free_pages``, valid with the
       pulse)
   * - ``return_descriptor``
     - out
     - 1
     - pulse in the cycle after a lane engine's descriptor was written to
       the free FIFO
   * - ``return_slot``
     - out
     - 5
     - the slot whose lists the lane engines hold, loaded by every take of
       link 0
   * - ``lanes_busy``
     - out
     - 8
     - lane engine k is not idle. It stays busy until its last chain and
       descriptor have been taken by the free port and the free FIFO

The write stage of an insertion is cycle W, in which the list entry, the
descriptor and the next pointer are written and the symbol table entry is
made valid, all at the edge that ends W. ``ins_written`` is high in W + 1.
A store that lowers its custody count at the edge that ends W + 1 counts
the fragment up to W + 1. ``drain_idle`` is low in W + 1 because the
engine was in its write stage in W, and from W + 2 on it is low for as long
as the slot's symbol table entry stays valid, so no cycle sees the fragment
in neither. A refused chain follows the same rule with the free port:
``free_valid`` is high from W + 1, ``chain_loaded`` is high in W + 1, and
``drain_idle`` is low from W + 2 until the cycle after the store takes the
chain. A take hands its list over in its write stage, and the lane engine
is busy from the next cycle until its last chain and descriptor have been
passed on, so a list in a lane engine leaves no gap either.

``drain_idle`` takes list occupancy from the symbol table. When no symbol
table entry is valid, no list entry holds a list:

* a list entry is written with a list only in the write stage of a stored
  insertion, which makes its slot valid at the same edge or finds it valid;
* a slot is made invalid only by the take of link 7 of the symbol it holds.
  The takes of links 0 to 7 come in that order, each writes its list entry
  empty, and between the first and the last of them no insertion writes a
  list of that slot, because a fragment of another symbol is refused as a
  table conflict and one of the same symbol as released;
* a take that does not find the scheduled symbol in its slot changes
  neither the slot nor its lists, and after a reset every list entry is
  written empty before the first operation.

The converse holds except between the first and the last take of a symbol,
while its slot stays valid with lists already handed to the lane engines.
The drain then waits only for the rest of those takes, which come before
the last lane engine of that symbol finishes and so lie within the drain
bound.

``fh_slot_audit``
~~~~~~~~~~~~~~~~~

The slot audit checks per slot that every page and descriptor stored in the
lists of a symbol comes back from the lane engines, whatever the traffic. It
keeps, for each of the 32 slots, the pages and descriptors stored by
insertions and not yet taken, in a register file of 32 entries of 12 and 9
bits with a valid bit per entry, which the prototype maps to distributed
RAM rather than block RAM. The first take of a slot
moves its counts to a held pair and clears the entry. Every lane return then
subtracts from the held pair, because all busy lane engines hold lists of
the same slot (the first take of a symbol waits for every lane engine to be
idle). The take of link 7 arms the check, which is made in the first cycle
in which the lanes were all idle in the cycle before. A held pair that is
not zero then is reported as a leak of that slot.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the sorter's unit reset
   * - ``ins_written``, ``ins_written_slot``, ``ins_written_pages``
     - in
     - 1, 5, 5
     - from ``fh_sorter``: adds the pages and one descriptor to the slot
   * - ``take_written``, ``take_written_slot``, ``take_written_link``
     - in
     - 1, 5, 3
     - from ``fh_sorter``: link 0 moves the slot's counts to the held pair,
       link 7 arms the check
   * - ``return_chain``, ``return_chain_pages``, ``return_descriptor``
     - in
     - 1, 5, 1
     - from ``fh_sorter``: subtract the pages or one descriptor from the
       held pair
   * - ``return_slot``
     - in
     - 5
     - from ``fh_sorter``; a return from another slot than the held one is
       a simulation error
   * - ``lanes_busy``
     - in
     - 8
     - from ``fh_sorter``
   * - ``leak_valid``, ``leak_slot``
     - out
     - 1, 5
     - pulse after a check that found pages or descriptors of the slot not
       returned

No pipeline gap can make a false report. Every stored insertion of a symbol
is written before its first take, because the operation engine runs one
operation at a time and refuses later insertions of that symbol as
released, and its ``ins_written`` reaches the audit at least five cycles
before the first take's ``take_written``. A lane engine's return reaches
the audit in the cycle after the free port or the free FIFO takes it, and
the engine becomes idle a cycle later at the earliest, so every return of
the slot is counted before the check. Insertions into other slots go to
their own entries, so saturated traffic never delays a check. A slot whose
lists are lost (an uncorrectable list entry at the take, a failed next
pointer, a chain kept after a descriptor and page copy error, or a stored
count miscorrected to a smaller one) is reported when its symbol has been
released, once. What it lost is in no later count. The counts are modulo
their widths, which exceed the largest
number of pages (3,071) and descriptors (256) a slot can hold, so a leak
always leaves a held pair that is not zero. The sorter is drained before
every rebuild, so the audit needs no clear of its own and is reset with the
sorter.

``fh_egress_side`` (one per side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``, ``sclk``, ``sclk_rst_n``
     - in
     - 1
     -
   * - ``side_clear``
     - in
     - 1
     - asynchronous clear of the side counter
   * - ``lb_wr_valid``, ``lb_wr_lane``, ``lb_wr_data``, ``lb_wr_poison``
     - in
     - 1, 2, 128, 1
     - one entry per cycle into a lane's region (core clock), registered
       on arrival and accepted only if ``lb_active`` is high in the cycle
       it is offered
   * - ``lb_space``
     - out
     - 4 x 8
     - free entries per lane, counting every entry offered up to two
       cycles before (a writer holds its credit for the entries of the
       last cycle)
   * - ``lb_active``
     - out
     - 1
     - the side's reset bridge is active, core clock
   * - ``egress_data``
     - out
     - 32
     - to the serializers, sclk
   * - ``release_enable``
     - in
     - 1
     - core clock; lanes send training while low
   * - ``side_count_gray``
     - out
     - 32
     - Gray-coded side counter, sclk (for the core's sample)
   * - ``side_running``
     - out
     - 1
     - set at the marker (left) or at its capture (right), cleared only by
       ``side_clear``, sclk
   * - ``marker_out``
     - out
     - 1
     - left side: high in the cycle the counter reads 256 after start
   * - ``marker_in``, ``marker_capture``, ``marker_seen``
     - in, out, out
     - 1, 32, 1
     - right side: the marker sampled on both sclk edges and its capture in
       half cycles (specification, Start-up sequence), static after
       ``marker_seen``
   * - ``count_late_start``, ``count_underrun``, ``count_poisoned``
     - out
     - 4 each
     - per-lane increments, sclk (carried to the core by ``fh_regs``)
   * - ``count_control_mark``, ``count_data_mark``
     - out
     - 4 each
     - per-lane pulse when a lane loads the first header entry of a control
       or data mark for sending, sclk
   * - ``symbol_start``, ``symbol_cycle``
     - out
     - 1, 32
     - pulse when the side's lanes start a symbol in its release cycle, and
       that release cycle, written with the pulse and held until the next
       one, sclk
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1
     - SECDED outcome of a lane buffer entry read, sclk; entries poisoned
       by the sorter read as uncorrectable

``fh_startup``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``core_global_rst_n``
     - in
     - 1
     - whole-chip reset synchronized to ``core_clk``; sets the alignment
       flag, which no core reset clears (specification, Start-up sequence)
   * - ``startup_request``
     - in
     - 1
     - pulse from ``CONTROL.startup``, ignored while a check, sequence, rebase
       or load update runs
   * - ``air_time``
     - in
     - 32
     - the live counter
   * - ``load_strobe``, ``load_value``
     - in
     - 1, 32
     - ``air_time`` load; the strobe is high in the last cycle that shows the
       old count, and ``air_time`` shows ``load_value`` in the next cycle
   * - ``left_count_gray``, ``left_running``
     - in
     - 32, 1
     - ``side_count_gray`` and ``side_running`` of the left side, synchronized
       inside
   * - ``right_marker_seen``, ``right_marker_capture``
     - in
     - 1, 32
     - ``marker_seen`` and ``marker_capture`` of the right side, synchronized
       inside
   * - ``eclk_stop_left``, ``eclk_stop_right``
     - out
     - 1
     - edge clock stop requests, high stops, released in the same cycle;
       two registers kept apart in synthesis
   * - ``release_phase``
     - out
     - 2
     - release edge of the attempt, from the attempt count
   * - ``div_reset_left``, ``div_reset_right``, ``side_clear``
     - out
     - 1
     - divider resets and side counter clear, changed only while the edge
       clocks are stopped
   * - ``egress_offset``
     - out
     - 32
     - side cycle = 3 x tick + ``egress_offset``, valid while ``egress_ready``
   * - ``egress_ready``
     - out
     - 1
     - low from reset until the first rebase, during a sequence, for two
       cycles after a load and after a failed sequence
   * - ``startup_busy``, ``startup_failed``
     - out
     - 1
     - a check, sequence or rebase runs; the last sequence failed after 8
       attempts
   * - ``startup_attempts``
     - out
     - 4
     - attempts of the last sequence, 1 to 8 (0 when only a rebase ran)
   * - ``startup_capture``
     - out
     - 16
     - low bits of the right capture at the last marker check
   * - ``count_startup_failure``
     - out
     - 1
     - increment when a sequence fails

``fh_regs``
~~~~~~~~~~~

Besides the register bus, the configuration bundle, the time base and the
status inputs of ``STATUS``, ``STARTUP_STATUS``, ``LINK_ESTIMATE`` and
``LINK_STATE``, the register block has these ports. All are in the core
domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``trace_ring_write``, ``trace_ring_read``
     - in
     - 20, 20
     - ring pointers ``W`` and ``R`` for ``TRACE_RING_WRITE``,
       ``TRACE_RING_READ`` and ``TRACE_RING_FILL``
   * - ``hram_status``
     - in
     - 32
     - value of ``HRAM_STATUS``
   * - ``pages_leaked``, ``chains_kept``
     - in
     - 12, 8
     - from ``fh_store`` and ``fh_sorter``, for ``STORE_LEAKS``
   * - ``trace_discarded``
     - in
     - 32
     - value of ``TRACE_RING_DISCARDED``
   * - ``mdio_start``
     - out
     - 1
     - pulse in the cycle after a write to ``MDIO_COMMAND`` that is not
       ignored
   * - ``mdio_command``
     - out
     - 27
     - bits 26:0 of ``MDIO_COMMAND``, unchanged while a frame runs
   * - ``mdio_busy``, ``mdio_read_data``
     - in
     - 1, 16
     - from ``fh_mdio``
   * - ``link_count_inc``, ``global_count_inc``, ``error_count_inc``
     - in
     - 8 x 16, 16, 16
     - one-cycle increments of counter groups 0 to 7, 8 and 9
   * - ``class_count_inc``
     - in
     - 8 x 8
     - one-cycle increments of the class counters, ``CLASS_COUNT[L][k]`` in
       bit 8L + k
   * - ``recovery_auto``, ``recovery_margin``
     - out
     - 1, 16
     - ``RECOVERY_CONTROL.auto_enable`` and ``RECOVERY_MARGIN``, to
       ``fh_store``
   * - ``recovery_start``
     - out
     - 1
     - pulse in the cycle after a write of 1 to ``RECOVERY_CONTROL.start``;
       ``fh_core`` registers it with the leak events into one request
   * - ``recovery_state``, ``recovery_last_cause``, ``recovery_failed``
     - in
     - 2, 4, 1
     - from ``fh_store``, for ``RECOVERY_STATUS`` bits 1:0, 7:4 and 8
   * - ``recoveries``, ``recoveries_merged``
     - in
     - 16, 16
     - from ``fh_store``, for ``RECOVERY_COUNT``
   * - ``reclaimed_pages``, ``reclaimed_descriptors``
     - in
     - 12, 9
     - from ``fh_store``, for ``RECOVERY_RECLAIMED``
   * - ``audit_leak_valid``, ``audit_leak_slot``
     - in
     - 1, 5
     - from ``fh_slot_audit``; each pulse sets ``RECOVERY_STATUS.audit_found``
       and loads ``audit_slot``, whatever ``auto_enable`` is
   * - ``recovery_cutoff_inc``
     - in
     - 8
     - each link's ``count_recovery``, counted into ``RECOVERY_CUTOFF[L]``
       (16-bit registers outside the counter memory)
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1
     - SECDED outcome of the counter and position words read by the scan,
       one pulse a cycle for both memories; a counter word read in the
       rewrite pass after a reset or a clear is not judged

``fh_mdio``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the register block's reset
   * - ``start``
     - in
     - 1
     - starts a frame; ignored while ``busy``
   * - ``read``, ``phy_address``, ``register_address``, ``write_data``
     - in
     - 1, 5, 5, 16
     - the command, held from ``start`` until ``busy`` falls
   * - ``busy``
     - out
     - 1
     - from the cycle after ``start`` until the last MDC cycle has ended
   * - ``read_data``
     - out
     - 16
     - data bits shifted in as they are sampled; holds the last read once
       ``busy`` falls
   * - ``mdc``, ``mdio_out``, ``mdio_oe``, ``mdio_in``
     - out, out, out, in
     - 1
     - as ``fh_core``

``fh_trace``
~~~~~~~~~~~~

The record FIFO is written in the core domain and read in the ``hram_clk``
domain. The ring pointers ``W`` and ``R`` come from ``fh_hram`` and are
synchronized inside for admission and for the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``, ``hram_clk``, ``hram_rst_n``
     - in
     - 1
     - clocks and resets of the two sides of the record FIFO
   * - ``frag_valid``, ``frag_ready``, ``frag_record``
     - in, out, in
     - 1, 1, 128
     - fragment records from ``fh_sorter``, taken in the cycle offered
   * - ``ev_valid``, ``ev_ready``, ``ev_beat``
     - in, out, in
     - x8
     - link records in four beats from each link
   * - ``count_lost``, ``count_ring_full``
     - out
     - 1
     - core domain pulses: a record lost to a full record FIFO (global
       counter 8), a record lost to a full ring (``ERROR_COUNT`` 14)
   * - ``count_corrected``, ``count_uncorrectable``
     - out
     - 1
     - core domain pulses, a record read from the record FIFO with a corrected
       or an uncorrectable error (``ERROR_COUNT`` 4, 5)
   * - ``ring_write_core``, ``ring_read_core``
     - out
     - 20
     - ``W`` and ``R`` in the core domain, 0 while the ring is emptied
   * - ``ring_discarded``
     - out
     - 32
     - core domain, ``TRACE_RING_DISCARDED``: the sum of ``A - R`` over the
       ``hram_clk`` resets since the last core reset, saturating at
       0xFFFF_FFFF. It changes in the first cycle in which the core sees the
       record FIFO's bridge inactive
   * - ``ring_active``
     - out
     - 1
     - ``hram_clk`` domain, low while a core or ``hram_clk`` reset empties
       the ring
   * - ``records_admitted``
     - out
     - 10
     - ``hram_clk`` domain, low bits of ``A``: records written into the
       record FIFO
   * - ``record_read``, ``record_address``
     - in
     - 1, 9
     - ``hram_clk`` domain read of one record FIFO entry
   * - ``record_data``
     - out
     - 128
     - the entry read, five cycles after ``record_read`` and held until the
       next read completes; an uncorrectable record carries type 15
   * - ``ring_write``, ``ring_read``
     - in
     - 20
     - ``W`` and ``R`` from ``fh_hram``

``fh_hram``
~~~~~~~~~~~

The controller runs in the ``hram_clk`` domain. The read side of the readout
FIFO runs on ``usb_clk``, and the status word and the event pulses are
delivered in the core domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hram_clk``, ``hram_rst_n``, ``usb_clk``, ``usb_rst_n``,
       ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clocks and resets
   * - ``ring_active``, ``records_admitted``
     - in
     - 1, 10
     - from ``fh_trace``
   * - ``record_read``, ``record_address``, ``record_data``
     - out, out, in
     - 1, 9, 128
     - record FIFO read port of ``fh_trace``
   * - ``ring_write``, ``ring_read``
     - out
     - 20
     - ``W`` and ``R``, each stepping by one
   * - ``hram_*``
     - out, in
     -
     - the HyperRAM ports of ``fh_core`` (Subsystem ports)
   * - ``trace_available``
     - out
     - 13
     - ``usb_clk`` domain register, ``W - G`` (records written into the ring
       and not yet granted) up to 4,096, and 0 while the ring is emptied or
       the readout FIFO's usb side is inactive. It follows a grant two
       cycles later
   * - ``trace_grant``, ``trace_grant_count``
     - in
     - 1, 13
     - ``usb_clk`` domain pulse, add ``trace_grant_count`` to ``G``; the count
       is at most ``trace_available`` of the same cycle. Ignored while the
       readout FIFO's usb side is inactive, where ``G`` follows the count of
       records sent
   * - ``trace_rd_en``
     - in
     - 1
     - ``usb_clk`` domain pulse, take the next granted record; at most one
       request is outstanding until its ``trace_rd_valid``
   * - ``trace_rd_valid``, ``trace_record``
     - out
     - 1, 128
     - pulse with the record, byte 0 in bits 7:0, held until the next record.
       It comes 13 cycles after ``trace_rd_en`` when the record is in the
       readout FIFO, and otherwise 13 cycles after the record's fetch is
       seen on the usb side. All zero, after 2 cycles or more, when the ring
       was emptied since the grant or during the read; type 15 if a word was
       uncorrectable
   * - ``trace_sent``
     - in
     - 1
     - ``usb_clk`` domain pulse from the bridge in the cycle after the edge at
       which the FT600 took the last word of a record that
       ``trace_rd_valid`` delivered (confirmed). It moves ``R`` by one, unless
       the record was read before the ring was last emptied or is a zero
       record. It may come in the first cycle of a ``usb_clk`` reset
   * - ``hram_status``
     - out
     - 32
     - core domain, ``HRAM_STATUS``; taken whole at each calibration and
       after a core reset. A reset of ``hram_clk`` clears it within three
       ``core_clk`` cycles of ``hram_rst_n`` falling, and it stays 0 until
       the first calibration of the restart ends (about 20 us)
   * - ``count_readout_corrected``, ``count_readout_uncorrectable``,
       ``count_retry``
     - out
     - 1
     - core domain pulses for ``ERROR_COUNT`` 6, 7 and 15

After a ``usb_clk`` reset the readout FIFO's usb side reads again from the
first record not confirmed, and ``G`` returns to the count of records sent,
because ``R`` and that count survive the reset (specification, Emptying the
ring). Records delivered but not yet sent when the ring is emptied still leave
the bridge, and do not move ``R``.

``fh_core`` drives ``hram_error_events[5:0]`` to the register block with one
pulse per event in the core domain: 0 and 1 record FIFO corrected and
uncorrectable, 2 and 3 readout FIFO corrected and uncorrectable, 4 record
lost to a full ring, 5 read burst retried. ``trace_ring_write``,
``trace_ring_read``, ``hram_status`` and ``trace_discarded`` carry ``W``,
``R``, ``HRAM_STATUS`` and ``TRACE_RING_DISCARDED``.

``fh_usb_bridge``
~~~~~~~~~~~~~~~~~

The bridge runs on ``usb_clk`` except for its register bus master, which runs
on ``core_clk``. Its FT600 ports are those of ``fh_core`` (Subsystem ports),
and its register bus master is the one described under Registers.

Every FT600 port except BE and SIWU# connects to a pad register, a
``cell_pad_reg`` that the chip places in its pad ring and the prototype in
the pad's I/O cell (cell library manual, Pad registers). Each port of such a
register must therefore reach its pad buffer with nothing else on the net.
The bridge keeps RD#, OE#, WR#, DATA and the data enable also in fabric
registers with the same inputs, and reads those. Outside reset every pad
register equals its fabric twin at every edge, ``usb_data_oe_n`` and
``usb_be_oe_n`` are the inverse of ``usb_data_oe`` in every bit, and a
simulation assertion stops the run otherwise. ``usb_data_in`` is taken into
its pad registers and ``usb_rxf_n`` and ``usb_txe_n`` into theirs at the
edges at which the fabric registers they replace took them, so the bridge
sees every pin with the same cycle timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``trace_available``, ``trace_rd_valid``, ``trace_record``
     - in
     - 13, 1, 128
     - from ``fh_hram``; the grant of a trace read is the smaller of n and
       ``trace_available`` in the cycle the reply's first word is queued
   * - ``trace_grant``, ``trace_grant_count``
     - out
     - 1, 13
     - the grant, in the cycle the reply's first word is queued, also when
       it is 0
   * - ``trace_rd_en``
     - out
     - 1
     - take the next record, once for each record granted, the first after
       the count word and each later one after the eight words of the
       previous record are queued
   * - ``trace_sent``
     - out
     - 1
     - the eighth word of a record is confirmed (specification, USB bridge)

Registers
---------

The register bus is APB-style, 32 bits, in the core clock domain, with byte
addresses of 12 bits. Every access completes in two cycles, except a counter
read, which holds ``pready`` low until the counter scan next writes that
counter back, at most 230 cycles. Reads of undefined addresses return 0 and
writes to them are ignored; neither raises ``pslverr``.

The counters live in an SRAM word each, a 32-bit count and an 8-bit
position, at word 16g + k for counter k of group g (groups 0 to 7 are the
links, group 8 the global counters, group 9 the memory error and trace loss
counters), and at word 160 + 8L + k for class counter k of link L. Each counter gathers its events in an
8-bit linear feedback shift register, which steps once per event and is set
to its start state only by a reset or a clear. A scan visits one counter per
cycle, all 224 in turn, reads the register's position (the number of steps
from the start state) and adds the steps taken since the previous visit,
modulo the period of 255. The positions come from a second SRAM of 256
entries, written in the 255 cycles after a reset by a copy of the register
that steps every cycle. No counter steps faster, so its state is always
written before the scan looks it up. A counter read returns every event up
to six cycles before the cycle in which ``pready`` is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4648_0001
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 release_enable, 1 startup (write 1 to start, reads 0),
       2 load_request (write 1, reads 0), 3 counters_clear (write 1, reads 0),
       15:8 link_enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0100_0002
     - 0 egress_running, 1 startup_busy, 2 startup_failed, 3 load_pending
       (a load waits, also while a store recovery runs), 4 offset_valid,
       15:8 link acquired, 23:16 link up (not DOWN or DISABLED), 24 sorter
       empty (nothing stored or in progress and no release take due),
       25 store ready (the free list is built after a core reset; link
       enables take effect only from then on, and only a core reset clears
       it)
   * - 0x00C
     - ``AIR_TIME``
     - RO
     - 0
     - live ``air_time``
   * - 0x010
     - ``AIR_TIME_LOAD``
     - RW
     - 0
     - value for the next load
   * - 0x014
     - ``DEADLINE_OFFSET``
     - RW
     - 5,700
     - ticks
   * - 0x018
     - ``WINDOW_EARLY``
     - RW
     - 3,700
     - ticks
   * - 0x01C
     - ``WINDOW_LATE``
     - RW
     - 100
     - ticks
   * - 0x020
     - ``HOLD_LIMIT``
     - RW
     - 10,000
     - ticks
   * - 0x024
     - ``SYMBOL_PERIOD``
     - RW
     - 3,570
     - 15:0 ticks
   * - 0x028
     - ``SYMBOL_ORIGIN``
     - RW
     - 0
     - a symbol time on the schedule
   * - 0x02C
     - ``LANE_BUDGET``
     - RW
     - 10,694
     - 15:0 lane bytes per symbol and link
   * - 0x030
     - ``LINK_PAGE_QUOTA``
     - RW
     - 384
     - 11:0 pages
   * - 0x034
     - ``EXCHANGE_PERIOD``
     - RW
     - 12,500
     - 19:0 ticks
   * - 0x038
     - ``OUTLIER_LIMIT``
     - RW
     - 50
     - 11:0 ticks
   * - 0x03C
     - ``ESTIMATOR``
     - RW
     - 0x0000_4420
     - 7:0 gain, 11:8 acquire_count, 15:12 loss_count
   * - 0x040
     - ``EGRESS_OFFSET``
     - RO
     - 0
     - current ``egress_offset``
   * - 0x044
     - ``STARTUP_STATUS``
     - RO
     - 0
     - 3:0 attempts of the last sequence, 31:16 low bits of the right
       side's marker capture in half ``sclk`` cycles (513 when aligned)
   * - 0x048
     - ``SOFT_RESET``
     - RW
     - 0
     - 12:0 per-domain reset requests (bit order of ``soft_reset``)
   * - 0x04C
     - ``ECC_INJECT``
     - WO
     - 0
     - 0 single-bit error into the next store word, 1 double-bit error;
       with both bits written, bits 0 and 1 (a double-bit error)
   * - 0x050
     - ``TRACE_RING_WRITE``
     - RO
     - 0
     - 19:0 ring write pointer ``W`` in records
   * - 0x054
     - ``TRACE_RING_READ``
     - RO
     - 0
     - 19:0 ring read pointer ``R`` in records
   * - 0x058
     - ``TRACE_RING_FILL``
     - RO
     - 0
     - 19:0 records in the ring, ``W - R`` (0 to 524,288)
   * - 0x05C
     - ``HRAM_STATUS``
     - RO
     - 0
     - 0 ready, 1 calibration failed, 2 swapped pairing, 9:3 read delay tap,
       15:10 width of the chosen run in taps divided by 4, 23:16 calibrations
       run (modulo 256), 29:24 ``data_misses``, the sampled taps of the last
       calibration whose RWDS samples fitted but whose data differed from the
       pattern (0 to 32), 30 ``unchecked``, the last calibration checked RWDS
       alone because the ring was full; 0 during a ``hram_clk`` reset
   * - 0x060
     - ``MDIO_COMMAND``
     - RW
     - 0
     - 15:0 write data, 20:16 register address, 25:21 PHY address, 26 read;
       a write starts a frame unless one is running
   * - 0x064
     - ``MDIO_STATUS``
     - RO
     - 0
     - 15:0 data of the last read (changing while a read frame runs),
       16 busy
   * - 0x068
     - ``STORE_LEAKS``
     - RO
     - 0
     - 11:0 pages leaked with abandoned free lists, 23:16 fragments whose
       pages were kept because their descriptor and its page copy were both
       uncorrectable (stops at 255); both return to 0 only in a core reset
   * - 0x06C
     - ``TRACE_RING_DISCARDED``
     - RO
     - 0
     - records discarded by ``hram_clk`` resets since the last core reset
       (specification, Emptying the ring), saturating
   * - 0x070
     - ``RECOVERY_CONTROL``
     - RW
     - 1
     - 0 auto_enable (leak events and the slot audit request a store
       recovery), 1 start (write 1 to request one, reads 0)
   * - 0x074
     - ``RECOVERY_MARGIN``
     - RW
     - 4,000
     - 15:0 ticks; the drain time limit is ``HOLD_LIMIT`` plus this value,
       both as they are in the cycle in which the store takes the request
   * - 0x078
     - ``RECOVERY_STATUS``
     - RO
     - 0
     - 1:0 state (0 idle, 1 drain, 2 rebuild), 7:4 cause of the recovery
       running or last run (0 none since the core reset, 1 host start,
       2 abandoned free list, 3 descriptor and page copy both
       uncorrectable, 4 list entry uncorrectable at an insertion, 5 list
       entry uncorrectable at a take, 6 next-descriptor entry
       uncorrectable, 7 descriptor free FIFO entry uncorrectable, 8 slot
       audit), 8 drain_failed (that recovery reached its drain time limit),
       20:16 audit_slot (the slot of the last leak the slot audit found),
       21 audit_found (the slot audit has found a leak since the core
       reset)
   * - 0x07C
     - ``RECOVERY_COUNT``
     - RO
     - 0
     - 15:0 recoveries started, 31:16 requests merged into a running
       recovery; both saturate and return to 0 only in a core reset
   * - 0x080 + 4L
     - ``LINK_ESTIMATE[L]``
     - RO
     - 0
     - estimate of link L, sixteenths of a tick
   * - 0x0A0 + 4L
     - ``LINK_STATE[L]``
     - RO
     - 0
     - 1:0 state, 2 estimate valid
   * - 0x0C0
     - ``RECOVERY_RECLAIMED``
     - RO
     - 0
     - 11:0 pages, 24:16 descriptors in use at the end of the drain of the
       last recovery that rebuilt (3,071 less the pages on the free list and
       in the prefetch queue, 256 less the descriptors free), which that
       rebuild reclaimed
   * - 0x0E0 + 4L
     - ``RECOVERY_CUTOFF[L]``
     - RO
     - 0
     - 15:0 fragments of link L cut off by store recoveries (reason 16),
       saturating, cleared by ``CONTROL.counters_clear`` and a core reset
   * - 0x100 + 64L + 4k
     - ``LINK_COUNT[L][k]``
     - RO
     - 0
     - per-link counter k (table below)
   * - 0x300 + 4k
     - ``COUNT[k]``
     - RO
     - 0
     - global counter k (table below)
   * - 0x340 + 4k
     - ``ERROR_COUNT[k]``
     - RO
     - 0
     - memory error and trace loss counter k (table below)
   * - 0x400 + 32L + 4k
     - ``CLASS_COUNT[L][k]``
     - RO
     - 0
     - class counter k of link L, k = 0 to 7 (table below)

.. list-table:: Per-link counters
   :header-rows: 1

   * - k
     - Counts
   * - 0
     - frames accepted (good FCS)
   * - 1
     - FCS errors
   * - 2
     - header errors
   * - 3
     - fragments stored
   * - 4
     - late fragments (including expired)
   * - 5
     - early fragments
   * - 6
     - expired fragments
   * - 7
     - fragments dropped for any reason
   * - 8
     - responses accepted
   * - 9
     - unexpected responses
   * - 10
     - outliers
   * - 11
     - link losses
   * - 12
     - link buffer overflows
   * - 13
     - frames lost in link buffer flushes
   * - 14
     - missing marks sent, both classes and count-0 marks
   * - 15
     - requests sent

Per-link counters 3 to 7 count fragments of both classes. The class counters
below give the control class, and the data class is the difference, except
for the refusals and marks, which have a counter for each class.

.. list-table:: Class counters
   :header-rows: 1

   * - k
     - Counts
   * - 0
     - control fragments stored
   * - 1
     - control fragments late (including expired)
   * - 2
     - control fragments early
   * - 3
     - control fragments expired
   * - 4
     - control fragments refused by the sorter (table conflict, released,
       lane budget, no descriptor, list table error)
   * - 5
     - control marks sent
   * - 6
     - data fragments refused by the sorter (the same reasons)
   * - 7
     - data marks sent, count-0 marks included

.. list-table:: Global counters
   :header-rows: 1

   * - k
     - Counts
   * - 0
     - fragments cut off for no space
   * - 1
     - fragments cut off over quota
   * - 2
     - table conflicts
   * - 3
     - released refusals
   * - 4
     - lane budget refusals
   * - 5
     - no descriptor refusals
   * - 6
     - store ECC corrections
   * - 7
     - store ECC uncorrectable words
   * - 8
     - trace records lost
   * - 9
     - late starts, left side
   * - 10
     - late starts, right side
   * - 11
     - skipped symbols, left side
   * - 12
     - skipped symbols, right side
   * - 13
     - start-up failures
   * - 14
     - symbols released
   * - 15
     - lane events of both sides: entries read poisoned or corrected, and
       underruns (at most one count per core cycle for both sides together)

.. list-table:: Memory error and trace loss counters
   :header-rows: 1

   * - k
     - Counts
   * - 0, 1
     - link buffer words corrected, uncorrectable (all links)
   * - 2, 3
     - lane buffer entries corrected, uncorrectable (both sides), entries
       poisoned by the sorter included
   * - 4, 5
     - record FIFO records corrected, uncorrectable
   * - 6, 7
     - readout FIFO records corrected, uncorrectable
   * - 8, 9
     - sorter list table entries corrected, uncorrectable
   * - 10, 11
     - sorter descriptor, page copy, next-descriptor and free FIFO words
       corrected, uncorrectable
   * - 12, 13
     - register block counter and position words corrected, uncorrectable
   * - 14
     - trace records lost to a full ring
   * - 15
     - HyperRAM read bursts retried

Marks and released symbols are counted as they leave on the lanes, a few
core cycles later. A mark is counted in ``LINK_COUNT[L][14]`` and in
``CLASS_COUNT[L][5]`` or ``[7]`` when its lane starts to send it, so a mark
that a lane skips after a late start or drops in training or after a side
reset is not counted. ``COUNT[14]`` counts a symbol once when a lane of
either side starts it in its release cycle, and not at all when every lane
skips it.

The store's words and next-page table entries are counted by global counters
6 and 7, an allocation copy entry read again from the walk copy once for
each read, and global counter 8 counts trace records lost to a full record FIFO.
Every memory error counter counts each word read with that outcome, so a
word that keeps a bit error counts at every read. Where several links, both
sides or two memories of one unit report in one cycle, the pulses are queued
and reach the counter one per cycle. The queue holds 15 events for the links
and 3 for the others, which only a memory that fails on most of its reads
can fill; beyond that, events are lost.

Counters are 32 bits and saturate at 0xFFFF_FFFF. ``CONTROL.counters_clear``
discards every event before the write; events from the next cycle on are
counted. For 225 cycles after a reset or a clear the scan rewrites every
counter, and counter reads wait until it has passed them.

Register map
~~~~~~~~~~~~

The machine-readable register map ``regmap/registers.json`` is the source of
every register's name, address, access, reset value and fields, and of the
counter names. The tables of this section are checked against it in CI.

USB host protocol
-----------------

The host writes 16-bit words to the FT600 and reads 16-bit words back. Every
command starts with a word 0xA5nn.

.. list-table::
   :header-rows: 1

   * - Command
     - Host sends
     - Device returns
   * - register write
     - 0xA501, address, data[31:16], data[15:0]
     - 0x5A01
   * - register read
     - 0xA502, address
     - 0x5A02, data[31:16], data[15:0]
   * - trace read
     - 0xA503, n (1 to 4,096 records, 0 taken as 1 and larger values as
       4,096)
     - 0x5A03, m (records that follow, the smaller of n and the records
       written into the ring and not yet granted), then m x 8 words, record
       bytes 0-1 first
   * - any other word
     - ignored until the next 0xA5nn word
     -

Commands are executed in order. A ``usb_clk`` reset ends the command being
received or answered, so a reply can arrive cut short. The host then discards
the words of any record not received in full, and its next trace read starts
with that record. A reset of ``core_clk`` or ``hram_clk`` empties the ring
under a reply instead: the reply keeps its length, with zero records in place
of the records discarded (Meeting requests). A register access from USB reaches the core
domain within 16 core cycles, and a counter read then adds the counter wait
of at most 230 cycles (Registers) before its reply.

The device writes one word to the FT600 every second ``usb_clk`` cycle at
most, and a word that the FT600 refuses (TXE# high) is written again, so the
host receives every word once and in order. A trace reply's records are
fetched from HyperRAM while it is sent, so a reply can pause between records
for up to about 10 us, and longer behind a calibration (specification, Trace
readout). The host must read one reply before the next command's reply can
begin.

Trace accounting
----------------

No register holds the records admitted to the ring, so the host accounts for
the trace with the pointers and loss counters that the design has. ``W``
(``TRACE_RING_WRITE``) is 20 bits wide and wraps after 1,048,576 records,
about once a second at the full-rate record rate, so the host reads it at
least once per half ring and unwraps it. With ``R0`` the read pointer when
the host started reading and ``received`` the records the host has received
in full since then, every instant with no trace read outstanding satisfies

``R0 + received + TRACE_RING_FILL = W``

and the records offered to the trace are

``W + TRACE_RING_DISCARDED + COUNT[8] + ERROR_COUNT[14]``

counted since the last core reset, that is the records written to the ring,
those discarded by ``hram_clk`` resets, and those lost to a full record FIFO
and to a full ring. A record dropped before admission moves a loss counter,
and a record lost between the ring and the host breaks the first identity.
Register reads under traffic are spread over time (a snapshot of every
counter takes hundreds of microseconds), so both identities and any
comparison of per-link counts are made only at quiet points, where
``TRACE_RING_WRITE``, ``TRACE_RING_FILL`` and the counters read the same
twice in a row. A ring emptied by a reset (``TRACE_RING_DISCARDED`` moves or
``W`` falls) restarts the first identity.

A store recovery leaves both identities as they are. Every fragment that it
cuts off has its fragment record with reason 16, and its boundary records,
one per link at the drain start and one at the end, are offered like any
other link record. In a per-link comparison the records of link L with
reason 16 since the last counter clear equal ``RECOVERY_CUTOFF[L]`` until it
saturates, and they are among those counted in ``LINK_COUNT[L][7]``.

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one register,
counter, memory, FIFO, bus or pointer, grouped by the unit that owns the
resource. Where it says that the order is free, either order gives the same
result. Requests that the table gives as unable to meet are kept apart by
the rule it names.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two register accesses
     - cannot meet: the USB bridge is the only register bus master and starts
       an access only after the previous one has completed
   * - a register write during traffic
     - takes effect from the next cycle, and a setting that a link uses
       (link enable, deadline offset, window edges, hold limit, symbol
       period, estimator parameters) one cycle later, because each link
       registers its own copy. A fragment judged in the cycle of the write,
       or for a link setting in the cycle after it, uses the old value. An
       estimator parameter applies from the next response. A new
       ``EXCHANGE_PERIOD`` applies from the next request due; the interval
       already running keeps the old value
   * - a write to ``MDIO_COMMAND`` while a frame runs
     - ignored. ``MDIO_STATUS.busy`` reads 1 from the first access after an
       accepted write, so the host can poll it before every write
   * - ``ECC_INJECT`` write and a store word written in the same cycle
     - the word in that cycle is written intact, and the injection applies to
       the next word written by any link
   * - an event and the scan's visit of its counter in one cycle
     - the event is counted at the next visit of the counter, none is lost
   * - counter clear and increment in one cycle
     - the clear wins; the event is not counted
   * - two events for one counter in one cycle
     - ``ERROR_COUNT`` events of several links, both sides or two memories
       of one unit are queued and counted one per cycle (Registers). The
       others count once: late starts of several lanes of one side
       (``COUNT`` 9 and 10), lane events of both sides (``COUNT`` 15), the
       start of one symbol on both sides (``COUNT`` 14), and a store word
       error and a next-page table error (``COUNT`` 6 or 7)
   * - events from the ``sclk`` or ``hram_clk`` domain (``COUNT`` 9, 10, 14
       and 15, ``LINK_COUNT[L][14]``, ``CLASS_COUNT[L][5]`` and ``[7]``,
       ``ERROR_COUNT`` 2 to 7 and 15) faster than one per core cycle
     - each event kind crosses through a 4-bit Gray count and is counted one
       per core cycle. An event kind more than 8 events behind drops its
       backlog uncounted. A reset of the core or of the source domain alone
       neither repeats an event counted before it nor drops one made after
       it (Resets in the specification)
   * - ``AIR_TIME_LOAD`` requested while links are enabled or data is held
     - the load waits, ``STATUS.load_pending`` is set, and it is applied in
       the first cycle in which the conditions hold. A load applied replaces
       the increment of ``air_time`` in that cycle
   * - a ``CONTROL.load_request`` write in the cycle in which a pending load
       is applied
     - the request is dropped, as is any request while ``STATUS.load_pending``
       is set, because it joins the pending load. The load is applied once
   * - ``AIR_TIME_LOAD`` written while a load is pending
     - the pending load takes the new value, unless it is applied in the
       cycle of the write, which uses the old value
   * - ``AIR_TIME_LOAD`` written or a load pending during a store recovery
     - the load waits with ``STATUS.load_pending`` set and is applied in the
       first cycle from e + 3 on in which the other conditions hold, so the
       drain start record and the end records of cycle e + 2 both carry the
       old time base
   * - ``AIR_TIME_LOAD`` and a release take in one cycle
     - cannot meet: a pending load also waits while the release sequencer
       has a take due, from the first take of a symbol to the write of its
       last. The sequencer then searches again from the loaded value, so the
       next take is made in the new time base
   * - a load in the rebase's sample cycle or during the rebase
     - the rebase samples ``air_time`` and the side count again, so
       ``egress_offset`` is taken in the new time base
   * - ``CONTROL.startup`` while a check, sequence, rebase or load update runs
     - ignored; ``STATUS.startup_busy`` shows when a request is taken
   * - ``CONTROL.startup`` and a load in one cycle (one ``CONTROL`` write
       with both bits set)
     - the start-up sequence runs, and the rebase at its end takes
       ``egress_offset`` in the loaded time base
   * - a start-up that ends between the takes of one symbol (for example
       ``CONTROL.startup`` written 124 ticks before the take of link 0)
     - no lane sends the symbol. The sorter samples both sides at the take
       of link 0, while ``egress_ready`` is still low, and every lane of the
       symbol follows that sample, so no lane writes a release cycle of the
       old ``egress_offset``. With release enabled the symbol counts once in
       each side's skipped symbols (``COUNT`` 11 and 12) and no late start.
       Every lane sends the next symbol at its release cycle. A side's reset
       bridge that turns active, or release enabled, during the takes is
       treated alike, except that a symbol taken with release disabled is
       not counted
   * - ``CONTROL.startup`` while lanes hold a symbol's entries for its
       release
     - the lists that the lane engines still hold when ``egress_ready``
       drops are returned unsent. The counter clear of the sequence resets
       both sides' logic, so the lanes drop the held symbol and everything
       behind it with no late start and no mark counted, and send training
       bytes from the restart of the edge clocks until the sequence
       completes
   * - a core reset during a start-up sequence, before its marker check has
       found the sides aligned
     - the sequence runs again from its first attempt after the reset,
       because the alignment flag stays set from the attempt's stop request
       until an aligned check
   * - a link's state change, a delay response and a due delay request in one
       cycle
     - one action a cycle, in that order; the others wait. The request
       period runs from the due time, so a request held back does not move
       the later ones
   * - a frame that arrives while its link buffer is full
     - the frame is dropped whole and counted as a link buffer overflow
       (``LINK_COUNT`` 12); frames already in the buffer are kept
   * - store words of several links in one cycle
     - one link is granted, round robin from the link after the last one
       granted, and the others wait with ``st_wr_ready`` low
   * - two allocations of a link at its page quota
     - the quota flag lags the page count by one cycle, so a link can hold
       its quota plus one page
   * - page allocation and a chain return in one cycle
     - both complete; the allocation takes the head of the free list and the
       return writes behind its tail. The sentinel page keeps head and tail
       apart
   * - two chain returns in one cycle
     - one is served, the others wait (``free_ready`` low); the store's own
       returns have priority, then the sorter's port. Within the sorter a
       refused fragment's chain goes before the lane engines' returns, which
       are taken round robin
   * - allocation and the next-page write of a chain link to the same page
     - cannot meet: a page is linked only after it was allocated
   * - the walk copy read of a failed allocation entry and a lookup
     - the lookup is served; the read waits for the first cycle without
       one, at most 16 cycles
   * - the walk copy read of a failed allocation entry and a table write to
       that entry
     - the allocation copy is written at once; the walk copy is written in
       the first cycle after the read that has no other table write, so the
       read returns the free list's pointer
   * - store read and write of the same word in one cycle
     - cannot meet: a word is read only after its fragment's insertion,
       which follows its write
   * - store reads of the two egress sides
     - cannot meet: the two sides of the sorter pick a lane engine on
       alternate cycles, so their read requests never leave in one cycle.
       Within a side the lane engines are picked round robin, and so are all
       eight lane engines for descriptor reads and next-page lookups
   * - store words of a fragment cut off by a store recovery and of other
       fragments in one cycle
     - granted round robin like any store words. A word cut off needs no
       page, so it never waits for one
   * - requests for a store recovery in one cycle (leak events, a slot
       audit leak, a host start)
     - one request, with the lowest cause number; the others are not
       counted as merged
   * - a leak event, a slot audit leak or a host start during a drain
     - merged: counted in ``RECOVERY_COUNT.merged``, no second recovery,
       and ``RECOVERY_STATUS.cause`` keeps the running recovery's cause.
       With ``auto_enable`` clear a leak event or an audit leak is ignored
       and not counted. The rebuild that follows frees what the request
       reported, unless the drain fails
   * - a leak event or a slot audit leak during a rebuild
     - merged and counted as during a drain. No page or descriptor is in
       use during the rebuild and the rebuild frees every one, so nothing
       that the event reported is left at the rebuild end
   * - a host start during a rebuild
     - merged and counted; no second recovery follows, because the running
       rebuild frees every page and descriptor, which is what the start
       asks for. A start that reaches the store in the recovery's last
       cycle e (specification, Store recovery) is merged, and one in e + 1
       or later starts a new recovery
   * - a second uncorrectable error during a store recovery
     - handled as at any other time (specification, Memory errors), and
       one that raises a leak event is merged as above. What an error in
       the drain leaves unreturned is freed by the rebuild
   * - ``RECOVERY_CONTROL.auto_enable`` cleared during a store recovery
     - the recovery runs to its end; leak events and audit leaks from the
       next cycle on are ignored
   * - ``HOLD_LIMIT`` or ``RECOVERY_MARGIN`` written during a drain
     - the drain keeps the time limit taken at its start, and the new value
       applies from the next recovery on. The judges use a new
       ``HOLD_LIMIT`` as at any other time
   * - ``SYMBOL_PERIOD`` or ``SYMBOL_ORIGIN`` written during a store
       recovery
     - applied as at any other time, and the recovery goes on unchanged,
       neither waiting for the write nor restarting. The rule that these
       registers are written only while every link is disabled and the
       sorter is empty (specification, Release) holds as outside a recovery
   * - a verdict in the first cycles of a drain, or in the first cycles
       after a recovery
     - the link's copy of ``recovery_cutoff`` lags the store's by a cycle.
       A fragment judged in the drain's first cycle t + 1 is stored as
       usual, one judged in t + 2 is cut off. After the recovery's last
       cycle e, a fragment judged in e + 1 is cut off and one judged in
       e + 2 is stored. The frame counts of the link's boundary records,
       made in t + 2 and e + 2, place all four (specification, Store
       recovery)
   * - a link disabled, or losing its carrier or receive clock, during a
       drain
     - its later fragments are dropped with the judge's reasons (link
       disabled, not acquired) and not cut off; fragments that it stored
       before the drain are released or returned as usual, and the drain
       waits for them. Its state change records are made as usual, and its
       end record carries its present state and frame count. A receive
       reset flushes the link buffer, which restarts the frame count, and
       a fragment that the flush aborts returns its pages
   * - a leak event and the slot audit's report of the same leak (causes
       3, 5 and 6), or an uncorrectable list entry read by an insertion and
       then by its take (causes 4 and 5)
     - the first starts the recovery. The drain waits for that symbol's
       takes and lanes, so the later one reaches the store while the
       recovery runs, at the latest early in the rebuild, and is merged and
       counted in ``RECOVERY_COUNT.merged`` (specification, Store recovery)
   * - an insertion accepted in the cycle of the drain-end decision
     - the drain ends. The insertion holds no page or descriptor, because a
       fragment being stored keeps its link's ``custody`` high until its
       descriptor is collected and the store's custody count above zero
       until its write stage, either of which would have held the drain. It
       is a fragment cut off or dropped before the store, and the operation
       engine traces it during the rebuild
   * - the drain time limit reached in the cycle in which the custody
       condition holds
     - the drain ends normally and the rebuild follows. A recovery fails
       only when the condition has held in none of the limit's cycles
   * - a register access in the first cycle after a store recovery ends
       (e + 1, the first with the state idle)
     - the access sees the recovery ended: ``RECOVERY_STATUS`` reads state 0
       with that recovery's cause and ``drain_failed``, and after a rebuild
       ``RECOVERY_RECLAIMED`` holds its counts. A start that reaches the
       store in that cycle starts a new recovery, and one in the cycle
       before is merged. The links make their end records one cycle later,
       in e + 2. Every other register behaves as in any cycle
   * - a core reset during a drain or a rebuild
     - the recovery ends with the reset. Every register returns to its
       reset value, the recovery's status and counts included, no end
       record is made, and the store builds its free list and sets
       ``STATUS.store_ready`` as after every reset, after which the links
       must be enabled again
   * - a ``hram_clk`` or ``usb_clk`` reset during a store recovery
     - the recovery runs on unchanged. A ``hram_clk`` reset empties the
       ring, and boundary records in the ring or the record FIFO are
       discarded and counted in ``TRACE_RING_DISCARDED`` like any other
       record, so the trace can lack a boundary of that recovery. A
       ``usb_clk`` reset loses a write of ``RECOVERY_CONTROL.start`` that
       the bridge has not yet passed to the register bus; one on the bus
       completes
   * - a release take due and an insertion waiting
     - the take goes first, and the insertion waits with ``ins_ready`` low.
       The takes of a symbol start only once every lane engine has finished
       its previous list
   * - insertions of several links
     - one link at a time gets ``ins_ready``, round robin among the links
       with an insertion waiting
   * - insertion and release take on the same list
     - cannot meet: a fragment inserted after the take was judged expired,
       and the operation engine runs one operation at a time. The
       "released" refusal guards the rule and the testbench asserts it never
       fires
   * - two links opening one symbol in the same cycle
     - the operation engine serves one; the second finds the entry valid
       with the same symbol time and appends to its own list
   * - a link's insertion when the slot holds another symbol
     - refused as a table conflict, pages returned
   * - a control and a data insertion of one list
     - cannot meet in one cycle: both come from the same link, one at a
       time, and the operation engine inserts them in turn. Each goes to its
       own class's list, so the lane order (control first) does not depend on
       which was inserted first. The admission of the later one sees the
       bytes, counts and reserves that the earlier one left
   * - a control fragment and a data fragment of one symbol competing for the
       lane budget
     - decided by arrival order with the reserves of the Deadline sorter
       section of the specification: a data fragment leaves room for one
       control fragment while control fragments are still expected, and a
       control fragment takes any room left within the mark reserve
   * - insertions of both classes from several links when one descriptor is
       free
     - the operation engine serves the one it accepts first (round robin
       among links); the other is refused with "no descriptor", whatever
       its class
   * - a fragment whose counts differ from those of the list's first
       fragment
     - the list keeps the first fragment's expected counts; the fragment is
       stored or refused as any other, and its own count goes out in its
       header
   * - a control mark and a data mark due on one lane
     - the control mark goes first, then the data mark
   * - ``CONTROL.release_enable`` cleared while a lane sends a control
       fragment
     - as for any fragment: the fragment in progress is finished and the
       rest of both lists is returned without a mark
   * - a descriptor return into an empty descriptor free list and an
       allocation
     - the returned descriptor goes straight to the head and can be taken by
       the next decision
   * - lane buffer write and read of the same entry
     - cannot meet: the core writes only into free entries (``lb_space``)
   * - lane buffer reads of the four lanes of a side
     - cannot meet: each lane owns every fourth read slot
   * - ``CONTROL.release_enable`` cleared while a lane sends a fragment
     - the lane finishes the fragment and then sends training. A fragment is
       abandoned only when its side stops
   * - ``CONTROL.release_enable`` cleared after a lane has read a symbol's
       control entry and before its release cycle
     - the lane sends the symbol's first fragment or mark at the release
       cycle, then training; the rest is returned without a mark
   * - a fragment record and a link record for the trace in one cycle
     - the fragment record goes first and the link record waits a cycle, so
       the sorter never waits. Link records are taken round robin from the
       link after the last one taken
   * - a record offered with the record FIFO full
     - the record is lost and counted in ``COUNT`` 8
   * - a record offered with the ring full, and a host read that frees a
       ring record
     - the ring counts as full until the new ``R`` has crossed into the core
       domain, and a record offered before then is lost and counted in
       ``ERROR_COUNT`` 14. A record offered with both the ring and the
       record FIFO full counts only in ``ERROR_COUNT`` 14
   * - a record offered during a ``hram_clk`` reset, until the record FIFO's
       reset bridge is active again
     - the record is lost and counted in ``COUNT`` 8
   * - a ring write and a host read of the same ring record
     - cannot meet: a record is admitted only while ``A - R`` is below the
       ring size, so the controller writes only records the host has taken,
       and it fetches only records below ``W``. When the ring is full new
       records are lost and counted, and the host reads from the oldest
   * - a host taking a record from the readout FIFO while a read burst
       commits records into it
     - the order is free; ``R`` and the readout FIFO's fill follow both
   * - a host trace read while records are written into the ring
     - the grant counts the records written (``W`` as the usb side sees it)
       in the cycle the reply's first word is queued, less those granted
       before; m may be less than n, and is 0 until the first calibration has
       passed. Records written later stay for the next read
   * - a trace reply and read bursts filling the readout FIFO
     - the order is free: the reply takes each granted record once it is in
       the readout FIFO and pauses between records while the next one is not
   * - a trace reply and a calibration, or a failed calibration
     - the reply pauses while its next record is in HyperRAM and resumes
       when the calibration has passed and the record is fetched. Records
       already in the readout FIFO are sent meanwhile
   * - a trace reply and a core or ``hram_clk`` reset
     - records of the grant handed to the bridge before the ring is emptied
       are sent as read; the others, and a record being read, are returned
       as zero words, so the reply keeps its length. None of them moves
       ``R``
   * - a grant and the ring being emptied in the same cycle
     - ``G`` returns to zero and the grant is dropped, so every record of
       that reply is a zero record
   * - a ``usb_clk`` reset and a record being sent
     - the record moves ``R`` only if the FT600 took its last word before
       the reset, including at the edge just before it, whose confirmation
       comes in the reset's first cycle. Otherwise it stays in the readout
       FIFO, ``G`` returns below it, and the next trace read returns it
       first
   * - a word written at an edge with TXE# high
     - the FT600 does not take it; the bridge writes it again two edges later
       or at the first later edge allowed, before any later word, and the
       ring's ``R`` moves only on a confirmed last word
   * - a word read at an edge with RXF# high
     - the FT600 does not move its FIFO and the bridge discards the word
       sampled at that edge
   * - a reset of ``core_clk`` or ``hram_clk`` and a burst in flight
     - the burst is cut off in the cycle in which the controller sees the
       record FIFO's bridge inactive, and the pointers return to zero in
       that cycle, so the burst moves none of them. A ``usb_clk`` reset does
       not cut a burst off
   * - a write burst and a read burst due in the same cycle
     - the write goes first; the read follows after the recovery gap
   * - a calibration and a due burst
     - a calibration starts only between bursts, and bursts wait until it
       ends
   * - a command sent while the reply to an earlier one, a trace reply
       included, is being sent
     - the command is decoded only after the last word of the earlier reply
       has been queued, so replies never interleave and commands are executed
       in order
   * - host words waiting in the FT600 and reply words waiting in the bridge
     - a read runs to its end. When both wait, a read of host words starts
       first while the bridge's receive queue has room (fewer than 10
       words), decided at the edge after a write at the latest, and reply
       words leave when no host word waits or the queue is full
   * - a ``SOFT_RESET`` bit set while its domain carries traffic
     - the domain is reset as the specification's Resets table states. Every
       port in front of logic of that domain is not ready from the fifth
       ``core_clk`` edge after the write until the domain's reset bridges are
       active again
   * - a host write that sets ``SOFT_RESET[11]``
     - the bridge enters reset before it sends the write's reply and stays
       in reset, because no other master can clear the bit. Only a core
       reset ends it
