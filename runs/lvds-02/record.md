# Stop releases on the flow-test design, run lvds-02

The two LVDS sides of the flow-test design (`scripts/flow/tests/lvds_case.sv`)
were placed and routed on the real pins at commit 2ad358d with `make
flow-test` (seed 1, static placer), each with its own `fh_stop_release` and
the stop floorplan. `lvds-skew` passes the stop path with the releases of
every edge at most 0.461 ns apart, against the bound of 1.4 ns. The full
design has not been placed and routed with the new releases, so design
review row 28 stays open.

## Cause and fix

In run lvds-01 synthesis merged the two `core_clk` stop registers into one,
placed next to the right ECLKSYNCB, and the left ECLKSYNCB saw the release
3.56 ns later. The stop requests are now kept apart, and each side releases
from four kept flip-flops on the edges of `hram_clk` and `hram_clk_90`
through one gate next to its own ECLKSYNCB. The first build of the release
synchronized the release edge with the request. Synthesis merged the edge
synchronizers of the two sides, so the right flip-flops were fed from across
the die on a 2.5 ns path. The edge is now a kept register of each side, held
while the request is high. Binding the flip-flops to sites made nextpnr's
annealing placer fail an assertion (`slot == nullptr`, arch.h line 585), so
the floorplan holds them, the gate and the logic one stage ahead to a region
instead. The first region held the flip-flops and the gate alone (commit
2253d2d, at most 0.476 ns apart). It now also holds the synchronized request,
the release edge register and each flip-flop's input gate, which the
flip-flop on the rising edge of `hram_clk_90` takes 2.5 ns after they change.

```
Stop release: pass, the releases of one edge reach the two ECLKSYNCBs up to 0.461 ns apart (hram_clk falling) against 1.400 ns.
```

| Release edge | Left less right, no floorplan (ns) | Left less right, commit 2253d2d (ns) | Left less right, commit 2ad358d (ns) |
|---|---|---|---|
| hram_clk rising | -1.181 | -0.476 | 0.220 |
| hram_clk falling | -1.233 | -0.067 | 0.461 |
| hram_clk_90 rising | -1.290 | -0.366 | -0.037 |
| hram_clk_90 falling | -1.250 | -0.290 | 0.161 |

The figures without the floorplan come from one nextpnr call on the same
netlist with `--pre-place` left out. At commit 2ad358d the shared build,
with both ECLKSYNCBs driven from the left release, fails at 4.283 ns, and
the clean dump with the left rising `hram_clk` release routed 2 ns longer
fails at 2.220 ns. The design meets its clocks (`hram_clk` 128.5 MHz against
100, both `sclk` above 208 MHz against 150).

## What was not checked

The figures count routes only. The clock-to-output and gate delays are
taken as equal on both sides, and the ECLKSYNCB capture window, the edge
clock phase error between the sides and the error of the release edges are
the assumed figures of the pin and clock plan. The flow-test design has
neither the placement blockage nor the rest of the design, so the full
design's placement can differ. Run lvds-01's 3.56 ns figure belongs to the
design before this change.
