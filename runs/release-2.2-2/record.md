# Second release runs of release 2.2

`make release-runs` on a clean clone of commit 3b3d1ec, beside a top-level
testbench run in another checkout. Against the first run (release-2.2,
commit c9cc897) the commit mends two defects.

* The event crossings that carry marks, released symbols, late starts,
  underruns, lane and trace ECC events and read retries into the core
  counted events again after a reset of one end. A core reset cleared the
  synchronizer, and the core took its reset value as the count already
  seen, so a source count of 1 to 8 was counted again. A reset of a side,
  of `hram_clk` or of `usb_clk` alone set the source count back to zero,
  which the core counted as up to 8 new events. The source count now takes
  `global_rst_n` alone through a reset synchronizer of its own, and the core
  takes the count it sees on the third edge after its reset as already
  counted (commit d6d05d5). The two reset stages that fed the side
  crossings' sources are gone, and the side's held release cycle has no
  reset.
* `usb_clk` missed 100 MHz on every seed of the first run. Synthesis had
  merged the two reads of the transmit queue (the head word and the word
  after it) into one read at the next head, so TXE# reached the data pads
  through the write-edge logic, the head pointer and the distributed RAM.
  The queue is now kept in two copies read at registered addresses, and the
  data, data enable, last-word and queue-flag values are built for a
  confirmed and for a refused word before TXE# selects between them
  (commit 617ba18). Out of context every pad register is now at most two
  LUT levels behind the TXE# register, four before. The FT600 pin timing is
  the same cycle for cycle.

The floorplan took the left side's reset stage by its name prefix, which
synthesis now also gives to cells of the reset request's fan-in, so the
first trial stopped with 25 flip-flops under the prefix. Commit bb5ef4f
takes the stage by the name of its flip-flop. A trial of the four seeds on
the working tree of that commit, the RTL of 3b3d1ec, gave the same figures
as this run on every clock of every seed.

The steps, from `release/steps`:

| Step | Result |
|---|---|
| `ooc` | pass, every unit above its raised constraint |
| `seeds` | pass, every clock met on all four seeds, no hold violation |
| `crossings`, `seed-checks` | pass, 251 of 251 on every seed, 55 of 55 USB pad registers in their I/O cells |
| `lvds-skew` | pass on every seed |
| `sim-gate`, `sim-gate-selftest` | pass |
| `tb-build`, `sim-full-rate`, `sim-full-rate-recovery`, `sim-host-full-rate`, `sim-host-full-rate-recovery` | pass |
| `coverage` | pass, 96.7% |
| `sim-xcheck` | pass |

## Out-of-context units

Clocks a third above target, seed 1, one nextpnr each.

| Unit | LUT4 | FF | DP16KD | Clocks, achieved / constrained MHz |
|---|---|---|---|---|
| store | 6,532 | 2,848 | 104 | core 89.1 / 66.7 |
| sorter | 7,122 | 5,792 | 9 | core 69.2 / 66.7 |
| slot audit | 181 | 66 | 0 | core 137.3 / 66.7 |
| egress side | 2,276 | 3,395 | 4 | core 196.5 / 66.7, sclk 255.8 / 200.0 |
| link | 2,090 | 2,870 | 2 | core 106.2 / 66.7, rx 213.5 / 166.7, tx 174.2 / 166.7 |
| MDIO master | 78 | 34 | 0 | core 151.0 / 66.7 |
| HyperRAM controller | 1,395 | 1,144 | 1 | core 228.8 / 66.7, hram 135.3 / 133.3, usb 159.7 / 133.3 |
| trace unit | 1,209 | 2,103 | 4 | core 114.5 / 66.7, hram 210.7 / 133.3 |
| USB bridge | 435 | 358 | 0 | core 405.8 / 66.7, usb 159.7 / 133.3 |
| stop release | 7 | 11 | 0 | hram 285.6 / 133.3 |

The sorter and the egress side stay within the bar of 7,249 LUT4 and 9
block RAMs and of 2,366 and 4. The USB bridge grew by 43 LUT4 and 5
flip-flops with the second queue copy and the values built for both
outcomes. The HyperRAM controller's `hram_clk` fell from 146.3 to 135.3
MHz, still within its raised constraint; the cause was not traced.

## Full place and route

`nextpnr-ecp5 --85k --package CABGA381 --speed 8` with the LPF, the
floorplan, the static placer and router1, no allow-fail or
allow-unconstrained option, four seeds side by side.

| Clock | Target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 | release-2.2, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 50.0 | 59.06 | 60.33 | 63.36 | 61.52 | 64.07 |
| hram_clk | 100.0 | 118.95 | 117.21 | 110.67 | 115.87 | 109.87 |
| rgmii_rxc (worst of 8) | 125.0 | 155.45 | 170.27 | 144.51 | 145.33 | |
| sclk_left | 150.0 | 181.98 | 177.43 | 189.00 | 177.37 | |
| sclk_right | 150.0 | 182.22 | 165.18 | 183.08 | 160.31 | |
| tx_clk | 125.0 | 150.17 | 162.95 | 160.28 | 153.16 | |
| usb_clk | 100.0 | 104.03 | 102.74 | 108.75 | 104.35 | 98.29 FAIL |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| logic cells | | 75,697 | 75,697 | 75,697 | 75,697 | 75,607 |

`hram_clk_90` is met at 239.69 MHz or more on every seed; `build/pnr/seeds.md`
has every clock. The design uses 75,697 logic cells of 83,640 (the placement
blockage cells included) and 45,454 flip-flops. ecppack packed the
bitstreams of all four seeds; none was loaded on a board.

No seed's worst `usb_clk` path now runs from pad register to pad register.
The worst paths end at the bridge's own registers, and routing is most of
each, because the bridge's logic lies along some 60 rows of the right edge
between its pads:

```
seed 1: 9.61 ns, a usb_clk register of u_hram -> the bridge's command and queue logic -> a bridge register, 2.03 ns logic, 7.58 ns routing
seed 2: 9.73 ns, TXE# input register -> a register of the bridge's last-word logic, 1.40 ns logic, 8.33 ns routing
seed 3: 9.19 ns, transmit tail -> enable of the reply word register, 2.16 ns logic, 7.04 ns routing
seed 4: 9.58 ns, transmit head -> a usb_clk register of u_hram, 2.16 ns logic, 7.43 ns routing
```

The margin is 0.27 to 0.80 ns. A floorplan region for the bridge was not
tried.

## Crossings and pad registers

The crossing check lists 251 crossings between 15 clocks on the committed
seed (199 synchronizer, 17 held, 2 marker, 11 clock stopped, 18 reset
request, 4 related, none unknown), each within its bound, and `seed-checks`
finds the same on the other three seeds. The two reset requests of the
removed event stages are gone. The event crossings' source counts take
`global_rst_n`, which no register drives, so their new synchronizers add no
crossing. The held release cycles of the last symbol start arrive within
2.56 ns (left) and 2.19 ns (right) of their 20 ns bound, behind the
13-event crossings. Every USB pad register is in its I/O cell on every seed
(55 of 55).

## LVDS skew and stop path

| Seed | Side-to-side skew, ns (against 1.667) | Stop releases apart, ns (against 1.4) |
|---|---|---|
| 1 | 1.288 | 0.396 (`hram_clk` falling) |
| 2 | 1.288 | 0.414 (`hram_clk` falling) |
| 3 | 1.288 | 0.291 (`hram_clk_90` falling) |
| 4 | 1.288 | 0.286 (`hram_clk` rising) |

Both rest on the assumed PLL, board and spine figures of the pin plan.

## Full-rate cases

```
full_rate PASS sim=PASS check=PASS sim_s=274 check_s=1 fragments judged       1344;symbols released       31;
full_rate_recovery PASS sim=PASS check=PASS sim_s=322 check_s=0 fragments judged       1664;symbols released       36;
host_full_rate PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=626 check_s=1 AGREE 3488 records, 0 mismatching, 8 undetermined, 0 damaged;
host_full_rate_recovery PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=673 check_s=1 AGREE 3839 records, 0 mismatching, 8 undetermined, 0 damaged;
```

`full_rate_recovery` gives the figures of the first run: outage 11,878
ticks against 16,630, 136 pages and 8 descriptors reclaimed, 3,071 pages
and 256 descriptors free at rest, worst insertion 359 ticks against 512.

## Gate-level smoke

`sim-gate` passed: `smoke` on the synthesized netlist, judged by the
reference model, 80 fragments judged and 13 symbols released. Its self-test
reported the planted netlist fault (link 3's estimate 1915 against 1913) and
its probe check rejected the dangling probe.

## Line coverage

```
Total: 3991 of 4126 lines, 96.7%, bar 90%: PASS
```

That is 3,991 of 4,126 lines against the bar of 90%, over 90 short cases
(87 passing, the 3 listed misses failing as listed). `fh_event_cross` has
all 19 of its lines hit and `fh_usb_bridge` 228 of 231. The host-mode cases
are not in the coverage build. The lowest counted file is still the piped
SECDED decoder (20 of 54 lines), whose tree mask functions run at
elaboration only. The 135 missed lines were not examined one by one.

## Four-state run

`sim-xcheck` passed: no unknown on a driven output after its domain's
reset, and its self-test reported the forced unknown on link 3.

## Placement

`placement.png` is seed 1's placement.
