# Full place and route, run pnr-16

`make seeds seed-checks` on a clean clone of commit 9725435, the first
design with all of: the control-fragment class in the link, sorter and
register block, the registered USB flags with the trace readout at full
rate, and the stop releases bound beside their ECLKSYNCBs (run pnr-15).
Four nextpnr runs went side by side, one thread each, on a shared machine,
in 32.8 minutes with synthesis. `placement.png` is seed 1.

## Result

Every clock is met with hold on all four seeds, and the crossing check and
the LVDS check pass on every seed.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.38 | 63.25 | 61.39 | 61.40 |
| hram_clk | 100 | 115.25 | 114.89 | 110.44 | 117.04 |
| hram_clk_90 | 100 | 266.67 | 270.71 | 271.59 | 239.58 |
| rgmii_rxc, lowest | 125 | 164.04 (link 2) | 163.40 (link 7) | 154.56 (link 2) | 171.03 (link 4) |
| sclk_left | 150 | 160.38 | 166.22 | 156.15 | 151.49 |
| sclk_right | 150 | 168.55 | 168.69 | 167.22 | 163.64 |
| tx_clk | 125 | 169.81 | 161.06 | 163.56 | 157.85 |
| usb_clk | 100 | 106.75 | 130.82 | 117.66 | 137.06 |
| hold violations | | 0 | 0 | 0 | 0 |

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| stop releases of one edge, largest difference (bound 1.4 ns) | 0.510 | 0.241 | 0.246 | 0.429 |
| side-to-side skew budget (bound 1.667 ns) | 1.288 | 1.288 | 1.288 | 1.288 |
| crossings (226 between 15 clocks) | pass | pass | pass | pass |

Seed 1 uses 72,417 logic cells (LUT4 and carry halves), 43,383 flip-flops,
145 block RAMs, 8 multipliers, 3 PLLs and 15 primary clocks. The logic grew
by 1,173 cells over run pnr-15 (71,244).

The thinnest margins are `usb_clk` on seed 1 (106.75 MHz, 0.63 ns of slack)
and `sclk_left` on seed 4 (151.49 MHz). The `usb_clk` path runs from the
HyperRAM controller's taken count through the bridge's grant logic:

```
usb_clk  9.37 ns / 10.00, 8 levels, 7.55 routing  u_core.u_hram.usb_taken -> u_core.u_hram.issued
```

The core clock fell from 67.6 MHz in pnr-15 to 60.4 MHz on seed 1. Its
longest path on seed 1 is in the store's write arbiter, 16.56 ns with 14.01
ns of routing, so the cause is placement, not the new logic:

```
core_clk  16.56 ns / 20.00, 12 levels, 14.01 routing  u_core.u_store.write.grant -> u_core.u_store.write.choice
```
 Not run on this commit: the
gate-level smoke run, the full-rate case and coverage, so these are not
release 2.0 runs.
