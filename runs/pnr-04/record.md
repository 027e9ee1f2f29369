# Full place and route, run pnr-04

The whole top level was placed and routed again after every unit was
rebuilt for area. The design now packs to 43,272 logic cells (51%) instead of
63,298 (75%), but router2 still stopped with about 11,400 overused wires on
the best seed, so there is still no routed timing, no worst-path report, no
bitstream and no routed bound for the clock crossings. This is the fourth
full-size attempt that has missed routing (pnr-01 to pnr-04). The cause has
moved: it is no longer the amount of logic but the store's hub, its write
collectors and the block RAM outputs of its banks.

## What ran

`make seeds` at commit b939b74: `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --lpf constraints/fh_top.lpf --pre-place flow/floorplan.py
--placer static --router router2 --router2-alt-weights --threads 3`, seeds 1
to 4 side by side, without any allow-fail option. The floorplan is the one of
commit e946756 (a free site between the link buffers and between the units
of row 46). The four runs were stopped by hand after 53 to 59 router2
iterations, when the overuse had stopped falling. A fifth run of the same
netlist (seed 3) wrote router2's congestion maps, and a sixth tried the HeAP
placer.

## Utilization at commit b939b74 (nextpnr, after packing)

| Resource | pnr-03 (7d8517c) | pnr-04 (b939b74) | Available |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 63,298 | 43,272 | 83,640 (51%) |
| flip-flops | 51,769 | 39,798 | 83,640 (47%) |
| block RAMs (DP16KD sites) | 142 | 143 | 208 |
| multipliers | 8 | 8 | 156 |
| PLLs | 3 | 3 | 4 |
| primary clocks (DCCA) | 14 | 14 | 56 |
| I/O ports | 158 | 158 | 365 |

Yosys counts 34,070 LUT4 and 3,630 carry cells. The extra block RAM holds the
counter block's LFSR position table.

## Routing

Overused wires after router2 iterations, from each run's `pnr.log`:

| Seed | Placed wirelength | Iter. 1 | Iter. 10 | Iter. 20 | Iter. 50 | Best (iteration) | Iterations run |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 421,052 | 47,894 | 18,828 | 14,973 | 12,597 | 12,365 (52) | 53 |
| 2 | 418,656 | 47,292 | 18,917 | 14,900 | 12,056 | 11,407 (59) | 59 |
| 3 | 419,808 | 47,506 | 18,981 | 14,822 | 11,691 | 11,691 (50) | 53 |
| 4 | 416,579 | 47,621 | 19,475 | 15,957 | 13,398 | 12,933 (48) | 56 |

pnr-03's committed seed had 11,640 at iteration 50 with 75% of the logic
cells, so a third less logic left the overuse where it was. HeAP with
`--placer-heap-beta 0.6` (which, as run pnr-06 found, the ECP5 placer
ignores, so this was HeAP with its default settings) on the same netlist placed to a wirelength of
463,000 and had 24,019 overused wires at iteration 7, against about 22,000
for the static placer, so it was stopped.

## Clocks, placement estimates

| Clock | Target MHz | pnr-03 seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 44.4 | 52.8 | 54.6 | 51.0 | 52.9 |
| tx_clk | 125 | 102.1 | 131.2 | 130.1 | 125.1 | 133.3 |
| sclk_left | 150 | 132.3 | 153.8 | 152.3 | 161.5 | 151.0 |
| sclk_right | 150 | 132.3 | 115.3 | 130.2 | 127.1 | 140.4 |
| rgmii_rxc[0..7] | 125 | 99.0 to 170.0 | 135.7 to 196.9 | 133.2 to 209.5 | 155.2 to 199.4 | 129.9 to 200.0 |
| usb_clk | 100 | 119.7 | 116.1 | 121.2 | 115.4 | 113.7 |

These are the placer's estimates, not routed figures. Every clock but
sclk_right now passes on at least one seed; sclk_right passes on none.

## Cause

The placement picture (`placement.png`, seed 1) shows the static placer
packing the logic into a block in the middle of the die, densely, and
leaving the corners and the bottom rows empty; its spreading aims at 70%
density whatever the utilization. In router2's congestion map of seed 3 at
iteration 36 (25,928 units of congestion), the overuse sits in the bands of
block RAM row 46 and of the store rows 70 and 82, and by the unit that drives
the net it is:

| Family | Share |
|---|---|
| store banks (block RAM outputs `bank_data` 1,701, write copies `group_data` 575, `corrected` 426) | 13.9% |
| store write (word collectors `input_data` 1,407, the eight grant nets 803, `word_data` 464) | 11.5% |
| link buffers | 8.0% |
| link judges | 6.2% |
| trace unit | 5.8% |
| sorter operation engine | 5.8% |
| link beats into the store (`st_wr_data`) | 2.5% |

The store's write path holds eight 256-bit word collectors and an 8-to-1
select of 256 bits, each grant net driving about 260 loads, next to the
banks' own 3,456 block RAM outputs. It is the largest family that the area
rework did not touch.

Also tried on a comparison netlist of the previous design with links 6 and 7
left out (65% of the logic cells), stopped after 54 to 89 iterations:

| Change | Overused wires at iteration 54 |
|---|---|
| none | 3,369 |
| the core reset on a global buffer (DCCA), inserted into the netlist | 3,593 |
| the reset on a global buffer and the spaced row-46 floorplan | 3,004 |

The global reset made no difference and is not in the design; the spaced
floorplan is (commit e946756). That netlist routed better than the real one
at 51% because leaving out two links also took two of the eight sources out
of every collector and select in the hub.

## What the next run must change

* Write each link's store word into the banks quarter by quarter as its
  beats arrive, so that the eight 256-bit word collectors and the 256-bit
  select with its eight large grant nets go.
* Spread the store banks' block RAM outputs: the OR of a slice gathers 216
  outputs from six neighbouring sites in each store row.
* Then route the committed flow on four seeds and read the worst core_clk,
  tx_clk and sclk paths, and look at sclk_right, the one clock no placement
  estimate passes.
