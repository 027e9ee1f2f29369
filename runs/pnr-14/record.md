# Full place and route, run pnr-14

`make seeds`, `make crossings` and `make lvds-skew` on a clean clone of
commit d535da8, which differs from the release commit e93d31b only in the
floorplan: each side's stop gate is bound to the free logic cell site
nearest its ECLKSYNCB sites (X2/Y48 on the left, X124/Y48 on the right).
In the release runs the freely placed left gate had routed 5.17 ns to
STOP.

## Result

Every clock is met with hold on all four seeds.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 64.90 | 69.57 | 67.47 | 67.94 |
| hram_clk | 100 | 121.42 | 110.68 | 114.55 | 113.57 |
| hram_clk_90 | 100 | 286.53 | 260.42 | 309.41 | 303.40 |
| rgmii_rxc, lowest | 125 | 165.37 (link 2) | 182.85 (link 1) | 163.85 (link 2) | 167.64 (link 6) |
| sclk_left | 150 | 166.86 | 166.61 | 164.99 | 168.83 |
| sclk_right | 150 | 183.72 | 169.20 | 167.64 | 172.92 |
| tx_clk | 125 | 170.47 | 155.04 | 155.59 | 155.74 |
| usb_clk | 100 | 131.63 | 134.10 | 132.70 | 140.21 |
| hold violations | | 0 | 0 | 0 | 0 |

The stop gate now routes 0.689 ns to STOP on both sides, but the four
release flip-flops stay where the placer put them, 2.36 to 4.90 ns of
route from their gate, so the releases still reach the two sides too far
apart:

| Release edge | left less right, ns (release run) | left less right, ns (this run) |
|---|---|---|
| hram_clk falling | 2.579 | 1.885 |
| hram_clk rising | 3.288 | 1.187 |
| hram_clk_90 falling | 2.551 | 2.581 |
| hram_clk_90 rising | 2.543 | 1.311 |

`lvds-skew` fails on 2.581 ns against 1.4 ns; the side-to-side skew budget
passes at 1.288 ns against 1.667. The crossing check fails on the same
fixed-phase path as the release run, the release request and edge
registers into the `hram_clk_90` rising flip-flop, 2.17 ns against 1.70.

The gate binding alone is therefore not enough. The release flip-flops,
the request and edge registers and the LUTs between them must also sit
beside the ECLKSYNCB, which the region of `flow/stop_floorplan.py` did on
the flow-test design but which keeps the full design's placer from
finishing (run pnr-13). Binding those cells to sites with legal slice
packing (each flip-flop of its own clock edge in a slice of its own) is the
next step; it was not tried, because an earlier attempt to bind the
flip-flops stopped the annealing placer on an assertion.
`placement.png` is seed 1, the blocked rows in dark grey.
