# Release runs of release 1.0

`make release-runs` on a clean clone of commit e93d31b, with an empty HOME,
from 07:40 to 08:58 (77.6 minutes) on the machine of the CI runs, beside the CI run of
the same commit. The steps and their results, from `release/steps`:

| Step | Result | Record below |
|---|---|---|
| `ooc` | pass | out-of-context units |
| `seeds` | pass | full place and route, four seeds |
| `crossings` | FAIL, 1 of 224 | clock-domain crossings |
| `lvds-skew` | FAIL, stop release | LVDS skew and stop path |
| `sim-gate` | pass | gate-level smoke |
| `sim-gate-selftest` | pass | gate-level smoke |
| `sim-full-rate` | pass | full-rate case |
| `coverage` | pass, 96.6% | line coverage |

The release rule for timing is met: every clock, hold included, on the
committed seed and on the three others. The stop release of the edge clocks
misses its bound on the routed design, and one fixed-phase crossing inside
the stop release misses its bound, both because the floorplan left the stop
logic to the placer (run pnr-13 had shown that a region on it keeps the
placer from finishing). Commit d535da8 binds each side's stop gate next to
its ECLKSYNCB; run pnr-14 routes that commit.

## Out-of-context units

Clocks a third above target, seed 1, one nextpnr each.

| Unit | LUT4 | FF | DP16KD | Clocks, achieved / constrained MHz |
|---|---|---|---|---|
| store | 6,293 | 2,730 | 104 | core 84.6 / 66.7 |
| sorter | 6,590 | 5,533 | 9 | core 92.3 / 66.7 |
| egress side | 2,151 | 3,254 | 4 | core 190.5 / 66.7, sclk 225.7 / 200.0 |
| link | 1,979 | 2,729 | 2 | core 114.3 / 66.7, rx 210.6 / 166.7, tx 188.0 / 166.7 |
| MDIO master | 78 | 34 | 0 | core 151.0 / 66.7 |
| HyperRAM controller | 1,278 | 995 | 1 | core 258.8 / 66.7, hram 157.2 / 133.3, usb 176.4 / 133.3 |
| trace unit | 1,166 | 2,100 | 4 | core 118.8 / 66.7, hram 205.2 / 133.3 |
| USB bridge | 331 | 276 | 0 | core 394.3 / 66.7, usb 183.2 / 133.3 |

## Full place and route

`nextpnr-ecp5 --85k --package CABGA381 --speed 8` with the LPF, the
floorplan, the static placer and router1, no allow-fail or
allow-unconstrained option.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 65.76 | 69.19 | 69.61 | 70.04 |
| hram_clk | 100 | 118.13 | 107.58 | 124.33 | 111.88 |
| hram_clk_90 | 100 | 277.93 | 230.41 | 243.43 | 253.94 |
| rgmii_rxc[0] to [7], lowest | 125 | 176.27 (link 2) | 162.73 (link 6) | 170.01 (link 4) | 172.24 (link 2) |
| sclk_left | 150 | 155.33 | 169.55 | 171.53 | 160.75 |
| sclk_right | 150 | 165.73 | 178.99 | 169.72 | 170.33 |
| tx_clk | 125 | 173.55 | 153.96 | 165.29 | 165.40 |
| usb_clk | 100 | 140.57 | 138.99 | 134.77 | 134.05 |
| hold violations | | 0 | 0 | 0 | 0 |
| every clock met | | yes | yes | yes | yes |

The design holds 48,663 logic cells of its own and 22,632 blockage cells
(71,295 of 83,640), 42,268 flip-flops, 145 block RAMs, 8 multipliers, 3
PLLs and 15 primary clocks. A bitstream was packed for each seed. Worst
paths of seed 1:

```
core_clk  15.21 ns / 20.00, 11 levels, 12.83 routing  u_regs.symbol_origin -> u_sorter.ops.pick_index
hram_clk   8.47 ns / 10.00, 10 levels,  5.95 routing  u_hram.check_index -> controller state
sclk_left  6.44 ns /  6.67,  7 levels,  4.78 routing  left lane buffer raw word -> syndrome valid
usb_clk    7.11 ns / 10.00,  9 levels,  4.81 routing  u_usb.tx_tail -> tx_push
```

Against run pnr-12, rgmii_rxc[2] stays fixed and hram_clk rises from 96.4
to 107.6 MHz at its lowest seed, with the pipelined record FIFO decode and
the controller's registered last-word and CK stop cycles.
`placement.png` is seed 1, the blocked rows in dark grey.

## Clock-domain crossings

224 crossings between 15 clocks: 180 synchronizer, 15 held, 13 reset
request, 11 clock stopped, 3 related, 2 marker. One fails:

```
hram_clk -> hram_clk_90  fh_stop_release.sv:59  related: fixed-phase related clocks  2.14 ns  bound 1.70  FAIL
```

The path is the release edge register and synchronized request of one
side's stop release into the flip-flop on the rising edge of
`hram_clk_90`, 2.5 ns later. Placed freely, the cells sit apart.

## LVDS skew and stop path

Side-to-side skew budget: pass, 1.288 ns against one bit time of 1.667 ns
(routed edge clock paths and assumed PLL, board, spine and output figures,
as `doc/pins.rst` states). Stop release: FAIL.

| Release edge | left less right, ns | edge clock periods |
|---|---|---|
| hram_clk falling | 2.579 | 0.77 |
| hram_clk rising | 3.288 | 0.99 |
| hram_clk_90 falling | 2.551 | 0.77 |
| hram_clk_90 rising | 2.543 | 0.76 |

The left stop gate was placed away from its ECLKSYNCB and routed 5.166 ns
to STOP, against 2.413 ns on the right, so the releases of every edge are
more than the 1.4 ns apart that the four release phases can absorb.

## Gate-level smoke

`sim-gate`: `smoke PASS`, 80 fragments judged, 12 symbols released, 52 s of
simulation, on the netlist written from this run's synthesis.
`sim-gate-selftest`: the same build with the planted stuck-at fault in link
3's estimator is reported by the reference model (`MISMATCH trace.jsonl:23:
link 3: response seq 2 estimate 1915, expected 1913`), and the probe check
rejects a dangling probe.

## Full-rate case

`sim-full-rate`: all eight links saturated with 1,025-byte payloads, the
delay spread at the window's edge, the host reading the trace during the
traffic.

```
full_rate PASS  fragments judged 1344  symbols released 30
insertions: 1344 checked, worst 359 ticks against 512
egress: 32 symbols on all lanes, worst lane spread 0 ps, side skew 0 ps
release offset min ps 12816667, max ps 12816667
store: fewest free pages 289 of 3,071
trace: 1424 records at the tap, 1424 read by the host, 0 flushed, 0 refused
trace records lost: 0 to a full FIFO, 0 to a full ring; 0 read bursts retried
hyperram bus efficiency 82.0% (22304 data clocks in 271880 ns with CS# low or in the gap)
```

The release offset is 3.33 ns (one edge clock period) longer than in run
full-rate-06 (12.813333 us); the cause was not examined. It is the same for
every symbol and link, which is what the specification requires.

## Line coverage

`coverage`: every one of the 47 short cases passed under the coverage
build and left its coverage file. 3,491 of 3,613 RTL lines were hit, 96.6%,
against the 90% bar.

| Directory | Lines hit | Lines | Percent |
|---|---:|---:|---:|
| rtl/cells/chip | 83 | 87 | 95.4 |
| rtl/common | 126 | 156 | 80.7 |
| rtl/core | 1,013 | 1,042 | 97.2 |
| rtl/core/egress | 410 | 432 | 94.9 |
| rtl/core/hram | 13 | 13 | 100.0 |
| rtl/core/link | 764 | 786 | 97.2 |
| rtl/core/sorter | 653 | 664 | 98.3 |
| rtl/core/store | 390 | 394 | 98.9 |
| rtl/shell | 39 | 39 | 100.0 |

The missed lines were sorted from the annotated sources by the lines that
carry a zero count. By reason:

* 45 lines are in functions that build constant masks for localparams and
  run only at elaboration: the SECDED encoder (10) and decoder (5), the
  pipelined decoder (14), the CRC terminator (7), the HyperRAM controller
  (8) and the link judge (1).
* About 7 are `default` arms of state machines that no state reaches (the
  HyperRAM controller, the USB bridge's three machines, the start-up).
* 4 are the chip SRAM model's flip hook for a flip that meets a write to
  the same word in `cell_sram_2c`, which no injection aims at.
* The rest are branches that no short case reaches and that were not
  examined one by one: the start-up's failure after eight attempts (the
  egress unit testbench covers it), a failed check read of the HyperRAM
  calibration (its unit plant only), parser abort paths, the register
  block's `ECC_INJECT` write and counter clear, lane framer stall and resync
  steps, sorter lane fragment ends and a store deferred lookup.
