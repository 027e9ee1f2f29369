# Full place and route, run pnr-02

The whole top level with the real LPF was placed on the LFE5U-85F-8BG381 on
four seeds, but router2 did not finish routing any of them within the
session, so there is still no routed timing and no bitstream. The run is
recorded because it measured what the unit-boundary work of this round
gained and located the congestion that remains.

## What ran

`make seeds` at commit 0a560c2, which runs `make pnr` for seeds 1 to 4 side
by side. Each is `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constraints/fh_top.lpf --placer static --seed N --router router2 --threads
3`, with no allow-fail option. The synthesized netlist (Yosys read_slang,
synth_ecp5 -nowidelut) has 49,269 LUT4, 5,732 CCU2C and 52,753 flip-flops.
Placement took about 25 minutes a seed with all four and a CI run sharing
the machine; each router2 iteration then took 5 to 8 minutes.

Before this run, the same flow was tried on intermediate netlists of the
session, recorded here because they decided the changes:

| Attempt | Netlist | Placer | Outcome |
|---|---|---|---|
| a | link words and descriptors in beats, store and sorter input registers | static, seed 1 | overused wires 105,816 at router2 iteration 1, down to 37,250 at iteration 6, back up to 42,036 at iteration 9; stopped |
| b | same | HeAP, seed 1 | 122,465 at iteration 1; stopped for attempt c |
| c | as a, plus local reset trees, I/O boundary registers and a registered insertion select | static, seed 1 | 53,790 at iteration 5; stopped |
| d | same | HeAP, seed 1 | 93,988 at iteration 2; stopped |
| e, f | same, with each link's fabric logic held in a region beside its pins by a pre-place script | HeAP and static | legalization had not finished after 20 minutes; link 0 alone needs 5,811 logic cells and its region offered about 4,900 |

## Utilization at commit 0a560c2 (nextpnr, after packing)

| Resource | Used | Available |
|---|---|---|
| logic cells (TRELLIS_COMB) | 63,995 | 83,640 (76%) |
| flip-flops | 52,753 | 83,640 (63%) |
| block RAMs (DP16KD sites) | 142 | 208 |
| multipliers | 8 | 156 |
| PLLs | 3 | 4 |
| primary clocks (DCCA) | 14 | 56 sites, 16 per quadrant |
| I/O ports | 158 | 365 sites, 205 package pins |

## Clocks, placement estimates

| Clock | Target MHz | pnr-01 netlist, HeAP (pnr-01) | pnr-01 netlist, static, seed 1 | pnr-02 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| core_clk | 50 | 32.7 | 39.2 | 43.6 / 42.6 / 44.6 / 46.1 |
| tx_clk | 125 | 95.9 | 106.1 | 127.1 / 132.0 / 100.8 / 122.0 |
| sclk_left | 150 | 138.0 | 134.5 | 115.3 / 152.3 / 130.2 / 135.7 |
| sclk_right | 150 | 179.4 | 92.6 | 98.8 / 100.7 / 103.9 / 118.4 |
| rgmii_rxc[0..7] | 125 | 116.7 to 185.6 | 123.3 to 183.9 | 126.1 to 196.9 (seed 1) |
| usb_clk | 100 | 121.5 | 134.5 | 126.9 (seed 1) |

The static placement of pnr-01's netlist was run in this session with the
same settings but `--no-route` and four threads, to separate the placer's
share from the design's.

These are the placer's estimates, not routed figures, and the critical paths
behind them are not printed before routing.

## Routing

Overused wires after each router2 iteration (from `pnr.log`):

| Iteration | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1 | 107,277 | 109,668 | 108,256 | 105,452 |
| 2 | 70,331 | 77,396 | 74,703 | 71,738 |
| 3 | 50,614 | 60,834 | 56,260 | 53,558 |
| 4 | 40,535 | 53,076 | 47,548 | 44,275 |
| 5 | 36,026 | | 44,532 | 40,593 |
| 6 | 33,573 | | 44,149 | 39,207 |
| 7 | 33,025 | | | 39,266 |
| 8 | 33,453 | | | 40,441 |
| 9 | 34,994 | | | |
| 10 | 36,794 | | | |
| 11 | 39,681 | | | |

Seeds 2 and 3 were stopped after iterations 4 and 6 to free the machine for
the CI run, seeds 1 and 4 after iterations 11 and 8, when their overuse had
risen for four and two iterations. No seed reached a routed design, so
`seeds.md` reports every seed as not reported and the release rule as not
met, and no bitstream was packed.

## Cause

Narrowing the unit-boundary buses cut the overuse router2 starts from only a
little, but it let router2 reach about a third of the earlier level: pnr-01's
best attempt stalled at 91,000 overused wires, this run's best seed at about
33,000. A router2 congestion heatmap of attempt c, read against the placed
cells, puts the remaining overuse in a band across the upper middle of the
die where the core-clock logic of links 0 to 4 gathers around the store's
write and read logic and the sorter's operation engine; the links' own cells
are the most numerous there. The six side links have their clock pins at
the same height (rows 44 to 47), so their logic is pulled to the same band.
The wire types that stay overused are the short and hex lines (H01, H02,
H06, V01, V02, V06), so it is local density rather than one long bus.

## What the next run must change

* Take area out of the links, the sorter and the register block, which are
  the units above the requirements' estimates (see the README's known
  issues), so that the die is no longer 76% full.
* Hold each link's core-clock logic beside its own pins with regions sized
  from the packed cell counts (link 0 needs 5,811 logic cells), so the side
  links spread along the edges instead of piling up around the store.
* With a routed report, read the worst core_clk and sclk_right paths. The
  static placer estimates sclk_right at 93 to 118 MHz on every netlist tried,
  pnr-01's netlist included, where HeAP gave 152 to 179 MHz, which points to
  the static placer leaving the right side's lanes away from their pins.

![placement of seed 1](placement.png)
