# Full place and route, run pnr-06

The committed flow ran on seed 1 without being stopped early, to see whether
router2 converges when given time, beside three one-seed variants. None
routed. The committed flow's overuse kept falling, slowly and with swings:
12,967 overused wires at iteration 30, 10,865 at 100, 9,861 at 150 and
9,837 at iteration 166, when it was stopped (its best, 9,528, at iteration 156). This is the sixth full-size attempt that has missed routing.
There is still no routed timing, no worst-path report, no bitstream and no
routed bound for the clock crossings.

## What ran

Netlist: `make synth` at commit f2d0688 (Yosys, 5.0 minutes). The place
and route runs called nextpnr-ecp5 0.11.1 with the device, LPF and settings
of `make pnr` (`--placer static --router router2 --threads 3`, the block RAM
floorplan `flow/floorplan.py`), seed 1, plus `--router2-heatmap`, from a
script outside the repository, and differ only as the table says. The
runs shared the machine with one another and, in their last hour, with a CI
and a coverage run of the same commit, so their times are not comparable
with earlier records. `placement.png` is the committed run's placement.

| Run | Change from `make pnr` | Placed HPWL | Iter. 1 | Iter. 10 | Iter. 30 | Iter. 50 | Iter. 100 | Last (iteration) | Stopped |
|---|---|---|---|---|---|---|---|---|---|
| committed | none | 449,335 | 45,737 | 18,814 | 12,967 | 11,320 | 10,865 | 9,837 (166), best 9,528 (156) | by hand |
| no floorplan | no `--pre-place` | 490,941 | 46,402 | 20,233 | 14,480 | 13,978 | 12,903 (98) | 12,903 (98) | by hand |
| not timing-driven | `--no-tmdriv` | 436,035 | 44,710 | 15,460 | 11,999 | 10,568 | | 10,235 (53) | by hand |
| not timing-driven, default router weights | `--no-tmdriv`, no `--router2-alt-weights` | 436,035 | 75,478 | 18,903 | | | | 27,137 (14), rising since 7 | by hand |

The overuse column is router2's `overused` count from each `pnr.log`.
Between iterations 100 and 166 the committed run swung between 9,528 and
11,015.

Utilization after packing (all four): 43,456 logic cells (51%), 41,566
LUT4 including carry and RAM use, 37,861 flip-flops (45%), 143 block RAMs
(68%), 8 multipliers, 3 PLLs.

## Clocks, placement estimates

| Clock | Target MHz | committed | no floorplan | not timing-driven |
|---|---|---|---|---|
| core_clk | 50 | 47.9 | 46.4 | 42.2 |
| tx_clk | 125 | 116.1 | 106.8 | 114.5 |
| sclk_left | 150 | 148.1 | 179.4 | 160.8 |
| sclk_right | 150 | 139.2 | 149.0 | 167.7 |
| rgmii_rxc[0..7] | 125 | 153.4 to 203.7 | | 119.0 to 178.7 |
| usb_clk | 100 | 112.8 | | 110.0 |

These are the placer's estimates, not routed figures. Every seed-1
placement of this netlist fails core_clk and tx_clk already.

## Findings

* Time alone does not route the committed flow: placement (11 minutes) and
  166 router2 iterations took about four hours beside the other runs, and
  the overuse fell by a quarter after iteration 30, with swings of 1,500
  wires.
* The block RAM floorplan still helps: without it the overuse stood 2,000
  wires higher at iteration 98.
* Timing weighting. In nextpnr 0.11.1's router2 the congestion costs of an
  arc are multiplied by `max(0.05, 1 - criticality²)` (`route_arc` and
  `score_wire_for_arc` of the router2 source), so an arc on a path that is
  already failing pays a twentieth of the congestion price and keeps its
  overused wire. With core_clk, tx_clk and both sclk estimates failing after
  placement, the committed run routes a large share of arcs that way. The
  run without timing weighting (`--no-tmdriv`, which turns it off in the
  placer too) was ahead of the committed run at the same iteration (10,568
  against 11,320 at iteration 50, 10,235 against 11,591 at 53), by a
  tenth only, so the weighting is part of the cause, not the whole. It was
  stopped at iteration 53 for lack of time, not because it had stalled.
* The default router2 weights diverge on this design with or without timing
  weighting (here and in runs pnr-04 and pnr-05): the alternate weights,
  whose present-congestion weight stays constant, are needed.
* `--placer-heap-beta` does nothing for the ECP5 in this nextpnr version:
  the ECP5 `Arch::place` sets the HeAP configuration's beta itself after the
  command line is read, and HeAP logs at 0.5, 0.6 and the default were
  identical on this netlist. The pnr-04 run described as HeAP with beta 0.6
  was HeAP with its default settings.

## Congestion by net

From router2's congestion-by-net map of the committed run at iteration 150
(19,894 units of overuse summed over the nets that have any), grouped by
the unit that drives the net:

| Driver | Share |
|---|---|
| store banks (block RAM outputs and write copies) | 10.1% |
| sorter operation engine | 7.7% |
| link beats into the store (`st_wr_data`) | 7.6% |
| link judges | 6.7% |
| trace unit | 6.4% |
| link buffers | 5.6% |
| link estimators | 4.2% |
| clock and reset unit | 3.4% |
| store page tables | 3.2% |
| store write | 3.1% |
| sorter lane engines | 3.0% |

No one unit holds more than a tenth: the overuse is spread over the
units whose wiring crosses the band between block RAM rows 46 and 70.

## What the next run must change

* Make every clock pass in the placer's estimate first, so that no arc
  routes at the reduced congestion price: core_clk (47.9 MHz), tx_clk
  (116.1 MHz) and the two sclk domains; the worst placed paths of each are
  the place to start.
* Reduce the wiring into the congested band between block RAM rows 46 and
  70, which carries the store's write and read buses and the link units: the
  congestion-by-net maps of runs pnr-04 and this run put the store banks, the
  sorter's operation engine, the link beats into the store and the link
  judges at the top.
* Keep the floorplan and the alternate weights; route without time limit
  on four seeds once the estimates pass.
