Planted faults
==============

CI plants faults in copies of the design and fails unless a check catches
each one. The faults are rows of ``tests/mutants/table.csv``. A script draws
their lines at random with a fixed seed and picks each fault from the fixed
list of operators below. Each row names the check that must catch it, and
``make mutants`` runs every active row. At least three rows are active, and
at least one of them is in the constraints or the flow settings and is
caught by a check of real results, such as the pin check. The settings table
compares options only, so a row that it alone catches does not count.

Operators
---------

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``invert-condition``
     - RTL
     - ``if (x)`` becomes ``if (!(x))``
   * - ``swap-comparison``
     - RTL
     - ``==`` and ``!=``, ``<`` and ``>=``, ``>`` and ``<=`` are exchanged
   * - ``off-by-one``
     - RTL
     - a numeric literal is one more or one less, in its own size and base
   * - ``swap-logic``
     - RTL
     - ``&&`` and ``||`` are exchanged
   * - ``swap-arithmetic``
     - RTL
     - binary ``+`` and ``-`` are exchanged
   * - ``stuck-at-zero``
     - RTL
     - the right-hand side of an assignment becomes ``'0``
   * - ``change-frequency``
     - constraints
     - a ``FREQUENCY`` value, or ``freq_mhz`` in the plan, is lowered by a
       tenth
   * - ``change-io-type``
     - constraints
     - LVCMOS25 becomes LVCMOS33, LVCMOS33 and LVCMOS18 become LVCMOS25, and
       LVDS becomes LVCMOS25
   * - ``swap-sites``
     - constraints
     - the sites of two ``LOCATE`` lines, or the pins of two plan rows, are
       exchanged
   * - ``drop-flag``
     - flow
     - an option is removed with its value
   * - ``change-setting``
     - flow
     - a numeric option value or make variable is one more or one less (one
       more when it is 0 or 1)

The RTL rows are drawn from ``rtl/core/**/*.sv``, ``rtl/common/*.sv`` and
``rtl/shell/*.sv``. Declarations, loop headers, comments, lines with a
system task or a string, and code under ``ifdef`` or ``ifndef`` (the
simulation checks) are not drawn. A ``<=`` is a comparison only inside
parentheses or to the right of the assignment, and literals inside square
brackets or before a cast are left alone, so widths and indices do not
change. A stuck-at fault needs the whole statement on one line.

The constraint rows are drawn from ``constraints/fh_top.lpf`` and the plan
tables ``constraints/*.csv`` from which it is generated. The flow rows are
drawn from the yosys scripts ``flow/*.ys`` and from the nextpnr-ecp5
commands in ``Makefile`` and ``flow/*.mk``, with their continuation lines and
the make variables they use. Options that name an input or output file
(``--json``, ``--report``, ``--log``, ``-f`` and the like) are not dropped.

The files are those that git lists for the work tree, tracked or not yet
added but not ignored, which in a clean checkout is the committed tree.

Table
-----

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``id``
     - ``M`` and a number, never reused
   * - ``file``
     - the file, relative to the repository
   * - ``anchor``
     - the text of the line, without leading and trailing blanks
   * - ``occurrence``
     - which of the lines with that text, counted from 1
   * - ``operator``
     - one of the operators above
   * - ``token``
     - the exact text replaced, widened over whole tokens until it occurs
       once in the line
   * - ``replacement``
     - the text put in its place
   * - ``check``
     - the arguments of the make command that must fail (``sim-smoke``, or
       ``-f FILE TARGET``)
   * - ``status``
     - ``active``, ``equivalent: REASON`` or ``removed: REASON``
   * - ``draw``
     - the seed of the draw that added the row

A ``swap-sites`` row names its own line. The other line of the swap is the
one whose site or pin equals the replacement.

The table is committed before it is run. A row stays in the table for good.
It is removed (status ``removed:`` with the reason) only when its fault does
not build or the logic of its line has been deleted. When its line is
renamed, moved or rewritten, the anchor and token are updated by hand and
the fault stays the same. A fault shown to be equivalent keeps its row with
status ``equivalent:`` and the argument, and another row is drawn in its
place.

Rows M001 to M004 were drawn with seed 1. M001 makes the link estimator
lose an acquired link one miss later than ``loss_count`` and names the link
unit testbench, because the smoke case loses no link. M002 halves the left
PLL's CLKOP divider in ``fh_top`` and names the shell testbench in
Verilator. M003 lowers the transmit PLL reference in the pin plan from 25
to 22.5 MHz and is caught by the pin check. M004 drops ``--quiet`` from the
place-and-route command. The option only keeps nextpnr's messages off the
console, and the log, the report and the bitstream are the same, so the row
is equivalent and only the settings table could tell the copy apart. M005
was drawn from the constraints with seed 2 in its place. It makes one FT600
data pin LVCMOS33 in the plan, and the pin check rejects it because bank 3
is at 2.5 V. Every anchor of the table still matches its line in the
present tree. No row has been drawn since the control class was added, so
no row lies in its logic.

Rows M006 to M015 lie in the store recovery. They were drawn from the lines
that differ from commit 49a10f1, the last one before the recovery RTL, in
the files below, one draw for each group.

.. list-table::
   :header-rows: 1

   * - Rows
     - Files
     - Draw
   * - M006 to M008
     - ``rtl/core/store/fh_store_recovery.sv``
     - seed 3, 3 rows
   * - M009, M010
     - ``rtl/core/store/fh_slot_audit.sv``
     - seed 4, 2 rows
   * - M011
     - ``rtl/core/store/fh_store_write.sv``
     - seed 5, 1 row
   * - M012, M013
     - ``rtl/core/link/fh_link*.sv``
     - seed 6, 2 rows
   * - M014, M015
     - ``rtl/core/sorter/fh_sorter*.sv``
     - seed 7, 2 rows

Each names the unit testbench that covers its logic, rather than the smoke
case, which starts no recovery. M006 lets the drain end on an idle
allocator alone, M007 starts a recovery only outside the idle state, M008
ends the rebuild in its first cycle and M011 reports the wrong store outcome,
all caught by the store testbench. M009, M010 and M014 break the slot
audit's counts and M015 inverts the reset test of the sorter's leak event
register, caught by the sorter testbench. M012 inverts the selection of an
ordinary link event record behind the boundary record and M013 drops the
cut-off tag, caught by the link testbench.

Rows M016 to M019 lie on the mended lines of the responses-accepted
counter, the mark counts of the lane framer, the start-up's alignment flag
and the judge's reason for an expired fragment. Each was drawn from the
lines that differ from commit f4cc3ec in its files, one draw for each.

.. list-table::
   :header-rows: 1

   * - Row
     - File
     - Draw
     - Caught by
   * - M016
     - ``rtl/core/link/fh_link_estimator.sv``
     - seed 8
     - link testbench, responses total
   * - M017
     - ``rtl/core/egress/fh_lane_framer.sv``
     - seed 9
     - egress side testbench, mark counts
   * - M018
     - ``rtl/core/egress/fh_startup.sv``
     - seed 10
     - start-up testbench, the shortcut after a plain core reset
   * - M019
     - ``rtl/core/link/fh_link_judge.sv``
     - seed 11
     - link testbench, the reason of an expired fragment of a link that is
       not acquired

Row M020 lies on the mended lines of the event crossing. It was drawn with
seed 12 from the lines of ``rtl/core/fh_event_cross.sv`` that differ from
commit ce239b3. It inverts the reset test of the settling count, which then
stays at zero once the destination reset ends, so that no event is given,
and the event crossing testbench reports the events made without a pulse.

Running
-------

``make mutants`` runs ``scripts/mutants/mutants.py run``. For each active
row it copies the files of the work tree into ``build/mutants/ID/``, finds
the anchor line by its text and occurrence, replaces the token and runs the
row's check there with ``make``. An RTL fault is first elaborated with
Verilator over the sources of the top-level testbench (``TB_RTL``), errors
only, so that a fault that does not build is not counted as caught. One
unmodified copy of each kind (``build/mutants/base-KIND/``) runs every
distinct check of its rows in turn, so the RTL checks share one testbench
build, and a catch counts only when the check passes there. Up to
``MUTANTS_JOBS`` copies (4) run at once, and every step has a limit of
1,800 s.

The script prints one line per row with the line changed, the check, the
result and the time, writes the same table to ``build/mutants/summary.txt``,
and leaves the diff and the check's output in ``build/mutants/ID.log``. The
copy of a caught row, and an unmodified copy whose checks all pass, are
deleted.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - caught
     - the check failed on the copy and passed on the unmodified copy
   * - survived
     - the check passed on the copy
   * - no verdict
     - the check fails on the unmodified copy, so it cannot judge the row
   * - anchor lost
     - the file, the line or a single occurrence of the token is not found.
       The table must be updated by hand
   * - no build
     - the fault does not elaborate. The row must be removed with its reason
   * - time-out
     - a step ran past its limit

``make mutants`` fails unless every active row is caught. It also fails
when fewer than three rows are active, when none of them is in the
constraints or the flow settings, when every such row is checked by the
settings table alone, or when the table cannot be read.

``scripts/mutants/mutants.py apply ID`` makes the copy of one row and plants
its fault without running anything, to inspect a row by hand.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rows
     - Check
     - What it compares
   * - RTL
     - ``sim-smoke``
     - the short top-level case against the reference model
   * - constraints
     - ``-f tests/mutants/mutants.mk check-pins``
     - the plan against the device database and the LPF, which must be the
       one generated from the plan (``pinplan.py --mode check``), and every
       port of ``fh_top`` with a site and an I/O type (``check_lpf.py``)
   * - flow
     - ``-f tests/mutants/mutants.mk check-flow-settings``
     - every option of the synthesis and place-and-route commands against
       the settings table

A row may name another top-level case, or a unit testbench, when the smoke
case does not reach its line.

The settings table ``tests/mutants/flow_settings.csv`` lists, for each step,
every option with its value. A step is a yosys script (``flow/synth.ys``) or
a make target (``synth``, ``pack``, ``pnr`` and ``ooc-UNIT``). The table
holds ``ooc-UNIT`` for the store, sorter, egress, link and HyperRAM units
only, so the settings of the MDIO, trace, USB and stop units are not
compared.
``scripts/mutants/flow_settings.py`` reads a script line by line and a make
target from ``make -n -B TARGET``, which prints every recipe of the target
whatever is already built. The variables of a calling make are dropped, so
the defaults of the makefiles apply. It takes the commands of the
tools that the table names for the step, splits their options and values,
and fails on any option that is missing, added or set to another value. It
exits with 0 on a match, 1 on a difference and 2 when the table, a script or
a target is missing or no command of the step is found. A deliberate change
of a setting changes the table in the same commit, and
``flow_settings.py --print STEP`` prints the present settings of a step in
the table's format for that purpose.

The place-and-route settings in the table are those of the flow manual,
and the options that it does not name (``--json``, ``--textcfg``,
``--quiet`` and ``--pack-only``) are listed as the makefiles give them.

Drawing rows
------------

Rows are added by hand, never in CI::

    make mutants-draw DRAW_SEED=7 DRAW_RTL=1 DRAW_CONSTRAINTS=0 DRAW_FLOW=0

The draw lists every line of each kind that has at least one operator,
picks a line at random, then one of its operators and one of its sites, and
appends the row with the next free number and the check of its kind. A line
that already has a row is not drawn again. The seed makes a draw repeatable
on the same tree. ``--dry-run`` prints the rows without appending them.
``DRAW_FILES`` (``--files``) narrows the draw to the files that match its
patterns, and ``DRAW_SINCE`` (``--since``) to the lines that differ from a
revision, every line of a file that the revision lacks included, so that new
logic gets rows of its own::

    make mutants-draw DRAW_SEED=3 DRAW_RTL=3 DRAW_FILES=rtl/core/store/fh_store_recovery.sv DRAW_SINCE=49a10f1

Tests
-----

``make mutants-test`` runs ``scripts/mutants/test_mutants.py`` on small
repositories made in a temporary folder. It shows that the runner passes a
table whose rows are all caught and fails on a surviving row, a lost anchor,
a token found twice, a fault that does not build, a check that fails on the
unmodified copy or does not exist, a time-out, too few active rows, no
constraint or flow row, a flow row left to the settings table alone, and a
malformed table. It also shows that a draw is
repeatable and only appends, that a narrowed draw takes only the changed
lines of the files named and fails when none is left or the revision is
unknown, and that the settings check fails on a dropped
flag, a changed value, a changed make variable and an added flag, and cannot
pass without its table or a step.
