# Release runs of release 2.0

`make release-runs` on a clean clone of commit 8796b2d, with an empty HOME,
from 23:42 to 00:21 (38.9 minutes), alone on the machine. The commit holds
the control-fragment class in the link, sorter and register block, and the
sorter's admission fix of the control mark reserve. The steps and their
results, from `release/steps`:

| Step | Result | Record below |
|---|---|---|
| `ooc` | pass | out-of-context units and the size bar |
| `seeds` | pass | full place and route, four seeds |
| `crossings` | pass, 226 of 226 | clock-domain crossings |
| `lvds-skew` | pass | LVDS skew and stop path |
| `seed-checks` | pass on all four seeds | LVDS skew and stop path |
| `sim-gate` | pass | gate-level smoke |
| `sim-gate-selftest` | pass | gate-level smoke |
| `sim-full-rate` | pass | full-rate case |
| `coverage` | pass, 96.8% | line coverage |
| `sim-xcheck` | pass | four-state run |

Every release rule is met on this commit: every clock with hold on the
committed seed and on the three others, every crossing within its bound,
the LVDS side skew and the stop releases within theirs on every seed, the
out-of-context units a third faster than their clocks, the sorter and the
egress side within a tenth of release 1.0, and line coverage above 90%.

## Out-of-context units

Clocks a third above target, seed 1, one nextpnr each.

| Unit | LUT4 | FF | DP16KD | Clocks, achieved / constrained MHz |
|---|---|---|---|---|
| store | 6,293 | 2,730 | 104 | core 84.6 / 66.7 |
| sorter | 7,063 | 5,773 | 9 | core 70.9 / 66.7 |
| egress side | 2,151 | 3,254 | 4 | core 190.5 / 66.7, sclk 225.7 / 200.0 |
| link | 1,986 | 2,755 | 2 | core 111.8 / 66.7, rx 204.5 / 166.7, tx 188.9 / 166.7 |
| MDIO master | 78 | 34 | 0 | core 151.0 / 66.7 |
| HyperRAM controller | 1,380 | 1,137 | 1 | core 249.9 / 66.7, hram 151.1 / 133.3, usb 164.3 / 133.3 |
| trace unit | 1,206 | 2,100 | 4 | core 107.1 / 66.7, hram 199.6 / 133.3 |
| USB bridge | 347 | 301 | 0 | core 398.6 / 66.7, usb 169.1 / 133.3 |
| stop release | 7 | 11 | 0 | hram 285.6 / 133.3 |

Growth of the two units the control class changes, against the bar of a
tenth over release 1.0 (specification, Derived sizes):

| Unit | Release 1.0 (e93d31b) | Release 2.0 (8796b2d) | LUT4 growth | Bar |
|---|---|---|---|---|
| `fh_sorter` | 6,590 LUT4, 5,533 FF, 9 DP16KD | 7,063 LUT4, 5,773 FF, 9 DP16KD | +7.2% | 7,249 LUT4, 9 DP16KD |
| `fh_egress_side` | 2,151 LUT4, 3,254 FF, 4 DP16KD | 2,151 LUT4, 3,254 FF, 4 DP16KD | 0 | 2,366 LUT4, 4 DP16KD |

The sorter keeps 0.9 ns of its 15 ns out-of-context period; its worst
path runs from the list entry through the reserve sum to the refusal
reason.

## Full place and route

`nextpnr-ecp5 --85k --package CABGA381 --speed 8` with the LPF, the
floorplan, the static placer and router1, no allow-fail or
allow-unconstrained option, four seeds side by side.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.74 | 62.55 | 65.54 | 64.48 |
| hram_clk | 100 | 117.44 | 119.49 | 124.27 | 105.03 |
| hram_clk_90 | 100 | 269.83 | 198.89 | 296.91 | 242.60 |
| rgmii_rxc[0] to [7], lowest | 125 | 157.53 (link 2) | 175.99 (link 4) | 153.52 (link 3) | 164.80 (link 6) |
| sclk_left | 150 | 167.67 | 161.81 | 159.97 | 164.15 |
| sclk_right | 150 | 172.65 | 157.83 | 173.40 | 172.65 |
| tx_clk | 125 | 158.23 | 153.94 | 159.59 | 159.59 |
| usb_clk | 100 | 121.98 | 124.98 | 115.35 | 128.72 |
| hold violations | | 0 | 0 | 0 | 0 |
| every clock met | | yes | yes | yes | yes |

Seed 1 uses 72,481 logic cells of 83,640 (LUT4 and carry halves, the
22,632 blockage cells included), 43,383 flip-flops, 145 block RAMs, 8
multipliers, 3 PLLs and 15 primary clocks. A bitstream was packed for each
seed. Worst paths of seed 1:

```
core_clk   16.46 ns / 20.00, 32 levels, 10.89 routing  u_sorter.ops.op_list -> op_slot_valid (through reason)
hram_clk    8.52 ns / 10.00, 11 levels,  5.85 routing  u_hram.swapped -> controller state
sclk_left   5.96 ns /  6.67,  6 levels,  4.49 routing  left lane buffer raw word -> syndrome valid
usb_clk     8.20 ns / 10.00, 11 levels,  5.82 routing  u_hram ring written synchronizer -> readout
```

`placement.png` is seed 1, the blocked rows in dark grey.

## Clock-domain crossings

226 crossings between 15 clocks on the routed seed 1: 181 synchronizer, 15
held, 13 reset request, 11 clock stopped, 4 related, 2 marker, none
unknown. Every crossing is within its bound, and `seed-checks` finds the
same on seeds 2 to 4.

## LVDS skew and stop path

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| side-to-side skew budget, ns (bound 1.667) | 1.307 | 1.288 | 1.288 | 1.288 |
| stop releases of one edge, largest difference, ns (bound 1.4) | 0.304 | 0.185 | 0.269 | 0.200 |

The skew budget adds routed edge clock paths to assumed PLL, board, spine
and output figures, as the pin and clock plan states.

## Gate-level smoke

`sim-gate`: `smoke PASS`, 80 fragments judged, 13 symbols released, 58 s of
simulation, on the netlist written from this run's synthesis.
`sim-gate-selftest`: the planted stuck-at fault in link 3's estimator is
reported by the reference model (`MISMATCH trace.jsonl:23: link 3: response
seq 2 estimate 1915, expected 1913`), and the probe check rejects a
dangling probe.

## Full-rate case

`sim-full-rate`: all eight links saturated, six data and two control
fragments of 1,025 bytes a symbol on every link, the control fragments last
on the even links and first on the odd ones, the delay spread at the
window's edge, the host reading the trace during the traffic.

```
full_rate PASS  fragments judged 1344  symbols released 31
class order checked on 256 lane symbols, 0 faults
insertions: 1344 checked, worst 359 ticks against 512
egress: 32 symbols on all lanes, worst lane spread 0 ps, side skew 0 ps
release offset min ps 12816667, max ps 12816667
store: fewest free pages 289 of 3,071
trace: 1432 records at the tap, 1424 read by the host, 0 flushed, 0 refused
hyperram bus efficiency 82.0% (22432 data clocks in 273700 ns with CS# low or in the gap)
```

The reference model counted 336 control fragments sent among the 1,344.
The eight records at the tap that the host did not read were written after
the testbench began to drain, which the loss check leaves out.

## Line coverage

`coverage`: every one of the 59 short cases passed under the coverage build
and left its coverage file. 3,612 of 3,729 RTL lines were hit, 96.8%,
against the 90% bar.

| Directory | Lines hit | Lines | Percent |
|---|---:|---:|---:|
| rtl/cells/chip | 83 | 87 | 95.4 |
| rtl/common | 126 | 156 | 80.7 |
| rtl/core | 1,063 | 1,090 | 97.5 |
| rtl/core/egress | 410 | 432 | 94.9 |
| rtl/core/hram | 13 | 13 | 100.0 |
| rtl/core/link | 767 | 789 | 97.2 |
| rtl/core/sorter | 721 | 729 | 98.9 |
| rtl/core/store | 390 | 394 | 98.9 |
| rtl/shell | 39 | 39 | 100.0 |

The missed lines were sorted from the annotated sources by the lines that
carry a zero count. By reason:

* 44 lines are in functions that build constant masks for localparams and
  run only at elaboration: the SECDED encoder (10) and decoder (5), the
  pipelined decoder (14), the CRC terminator (7) and the HyperRAM
  controller (8).
* 4 are the chip SRAM model's flip hook for a flip that meets a write to
  the same word in `cell_sram_2c`, which no injection aims at.
* 1 is the sorter's "released" refusal, which the timing rule excludes and
  the top-level assertion checks never happens.
* 5 are in the sorter's lane engine: a release disable or side stop while
  the engine waits to write a symbol's control entry (3), a fragment
  without payload (1), and a data list that is empty after a control list
  cut by a next-pointer error with no mark due (1).
* The rest are default arms of state machines and branches that no short
  case reaches, grouped and not examined one by one: the start-up's failure
  after eight attempts (the egress unit testbench covers it), the register
  block's `ECC_INJECT` write and counter clear, parser abort paths, lane
  framer stall and resync steps, receive and buffer error paths, a store
  deferred lookup and the USB bridge's and HyperRAM controller's default
  arms.

## Four-state run

`sim-xcheck`: 70.4 us of the top level in Icarus with no unknown on a
driven output after its domain's reset, and the self-test's forced unknown
on link 3 is reported at `rgmii_tx_ctl[3]`.
