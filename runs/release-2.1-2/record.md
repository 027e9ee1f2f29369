# Release runs of release 2.1, second run

`make release-runs` on a clean clone of commit 9da53b5, with an empty HOME,
alone on the machine. It took 34.4 minutes (2,062 s) and ended with exit
status 0: all twelve steps passed. Since the first release 2.1 run (record
`runs/release-2.1/record.md`, commit 47e31d3) the commit changes:

* the lane buffer's read side (commit 821b7b7): the macro output goes
  straight into a front register of the SECDED decoder that holds the data
  and, for each syndrome bit and the parity, the XOR of each run of four of
  that tree's inputs, so the syndrome register sees a tree of at most a
  quarter of the inputs. The corrected entry comes on the same cycle as
  before, so the lane pipeline depth (the counter plus 6) is unchanged.
  `tb_lane_buffer` compares it with the library memory on 21,160 reads
  (every single flip, random double and triple flips, poisoned entries),
  and it failed on a decoder with one input left out of a run of four;
  the unsplit decoder used by the trace FIFO is written with the same tree
  masks and keeps its function (`cells-test`);
* the release recipe (commits 0860fd5 and 8e4f264): its step helper stopped
  under the recipe's `-u` shell on steps called without an option list, a
  fault of commit 60a8efb that the first run predates;
* the top-level testbench's case list rule (commit 9da53b5): each make run
  writes its own temporary file. In a run of commit 8e4f264 the two
  full-rate cases remade the list side by side, one removed the other's
  temporary file and `sim-host-full-rate` failed at its build; every other
  step of that run passed, with the same seeds as below.

The steps, from `release/steps`:

| Step | Result | Section below |
|---|---|---|
| `ooc` | pass | out-of-context units and the size bar |
| `seeds` | pass: all four seeds meet every clock, no hold violation | full place and route |
| `crossings` | pass, 226 of 226 | crossings and pad registers |
| `lvds-skew` | pass | LVDS skew and stop path |
| `seed-checks` | pass on all four seeds (pad registers, crossings, skew and stop path) | crossings and pad registers |
| `sim-gate`, `sim-gate-selftest` | pass | gate-level smoke |
| `tb-build`, `sim-full-rate`, `sim-host-full-rate` | pass | full-rate cases |
| `coverage` | pass, 96.4% | line coverage |
| `sim-xcheck` | pass | four-state run |

## Out-of-context units

Clocks a third above target, seed 1, one nextpnr each.

| Unit | LUT4 | FF | DP16KD | Clocks, achieved / constrained MHz |
|---|---|---|---|---|
| store | 6,293 | 2,730 | 104 | core 84.6 / 66.7 |
| sorter | 7,063 | 5,773 | 9 | core 70.9 / 66.7 |
| egress side | 2,157 | 3,350 | 4 | core 187.0 / 66.7, sclk 248.0 / 200.0 |
| link | 1,986 | 2,755 | 2 | core 111.8 / 66.7, rx 204.5 / 166.7, tx 188.9 / 166.7 |
| MDIO master | 78 | 34 | 0 | core 151.0 / 66.7 |
| HyperRAM controller | 1,380 | 1,137 | 1 | core 249.9 / 66.7, hram 151.1 / 133.3, usb 164.3 / 133.3 |
| trace unit | 1,208 | 2,100 | 4 | core 106.6 / 66.7, hram 195.8 / 133.3 |
| USB bridge | 392 | 353 | 0 | core 374.1 / 66.7, usb 159.4 / 133.3 |
| stop release | 7 | 11 | 0 | hram 285.6 / 133.3 |

The sorter (7,063 LUT4, 9 block RAMs) and the egress side (2,157 LUT4, 4
block RAMs) are within the bar of 7,249 LUT4 and 9 block RAMs and 2,366 LUT4
and 4 block RAMs. The split decoder adds 6 LUT4 and 96 flip-flops to the
egress side, whose `sclk` rose from 225.7 to 248.0 MHz; its worst `sclk`
path now runs in a lane framer, no longer through the decoder. The trace
unit's FIFO uses the unsplit decoder, whose trees are now written with the
same masks; Yosys maps the same function to 2 more LUT4 there, and its
`core_clk` moved from 107.1 to 106.6 MHz.

## Full place and route

`nextpnr-ecp5 --85k --package CABGA381 --speed 8` with the LPF, the
floorplan, the static placer and router1, no allow-fail or
allow-unconstrained option, four seeds side by side.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | 56.35 | 61.64 | 60.56 | 64.14 |
| hram_clk | 100.0 | 113.78 | 115.63 | 113.70 | 102.85 |
| hram_clk_90 | 100.0 | 260.42 | 289.18 | 294.64 | 253.68 |
| rgmii_rxc[0] | 125.0 | 196.27 | 197.28 | 190.77 | 191.39 |
| rgmii_rxc[1] | 125.0 | 190.84 | 194.48 | 196.19 | 180.08 |
| rgmii_rxc[2] | 125.0 | 168.07 | 158.53 | 144.07 | 156.20 |
| rgmii_rxc[3] | 125.0 | 189.36 | 175.96 | 191.31 | 189.11 |
| rgmii_rxc[4] | 125.0 | 189.93 | 187.37 | 185.56 | 172.77 |
| rgmii_rxc[5] | 125.0 | 179.60 | 194.02 | 189.11 | 173.19 |
| rgmii_rxc[6] | 125.0 | 173.52 | 176.03 | 162.00 | 168.98 |
| rgmii_rxc[7] | 125.0 | 192.75 | 195.69 | 187.58 | 186.81 |
| sclk_left | 150.0 | 160.10 | 161.73 | 183.86 | 175.04 |
| sclk_right | 150.0 | 189.14 | 177.53 | 180.77 | 183.28 |
| tx_clk | 125.0 | 166.50 | 176.46 | 167.08 | 156.20 |
| usb_clk | 100.0 | 114.05 | 110.96 | 108.57 | 113.71 |
| hold violations | | 0 | 0 | 0 | 0 |
| logic cells | | 72596 | 72596 | 72596 | 72596 |
| every clock met | | yes | yes | yes | yes |

Seed 1 uses 72,596 logic cells of 83,640 (the placement blockage cells
included), 43,573 flip-flops, 145 block RAMs, 8 multipliers, 3 PLLs and 15
primary clocks. ecppack packed the bitstreams of all four seeds; none was
loaded on a board.

The worst `sclk_left` path of seed 1 (6.25 ns of 6.67) no longer runs
through the lane buffer: it is the reset synchronizer of the side's clock
domain driving the reset of an event crossing's Gray source across 71 rows,
one LUT level with 5.38 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI.Q
Info:    routing  1.84  2.23 Net u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q (26,78) -> (2,84)
Info:      logic  0.18  2.41 Source u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q_LUT4_D.F
Info:    routing  3.54  5.96 Net u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q_LUT4_D_Z (2,84) -> (2,13)
Info:      setup  0.29  6.25 Source u_core.u_left_events.g_event[2].src_gray_TRELLIS_FF_Q.LSR
Info: 0.86 ns logic, 5.38 ns routing
```

`usb_clk` keeps 0.8 to 1.2 ns on the four seeds (108.6 to 114.1 MHz against
100). Seed 1's worst path runs from the TXE# input register in its I/O cell
through the bridge's write-edge logic, the transmit queue's head and the
queue's distributed RAM to the output register of data pad 13, four LUT
levels with 7.45 ns of routing.

## Crossings and pad registers

The crossing check lists 226 crossings between 15 clocks on the committed
seed (11 clock stopped, 15 held, 2 marker, 4 related, 13 reset request, 181
synchronizer, none unknown), each within its bound, and `seed-checks` finds
the same on the other three seeds. Every USB pad register is in its I/O
cell on every seed (55 of 55).

## LVDS skew and stop path

| Seed | Side-to-side skew, ns (against 1.667) | Stop releases apart, ns (against 1.4) |
|---|---|---|
| 1 | 1.288 | 0.347 (`hram_clk` falling) |
| 2 | 1.288 | 0.145 (`hram_clk_90` falling) |
| 3 | 1.288 | 0.163 (`hram_clk_90` rising) |
| 4 | 1.288 | 0.607 (`hram_clk` falling) |

Both rest on the assumed PLL, board and spine figures of the pin plan.

## Full-rate cases

`tb-build` built the testbench, then both cases ran side by side on it:

```
full_rate PASS sim=PASS check=PASS sim_s=206 check_s=0 fragments judged       1344;symbols released       31;
host_full_rate PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=467 check_s=1 AGREE 3487 records, 0 mismatching;
```

In `host_full_rate` the host tool brought all eight saturated links up,
captured the trace through the whole run and closed the accounting identity
at the quiet end, and its trace check agreed with the testbench's answer key
on all 3,487 records.

## Gate-level smoke

`sim-gate` passed: `smoke` on the synthesized netlist, judged by the reference
model, 80 fragments judged and 13 symbols released. Its self-test reported
the planted netlist fault (link 3's estimate 1915 against 1913) and its probe
check rejected the dangling probe.

## Line coverage

3,697 of 3,834 lines, 96.4%, against the bar of 90%, with every one of the 60
short cases passing under the coverage build. The host-mode cases are not in
the coverage build. The lowest file is the piped SECDED decoder at 20 of 54
lines: its lines grew with the split front register and the tree mask
functions, whose bodies run at elaboration only. The missed lines were not
examined one by one in this run.

## Four-state run

`sim-xcheck` passed: no unknown on a driven output after its domain's reset,
with the pad register comparisons compiled in, and its self-test reported the
forced unknown on link 3.

## Placement

`placement.png` is seed 1's placement.
