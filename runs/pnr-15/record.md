# Full place and route, run pnr-15

`make seeds`, `make seed-checks`, `make crossings` and `make lvds-skew` on
commit 84d9c31, the last of three runs of this record. The floorplan now
binds every cell of each side's stop release to five logic tiles beside its
ECLKSYNCB (flow manual, Edge clock stop releases). Four nextpnr runs went
side by side, one thread each, on a shared machine.

## Cause and fix

In run pnr-14 only the stop gates were bound, and the four release
flip-flops of each side stayed 2.36 to 4.90 ns of route from their gate, so
the releases of one edge reached the two ECLKSYNCBs up to 2.581 ns apart
against 1.4 ns. A region on the same cells had kept the static placer from
finishing (run pnr-13). nextpnr holds every slice of a logic tile to one
clock net, one clock polarity and one LSR, so the four release edges cannot
share a tile. Bound into one tile on the flow-test design, they made the
static placer stop on its post-placement validity check. The floorplan
therefore gives each edge a tile of its own, binds the packed cells after
packing and checks every binding with nextpnr's own legality test before
placement.

The first run (commit 10a471e) bound the releases and met the stop bound on
every seed, but `hram_clk` reached only 78.96 to 89.81 MHz. The one reset
synchronizer `u_sync_stop` served both sides, and its reset reached the far
side's falling-edge release across half the die:

```
posedge hram_clk -> negedge hram_clk  5.92 ns, 5.05 routing  u_clocks.u_sync_stop.stages -> u_clocks.u_stop_right.stop_LUT4_Z_D_TRELLIS_FF_Q_1
```

Commit 218e730 gave each release its own reset synchronizer, bound in a
fifth tile. Every clock was then met on seeds 1 to 3 (seed 4 missed
`sclk_left` by 0.14 MHz in the lane buffer decoder), but the rising
`hram_clk_90` release still took the request, the phase register and the
reset 2.5 ns after `hram_clk`, and the crossing check failed on three
seeds:

```
hram_clk -> hram_clk_90  fh_stop_release.sv:71  related: fixed-phase related clocks  1.89 ns  bound 1.70  FAIL
```

Commit 84d9c31 feeds that release from a register on the falling edge of
`hram_clk`, which decodes the request and phase for it, and leaves it
without a reset. The crossing then has 7.5 ns, less the clock uncertainty
(bound 6.20 ns). The release comes one `hram_clk` period later, three edge
clock periods, so its phase against the edge clock is unchanged.

## Result

Every clock is met with hold on all four seeds, and `seed-checks` passes the
crossing check and the LVDS check on every seed.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 67.64 | 68.91 | 66.64 | 69.42 |
| hram_clk | 100 | 115.35 | 118.25 | 114.35 | 112.85 |
| hram_clk_90 | 100 | 258.40 | 275.63 | 283.61 | 288.52 |
| rgmii_rxc, lowest | 125 | 180.18 (link 4) | 171.67 (link 0) | 160.18 (link 2) | 179.28 (link 7) |
| sclk_left | 150 | 165.32 | 162.92 | 151.33 | 163.91 |
| sclk_right | 150 | 160.33 | 176.71 | 168.95 | 175.47 |
| tx_clk | 125 | 170.13 | 163.29 | 163.35 | 170.24 |
| usb_clk | 100 | 138.52 | 125.99 | 134.50 | 132.12 |
| hold violations | | 0 | 0 | 0 | 0 |
| stop release, largest difference ns | 1.4 | 0.148 | 0.606 | 0.486 | 0.424 |
| rising `hram_clk_90` release crossing ns | 6.20 | 1.26 | 1.26 | 1.26 | 1.40 |
| crossings | | pass | pass | pass | pass |

The design holds 71,244 logic cells with the blockage. Releases of one edge,
left less right, ns:

| Release edge | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hram_clk falling | 0.071 | 0.071 | 0.065 | 0.424 |
| hram_clk rising | -0.148 | 0.336 | -0.486 | -0.019 |
| hram_clk_90 falling | 0.145 | 0.094 | 0.339 | -0.248 |
| hram_clk_90 rising | 0.089 | -0.606 | -0.134 | 0.343 |

The side-to-side skew budget is 1.288 ns against 1.667 on every seed, as in
run pnr-14. `crossings` of seed 1 lists 225 crossings (180 synchronizer, 15
held, 13 reset request, 11 clock stopped, 4 related, 2 marker) and fails
none.

## Before and after

| Figure | pnr-14 (d535da8) | first run (10a471e) | second run (218e730) | pnr-15 (84d9c31) |
|---|---|---|---|---|
| stop release, largest difference over four seeds, ns (bound 1.4) | 2.581 (seed 1 only) | 0.523 | 0.677 | 0.606 |
| stop crossing into the rising `hram_clk_90` release, committed seed, ns | 2.17 (bound 1.70) | not run | 1.89 (bound 1.70) | 1.26 (bound 6.20) |
| seeds meeting every clock | 4 | 0 | 3 | 4 |
| lowest `hram_clk`, MHz | 110.68 | 78.96 | 106.68 | 112.85 |

The static placer finished on every seed of the three runs. The three
`make seeds` runs took 91, 23 and 46 minutes on the shared machine.

## Simulation of the same RTL

`make sim-divider_slip` passes on the RTL of commit 84d9c31 (48 fragments
judged, 7 symbols released), and so do `smoke`, `counter_slip`,
`core_reset_egress` and `sim-xcheck`. `tb_egress_startup` aligns all 144
start-ups of its sweep within four attempts (86 on the first, 34 on the
second, 12 on the third, 12 on the fourth) and fails the 3.56 ns difference
after eight attempts.

## Not checked

The crossing check of the first run was not run, because its synthesis was
overwritten before the check. The other top-level cases, the full-rate
case, line coverage, the gate-level smoke run and a whole `make test` were
not run on commit 84d9c31. The ECLKSYNCB capture window, the PLL and
board figures of the stop bound and the cell delays of the release path
remain assumed as the pin and clock plan states.
`placement.png` is seed 1, the blocked rows in dark grey.
