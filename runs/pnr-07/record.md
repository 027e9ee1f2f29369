# Full place and route, run pnr-07

The whole top level routes on the LFE5U-85F-8BG381 for the first time, on
all four seeds, each in 8 to 16 minutes of routing. No seed meets its
clocks: the committed seed reaches core_clk 40.5 MHz against 50, tx_clk
114.9 against 125, sclk_left 128.2 and sclk_right 132.1 against 150 and
usb_clk 96.7 against 100, with every rgmii_rxc clock met. So there is
routed timing, a worst-path report and a routed crossing report, but no
bitstream, because the flow packs one only for a run that meets every
clock.

## What ran

Netlist: `make synth` of the RTL of commit f2d0688 (unchanged up to
fbce548; Yosys, 3 minutes). The flow is that of commit 2146aa0: `make seeds`,
that is `make pnr` for seeds 1 to 4 side by side, each `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --lpf constraints/fh_top.lpf --pre-place
flow/floorplan.py --placer static --no-tmdriv --router router2
--router2-alt-weights --threads 3` on the netlist with the placement
blockage of `flow/blockage.py` (23 logic tile rows, `doc/flow.rst`), without
any allow-fail option, then `make crossings` on seed 1. The four seeds
started together; seed 4 finished after 11 minutes and seed 1 after 20.
`placement.png` is seed 1, the blocked rows in dark grey.

## Utilization (nextpnr, after packing, every seed)

| Resource | Used | Available |
|---|---|---|
| logic cells of the design (TRELLIS_COMB) | 43,456 (52%) | 83,640 |
| placement blockage cells (TRELLIS_COMB, constant, unconnected) | 22,632 (27%) | |
| flip-flops (TRELLIS_FF) | 37,861 (45%) | 83,640 |
| block RAMs (DP16KD) | 143 (68%) | 208 |
| multipliers (MULT18X18D) | 8 | 156 |
| PLLs (EHXPLLL) | 3 | 4 |
| primary clocks (DCCA) | 14 | 56 |

nextpnr's own report counts the blockage in its TRELLIS_COMB figure
(66,088).

## Routing

| Seed | SA placement s | Router2 iterations | Router2 s | Result |
|---|---|---|---|---|
| 1 (committed) | 110 | 949 | 949 | routed |
| 2 | 95 | 790 | 506 | routed |
| 3 | 111 | 597 | 511 | routed |
| 4 | 108 | 635 | 435 | routed |

## Clocks, routed

Achieved MHz from each seed's report (`seeds.md` of the run):

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 40.48 FAIL | 40.96 FAIL | 42.31 FAIL | 37.44 FAIL |
| tx_clk | 125 | 114.90 FAIL | 121.62 FAIL | 117.91 FAIL | 96.89 FAIL |
| sclk_left | 150 | 128.21 FAIL | 126.44 FAIL | 124.56 FAIL | 123.66 FAIL |
| sclk_right | 150 | 132.07 FAIL | 134.90 FAIL | 139.22 FAIL | 140.53 FAIL |
| usb_clk | 100 | 96.73 FAIL | 84.43 FAIL | 81.51 FAIL | 92.00 FAIL |
| rgmii_rxc[0..7], lowest | 125 | 125.41 | 89.37 FAIL (link 5) | 125.16 | 115.22 FAIL (link 5) |
| hold violations | | 0 | 0 | 0 | 0 |

The edge clocks, `hram_clk`, `hram_clk_90` and the PLL references have no
register path of their own to time.

## Worst paths, seed 1

| Clock | Delay ns | Budget ns | Logic levels | Routing ns | Path | Cause |
|---|---|---|---|---|---|---|
| core_clk | 24.70 | 20.00 | 11 | 22.04 | core reset synchronizer to link 7's estimator display registers, through the buffer's `core_active` and the estimator's state change | the sixteen unit reset synchronizers of `fh_core` were merged by Yosys into one flip-flop pair (`g_reset[15]`) whose output reaches every unit; `fh_reset_bridge_side` ANDs its reset into `active`, so the merged reset net starts an eleven-level path; its longest hop is 5.9 ns |
| tx_clk | 8.70 | 8.00 | 4 | 7.59 | `u_clocks.u_sync_tx` to link 2's request synchronizer | the one tx_clk reset synchronizer feeds the `active` of all eight links' transmit bridges as data; 4.2 ns hop |
| sclk_left | 7.80 | 6.67 | 6 | 6.32 | left lane buffer raw word to a syndrome-valid register | six levels of the SECDED syndrome at 150 MHz with the egress logic spread; passes out of context at 228.5 MHz (run ooc-04) |
| sclk_right | 7.57 | 6.67 | 6 | 6.10 | the same path on the right side | as sclk_left |
| usb_clk | 10.34 | 10.00 | 9 | 8.00 | trace buffer block RAM output through the SECDED correction to the read data register | nine levels from the block RAM in one usb_clk cycle |
| rgmii_rxc[1] | 7.97 | 8.00 | 2 | 7.22 | link 1's rx reset synchronizer to the buffer's commit Gray register | met by 0.03 ns; the rx reset synchronizers sit in `u_clocks`, away from the links |

Across the seeds the core_clk failures gather in one link's estimator
(links 6 or 7, 200 to 320 failing register inputs each), the store write
arbiter (13 to 14) and a few sorter registers; they are reset-to-data paths
or the estimator's long chain stretched over the die.

## Clock-domain crossings, seed 1

`make crossings`: 172 crossings, 1,239 register inputs between 13 clocks;
151 synchronizers, 10 held buses, 1 start-up marker, 10 clock stops, no
unknown crossing. 161 are within their bounds and 11 fail:

* the reset requests from the register block (`fh_regs`) to eight reset
  synchronizers in `u_clocks` (rgmii_rxc 0, 1, 2, 5, 6, sclk_left,
  sclk_right, tx_clk): 8.0 to 11.4 ns against one destination period;
* two reset bridge synchronizers (link 6 rx side 8.72 ns against 8.00, the
  right egress side 9.45 against 6.67, both upper bounds);
* the start-up marker hop from the left to the right side: 3.53 ns against
  its bound of 3.33.

## Experiments that decided the flow

One-seed runs on the same netlist, called from a script outside the
repository, seed 1, overused wires from each `pnr.log`:

| Run | Blocked rows | Timing weighting | Iter. 30 | Iter. 50 | Outcome |
|---|---|---|---|---|---|
| pnr-06 committed | none | on | 12,967 | 11,320 | 9,528 best of 166 |
| A | 23, every fourth row | on | 4,973 | 3,706 | 3,264 at 64, stopped |
| D | as A, router2 bounding-box margin 6 | on | 5,591 | 3,603 | 3,315 at 59, stopped |
| B | 23, beside the block RAM rows (the committed set) | on | 4,230 | 2,964 | 814 at 289, stopped |
| C | as A | off | 3,133 | 2,290 | routed at 1,468, core_clk 40.92 MHz |
| F | as B | off | | | routed at 659, core_clk 38.01 MHz |
| E2 | as B, placed, then routed in a second call given `--no-tmdriv` | on (see below) | 3,506 | 2,431 | 34 at 800, stopped |

Run pnr-10 found that a second nextpnr call on a placed design keeps the
settings that the placement call wrote into the JSON, among them the router
and timing weighting, over its own options, so E2 routed with timing
weighting on, as B did.

The router2 margin was set through a `settings` object in the netlist's top
module, which nextpnr reads (a malformed value stops it). The blockage cells
place, route and pack with ecppack on a small test design. The floorplan
stopped the run as expected on a netlist with one blockage cell of row 45
removed ("983 blockage cells for the 984 logic cell sites of row 45").

## What the next run must change

* Keep each unit's reset synchronizer a flip-flop pair of its own (the
  ECP5 mapping must stop Yosys merging them) and take the reset out of the
  reset bridge's `active` term, which the asynchronous clear of the grant
  synchronizer already covers: the worst core_clk and tx_clk paths start
  there.
* Then read the remaining core_clk paths: the estimator's state-change
  chain, the store write arbiter; the SECDED syndrome of the lane buffers at
  150 MHz and the trace buffer's correction at 100 MHz need a register
  stage or a placement that keeps them together.
* The reset request paths into the `u_clocks` synchronizers and the
  start-up marker hop fail their crossing bounds; the requests need a
  register next to each synchronizer or a bound argued for an asynchronous
  reset input.
