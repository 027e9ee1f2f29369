# Reset stages in the egress side and HyperRAM domains, run pnr-18

`make seeds` with `PNR_THREADS=1` (four nextpnr runs side by side, one thread
each, no allow-fail option) on the working tree of commit 9a6c090 with the
reset stages of this record, on a shared machine: 61 minutes for the four
seeds after a synthesis of 5 minutes, the router alone 2,855 to 2,932 s per
seed. Every clock is met with hold on all four seeds, and the I/O cell
register, crossing and LVDS checks pass on every seed. The placer gives the
same placement with one thread as with three: the baseline netlist of run
release-2.1-2 placed with one thread ends with the checksum 0x70a1fd1d of
that run's seed 1, so the figures of that run serve as the baseline.

## Cause

In release 2.1 the worst paths of `sclk_left` and `sclk_right` on seeds 1, 2
and 4 and of `hram_clk` on seed 4 were reset nets, not logic. Each domain had
one synchronizer in `fh_clocks`, and its output went through one inverter to
every clear pin of the domain: 509 flip-flops of a side, from the lanes at
the LVDS pins to the event crossing's Gray source in the top corner, and on
`hram_clk` from the controller at the top left to the readout side next to
the USB bridge at the top right.

```
run release-2.1-2, seed 1, sclk_left 6.25 ns / 6.67
  routing  1.84  2.23 Net u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q (26,78) -> (2,84)
  routing  3.54  5.96 Net u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q_LUT4_D_Z (2,84) -> (2,13)
run release-2.1-2, seed 4, hram_clk 9.72 ns / 10.00
  routing  4.65  5.05 Net u_clocks.u_sync_hram.stages_TRELLIS_FF_DI_Q (101,30) -> (19,8)
  routing  4.21  9.43 Net ..._LUT4_D_Z (19,8) -> (112,12) Sink u_core.u_hram.u_taken_sync.sync.later_stages.LSR
```

`hram_clk_90`'s worst path on seeds 2 to 4 is also a reset net, the clear of
the CK enable from its own synchronizer inside the PHY (1.70 to 1.97 ns of a
5 ns half period). It is one local net and was left as it is. The `tx_clk`
paths that end on a clear pin are synchronous clears from logic.

## Fix

Each unit of the three domains takes the reset through a reset stage
(`fh_reset_stage`), one kept flop that takes the synchronizer's output as
data and is cleared at once by the domain's request: the egress side and the
event crossing's source on each side, the trace unit's and the controller's
HyperRAM side, and the HyperRAM pins in `fh_top`. The units leave reset one
cycle after the synchronizer. The flop holds the reset high active, so no
inverter sits between a stage and its clear pins. The floorplan holds the
stage of each egress side in the middle of its side. The crossing check
classifies the request into a stage as a reset request and checks that each
stage takes the last flop of one synchronizer of its clock as data and is
cleared by exactly that synchronizer's request.

Two placements came before this one, both on the same working tree with
other versions of the stage, and are kept here only for the cause:

| Trial | Stage | Worst reset path, sclk_left | sclk_left MHz, seeds 1 to 4 |
|---|---|---|---|
| A | cleared by the synchronizer's output through an inverter, data 1 | 6.20 ns, seed 4, synchronizer at (54,38) to the side's stage at (7,88) | 184.81, 167.11, 182.92, 161.34 |
| B | cleared by the request, synchronizer output as data, no floorplan | 5.82 ns, seed 4, stage at (38,31) to the side's link synchronizer at (4,91) | 177.97, 174.76, 188.86, 171.82 |
| pnr-18 | as B, side stages held to their sides | 3.99 ns, seed 2, event crossing's stage to its Gray source | 181.59, 183.08, 190.88, 180.02 |

In trial A the stages sat beside their units and the synchronizer, pulled by
the request, in the middle of the die, so the synchronizer's path into the
stage's clear was the long one. In trial B every stage of a domain sat in the
synchronizer's tile, so each stage's net still spanned its whole unit.

```
pnr-18, seed 4, left side stage at (23,65), sclk_left worst path now in the lane buffer read
  routing  2.95  4.62 Net u_core.u_left.read_enable (11,86) -> (31,48)
  setup    0.26  5.56 ... lane_buffer ... g_column[3].g_pdpw.block.block.CEB
```

## Result

Achieved MHz, release-2.1-2 (commit 9da53b5) against pnr-18, and the worst
slack over the four seeds:

| Clock | Target MHz | release-2.1-2, seeds 1 / 2 / 3 / 4 | pnr-18, seeds 1 / 2 / 3 / 4 | Worst slack ns |
|---|---|---|---|---|
| core_clk | 50 | 56.35 / 61.64 / 60.56 / 64.14 | 61.46 / 64.37 / 63.25 / 61.81 | 2.25 to 3.73 |
| hram_clk | 100 | 113.78 / 115.63 / 113.70 / 102.85 | 127.21 / 115.75 / 121.95 / 120.90 | 0.28 to 1.36 |
| hram_clk_90 | 100 | 260.42 / 289.18 / 294.64 / 253.68 | 302.85 / 244.14 / 287.03 / 250.63 | 6.06 to 5.90 |
| rgmii_rxc, lowest | 125 | 168.07 / 158.53 / 144.07 / 156.20 | 179.12 / 168.44 / 172.24 / 171.20 | 1.06 to 2.06 |
| sclk_left | 150 | 160.10 / 161.73 / 183.86 / 175.04 | 181.59 / 183.08 / 190.88 / 180.02 | 0.42 to 1.11 |
| sclk_right | 150 | 189.14 / 177.53 / 180.77 / 183.28 | 194.25 / 188.29 / 195.20 / 181.29 | 1.03 to 1.15 |
| tx_clk | 125 | 166.50 / 176.46 / 167.08 / 156.20 | 162.50 / 144.01 / 148.35 / 153.30 | 1.60 to 1.06 |
| usb_clk | 100 | 114.05 / 110.96 / 108.57 / 113.71 | 110.01 / 105.44 / 105.74 / 109.89 | 0.79 to 0.52 |
| hold violations | | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | |

The worst path into a clear pin of each domain, clock-to-output, routing and
setup, from the synchronizer before and from a stage now:

| Domain | release-2.1-2, seeds 1 / 2 / 3 / 4, ns | pnr-18, seeds 1 / 2 / 3 / 4, ns |
|---|---|---|
| sclk_left (6.67) | 6.25 / 6.19 / 5.36 / 5.72 | 3.86 / 3.99 / 3.84 / 3.82 |
| sclk_right (6.67) | 5.29 / 5.64 / 5.33 / 5.46 | 3.57 / 3.69 / 3.94 / 3.83 |
| hram_clk (10.00) | 6.84 / 7.54 / 7.45 / 9.73 | 4.58 / 4.32 / 4.36 / 4.74 |

The synchronizer's path into the stages' data takes 1.02 to 4.34 ns. No
reset net is now the worst path of `sclk_left`, `sclk_right` or `hram_clk`
on any seed. Their worst paths are the left lane buffer's read enable
(5.46 to 5.56 ns, on seed 3 a lane framer at 5.24 ns), a right lane framer
(5.12 to 5.31 ns on seeds 1 to 3, on seed 4 the marker capture from the
falling edge, 2.76 ns of a half period) and the controller's DQ output and
clock enable (7.86 to 8.64 ns).

The design uses 72,535 logic cells (72,596 before), the seven stages
included. The crossing check lists 233 crossings on every seed, the 226 of
run release-2.1-2 and the request into each of the seven stages (181
synchronizer, 15 held, 2 marker, 11 clock stopped, 20 reset request, 4
related, none unknown), each within its bound, and all seven stages pass the
stage rules. The requests into the stages take 6.77 to 11.75 ns against one
`core_clk` period, and the link synchronizers of the three bridges now
cleared from a stage take 1.88 to 3.78 ns against 20 ns. The side-to-side
skew stays at 1.288 ns and the stop releases of one edge are 0.274 to 0.510
ns apart against 1.4.

`tx_clk` and `usb_clk` lost margin on seed 2 (144.01 and 105.44 MHz). Both
paths lie in units this change does not touch, the transmit bridge's active
flag into a link's byte register (6.94 ns, 7 levels) and the USB bridge's
transmit tail into its write strobe (9.48 ns, 9 levels), and move with the
placement.

## Tests

Run on the same working tree: `make lint`, `cells-test` (42 runs, 26 broken
runs failing, one of them a stage that its request clears only at the next
edge), `shell-test` (299 checks in each simulator, 13 of 13 mutants caught),
`egress-test`, `hram-test`, `trace-test`, `flow-test`, `sim-xcheck`, and all
94 short and self-test cases of the top-level testbench (`make sim
sim-selftest`), among them `side_reset`, `domain_resets`, `burst_reset`,
`hram_reset_traffic`, `hram_reset_discarded`, `hram_usb_reset`,
`core_reset_egress`, `control_release_reset`, `selftest_reset_transfer` and
`selftest_hram_reset_recovery`. All passed.

Not run: the out-of-context units (their RTL is unchanged), the gate-level
smoke run and its self-test (the probe check finds all 25 probes in the new
netlist), the full-rate and host-mode cases, coverage and `make
release-runs`.

`placement.png` is seed 1.
