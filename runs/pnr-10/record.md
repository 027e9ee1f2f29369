# Full place and route, run pnr-10

The whole top level is placed and routed on the LFE5U-85F-8BG381 with every
clock met, hold included, on all four seeds, and ecppack packed a bitstream
for each. The committed seed reaches core_clk 62.8 MHz against 50, tx_clk
158.8 against 125, sclk_left 181.8 and sclk_right 178.8 against 150, usb_clk
114.0 against 100 and every rgmii_rxc at least 161.0 against 125. The routed
crossing check passes 191 of 193 crossings; the two reset requests into the
sclk reset synchronizers miss their bound.

## What ran

`make synth` at commit 0c5bd09 plus the store write change of the commit
after it (the RTL of commit 16026ff; Yosys, about 3 minutes), then `make
seeds` with the flow of commit 16026ff: `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --lpf constraints/fh_top.lpf --pre-place flow/floorplan.py
--placer static --seed N --router router1 --threads 3`, timing weighting on
(the default), on the netlist with the placement blockage, no allow-fail
option; then `make crossings` on seed 1. `BUILD` was a folder outside the
checkout. The four seeds ran side by side from 20:41 and each took 14 to 17
minutes; simulated annealing took 168 to 260 s and router1 482 to 569 s.
`placement.png` is seed 1, the blocked rows in dark grey.

## Utilization (nextpnr, after packing)

| Resource | Used | Available |
|---|---|---|
| logic cells of the design (TRELLIS_COMB) | 43,361 (52%) | 83,640 |
| placement blockage cells (constant, unconnected) | 22,632 (27%) | |
| flip-flops (TRELLIS_FF) | 39,954 (48%) | 83,640 |
| block RAMs (DP16KD) | 143 (68%) | 208 |
| multipliers (MULT18X18D) | 8 | 156 |
| PLLs (EHXPLLL) | 3 | 4 |
| primary clocks (DCCA) | 14 | 56 |

nextpnr's own TRELLIS_COMB figure (65,993) includes the blockage.

## Clocks, routed

Achieved MHz from each seed's report (`seeds.md` of the run):

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 62.83 | 67.48 | 63.65 | 67.68 |
| tx_clk | 125 | 158.78 | 168.27 | 164.42 | 152.65 |
| sclk_left | 150 | 181.75 | 176.21 | 186.81 | 168.18 |
| sclk_right | 150 | 178.79 | 171.20 | 178.48 | 159.87 |
| usb_clk | 100 | 113.97 | 112.76 | 115.10 | 122.31 |
| rgmii_rxc[0..7], lowest | 125 | 161.00 (link 6) | 155.84 (link 6) | 134.25 (link 2) | 134.19 (link 6) |
| hold violations | | 0 | 0 | 0 | 0 |
| every clock met | | yes | yes | yes | yes |

The core_clk slack of seed 1 is 4.08 ns of 20 (20%). The aim of leaving each
clock a third above its target holds on seed 1 only for rgmii_rxc 0, 1, 2,
4, 5 and 7.

## Worst paths, seed 1

| Clock | Delay ns | Budget ns | Levels | Routing ns | Path |
|---|---|---|---|---|---|
| core_clk | 15.92 | 20.00 | 12 | 13.36 | sorter lane 6's missing counter through the right side's credit and grant logic to lane 6's uncorrectable flag; hops of 3.5, 2.5 and 2.8 ns |
| tx_clk | 6.30 | 8.00 | 7 | 4.64 | link 5's request synchronizer output to its transmit byte register |
| sclk_left | 5.50 | 6.67 | 5 | 4.21 | left lane buffer raw word to a syndrome-valid register |
| sclk_right | 5.59 | 6.67 | 6 | 4.12 | the same on the right |
| usb_clk | 8.77 | 10.00 | 10 | 6.26 | trace buffer block RAM output through the correction to its read data register |
| rgmii_rxc[6] | 6.21 | 8.00 | 8 | 4.38 | link 6 buffer read pointer Gray to binary conversion into its synchronizer |

## Clock-domain crossings, seed 1

193 crossings (1,491 register inputs) between 13 clocks: 172 synchronizers,
10 held buses, 1 start-up marker, 10 clock stops, no unknown. 191 are within
their bounds. The start-up marker hop from the left to the right side takes
1.20 ns against its bound of 3.33. Two fail: the reset requests from the
register block into the reset synchronizers of sclk_left (10.19 ns) and
sclk_right (8.78 ns) against one sclk period (6.67 ns).

## How the flow was found

* The first run of this session's final netlist used the two-call flow of
  commit d7af4cc: placement with timing weighting written to a JSON, then a
  routing call with `--no-pack --no-place --no-tmdriv --router router2` and
  the clocks given again by a script. Its log shows router1: the placed
  JSON's `settings` keep the placement call's `router` (router1, the
  default) and `timing_driven` (on), and they override the routing call's
  options. That run met every clock on all four seeds too (core_clk 61.7 to
  68.0 MHz) and its crossing check failed three reset requests (rgmii_rxc[6],
  sclk_left, sclk_right). The flow now asks for router1 with timing
  weighting in one call, which keeps the LPF's clock constraints.
* For the same reason the route-only experiments of runs pnr-07 to pnr-09
  routed with the settings of their placement call: a placement written by
  the committed flow of pnr-07 and routed again in its own call ran with
  timing weighting off, and the LPF's frequencies were lost (nextpnr timed
  every clock at 12 MHz), so those figures are not used in any record.
* Run pnr-01 had found router1 unable to route the design before the
  placement blockage (220,000 arcs unrouted after 37 minutes). With the
  blockage it routes in under ten minutes a seed.

## What is still open

* The two reset-request crossings into the sclk synchronizers; an
  asynchronous clear of a reset synchronizer tolerates any arrival, so the
  bound of one destination period wants either an argued bound for that
  class or the synchronizers placed next to the register block.
* No clock but some rgmii_rxc is a third above its target: core_clk has 20
  to 26% slack on the four seeds, the sclk domains 6 to 25% over target.
* The routed bitstream has not been loaded on a board.
