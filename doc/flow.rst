Implementation flow
===================

The prototype is built with Yosys, nextpnr-ecp5 and ecppack for the
LFE5U-85F-8BG381. Synthesis reads the RTL with the ECP5 cell mappings and
writes one flattened netlist. Place and route turns it into a Trellis
configuration, which ecppack packs into a bitstream. Each unit of the core is
also placed and routed on its own, out of context, with its clocks a third
faster than their targets. Python scripts in ``scripts/flow`` read the tools'
reports, and a crossing check lists and bounds every clock-domain crossing of
the routed design. Every tool runs with ``TMPDIR=/tmp``, because ABC stalls on
a long temporary path.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Outputs under ``$(BUILD)``
   * - synthesis of ``fh_top``
     - ``synth``
     - ``synth/fh_top.json``, ``synth/utilization.txt``
   * - packing for the device, and the I/O cell register check on the packed design
     - ``pack``, ``check-io-registers``
     - ``pack/pack.log``, ``pack/fh_top_packed.json``, ``pack/io_registers.md``
   * - place and route of one seed, report, placement picture, bitstream
     - ``pnr`` (``SEED=n``, 1 by default)
     - ``pnr/fh_top_blocked.json``, ``pnr/seedN/``: ``report.json``, ``pnr.log``, ``report.md``,
       ``placement.png``, ``fh_top_routed.json``, ``io_registers.md``, ``fh_top.config``, ``fh_top.bit``
   * - the committed seed and three others side by side
     - ``seeds`` (``SEEDS_OTHER``, 2 3 4 by default)
     - ``pnr/seed1`` to ``pnr/seed4``, ``pnr/seeds.md``
   * - out-of-context timing of the units
     - ``ooc``, ``ooc-store``, ``ooc-sorter``, ``ooc-slot_audit``, ``ooc-egress``, ``ooc-link``, ``ooc-mdio``,
       ``ooc-hram``, ``ooc-trace``, ``ooc-usb``, ``ooc-stop``
     - ``flow/ooc/UNIT/``, ``flow/ooc/summary.md``
   * - clock-domain crossings of the routed committed seed
     - ``crossings``
     - ``flow/crossings.md``
   * - LVDS side-to-side skew budget and edge-clock stop path of the routed committed seed
     - ``lvds-skew``
     - ``flow/lvds_skew.md``
   * - the I/O cell register, crossing and LVDS checks on each seed of ``seeds``
     - ``seed-checks``
     - ``pnr/seedN/io_registers.md``, ``pnr/seedN/crossings.md``, ``pnr/seedN/lvds_skew.md``
   * - every full-size run of a release
     - ``release-runs``
     - all of the above, ``release/``
   * - the flow checks on small faulty inputs
     - ``flow-test``
     - ``flow/test/``

``release-runs`` runs ``ooc``, ``seeds``, ``crossings``, ``lvds-skew`` and
``seed-checks`` in turn, so that no more than four nextpnr processes run at
once, then the smoke case on the synthesized netlist and its self-test
(``sim-gate``, ``sim-gate-selftest``), which read the synthesis that
``seeds`` has made. Beside them it runs line coverage and the four-state run
(``coverage``, ``sim-xcheck``), and, once the top-level testbench is built
(``tb-build``), the full-rate case, the full-rate case with a store
recovery and their host-mode twins (``sim-full-rate``,
``sim-host-full-rate``, ``sim-full-rate-recovery``,
``sim-host-full-rate-recovery``), each as a make run of its own with three
jobs. The testbench is built once because two make runs that build it at
once spoil each other's precompiled headers, and every make run writes the
testbench's case list through a temporary file of its own, because every
full-rate run remakes that list. Each step writes
``release/STEP.log`` and a line to ``release/steps``, and the target fails if
any step failed.
``ooc`` and ``seeds`` start one make run per unit or seed, so a failing one
does not stop the others, and each summary reports every run.

Settings
--------

Synthesis
~~~~~~~~~

``read_slang`` reads the packages, the ECP5 cell mappings of
``rtl/cells/ecp5``, the common blocks, the core and the shell with
``-D SYNTHESIS``. The primitives are declared by the installed Yosys
(``cells_bb.v`` and ``common_sim.vh``, read in place) and by
``flow/ecp5_dp16kd.sv``, because Yosys defines DP16KD only in its simulation
models. ``TRELLIS_IO`` is read as a black box. ``synth_ecp5 -nowidelut``
maps the design, so every LUT is a LUT4 and no PFU multiplexer is used.

A unit is synthesized the same way with the unit as top, without the shell.
The egress framer is built as the left side (``LEFT = 1``), which holds the
marker output, so the right side's capture register is timed only in the full
design.

Place and route
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Full design
     - Unit
   * - device
     - ``--85k --package CABGA381 --speed 8``
     - the same
   * - constraints
     - ``--lpf constraints/fh_top.lpf``
     - ``--pre-pack flow/ooc/UNIT.py``, ``--out-of-context``
   * - floorplan
     - ``--pre-place flow/floorplan.py``
     - none
   * - placement blockage
     - ``flow/blockage.py`` adds the blockage cells to the netlist
     - none
   * - placer
     - ``--placer static``
     - the same
   * - timing weighting
     - on, the default
     - on, the default
   * - router
     - ``--router router1``
     - router1, the default
   * - threads
     - ``--threads 3``
     - ``--threads 1``
   * - reports
     - ``--report``, ``--detailed-timing-report``, ``--placed-svg``, ``--log``
     - ``--report``, ``--log``
   * - routed netlist
     - ``--write``, for the I/O cell register check
     - none
   * - clock tree dump
     - ``--post-route scripts/flow/clock_tree_dump.py``
     - none

No run uses ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. A run
that misses a clock makes nextpnr exit with an error after it has written its
report. The make recipe keeps that exit status in ``status`` and lets the
report script judge the run, so a failing run is still reported with its
figures and then fails the target before the bitstream is packed.

Floorplan
---------

The full design has one floorplan, of its block RAMs, of the placement
blockage described below, of the edge clock stop releases (Edge clock stop
releases below) and of the egress sides' reset stages. ``flow/floorplan.py``
binds each of the 145 block RAMs
(run pnr-16) to a site before placement, and the placer then places the
logic around them. The script stops the run when the device's block RAM rows are
not the four expected, a rule matches no block RAM, a block RAM matches no
rule, a site is given twice or the middle of row 46 overflows.

The LFE5U-85F has its 208 block RAM sites in four rows of 52, at rows 22, 46,
70 and 82 of the tile grid. Left to the placer, the macros of one store bank
ended up in three rows and over most of the width, so every select of the
store read path gathered its 36-bit slices from all over the die. The
floorplan keeps the store slice by slice instead, in the two rows that lie
closest together. In row 46 a site is left free between the buffers of two
links and between the units, because the routing beside a run of busy block
RAM sites was the most congested of the die. On a reduced comparison
netlist (links 6 and 7 left out) and the same seed, the spacing lowered
router2's overused wires by 9 to 16% between iterations 20 and 54 (run
pnr-04).

.. list-table::
   :header-rows: 1

   * - Row
     - Sites, from the left
   * - 22
     - the trace record FIFO (4) and the HyperRAM readout FIFO (1) at sites
       2 to 6, the buffers of link 0 at sites 24 and 25 and of link 1 at 27
       and 28, the rest free
   * - 46
     - the buffers of links 2, 3, 4 and 7 in pairs from sites 0, 3, 6 and 9,
       the left lane buffers at 12 to 15, sorter (9), store page tables (8)
       and counters (3) at 17 to 36 of the 23 sites 17 to 39, the right lane
       buffers at 41 to 44, the buffers of links 5 and 6 from sites 46 and
       49
   * - 70
     - store slices 0 to 3 of banks 0 to 5 (24 sites), four free sites,
       store slices 4 to 7 of banks 0 to 5 (24)
   * - 82
     - the same for banks 6 to 11

The table was read back from the bindings that nextpnr holds after the
floorplan script, on the netlist of commit 8d6560c synthesized with
``make synth`` (the run was stopped before placement). The sorter then had
eight block RAMs and has nine since its descriptor page copy (run ooc-10),
so the group of the sorter, the page tables and the counters takes the 20
sites 17 to 36. That is the 145 block RAMs less the 96 of the store banks,
16 of the link buffers, 8 of the lane buffers and 5 of the trace path.

A store slice is the 36-bit block RAM column ``s`` of the 288-bit bank word,
that is column ``s mod 2`` of macro ``s / 2``. Within a row each slice has
six neighbouring sites, one for each bank of the row's half of the store,
and a slice sits at the same sites in both rows. The read path is an OR of
the twelve banks' slices (``fh_store_banks``), gathered from the two blocks of
one slice, in which every bank but the one read is masked. The store keeps
one copy of its write data per slice and half, of its write enables and write
addresses per macro, and of the read's bank mask per slice, so that each
copy drives only the macros or the OR beside it. The link buffers sit on the rows
nearest to their receive pins, the top links on row 22 and the side links at
the ends of row 46.

The trace record FIFO and the HyperRAM readout FIFO sit at the left end of
row 22, below the HyperRAM pins of bank 0, so that the controller, which
reads the one and writes the other, is placed between them and next to its
pins. With the record FIFO in the middle of row 46 the placer pulled the
controller's logic towards the middle and the USB side, and hram_clk reached
92.2 and then 95.7 MHz against 100; with both FIFOs on the top edge it
reached 103.9 MHz (trials before run pnr-11, RTL of commit ffe8de4, not kept
as runs). Run pnr-11 (commit ed85402) placed them there and met hram_clk on
all four seeds (104.6 to 112.2 MHz).

Each egress side takes its reset through a reset stage of its own (pin and
clock plan, Clock and reset domains). Left to the placer, both stages of a
side sat in the tile of the synchronizer that feeds them, so the stage's net
still reached the far end of the side: 5.82 ns of 6.67 on ``sclk_left``,
seed 4 (run pnr-18, trial B, working tree of commit 9a6c090). The floorplan
therefore holds the left side's stage to the tiles x 12 to 24, rows 62 to 76, and the right side's to
x 108 to 120, rows 40 to 52, the middle of the area that each side's logic
took on every seed of that run (x 2 to 37, rows 45 to 93 on the left and x
96 to 124, rows 6 to 86 on the right). The placer still places the
synchronizer and puts it between the stages it feeds. The script stops the run when it
finds no stage of a side, as on the netlist of commit 9da53b5.

Placement blockage
------------------

The static placer of nextpnr spreads the cells of a group until cells and
filler together fill 80% of the group's sites, whatever the design's own
utilization. At 51% of the logic cells that packed the design into a block
of about two thirds of the die with the corners empty, and router2 never
got below about 9,500 overused wires there (runs pnr-01 to pnr-06). The
flow therefore takes 23 of the 85 logic tile rows out of the placer's reach:
``flow/blockage.py`` adds one unconnected LUT4 (``fh_blockage_yR_K``,
configured to a constant 0, no inputs, no load) for each of the 984 logic
cell sites of each blocked row R to the synthesized netlist, and
``flow/floorplan.py`` binds every one of them to a site of its row before
placement. The blocked cells count as fixed cells in the placer's density,
so the design's cells spread over the whole die, and the tiles of a blocked
row carry only routing that passes through. With the blockage the design
took 84% of the logic cell sites in run pnr-11 (47,824 and 22,632 of
83,640), and 87% with the control class in run pnr-16 (72,417 of 83,640
together). The blocked rows are the two beside each block RAM and
multiplier row (21, 23, 33, 35, 45, 47, 57, 59, 69, 71, 81 and 83) and
beside row 10 (9 and 11), where the block RAM pins draw the most wiring,
and rows 4, 16, 28, 40, 52, 64, 76, 88 and 92 spread over the rest. The
floorplan stops the run when the number of blockage cells of a row differs
from the row's logic cell sites. The blockage cells show up in the
utilization of nextpnr's report (22,632 of the TRELLIS_COMB count) and, as
constant LUTs that drive nothing, in the bitstream.

The full design is placed and routed in one nextpnr call with router1 and
timing weighting in placer and router. Before the blockage, router1 left
about 200,000 arcs unrouted (run pnr-01, on a larger netlist) and router2 with its
alternate weights came closest; with the blockage, router2 routes without
timing weighting but leaves each unit's cells where its wide connections
pull them (core_clk 39.3 to 44.3 MHz on the four seeds of run pnr-09), and
with timing weighting it converges slowly, because it charges an arc of
criticality c only max(0.05, 1 - c²) of the congestion cost. router1 with
timing weighting routed each of four seeds in 8 to 10 minutes and met every
clock (run pnr-10). On the whole design of run pnr-11 (commit ed85402)
router1 took 680 s on seed 1, and seeds 2 and 4 met every clock.

Edge clock stop releases
------------------------

``flow/stop_floorplan.py`` binds every cell of each side's stop release
(``fh_stop_release``) to a block of five logic tiles beside that side's
ECLKSYNCB sites, after packing and before placement. The full design's
floorplan runs it last, and the flow-test design of the two sides runs it
alone. nextpnr holds every slice of a logic tile to one clock net, one clock
polarity and one LSR, and the two flip-flops of a slice also share their
clock enable, so each of the four release edges takes a tile of its own and
the reset synchronizer, whose LSR is the reset request, a fifth. Every
ECLKSYNCB site of a side lies in rows 46 and 47, and rows 45 to 47 hold no
free logic in the full design, so its blocks start in row 48.

.. list-table:: Stop release tiles of the full design
   :header-rows: 1

   * - Tile of the block
     - Left
     - Right
     - Cells
   * - nearest free tile
     - X2/Y48
     - X124/Y48
     - the release on the rising edge of ``hram_clk``, the gate, both stages
       of the request synchronizer and the phase register
   * - one column further in
     - X3/Y48
     - X123/Y48
     - the release on the rising edge of ``hram_clk_90``
   * - one row further out
     - X2/Y49
     - X124/Y49
     - the release on the falling edge of ``hram_clk`` and the falling
       ``hram_clk`` register ahead of the rising ``hram_clk_90`` release
   * - both
     - X3/Y49
     - X123/Y49
     - the release on the falling edge of ``hram_clk_90``
   * - two columns further in
     - X4/Y48
     - X122/Y48
     - the reset synchronizer and the inverter ahead of the LSR inputs

Each release flip-flop takes logic cell 0 of slice A of its tile together
with the LUT that decodes it, so that its data input comes from its own
logic cell. The rising ``hram_clk_90`` release has no LUT, and the register
that decodes it for it takes slice B of the falling ``hram_clk`` tile with
its LUT. In the nearest tile the request flip-flops are grouped by control
set, two to a slice, each with the LUT that feeds it, and the gate takes the
first LUT left free. Synthesis of the full design recodes the phase register
one-hot, four flip-flops each behind a LUT, while the flow-test design keeps
it binary behind a clock enable. The script follows the cells back from
each STOP input, so it takes either, and it does not depend on the names
synthesis gives them.

The script stops the run when a side has no ECLKSYNCB or more than one,
when both STOP inputs come from one release, when a STOP input is not
driven through a gate by four flip-flops on four different clock edges, each
with a LUT or a decoding register of its own, when the request side is not
three to seven flip-flops on the rising edge of ``hram_clk``, when the
release flip-flops do not share one reset from a synchronizer of their own,
when both sides share that synchronizer, when a tile of the block is taken,
or when nextpnr finds a bound cell illegal. ``flow-test`` runs it on the
shared-release build of the flow-test design and on a copy of the script
that packs the request flip-flops without regard to their clock enables, and
both runs must stop with their message.

A region on the same cells kept the static placer's final strict
legalisation of the full design from finishing (run pnr-13). Placed
freely, the left gate routed 5.17 ns to STOP and the releases reached the
two ECLKSYNCBs up to 3.29 ns apart (release run of commit e93d31b), and with
only the gates bound they were still 2.58 ns apart (run pnr-14). Flip-flops
of different clock edges bound into one tile are illegal to nextpnr, and on
the flow-test design the static placer then stops on its post-placement
validity check, so the script checks every binding with nextpnr's own test
before placement. Bound, the releases of one edge reach the two ECLKSYNCBs
at most 0.606 ns apart on the four seeds of run pnr-15 (commit 84d9c31),
and the static placer finishes on every seed. With the control class they
are at most 0.510 ns apart on the four seeds of run pnr-16 (commit
9725435).

Clock constraints
-----------------

The full design takes its clocks from ``constraints/fh_top.lpf``, one
``FREQUENCY`` line per clock, at the frequency each clock runs at: 50 MHz for
``core_clk``, 150 MHz for ``sclk_left`` and ``sclk_right``, 300 MHz for the
edge clocks, 125 MHz for ``tx_clk`` and the eight ``rgmii_rxc``, 100 MHz for
``usb_clk``, ``hram_clk`` and ``hram_clk_90``, and 25 MHz for the three PLL
references. nextpnr times every clock on its own and treats every path
between two clocks as asynchronous, so the crossing check below bounds those
paths.

A unit is constrained by a pre-pack script that calls ``ctx.addClock`` for
each clock port, because an LPF would require a site for every port. Each
clock is set about a third above its target.

.. list-table::
   :header-rows: 1

   * - Unit
     - Top
     - Clock ports and constraint
   * - ``store``
     - ``fh_store``
     - ``clk`` 66.7 MHz
   * - ``sorter``
     - ``fh_sorter``
     - ``clk`` 66.7 MHz
   * - ``egress``
     - ``fh_egress_side``
     - ``core_clk`` 66.7 MHz, ``sclk`` 200 MHz
   * - ``link``
     - ``fh_link``
     - ``core_clk`` 66.7 MHz, ``rx_clk`` and ``tx_clk`` 166.7 MHz
   * - ``mdio``
     - ``fh_mdio``
     - ``clk`` 66.7 MHz

   * - ``hram``
     - ``fh_hram``
     - ``hram_clk`` and ``usb_clk`` 133.3 MHz, ``core_clk`` 66.7 MHz
   * - ``trace``
     - ``fh_trace``
     - ``core_clk`` 66.7 MHz, ``hram_clk`` 133.3 MHz
   * - ``usb``
     - ``fh_usb_bridge``
     - ``usb_clk`` 133.3 MHz, ``core_clk`` 66.7 MHz
   * - ``stop``
     - ``fh_stop_release``
     - ``hram_clk`` and ``hram_clk_90`` 133.3 MHz

The script of ``usb`` also takes ``syn_useioff`` off the bridge's pad
registers, because out of context there are no pads to pack them into and
nextpnr would stop. They are timed as fabric flip-flops there, and their
paths to the pads only in the full design.

The out-of-context figures of ``fh_sorter`` and of one ``fh_egress_side``
also measure the control class against the size bar of the specification
(Derived sizes, Control class size bar). In the release 2.0 run (commit
8796b2d) the sorter takes 7,063 LUT4 and 9 block RAMs against a bar of 7,249
and 9, and the egress side 2,151 LUT4 and 4 block RAMs against 2,366 and 4;
the ``stop`` unit reaches 285.6 MHz against 133.3.

Reports
-------

``scripts/flow/pnr_report.py`` reads the JSON report, the log, the clock file
(LPF or pre-pack script) and the exit status of one run, and writes
``report.md``.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - utilization
     - logic cells (TRELLIS_COMB, one per LUT4 or carry half), flip-flops,
       block RAMs (DP16KD), multipliers, PLLs and primary clocks (DCCA)
   * - clocks
     - every clock of the clock file with its target, the frequency nextpnr
       timed it at, the achieved frequency and the slack in ns
   * - hold
     - the number of hold violations nextpnr listed
   * - worst paths
     - the worst path of every clock and of every pair of clocks, with its
       delay, the clock period where it is a single-clock path, its logic
       levels, its routing delay, its start and end cells and its longest net
   * - log
     - the counts of warnings and errors

A run passes when every timed clock reaches its target, nextpnr timed each
clock at the frequency of the clock file, no hold violation is listed and
nextpnr exited with zero. A clock that nextpnr timed but the clock file does
not name fails the run. A clock of the clock file with no register path (the
edge clocks and the PLL references) is listed as such. nextpnr prints hold
violations only when there are some, so a log without that line counts as
none. The script exits with 0 on a pass, 1 on a timing failure and 2 when a
file or a section is missing or cannot be parsed.

``seed_summary.py`` puts the runs of the seeds side by side, one column per
seed with the achieved frequency of every clock, the hold count and whether
every clock was met. It exits with 0 only when the committed seed and at least
one other met every clock and every seed was reported.

``ooc_summary.py`` writes one row per unit with its LUT4 and CCU2C count
from synthesis, its flip-flops, block RAMs and multipliers from nextpnr, and
each clock's achieved against constrained frequency.

``placement_png.py`` turns the placement SVG into a PNG of at most 200 KB
with one square per tile. A logic tile is shaded by the number of bels placed
in it, from pale for few to dark red for the fullest tile, and an empty tile
is grey. Tiles with a used block RAM or multiplier are blue and tiles with a
used I/O are green. The rows of the placement blockage are dark grey,
because the blockage cells fill their logic cell sites. The SVG is deleted
after the conversion.

Clock trees and LVDS skew
-------------------------

nextpnr times every clock net as ideal and leaves clock nets out of the
detailed net timings of its report. The post-route script
``scripts/flow/clock_tree_dump.py`` runs inside the routing call and writes
``clock_tree.json`` (path in ``CLOCK_TREE_OUT``) with the routed delay from
the driver to every user of each net that a PLL, bridge, ECLKSYNCB, edge clock
buffer, CLKDIVF or DCCA drives, each net into a PLL input, an ECLKSYNCB stop
or a CLKDIVF reset, each net into the gate that drives an ECLKSYNCB stop
(with the clock net and edge of its flip-flop), and each net from an output
register to its pad. A delay
is the sum of nextpnr's pip delays along the routed tree. The global and
edge-clock routers bind some spine wires without the pip that drives them,
and a bank edge-clock spine has no pip into it at all. The walk then counts
that spine as a root of zero delay and names it in the dump. Every pip of the
edge clock and primary clock networks carries the database's default delay
(0.05 ns, 0.034 ns for the slice clock multiplexer), so these figures count
pips rather than measure the trees. Cell delays (PLL outputs, bridge,
ECLKSYNCB, buffers, ODDRX2F, DELAYG, output buffer) are not in the dump. A
net that the dump cannot follow is written with an error instead of raising
one, because an error in the script stops nextpnr before it writes its
report.

``scripts/flow/lvds_skew.py`` reads the dump and the routed report. It follows
each side from its reference pin through its PLL, bridge, ECLKSYNCB and edge
clock buffers to every output register and pad, counting the CLKFB route
negative because a PLL aligns its feedback input with its reference. It then
adds the assumed figures of the side-to-side skew budget (pin and clock plan)
to the routed difference between the two forwarded clock pads. For the stop
path it follows each ECLKSYNCB STOP input back to its release gate and the
gate's flip-flops, and sums for each flip-flop the route into the gate and
the route from the gate to STOP. The clock-to-output and gate delays are the
same cells on both sides and are left out. A STOP input driven straight from
a register (as in run lvds-01) is taken from the report's endpoint delay
instead. It writes, for each release edge, how far apart the two ECLKSYNCBs
see the release, each against its own edge clock. It also lists the routed
delay of the start-up marker hop. The script exits with 0 when the budget
stays below one bit time and the releases of every edge are less than 1.4 ns
apart (pin and clock plan, Edge clock stop), 1 when either fails, and 2 when
a figure cannot be found: a dump or report that cannot be read, a side that
does not run from a PLL through an ECLKSYNCB to output registers, a stop
input or marker net without a routed delay, a gate input not driven by a
clocked flip-flop, two sides that release on different edges, or a net that
the dump could not follow.

Crossing check
--------------

``scripts/flow/crossings.py`` reads the synthesized netlist, the clock file
and the routed report of the committed seed, and writes ``crossings.md``. A
clock domain is the net on a register's clock pin, followed back through the
input buffer of a pad. A crossing is a register input whose combinational
fan-in holds a register of another domain. Flip-flops, block RAM ports,
distributed RAM writes and the DDR I/O registers are registers, and LUTs,
carry cells, delay cells, unregistered multipliers and distributed RAM reads
are combinational.

Each crossing is put into one of these classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Recognized by
     - Bound on the routed path
   * - synchronizer
     - a ``cell_sync`` first stage fed by exactly one register of the other
       domain, or the asynchronous reset pin of a ``cell_reset_sync`` fed
       only by reset synchronizers and reset stages (the link synchronizer of
       a reset bridge)
     - one destination period, and for a synchronizer of more than one bit a
       bit-to-bit skew below one source period
   * - reset request
     - the asynchronous reset pin of a ``cell_reset_sync`` or of a reset stage
       (``fh_reset_stage``) fed by exactly one register of another domain
       that is neither (a ``SOFT_RESET`` bit)
     - one source period
   * - held bus
     - a register whose combinational fan-in holds a later stage of a
       synchronizer from the bus's source domain (the qualifier)
     - (STAGES - 1) destination periods of the qualifier's synchronizer
   * - start-up marker
     - the ``marker_sample`` or ``marker_sample_falling`` register fed by
       exactly one register of the other side
     - half an ``sclk`` period, setup included
   * - clock stopped
     - an asynchronous clear or I/O register reset whose destination clock
       passes an ECLKSYNCB stopped by a register of the source domain,
       found up to four register stages back from STOP because the stop
       release retimes the request
     - one source period
   * - related clocks
     - any other register input whose source and destination clocks are two
       outputs of one PLL with the same divider
     - the time from the launch edge to the next capture edge, less the
       clock uncertainty below, setup included
   * - unknown
     - anything else, including logic of several registers ahead of a first
       stage and a reset stage cleared by another domain's reset
     - fails

The bound of a reset request follows from the rule in Resets of the
specification. The domain's synchronizer tolerates any arrival, and the core,
which wrote the request, sees its effect only through the domain's reset
bridges, so the path is bounded in the source clock. A reset stage releases
only one edge after its synchronizer, so the same holds for its clear.

Every reset stage is also checked on its own, because its release is not
synchronized again. It must take the last flop of one ``cell_reset_sync`` of
its clock as data, and the registers, pads and other cells behind its clear
must be exactly those behind that synchronizer's clear. The report lists each
stage with its synchronizer under Reset stages, and a stage that breaks
either rule fails the check.

Two outputs of one PLL with the same divider keep their edges a fixed time
apart, so a path between them is a timed synchronous path. The check finds
the offset from the PLL's ``CPHASE`` and ``FPHASE`` settings of the two
outputs and the clock edge of each register (``CLKMUX``), and takes the
first capture edge after the launch edge. The clock uncertainty is the sum of
these figures, all assumed:

.. list-table::
   :header-rows: 1

   * - Contribution
     - Figure
   * - static phase error of one PLL output against another
     - 0.30 ns
   * - output jitter of the two outputs
     - 0.20 ns
   * - skew between the two primary clock trees, which nextpnr does not time
     - 0.30 ns
   * - duty cycle error, for each falling edge used
     - 5% of the period

The HyperRAM clock enable is launched by ``hram_clk`` and captured on the
falling edge of ``hram_clk_90``, 7.5 ns later, so its bound is
7.5 - 1.3 = 6.2 ns. A capture on the rising edge of ``hram_clk_90`` would have
2.5 - 0.8 = 1.7 ns.

A ``cell_sync`` first stage is found by its kept name, ``first_stage``, and
its later stages by the register chain behind it. The synchronizer kind is
named after the source register's module (``fh_gray_sync``,
``fh_event_cross``, ``fh_reset_bridge`` or a plain ``cell_sync``). The check
cannot tell a Gray code from independent bits, so every synchronizer of more
than one bit from one source domain is held to the skew bound, and its latest
bit to the delay bound as well.

The routed delays come from the ``detailed_net_timings`` of the nextpnr
report, which gives for every register input the earliest and latest arrival
from a clock edge, clock-to-output and logic included. nextpnr packs a DDR
register into the I/O logic of its pad and renames its pins, so the check
looks such a register up under the pad's I/O logic cell. The skew of a bus is
the latest arrival of any bit less the earliest of any bit. nextpnr does not
tell which launching clock each arrival belongs to. Where a register input
also sees registers of its own clock, the latest arrival from any clock is
taken, which is an upper bound of the crossing path, and the report marks the
figure as such. The setup figure is the one nextpnr uses for the routed
design. A crossing whose register input is missing from the routed report
fails, and so does a crossing between clocks of which the clock file gives no
frequency.

The script exits with 0 when every crossing is classified and within its
bound, 1 on an unknown crossing or a violated bound, 2 when an input is
missing or cannot be parsed, and 3 when no routed report was given. Without a
readable routed report the list is still written, with every crossing
unmeasured.

The check is structural. It shows that a held bus is sampled by a register
gated by a synchronizer from the same source domain. It does not show that the
source keeps the bus stable while the qualifier is raised. nextpnr gives the
primary clock trees no delay, so the marker bound covers the data path alone.
The difference between the two ``sclk`` trees belongs to the side-to-side skew
budget of the pin and clock plan. The two-clock block RAMs are listed with
their write and read clocks. Their contents do not count as a register
crossing, and their pointers cross through the synchronizers in the list. The
clock controls (divider resets, edge-clock stops) are listed with the domains
that drive them.

I/O cell registers
------------------

``scripts/flow/io_registers.py`` reads a netlist that nextpnr wrote with
``--write`` after packing or after routing, and the pads whose registers must
sit in their I/O cells, each named as input, output or tristate. For every
such register it finds the pad's I/O buffer by the top-level port, follows
the buffer's connection to the I/O cell (``O`` to ``PADDI`` for an input,
``IOLDO`` or ``IOLTO`` for an output or a tristate register) and requires
that cell's register mode to be ``FF`` with its register port used
(``INFF``, ``TXDATA0`` or ``TSDATA0``). It writes one row per register with
the I/O cell, and for an input the taps of the delay packed with it. A
register that is not in its I/O cell fails with the flip-flop that takes its
place, the flip-flop on the buffer's ``I`` or ``T`` or behind its ``O``,
with its placed site and source line, and a pad with no register there fails
with what its buffer connects to. The script exits with 0 when every
register is in its I/O cell, 1 when one is not, and 2 when the netlist cannot
be read, a pad is not found, or the netlist has not been packed.

``check-io-registers`` runs it in CI on the packed design of ``pack``, which
writes ``pack/fh_top_packed.json``, and ``pnr`` on the routed design of
every seed, before the bitstream is packed, so ``seeds`` runs it on each
seed and ``seed-checks`` lists each seed's result. Both name the 55
registers of the USB FIFO pads (pin and clock plan, USB FIFO). nextpnr
itself stops when a flip-flop marked ``syn_useioff`` cannot be packed, so
the check catches a register that synthesis left without the attribute or
that no longer reaches its pad.

Flow checks
-----------

``make flow-test`` runs the checks on small inputs whose outcome is known. A
test design (``scripts/flow/tests/crossing_case.sv``) is built five times. The
clean build has a one-bit synchronizer, a four-bit Gray counter, a held byte
and a reset request between two clocks from pins, a reset stage behind each
clock's reset synchronizer, a link synchronizer cleared through the source
clock's stage, and a register on one PLL output captured on the falling edge
of another output 2.5 ns later. It must pass the crossing check, with the
reset requests into the synchronizer and into the stage, the link
synchronizer and the related clocks each in their class, and both stages
passing. A second build adds a register that takes the source toggle
straight into the destination clock, and a third feeds the one-bit
synchronizer with the exclusive or of two source registers. The crossing
check must fail both as unknown. A fourth build captures the PLL path on the
rising edge, and the check must fail it against the bound of 1.7 ns. A fifth
adds a stage that takes the reset pin as data and one that the source clock's
request does not clear, and the check must fail both stages, each for its
rule. The clean netlist with the stage's data rewired to the first flop of
its synchronizer must fail that stage. The clean build's routed report with
the reset request made one source period later must fail that row and no
other, and so must the report with the request into the stage made one source
period later. The report with every bit of the Gray counter's synchronizer
25 ns later, its skew unchanged, must fail that row on its delay and no
other. The report script must then fail on a
report cut short and on a log cut short, and the crossing check must fail on
a report without routed delays.

A second test design (``scripts/flow/tests/lvds_case.sv``) holds the two
LVDS sides of the shell with their PLLs, bridges, ECLKSYNCBs and dividers,
a kept ``core_clk`` stop request and an ``fh_stop_release`` for each side and
a marker hop between the sides. It is placed and routed on the pins of the
design's own LPF with the stop floorplan and the clock tree dump, in about
15 s for all its builds. Its skew check must pass with four release edges on
each side. A build that drives both ECLKSYNCBs from the left release, placed
with that release's gate bound beside the left ECLKSYNCB
(``scripts/flow/tests/left_gate.py``), must fail the stop release with
status 1, and so must the clean dump with the left
release on the rising edge of ``hram_clk`` routed 2 ns longer into its gate.
The check must then fail with status 2 on a build whose right stop
is tied off (placed without the stop floorplan, which needs a release gate),
on the report without the stop net, on a marker net that does not exist,
on a dump whose right edge clock net has no figure, and the dump script must
stop nextpnr when ``CLOCK_TREE_OUT`` is not set. With the right CLKFB route
made 1.5 ns shorter in the dump, the budget must fail with status 1. The
stop floorplan must stop nextpnr on the shared-release build and, in a copy
that groups the request flip-flops without regard to their clock enables,
on the clean build.

A third test design (``scripts/flow/tests/usb_case.sv``) holds
``fh_usb_bridge`` with the pads, input delays and reset synchronizer of the
shell, on the pins of the design's own LPF without a clock target. Packed and
routed, its 55 pad registers must pass the I/O cell register check, the 18
input registers each with 88 delay taps. The same netlist with
``syn_useioff`` taken off the flip-flop that drives ``usb_wr_n`` is packed and
routed too, and the check must fail both with status 1, 54 of 55 registers,
and name that flip-flop. The check must then fail with status 2 on the
synthesized netlist, which has no I/O cells, and on a packed netlist cut
short. The design packs in under a second and routes in about 12 s.
