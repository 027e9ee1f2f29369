Cell library manual
===================

The subsystem instantiates memories, clock gates, clock dividers, clock stops,
synchronizers and pad registers only through nine cells. Each cell has a chip model in
``rtl/cells/chip`` and a prototype mapping for the LFE5U-85F in
``rtl/cells/ecp5`` with the same module name and ports. A build reads exactly
one of the two folders. The common blocks in ``rtl/common`` are plain RTL
built on the cells: SECDED coding, ECC-protected memories, CRC-32, a Gray
counter crossing, the reset stage, the reset bridge and a two-clock FIFO.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cell
     - Chip model
     - Prototype mapping
   * - ``cell_sram_1c``
     - one-clock SRAM macro with a registered two-cycle read
     - PDPW16KD or DP16KD blocks with the output register
   * - ``cell_sram_1c_clear``
     - the same with a synchronous clear of the output register
     - the same, the clear on RST
   * - ``cell_sram_2c``
     - the same with a write clock and a read clock
     - the same, the read side on ``rd_clk``
   * - ``cell_clock_gate``
     - latch-based integrated clock gate
     - ``gclk = clk``, the gate becomes a clock enable
   * - ``cell_clock_div2``
     - divide-by-two flop with asynchronous reset
     - CLKDIVF, DIV "2.0"
   * - ``cell_clock_stop``
     - glitch-free stop sampled on the falling edge
     - ECLKSYNCB
   * - ``cell_sync``
     - ``STAGES`` flops per bit, first stage kept by synthesis
     - the same RTL
   * - ``cell_reset_sync``
     - two-flop reset synchronizer
     - the same RTL
   * - ``cell_pad_reg``
     - one kept flop per pad, placed in the pad ring
     - the same flops marked ``syn_useioff``, packed into the pad's I/O cell

SRAM macros
~~~~~~~~~~~

``cell_sram_1c #(DEPTH, WIDTH)`` has one write port and one read port on
``clk``. ``cell_sram_1c_clear`` adds ``rd_clear``. ``cell_sram_2c`` is the
same as ``cell_sram_1c`` with ``wr_clk`` and ``rd_clk``, and its read timing
is counted in ``rd_clk``. ``DEPTH`` runs from 32 to 4,096 and
``WIDTH`` is any width.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk`` (``wr_clk``, ``rd_clk``)
     - 1
     - in
     - rising-edge clock
   * - ``wr_en``
     - 1
     - in
     - write ``wr_data`` to ``wr_addr``
   * - ``wr_addr``
     - ``$clog2(DEPTH)``
     - in
     - write address
   * - ``wr_data``
     - ``WIDTH``
     - in
     - write data
   * - ``rd_en``
     - 1
     - in
     - read ``rd_addr``
   * - ``rd_addr``
     - ``$clog2(DEPTH)``
     - in
     - read address
   * - ``rd_clear``
     - 1
     - in
     - clear ``rd_data`` (``cell_sram_1c_clear`` only)
   * - ``rd_data``
     - ``WIDTH``
     - out
     - registered read data

A write sampled on edge n changes the word at edge n. A read sampled on edge n
shows the word on ``rd_data`` from edge n+1 and holds it until edge m+1 of the
next read, sampled on edge m. In cycles, a read issued in cycle c returns in
cycle c+2, and ``rd_data`` changes only when a read returns. A read of the
address written on the same edge returns undefined data. The chip model
returns X and stops simulation with an assertion. The two-clock macro gives no
order between a write and a read of one address on unrelated edges, so its
users keep them apart, as the FIFO pointers do. The contents are not reset.

In ``cell_sram_1c_clear`` a clear sampled on edge n sets ``rd_data`` to zero
from edge n. It takes the place of a read that returns on edge n, and that
read is lost. A read sampled on edge n is not affected and returns on edge
n+1. Macros whose outputs are all cleared except the one being read can
therefore be combined with an OR.

The prototype mapping builds the macro from the block shape that needs the
fewest blocks, the widest shape on a tie.

.. list-table::
   :header-rows: 1

   * - Shape
     - Primitive
     - Examples
   * - 512 x 36
     - PDPW16KD
     - 512 x 72 in 2 blocks, 512 x 288 in 8, 1,500 x 64 in 6 (3 rows)
   * - 1,024 x 18
     - DP16KD
     - 1,024 x 18 in 1 block, 600 x 37 in 3
   * - 2,048 x 9
     - DP16KD
     - 2,048 x 9 in 1 block
   * - 4,096 x 4
     - DP16KD
     - 4,096 x 4 in 1 block
   * - 8,192 x 2 and 16,384 x 1
     - DP16KD
     - used only for depths above 4,096

Blocks are tiled in columns for width and in rows for depth. A write enables
the row that holds its address. Every block runs with REGMODE "OUTREG". The
output register is loaded through OCER on the cycle after a read, and a row
select register is loaded on the same enable, so the hold rule is kept. The
array clock enable CER is held on the read cycle and on the following cycle as
well. The documentation at hand does not settle whether the output register
also needs CER, and with this drive both readings give the same result.

The clear of ``cell_sram_1c_clear`` drives RST of every block, with
RESETMODE "SYNC", and the other cells tie RST low. The project has no Lattice
document that states how RST acts in this mode, so the mapping rests on
three assumptions about the primitive. RST clears the output register only,
and a read sampled on the same edge still loads the array latch. RST wins
over a load through OCER on the same edge. Whether RST also needs the output
register enable is not known, so OCER and CER are both held high in a clear
cycle, which gives the same result with either reading.

No unit instantiates ``cell_sram_1c_clear``. The store, which used it for its
read select, masks the output of every bank it does not read, so no part of
the design rests on these assumptions.

Clock gate
~~~~~~~~~~

``cell_clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and
``gclk``. The chip model latches ``enable | test_enable`` while ``clk`` is low
and gates ``clk`` with the latched value. In the prototype ``gclk`` is ``clk``
itself. Every register behind a gate must therefore also be qualified by the
same ``enable``, so that it holds its value whenever the gate is off on both
targets. With ``test_enable`` high the chip gate passes the clock, and only
the register's own enable keeps it.

Clock divider
~~~~~~~~~~~~~

``cell_clock_div2`` divides ``clk_in`` by two. While ``rst`` is high,
``clk_out`` is low. The first rising edge of ``clk_out`` comes on the second
rising edge of ``clk_in`` after ``rst`` falls, and ``clk_out`` toggles on every
rising edge after that. The prototype uses CLKDIVF with DIV "2.0", RST on
``rst`` and ALIGNWD low. The CDIVX edge that follows RST release was not found
in Lattice's ECP5 and ECP5-5G High-Speed I/O Interface technical note, so the
egress start-up compares the divider phases instead of relying on it.

Clock stop
~~~~~~~~~~

``cell_clock_stop`` passes ``clk_in`` to ``clk_out`` while ``stop`` is low.
``stop`` is sampled on each falling edge of ``clk_in``, and that sample
decides the high phase that follows, so ``clk_out`` only loses or regains
whole high phases and stays low while stopped. The prototype uses the STOP
input of ECLKSYNCB. Its latency from STOP to the output is taken to be the
same as the chip cell's, which is an assumption.

Synchronizers
~~~~~~~~~~~~~

``cell_sync #(WIDTH, STAGES)`` has ``STAGES`` flops per bit on ``clk``, all
cleared asynchronously by ``rst_n``. The first stage carries a ``keep``
attribute. ``q`` follows ``d`` after ``STAGES`` edges. With the simulation
define ``FH_SYNC_RANDOM_DELAY`` a bit that changed within the last eighth of a
clock period before an edge is taken one edge late at random, as a metastable
first stage can resolve.

``cell_reset_sync`` drives ``rst_n_out`` low as soon as ``rst_n_in`` goes low
and releases it on the second rising edge of ``clk`` after ``rst_n_in`` rises.
The model and the prototype mapping mark its two flip-flops ``keep``,
because Yosys otherwise merges the synchronizers that share one request: the sixteen
unit resets of the core became a single net that reached every unit of the
die (run pnr-07).

Pad registers
~~~~~~~~~~~~~

``cell_pad_reg #(WIDTH, RESET_VALUE)`` has ports ``clk``, ``rst_n``, ``d``
and ``q`` and holds one flop for each of ``WIDTH`` pads. ``q`` follows ``d``
one rising edge later. A low ``rst_n`` sets ``q`` to ``RESET_VALUE`` at once
and holds it, and a ``rst_n`` tied high gives flops without a reset. On the
chip every flop is placed in the pad ring at the pad that drives its ``d`` or
that its ``q`` drives. In the prototype it is packed into that pad's I/O
cell, as its input, output or tristate register. Either way nothing but the
pad buffer lies between flop and pin, so the pad's timing does not depend on
placement.

The users of the cell keep four rules, which the prototype needs and the
chip's pad ring allows.

#. The ``d`` of an input register comes straight from the input buffer, or
   from an input delay right after it, and nothing else loads that net.
#. The ``q`` of an output or tristate register drives its buffer and nothing
   else. Logic that needs the value keeps a fabric register of its own with
   the same input, its twin, and each pad gets its own flop even where one
   signal serves many pads.
#. A tristate register holds the buffer's T input, so it is low while the
   pad drives, and no inverter sits between them.
#. The registers of one pad share ``clk`` and ``rst_n``. The ECP5 I/O cell
   has one clock and one reset for its three registers, and nextpnr stops
   with "conflicting LSR signals" when they differ, so an input register
   beside an output register with a reset takes the same reset.

Each flop is written as an always block of its own with a ``keep``
attribute. Yosys merges flip-flops with the same inputs in opt_merge, and a
``keep`` on the register's variable does not stop that: the attribute stays
on the wire, and only a ``keep`` on the cell counts. opt_merge leaves two
equal cells apart only when both carry it, and when only one does it
removes the other and hands its loads to the kept one, which puts fabric
loads on a pad flop. A ``keep`` on the always block reaches the cell, so the
twin of an output register needs one as well. Bits of one multi-bit flop
with equal inputs are merged earlier by wreduce, which ignores ``keep``,
hence one always block per bit. The synthesized top shows the flops and
their twins as separate cells (verification manual, I/O cell registers).

The prototype mapping marks each flop ``syn_useioff``. nextpnr-ecp5 0.11
packs such a flop into the I/O cell of its pad when its ``DI`` is the pad's
input, directly or through a DELAYG or DELAYF packed into the same cell, and
that net has no other load, or when its ``Q`` drives only the pad's data or
tristate input. Its clock and reset must match those of the other registers
of that cell. A clock enable would be taken into the cell too, but the cell
has none. Any other flop marked ``syn_useioff`` stops nextpnr with "Failed to
pack flipflop ... with 'syn_useioff' set into IOLOGIC". Out of context there
are no pads, so the out-of-context script of the USB bridge clears the
attribute before packing and times the flops as fabric registers.

SECDED code
-----------

``fh_secded_enc #(DATA)`` computes ``check`` from ``data``, and
``fh_secded_dec #(DATA)`` returns the corrected ``data_out`` with
``single_error`` and ``double_error``. The code is an extended Hamming code.
The number of Hamming bits r is the smallest with 2^r >= DATA + r + 1, and
``CHECK`` is r + 1. Users size ports with
``fh_secded_pkg::secded_check_bits(DATA)``.

.. list-table::
   :header-rows: 1

   * - DATA
     - r
     - CHECK
   * - 12
     - 5
     - 6
   * - 32
     - 6
     - 7
   * - 64
     - 7
     - 8
   * - 128
     - 8
     - 9

The reference model computes the code as follows.

#. Codeword positions are numbered from 1. Position 2^k holds Hamming bit k,
   which is ``check[k]`` for k = 0 to r-1.
#. Data bit i takes the (i+1)-th position that is not a power of two. Data
   bits 0, 1, 2, 3 and 4 sit at positions 3, 5, 6, 7 and 9.
#. ``check[k]`` is the XOR of all data bits whose position has bit k set.
#. ``check[r]`` is the XOR of all data bits and of ``check[r-1:0]``, so the
   whole word has even parity.
#. On decode, the syndrome s is the r-bit value whose bit k is the recomputed
   ``check[k]`` XOR the received ``check[k]``, and p is the XOR of every
   received data and check bit.

.. list-table:: Decoder outcome
   :header-rows: 1

   * - p
     - s
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0 to DATA + r
     - ``single_error``. If s is a data position, that data bit is inverted.
       s = 0 or a power of two means a check bit was hit.
   * - 0
     - not 0
     - ``double_error``, data not corrected
   * - 1
     - above DATA + r
     - ``double_error``, an odd number of errors of three or more

ECC memories
~~~~~~~~~~~~

``fh_ecc_sram_1c #(DEPTH, DATA, DECODE_REG)`` and ``fh_ecc_sram_2c`` put the
SECDED code around ``cell_sram_1c`` and ``cell_sram_2c``. Up to 64 data bits
form one group. Wider data is split into groups of 64 bits from bit 0, each
with its own 8 check bits. A shorter last group is padded with zeros that are
not stored. The stored word holds the data in bits ``DATA-1:0`` and the check
bits of group g in bits ``DATA + g*CHECK`` upwards.

.. list-table::
   :header-rows: 1

   * - DATA
     - Groups
     - Stored width
   * - 32
     - 1
     - 39
   * - 64
     - 1
     - 72
   * - 100
     - 2
     - 116
   * - 128
     - 2
     - 144
   * - 256
     - 4
     - 288

The sorter's list entry, 64 data bits with both classes' lists, is stored
in 72 bits, and its descriptor, 123 data bits with the class bit, in two
groups and 139 bits.

The write side has ``wr_en``, ``wr_addr``, ``wr_data``, ``inject_single`` and
``inject_double``, and the word is encoded in the write cycle.
``inject_single`` inverts data bit 0 of every group in the stored word, and
``inject_double`` inverts that bit and check bit 0 of every group. The read
side has ``rd_en``, ``rd_addr``, ``rd_valid``, ``rd_data``,
``rd_single_error`` and ``rd_double_error``. ``rd_valid`` is high for one
cycle, 2 + ``DECODE_REG`` cycles after the cycle of ``rd_en``. Data and flags
hold until the next ``rd_valid``. The flags are the OR over the groups, and
after a double error ``rd_data`` is not corrected. There is no reset, and
``rd_valid`` is low after three edges with ``rd_en`` low. The two-clock
version uses ``wr_clk`` for the write side and ``rd_clk`` for the read side.

``DECODE_REG`` 3 puts a fabric register on the macro output before
``fh_ecc_word_decoder_piped``, which decodes over two registers: the
syndromes with the parity, then the correction. The decoder's ``SPLIT`` 1
instead takes the word straight from the macro output into a front register
that holds the data bits and, for each syndrome bit and the parity, the XOR
of each run of four of that tree's inputs, so the syndrome register sees a
tree of at most a quarter of the inputs. The output comes on the same cycle
as with the fabric register and ``SPLIT`` 0. The egress lane buffer uses
``SPLIT`` 1.

CRC-32
------

``fh_crc32_pkg`` holds the Ethernet CRC-32: polynomial 0x04C11DB7 processed
LSB first (0xEDB88320 in the right-shifting register), initial value
``CRC32_INIT`` = 0xFFFFFFFF. ``crc32_byte(crc, data)`` takes one byte, and
``crc32_bytes(crc, data, count)`` takes up to 32 bytes with byte 0 in
``data[7:0]``. ``fh_crc32_step #(BYTES)`` is the combinational step for
``BYTES`` bytes from ``crc_in`` to ``crc_out``, byte 0 in ``data[7:0]`` first.
The FCS is the complement of the register, sent low byte first. The complement
of the register over "123456789" is 0xCBF43926. Run over a frame and its FCS,
the register ends at ``CRC32_RESIDUE`` = 0xDEBB20E3.

Gray counter crossing
---------------------

``fh_gray_sync #(WIDTH)`` carries ``src_count`` from ``src_clk`` to
``dst_count`` in ``dst_clk``. The count may change by at most one per source
edge, in either clock ratio. The source registers the Gray code, two
``cell_sync`` stages follow in the destination, and a register holds the
decoded count, so ``dst_count`` lags by one source edge and three destination
edges. With ``PIPELINE`` set to 1 the decode takes two registers, one for
the parity within each four-bit group and one for the groups above, and
``dst_count`` lags by four destination edges. The link buffer's read pointer
uses it, because the mapper otherwise builds the decode of a 10-bit pointer
as a chain of eight LUTs that missed the 125 MHz receive clock in run
pnr-11. Every value shown was held by the source. The routed skew between the
Gray bits must stay below one source period. A source reset sets the count to
zero in one step, and the destination can show one arbitrary value while that
jump crosses.

Reset stage
-----------

``fh_reset_stage`` passes a domain's synchronized reset on to one unit
through a flip-flop of ``clk``. ``rst_n_in`` is taken as data, so
``rst_n_out`` rises on the first rising edge of ``clk`` after ``rst_n_in``
rises. ``request_n`` clears the flop at once, so ``rst_n_out`` drops as soon
as ``request_n`` drops. ``rst_n_in`` must come from the last flop of a
``cell_reset_sync`` of the same clock, and ``request_n`` must be that
synchronizer's own request. The stage then enters reset with the
synchronizer and leaves it one edge later, and its release needs no
synchronizer of its own. The flop holds the reset high active, so the
prototype's clear pins take it without an inverter, and it is marked
``keep``, because Yosys otherwise merges the stages that share one
synchronizer back into a single net.

A domain whose units lie far apart gives each unit a stage of its own (pin
and clock plan, Clock and reset domains). The synchronizer then drives only
the stages, as data, and the placer puts each stage beside its unit.

Reset bridge
------------

``fh_reset_bridge`` gives each side of a two-clock buffer an ``active`` signal
that is high only when both sides are out of reset and have completed a
handshake after the latest reset of either side. A buffer clears its pointers
on every edge on which its side is not active, so any reset flushes both
pointers together.

Each side runs the following sequence on its own clock.

#. A reset of either side clears the side's link synchronizer (a
   ``cell_reset_sync`` fed by the AND of both resets) at once, however short
   the reset is. The link synchronizer clears the side's request, grant and
   ready flag and its copy of the other side's ready flag.
#. The side's own reset drops ``x_active`` at once, through the asynchronous
   clear of its grant synchronizer, so the reset net drives no logic. A reset of the other side
   drops it on the second or third edge, because the grant reaches
   ``x_active`` through two synchronizer flops. Until then ``x_active`` still
   shows the state before the reset, which can include a handshake that
   completed just before it.
#. The link synchronizer releases on the second edge after both resets are
   deasserted.
#. On the first edge after that on which the synchronized grant is low, the
   side raises its request. The ready flag follows one edge later, so it
   leaves together with the Gray register of the side's cleared pointer.
#. The side is granted on the first edge on which it has requested and its
   two-stage copy of the other side's ready flag is high.
#. ``x_active`` rises two edges after the grant.

From the moment both resets are deasserted, ``x_active`` rises within four
periods of the other side's clock and seven of its own.

A buffer guarded by the bridge must meet two rules. Its pointer views must
pass at least three registers in the receiving domain, two synchronizer
stages and a decode register as in ``fh_gray_sync``. A pointer change caused
by a reset on one side then reaches the other side's logic only after that
side has dropped ``x_active``. Second, a side clears its pointers on every
edge with ``x_active`` low, and the bridge raises the ready flag only after
that, so the other side sees the cleared pointer before it becomes active.

Two-clock FIFO
--------------

``fh_async_fifo #(DEPTH, WIDTH)`` is a show-ahead FIFO in a flop array with
Gray pointers carried by ``fh_gray_sync`` and the reset rule of the reset
bridge. ``DEPTH`` must be a power of two.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``wr_rst_n``, ``rd_rst_n``
     - own side
     - synchronized resets, asynchronous assertion
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - ``wr_clk``
     - a word is written on an edge with both ``wr_valid`` and ``wr_ready``
       high
   * - ``wr_flushed``
     - ``wr_clk``
     - one-cycle pulse after a flush that may have discarded words
   * - ``rd_valid``, ``rd_ready``, ``rd_data``
     - ``rd_clk``
     - ``rd_data`` is the oldest word while ``rd_valid`` is high, and it is
       removed on an edge with both ``rd_valid`` and ``rd_ready`` high

``wr_ready`` and ``rd_valid`` are low whenever the side is not active. They
are low during a side's own reset and in the first cycle after it ends, and
from the third edge after the other side enters reset until the bridge is
active again. Words accepted before a flush and not yet read are discarded.
Up to the third read edge after a write-side reset the read side can still
return words written before it. ``wr_flushed`` pulses for one write cycle after
the write side drops out of the active state while its view showed the FIFO
not empty or a word was offered in its last active cycle. The same holds
for the write side's own reset, provided ``wr_clk`` runs. Because the view
of the read pointer lags, it can follow a flush that discarded nothing, but it
never misses one that discarded a word.

Verification
------------

``make cells-test`` runs every check below from the repository root and
stops on the first failure. Outputs go to ``build/cells``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_sram``
     - 20 macro shapes (12 one-clock, 4 two-clock, 4 one-clock with the
       clear) under random traffic and random clears against a reference
       array, read latency, hold rule and the clear
   * - ``tb_secded``
     - every single-bit and every double-bit error over the whole codeword
       for DATA 64, 12, 128 and 32 on six data words, check bits against the
       algorithm above
   * - ``tb_ecc_sram``
     - five ECC memories with random traffic and injected errors, latency,
       ``rd_valid``, corrected data and flags
   * - ``tb_crc32``
     - published check values, the residue and 4- and 8-byte steps against
       the byte function
   * - ``tb_async_fifo``
     - FIFO and bridge under random drifting clocks with resets of each side
       alone, of both and during the handshake, scoreboard of every word,
       first-cycle access after each reset, drop within three edges and the
       return time
   * - ``tb_clock_gate``
     - registers behind the gate hold whenever the gate is off
   * - ``tb_clock_div2``, ``tb_clock_stop``, ``tb_sync``
     - the timing rules of the divider, the clock stop, the synchronizers,
       the reset synchronizer with a reset stage behind it, and the Gray
       crossing
   * - ``tb_pad_reg``
     - 18 pad registers with random inputs against the value of the last
       edge, the reset between edges and held, and the same cell with the
       reset tied high

Each testbench runs in Verilator and in Icarus, against the chip models and
against the prototype mapping. The mapping runs use simulation models of
PDPW16KD, DP16KD, CLKDIVF and ECLKSYNCB in ``tb/cells``, because the Yosys
library has behavioural models of none of them. The block RAM models cover
only the modes used here and model RST as assumed above. ``tb_sram`` runs
with both readings of the output register enable, and once more with RST
acting only together with OCER and CER. The CLKDIVF and ECLKSYNCB models
copy the chip cells' timing, so those runs check the wiring only. ``tb_async_fifo`` runs 20 seeds
in Verilator and one in Icarus, all with ``FH_SYNC_RANDOM_DELAY``.

Every check was also run on a deliberately broken input and failed: the bad
clock-gate variant, a read-write collision, and copies of the RTL edited for
the hold rule, the read pipeline, the clear of the chip model, OCER or CER
left low in a clear cycle, a PDPW16KD model that ignores RST, the SECDED bit
order and double-error flag, the ECC valid latency and injection, the CRC polynomial, the FIFO flush, the
bridge handshake and drop latency, binary instead of Gray pointers, the
divider start, the clock stop edge, the reset synchronizer release, a reset
stage that its request clears only at the next edge, and a pad register that
takes the first pad's input.

The mapping check synthesizes ``cell_sram_1c`` and ``cell_sram_1c_clear``
512 x 72 and ``fh_ecc_sram_1c`` with DATA 256 (512 x 288) with Yosys (read_slang,
synth_ecp5 -nowidelut), asserts the PDPW16KD count with REGMODE "OUTREG" and
packs the result with nextpnr-ecp5 out of context. Every prototype cell and
common block is also synthesized on its own.

.. list-table::
   :header-rows: 1

   * - Block
     - PDPW16KD (OUTREG)
     - DP16KD
     - LUT4
     - TRELLIS_FF
     - CCU2C
   * - ``cell_sram_1c`` 512 x 72
     - 2
     - 0
     - 1
     - 1
     - 0
   * - ``fh_ecc_sram_1c`` DATA 256
     - 8
     - 0
     - 1,041
     - 261
     - 12
   * - ``fh_ecc_sram_2c`` DATA 128
     - 4
     - 0
     - 502
     - 133
     - 3
   * - ``cell_sram_2c`` 4,096 x 36
     - 8
     - 0
     - 225
     - 7
     - 0
   * - ``cell_sram_1c`` 600 x 37
     - 0
     - 3
     - 1
     - 1
     - 0
   * - ``cell_sram_1c_clear`` 512 x 72
     - 2
     - 0
     - 2
     - 1
     - 0
   * - ``cell_sram_1c_clear`` 600 x 37
     - 0
     - 3
     - 2
     - 1
     - 0
   * - ``fh_async_fifo`` 16 x 32
     - 0
     - 0
     - 478
     - 583
     - 6
   * - ``fh_reset_bridge``
     - 0
     - 0
     - 9
     - 18
     - 0

read_slang must be given the primitive declarations of the Yosys ECP5
library as library files. PDPW16KD, CLKDIVF and ECLKSYNCB are declared in its
black-box file and DP16KD only in its simulation file, so both are read, with
``--allow-lib-module-redef`` for the flop modules they share. Declarations
loaded with ``read_verilog -lib`` lose their parameters, and read_slang then
rejects the parameter overrides of the mapping.

Metastability is exercised only through the random first-stage delay. No
netlist of a cell has been simulated on its own. The ECP5 mappings run as
synthesized only inside the top-level netlist of the gate-level smoke run
(verification manual), with the project's models of the block RAMs and of
the clock primitives.
