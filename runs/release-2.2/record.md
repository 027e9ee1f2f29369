# Release runs of release 2.2

`make release-runs` on a clean clone of commit c9cc897, with an empty HOME,
beside a CI dry run, three testbench builds and other runs on the same
machine. The commit holds the store recovery of release 2.2 and the mends of
five defects found at verification: responses accepted no longer counts an
outlier ignored, marks and released symbols are counted where they leave
the lanes, an expired fragment of a link that is not acquired takes the
reason not acquired, the start-up runs after any reset that may have left
the side flags stale (a new core-domain reset synchronizer fed by
`global_rst_n` alone, and an alignment flag in `fh_startup`), and the
crossing check holds a synchronizer bus to its delay as well as its skew.
A first start of the recipe on commit cd1f0f8 was stopped after its
four-state run failed to compile: Icarus refused the judge's new enum
conditional, which commit c9cc897 writes as an assignment of its own.

The steps, from `release/steps`:

| Step | Result | Section below |
|---|---|---|
| `ooc` | pass, every unit above its raised constraint | out-of-context units |
| `seeds` | FAIL: `usb_clk` misses on all four seeds, every other clock met, no hold violation | full place and route |
| `crossings` | pass, 253 of 253 | crossings and pad registers |
| `lvds-skew` | pass | LVDS skew and stop path |
| `seed-checks` | pass on all four seeds | crossings and pad registers |
| `sim-gate`, `sim-gate-selftest` | pass | gate-level smoke |
| `tb-build`, `sim-full-rate`, `sim-full-rate-recovery`, `sim-host-full-rate`, `sim-host-full-rate-recovery` | pass | full-rate cases |
| `coverage` | FAIL in the recipe (stopped), then pass on the same build, see below | line coverage |
| `sim-xcheck` | pass | four-state run |

## Out-of-context units

Clocks a third above target, seed 1, one nextpnr each.

| Unit | LUT4 | FF | DP16KD | Clocks, achieved / constrained MHz |
|---|---|---|---|---|
| store | 6,532 | 2,848 | 104 | core 89.1 / 66.7 |
| sorter | 7,122 | 5,792 | 9 | core 69.2 / 66.7 |
| slot audit | 181 | 66 | 0 | core 137.3 / 66.7 |
| egress side | 2,265 | 3,395 | 4 | core 188.7 / 66.7, sclk 250.9 / 200.0 |
| link | 2,090 | 2,870 | 2 | core 106.2 / 66.7, rx 213.5 / 166.7, tx 174.2 / 166.7 |
| MDIO master | 78 | 34 | 0 | core 151.0 / 66.7 |
| HyperRAM controller | 1,386 | 1,137 | 1 | core 224.9 / 66.7, hram 146.3 / 133.3, usb 173.1 / 133.3 |
| trace unit | 1,211 | 2,100 | 4 | core 119.1 / 66.7, hram 202.3 / 133.3 |
| USB bridge | 392 | 353 | 0 | core 374.1 / 66.7, usb 159.4 / 133.3 |
| stop release | 7 | 11 | 0 | hram 285.6 / 133.3 |

The sorter (7,122 LUT4, 9 block RAMs) and the egress side (2,265 LUT4, 4
block RAMs) stay within the bar of 7,249 and 9 and of 2,366 and 4. The
egress side grew by 108 LUT4 and 45 flip-flops with the mark and symbol
start pulses of the lanes and the held release cycle.

## Full place and route

`nextpnr-ecp5 --85k --package CABGA381 --speed 8` with the LPF, the
floorplan, the static placer and router1, no allow-fail or
allow-unconstrained option, four seeds side by side.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | 64.07 | 62.72 | 62.81 | 60.18 |
| hram_clk | 100.0 | 109.87 | 118.15 | 114.52 | 118.69 |
| hram_clk_90 | 100.0 | 268.53 | 281.06 | 247.16 | 271.59 |
| lowest rgmii_rxc | 125.0 | 164.39 | 162.73 | 160.08 | 169.23 |
| sclk_left | 150.0 | 181.42 | 196.70 | 179.05 | 186.12 |
| sclk_right | 150.0 | 178.99 | 185.15 | 192.01 | 186.85 |
| tx_clk | 125.0 | 152.37 | 152.28 | 155.81 | 152.44 |
| usb_clk | 100.0 | 98.29 FAIL | 92.31 FAIL | 88.10 FAIL | 90.73 FAIL |
| hold violations | | 0 | 0 | 0 | 0 |
| logic cells | | 75,607 | 75,607 | 75,607 | 75,607 |

The design uses 75,607 logic cells of 83,640 (the placement blockage cells
included), 45,432 flip-flops and 145 block RAMs; release 2.1 used 72,596
and 43,573, and the merged recovery design of run pnr-19 74,865 and 44,899.
ecppack packed the bitstreams of all four seeds; none was loaded on a board.

Every seed misses `usb_clk` on the same path, the one that was thinnest in
release 2.1 (0.8 to 1.2 ns) and in run pnr-19 (0.65 to 0.90 ns): from the
TXE# input register in its I/O cell through the bridge's write-edge logic,
the transmit queue's head and its distributed RAM to the output register of
data pad 14, four LUT levels with 8.85 to 9.51 ns of routing in 10 ns.

```
seed 1: usb_clk 10.17 ns / 10.00, 4 levels, routing 8.85 ns
  clk-to-q  0.50  Source usb_txe_n$tr_io$IOL.INFF
  routing   3.06  (126,14) -> (124,68)  u_core.u_usb.write_edge_LUT4_D.C
  routing   1.33  (124,68) -> (123,84)  u_core.u_usb.next_head_LUT4_Z_3.B
  routing   1.64  (123,84) -> (122,68)  u_core.u_usb.tx_queue.0.3$DPRAM_COMB2.A
  routing   1.22  (122,68) -> (124,78)  u_core.u_usb.data_out_next_LUT4_Z_11.C
  routing   1.60  (124,78) -> (126,56)  g_usb_data[14].u_data IOL.TXDATA0
```

The USB bridge's RTL is unchanged since release 2.1. The TXE# pad sits in
row 14 and the data pads between rows 11 and 77 of the right edge, and the
bridge's logic is placed around row 68 to 84, so the first hop alone takes
3.06 ns. The right egress side, which shares the right edge (its worst
`sclk_right` path on seed 1 runs between rows 31 and 73), grew with the
lane event pulses, the 13-event crossing source and the held release
cycle, and the design by 742 logic cells over run pnr-19. That the
bridge's placement moved for this reason was not shown; only a picture of
run pnr-19's placement was kept, not its placed netlist. The path's four LUT levels from a pad register
to another pad register in one 10 ns cycle, across pads 66 rows apart, are
the cause on every seed; the fix (a floorplan region for the bridge beside
its pads, or a register stage between the TXE# sample and the queue head,
which changes the FT600 pin timing and its model) was not made in this run.

## Crossings and pad registers

The crossing check lists 253 crossings between 15 clocks on the committed
seed (199 synchronizer, 17 held, 2 marker, 11 clock stopped, 20 reset
request, 4 related, none unknown), each within its bound, and `seed-checks`
finds the same on the other three seeds. The 91 synchronizer buses are now
held to both figures; the largest bus delay on seed 1 is 5.69 ns. The two
new held buses, the release cycles of the last symbol start of each side,
arrive within 2.52 ns (left) and 2.07 ns (right) of their 20 ns bound. Every
USB pad register is in its I/O cell on every seed (55 of 55).

## LVDS skew and stop path

| Seed | Side-to-side skew, ns (against 1.667) | Stop releases apart, ns (against 1.4) |
|---|---|---|
| 1 | 1.288 | 0.433 (`hram_clk` rising) |
| 2 | 1.288 | 0.590 (`hram_clk` falling) |
| 3 | 1.288 | 0.343 (`hram_clk_90` rising) |
| 4 | 1.288 | 0.312 (`hram_clk` rising) |

Both rest on the assumed PLL, board and spine figures of the pin plan.

## Full-rate cases

`tb-build` built the testbench, then the four cases ran side by side on it:

```
full_rate PASS sim=PASS check=PASS sim_s=491 check_s=1 fragments judged       1344;symbols released       31;
full_rate_recovery PASS sim=PASS check=PASS sim_s=536 check_s=1 fragments judged       1664;symbols released       36;
host_full_rate PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=896 check_s=3 AGREE 3488 records, 0 mismatching, 8 undetermined, 0 damaged;
host_full_rate_recovery PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=972 check_s=2 AGREE 3839 records, 0 mismatching, 8 undetermined, 0 damaged;
```

In `full_rate_recovery` a list entry is lost at a take on all eight
saturated links; the slot audit finds it (slot 16), the recovery drains
and rebuilds with an outage of 11,878 ticks against the bound of 16,630,
cuts off 209 fragments, reclaims 136 pages and 8 descriptors, leaves the
store whole (3,071 pages and 256 descriptors free at rest) and every link
acquired, and the worst insertion is 359 ticks against 512. The model
agrees on every fragment.

## Gate-level smoke

`sim-gate` passed: `smoke` on the synthesized netlist, judged by the reference
model, 80 fragments judged and 13 symbols released. Its self-test reported
the planted netlist fault (link 3's estimate 1915 against 1913) and its probe
check rejected the dangling probe.

## Line coverage

The recipe's coverage step would have failed whatever the figure: it
required every short case to pass, so the three listed known misses failed
it. The step was stopped after its build, commit 167168f makes a listed
miss fail there as under `make sim` and still count its coverage, and the
cases then ran on the same coverage build (commit c9cc897's RTL and cases)
with the recipe's clone moved to that commit. The summary then failed on
its own list of files without line points: `fh_store` gained a point with
the recovery's custody assertions. Commit ef0a734 takes it off the list,
and the summary of the same data passes:

```
Total: 3985 of 4120 lines, 96.7%, bar 90%: PASS
```

That is 3,985 of 4,120 lines against the bar of 90%, over 88 short cases
(85 passing, the 3 listed misses failing as listed). The host-mode cases
are not in the coverage build. The lowest counted files are the piped
SECDED decoder (20 of 54 lines) and `fh_secded_dec`, `fh_secded_enc` and
`fh_crc32_term`, whose few lines lie in functions evaluated at elaboration
(0 of 5, 10 and 7). The 135 missed lines were not examined one by one.

## Four-state run

`sim-xcheck` passed: no unknown on a driven output after its domain's reset,
with the pad register comparisons compiled in and the start-up's alignment
flag watched, and its self-test reported the forced unknown on link 3.

## Placement

`placement.png` is seed 1's placement.
