# pyracantha-fh

Pre-silicon prototype of a C-RAN pooling chip's fronthaul delay compensator
and symbol aligner. The subsystem is chip-style SystemVerilog RTL; a
prototype shell maps it onto an LFE5U-85F-8BG381 with eight gigabit RGMII
links, sixteen LVDS pairs to the baseband pool board, a HyperRAM and a USB
FIFO bridge.

Each link estimates its one-way delay from a two-way timestamp exchange and
judges every fragment against a receive window. Fragments are held in a
twelve-bank SECDED symbol store, ordered by a deadline sorter and released
on all eight egress lanes at a fixed offset from their symbol's deadline.
The specification is in `doc/spec.rst`; ports, registers and the outcome of
colliding requests are in `doc/interface.rst`. The host tool `host/fh-host`
brings the board up over the USB FIFO, shows its state, captures the trace
and judges it with the reference model (`doc/host.rst`, and the lab guide
`doc/lab_guide.rst`).

## Test command

```
make test
```

`make test` runs, on a clean checkout with the tools on the PATH:

| Step | Target |
|---|---|
| Verilator lint of `fh_core` with `-Wall` | `lint` |
| reference model unit tests, and the same tests against every wrong variant of the model | `model-test`, `model-mutants` |
| cell library testbenches (chip models and ECP5 mappings, Verilator and Icarus) and their failing-variant runs | `cells-test` |
| shell testbench, pin plan checks and broken-shell runs | `shell-test` |
| link, store, sorter, egress, USB bridge, register block, trace unit, HyperRAM controller and event crossing testbenches | `link-test`, `store-test`, `sorter-test`, `egress-test`, `usb-test`, `regs-test`, `trace-test`, `hram-test`, `events-test` |
| short top-level cases against the reference model, and the testbench self-tests | `sim`, `sim-selftest` |
| host-mode cases: the host tool brings the top level up and captures the trace through the FT600 pins, judged by the tool and by the testbench's answer key, with planted faults | `sim-host` |
| host tool unit tests and smoke tests | `host-test`, `host-selftest` |
| register map against the interface manual, the register block and the generated files, and its planted disagreements | `check-regmap`, `check-regmap-selftest` |
| four-state Icarus run of the top level with no unknown on a driven output after its domain's reset, and its self-test | `sim-xcheck` |
| synthesis of the whole design (Yosys `read_slang`, `synth_ecp5`) and a pack for the device (nextpnr-ecp5 `--pack-only`), with the USB pad registers checked in their I/O cells | `synth`, `pack`, `check-io-registers` |
| pin plan and flow settings checks | `check-pins`, `check-flow-settings` |
| planted faults, each of which a check must catch | `mutants-test`, `mutants` |

`.ci/run` installs what it needs from Debian's packages and calls
`make -j12 test`.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models with rumur (record in `runs/model/`) |
| `make sim-full-rate` | the full-rate top-level case |
| `make sim-host-full-rate` | the full-rate case driven by the host tool, with the trace captured through the whole run |
| `make sim-full-rate-recovery`, `make sim-host-full-rate-recovery` | the full-rate case with a store recovery mid-run, and its host-mode form capturing through the recovery |
| `make sim-trace_readout_full` | the full-rate trace readout case, twenty trace reads a millisecond apart under random FT600 flags |
| `make coverage` | line coverage of the RTL under the short top-level cases, against the 90% bar |
| `make sim-gate`, `make sim-gate-selftest` | the smoke case on the synthesized netlist against the reference model, and the same build with a planted stuck-at fault that the model must report |
| `make ooc` | out-of-context place and route of the store, sorter, egress side, link, MDIO master, HyperRAM controller, trace unit and USB bridge |
| `make pnr`, `make seeds` | full place and route with the LPF on the committed seed, and on it and three others |
| `make release-runs` | `ooc`, `seeds`, the clock-crossing check, the LVDS skew check (`lvds-skew`), the per-seed checks and `sim-gate` with its self-test in sequence, with `sim-full-rate`, `sim-host-full-rate`, `coverage` and `sim-xcheck` beside them |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, host tool manual, lab guide, pin and clock plan, cell library, verification manual, models, flow, planted faults, design review |
| `host/` | host tool `fh-host` (package `fhhost`), its unit tests and smoke tests |
| `regmap/` | the machine-readable register map |
| `rtl/core/` | subsystem RTL (`fh_core`, `fh_clocks` and the units) |
| `rtl/common/` | SECDED, CRC, crossings, FIFOs and the beat buses between units |
| `rtl/cells/chip/` | chip cell models (SRAM macros, clock gate, divider, clock stop, synchronizers) |
| `rtl/cells/ecp5/` | prototype mapping of the same cells onto ECP5 primitives |
| `rtl/shell/` | FPGA top level, PLLs and I/O primitives |
| `constraints/` | pin plan source and the generated LPF |
| `flow/` | synthesis script, block RAM floorplan and place-and-route targets |
| `model/` | bit-exact Python reference model and its unit tests |
| `murphi/` | Murphi models of the delay exchange, the sorter pipeline and the USB bridge's FT600 pins |
| `tb/` | testbenches (cells, shell, units, top level) |
| `tests/cases/` | top-level test cases |
| `tests/mutants/` | planted-fault table and flow settings table |
| `runs/` | run records |
| `scripts/` | pin plan, flow report, pack, register map and planted-fault scripts |

## Status

### Release 2.2

Release 2.2 makes the store recover in place from a leak of pages or
descriptors (a drain, then a rebuild of the free list and the descriptor
pool), adds the slot audit and the walk poison, and keeps every link's
acquisition, the time base, the egress and the trace through a recovery.
It also mends five defects found at verification: the responses-accepted
counter counted outliers ignored, marks and released symbols were counted
when the sorter wrote them rather than when they left the lanes, an expired
fragment of a link that is not acquired took the reason expired, the
start-up took its shortcut on stale alignment state after a lock loss or a
core reset in its stop step, and the crossing check held a synchronizer bus
to its skew alone. The first release runs (release-2.2, commit c9cc897)
met every target but `usb_clk`; the second (release-2.2-2, commit 3b3d1ec) met every target after
two more mends, of event counts replayed after a reset of one end of an
event crossing and of TXE# reaching the USB data pads through the transmit
queue. One more defect was then mended: a start-up that ended between the
takes of one symbol let the lanes that took after it wait on a release cycle
of the old offset, and a start-up that met lanes waiting on a release left
them waiting, without training, in the new time base. Every lane of a symbol
now follows the side state sampled at the take of link 0, and the start-up
resets both sides' logic while it clears their counters. On the way the
operation engine's lane budget decision was shortened, because the sorter
fell below its out-of-context constraint, and the USB bridge's queue took a
copy of its own of the write edge, because `usb_clk` missed on the committed
seed. The third release runs, on a clean clone of commit d25c764 (record
`runs/release-2.2-3/record.md`), are the ones below. Commits after d25c764
change only the documents and the run records. No ECO or layout-fix script
has been needed, so none is kept.

| Target | Figure | Run, commit | Result |
|---|---|---|---|
| every clock with hold on the committed seed and at least one other, all four reported, no allow-fail or allow-unconstrained option | every clock met with no hold violation on the committed seed 1 and on seed 3; `usb_clk` 106.04 and 106.32 MHz there and 99.50 and 98.13 MHz on seeds 2 and 4 (0.05 and 0.19 ns short), against 100; `core_clk` 65.41 to 68.43 MHz against 50 (59.06 on seed 1 of release-2.2-2); `sclk_right` 167.00 to 189.39 MHz against 150; no hold violation on any seed | release-2.2-3, d25c764 | met; `usb_clk` missed on seeds 2 and 4, where release-2.2-2 met it on all four |
| out-of-context units a third faster than their clocks | ten units, each above its raised constraint; sorter 77.9 MHz against 66.7 (65.18 on e111374 before the budget decision was shortened), HyperRAM controller `hram_clk` 135.3 against 133.3 | release-2.2-3, d25c764 | met |
| sorter and egress side within the bar (7,249 LUT4 and 9 block RAMs; 2,366 LUT4 and 4 block RAMs) | sorter 7,196 LUT4 and 9 block RAMs; egress side 2,276 LUT4 and 4 block RAMs | release-2.2-3, d25c764 | met |
| every crossing listed, synchronized and bounded in the routed delays, a bus on skew and delay | 251 crossings between 15 clocks, none unknown, each within its bound on all four seeds; the two held release-cycle buses at 2.41 and 2.40 ns of 20; the sides' reset requests from their new register at 7.36 to 9.18 ns of 20; `flow-test` fails a Gray bus made 25 ns late | release-2.2-3, d25c764; 08de6cf | met |
| LVDS sides within one bit time, stop releases within 1.4 ns, every seed | skew 1.288 ns against 1.667 on all four seeds; stop releases at most 0.446, 0.274, 0.275 and 0.238 ns apart | release-2.2-3, d25c764 | met on assumed figures |
| USB pad registers in their I/O cells | 55 of 55 on every seed | release-2.2-3, d25c764 | met |
| store recovery at full rate | `full_rate_recovery`: eight saturated links, outage 11,878 ticks against 16,630, 136 pages and 8 descriptors reclaimed, every link acquired, worst insertion 359 ticks against 512, the model agreeing on every fragment; `host_full_rate_recovery` agrees with the answer key on all 3,839 records | release-2.2-3, d25c764 | met |
| full-rate cases | `full_rate` (1,344 fragments judged, 31 symbols released); `host_full_rate` agrees on all 3,488 records | release-2.2-3, d25c764 | met |
| review rows 39 to 43 (findings 23 to 27), each closed by its test or run | rows 39 to 41 closed (the recovery model and `recovery_drain_edge`; `full_rate_recovery` and `host_full_rate_recovery` in the release run); rows 42 and 43 open: no word waits for pages in `recovery_free_list`, and `recovery_audit` plants a smaller page count, not a dropped descriptor | CI dry run of 5cd2439; release-2.2, c9cc897 | partly met |
| the five defects found at verification mended, each with a case that fails before and passes after | `responses_accepted`, `release_off_marks`, `late_start_marks` and `judge_not_acquired` fail on f4cc3ec and pass on the mended RTL; `release_off_mark` and the egress side testbench's skipped-mark checks; the start-up testbench's whole-chip reset with a slipped edge clock and core reset in STOP with skewed stop releases fail on the old `fh_startup`; `flow-test`'s late bus fails on the old crossing check; the link testbench's responses total and judge reason | a0a1016, 99c0571, d443082, 08de6cf, f14bb81 | met; top-level cases of a PLL lock drop not in the tree |
| counted events not replayed after a reset of one end, and `usb_clk` met, each mend with a case that fails before it | `core_reset_marks` (four marks a lane, then a core reset) and `side_reset_marks` (a right side reset after eleven marks, a left one after thirteen) fail on ce239b3 with every mark counter of the reset side or of all links replayed and pass on the mended crossing; `events-test` replays after a destination reset at source counts 1 to 8 on the old crossing and passes on the new one, with M020; `usb_clk` met on every seed | 4aec5f8, d6d05d5, 171fc34, 617ba18; release-2.2-2, 3b3d1ec | met; the `hram_clk` and `usb_clk` crossings are tested in the unit testbench only, and `usb_clk` on every seed held in release-2.2-2, not in release-2.2-3 (first row) |
| every lane of a symbol on the side state of the take of link 0, and no lane through a start-up on an entry of the old time base, with cases that fail before the mend | `startup_in_takes` (start-ups that end from 34 ticks before to 56 ticks after the take of link 0, a further start-up and one with a load) and `startup_lanes_waiting` (start-ups while every lane waits on a release) fail on d14632e with lanes 1 to 7 waiting on a release cycle of the old offset, `COUNT[12]` short of the skipped symbol and lanes sending no training after a restart, and pass on the mended RTL | bc3c8fa, e111374, ce4ec41, d738851; CI dry run of d25c764 | met; the late starts that a load in the same write could count were not reproduced on the old RTL |
| specification, interface manual and register map before the RTL, then as built | the recovery written before its RTL (b655438) and brought to it (9f56753, e609535), drain bound 13,522 ticks and outage 16,596 ticks derived from the registers; eleven missing or false statements found at verification corrected (80439c3); `check-regmap` passes | b655438, e609535, 80439c3 | met |
| reference model and host tool | recovery rules, `status`, `trace decode`, `trace check` and `recover`; 68 model and 44 host unit tests written from the manuals by another hand; the model's check now compares responses accepted and outliers, and counts marks and symbols at the lanes | CI | met |
| top-level cases | 23 short recovery cases and 3 self-tests, the cases of the five mends, `core_reset_marks`, `side_reset_marks`, `startup_in_takes` and `startup_lanes_waiting`, in `make sim`; 3 listed misses (known issues) | CI dry run of d25c764 | met but the listed misses |
| open checks of the release 2.1 review | `host_ring_wrap` crosses the 20-bit wrap from a testbench preset; the comparison counts undetermined and damaged records; no literal register address left in the testbench, checked; the 17-cycle recovery read bound monitored at the top level | cases-03, 9fb307f | met; the held-back walk-copy write is reached in the store testbench only |
| reset trees for the far reset fan-outs | reset stages for both egress sides and the HyperRAM side; each event crossing's source count has a reset synchronizer of its own; no reset net is the worst path of `sclk_left`, `sclk_right` or `hram_clk` on any seed | pnr-18, 366baa6; release-2.2-2, 3b3d1ec | met |
| planted faults on the mended lines | M016 to M019, each caught by the link, egress side or start-up testbench; M020 on the event crossing's settling count, caught by `events-test` | f14bb81, e99b79c | met |
| Murphi model of the drain and rebuild | 53 model runs as expected, 4 min 0 s quiet, 6 min 52 s loaded, over the five-minute limit | `runs/model/record.md`, 3e8f4b8 | met but over time when loaded |
| line coverage at least 90% | 4,003 of 4,138 lines, 96.7%, over 92 short cases on the release run's coverage build, the three listed misses failing as listed | release-2.2-3, d25c764 (run again at `-j12` after the release target stopped) | met |
| gate-level smoke test | `smoke` passes on the synthesized netlist judged by the reference model (80 fragments judged, 13 symbols released); its self-test's planted netlist fault reported and dangling probe rejected | release-2.2-3, d25c764 (run again after the release target stopped) | met |
| four-state run with no unknown control output after reset | `sim-xcheck` with its self-test, the start-up's alignment flag watched | release-2.2-3, d25c764 | met |
| bitstream packs | ecppack packed all four seeds; `make pack` in CI | release-2.2-3, d25c764 | met; not loaded on a board |
| CI | `.ci/run` on a clean clone of commit d25c764 with an empty HOME passed in 47.2 minutes beside the release runs, with every short case, self-test and host-mode case passing but the three listed misses and every planted-fault row caught | CI dry run of d25c764 | passed; the 20-minute aim not met |

Release 2.2 therefore meets every release check of the sign-off on the
third run, `usb_clk` by the release rule of the committed seed and one
other. The release target stopped during its gate-level step, when its
coverage step was to be restarted at higher parallelism, so the gate-level
smoke run, its self-test and the coverage run were made again in the same
clone (record). Review rows 42 and 43, the three listed misses, the
model's run time when loaded, `usb_clk` on seeds 2 and 4 and the known
issues below stay open.

### Release 2.1

Release 2.1 was made on a clean clone of commit 9da53b5 (record
`runs/release-2.1-2/record.md`), where every release rule is met and all
twelve steps of the release runs pass. It adds to release 2.0 (commit
8796b2d, record `runs/release-2.0/record.md`) the lab bring-up kit: the
register map with its generated constants and check, the host tool
`fh-host` with its unit tests, the host mode of the top-level testbench with
its cases, the USB pad registers in the I/O cells, the two open checks of
the release 2.0 review and the lab guide. The subsystem's function is
unchanged except for one fix that the host mode found (lanes leaving
training on a start-up written together with `release_enable`, commit
c651d73). The first release 2.1 run (record `runs/release-2.1/record.md`,
commit 47e31d3) missed `sclk_left` on the committed seed by 2 ps through
the lane buffer's SECDED syndrome; commit 821b7b7 splits the syndrome trees
over a front register without moving the decoder's output cycle, and the
second run meets every clock on all four seeds. Two faults of the release
recipe found on the way (a step helper that stopped under the `-u` shell,
and the two full-rate cases remaking the testbench's case list side by
side) are fixed in commits 8e4f264 and 9da53b5. Commits after 9da53b5
change only the documents and the run records. Every figure names
its run and commit; the run records are in `runs/`.

### Release 2.1 targets

| Target | Figure | Run, commit | Result |
|---|---|---|---|
| every clock with hold on all four seeds, no allow-fail or allow-unconstrained option | all four seeds meet every clock with no hold violation; `sclk_left` 160.10, 161.73, 183.86 and 175.04 MHz against 150; `usb_clk` 108.6 to 114.1 MHz against 100; `core_clk` 56.35 MHz on seed 1 | release-2.1-2, 9da53b5 | met |
| out-of-context units a third faster than their clocks, the USB bridge a third faster again | nine units, each above its raised constraint; egress side `sclk` 248.0 MHz against 200; USB bridge `usb_clk` 159.4 MHz against 133.3 | release-2.1-2, 9da53b5; ooc-14 | met |
| sorter and egress side within the second release's bar (7,249 LUT4 and 9 block RAMs; 2,366 LUT4 and 4 block RAMs) | sorter 7,063 LUT4, 9 block RAMs, unchanged; egress side 2,157 LUT4 (6 more for the split decoder), 4 block RAMs | release-2.1-2, 9da53b5 | met |
| every crossing listed, synchronized and bounded in the routed delays | 226 crossings between 15 clocks, none unknown, each within its bound on all four seeds | release-2.1-2, 9da53b5 | met |
| LVDS sides within one bit time, stop releases within 1.4 ns, every seed | skew 1.288 ns against 1.667 on all four seeds; stop releases at most 0.347, 0.145, 0.163 and 0.607 ns apart | release-2.1-2, 9da53b5 | met on assumed figures |
| review rows 34 to 38 (findings 18 to 22) in the design review table, each closed by its test or run | rows 34 to 37 closed in simulation by the host-mode cases; row 38 closed by the packing check on every seed, its planted failure in `flow-test`, the twin comparisons and the hold row of the pin plan | host-02, c651d73 on 22f2f89; release-2.1, 47e31d3 and release-2.1-2, 9da53b5 | met, row 38 on assumed I/O figures |
| one machine-readable register map, the RTL's constants and the host table generated from it, a CI check against the manual, the RTL and the host table, seen to fail | `regmap/registers.json`, `scripts/regmap/generate.py`; `check-regmap` in CI, and `check-regmap-selftest` with 14 planted disagreements, each reported; two wrong rows of the manual found and corrected; `fh_regs` proved equal to its version before | CI dry runs of 6888075 and 4e28065 | met |
| host tool with the commands of the architecture, two transports, unit tests from the manual by another hand, pointer wrap and damaged records | `host/fh-host`: reg, status, phy, bringup, trace capture, decode, check, run; simulation transport in lock step; FT600 transport through D3XX loaded at run time, never run; 113 unit tests (`host-test`) and 50 smoke tests (`host-selftest`) passing, the unit tests catching 17 faults planted in copies of the tool | CI dry run of 6888075 | met; FT600 transport never run |
| host mode of the top-level testbench, short case in CI, run twice with one seed identical | `host_short`: bring-up of all eight links, both classes, capture with the identity closed at the quiet end, trace check agreeing with the answer key on all 1,315 records; the repeat gives 422 equal frames and 1,315 equal records | host-02; CI dry run of 6888075 | met |
| full-rate host-mode case with the release runs | `host_full_rate`: eight saturated links, both classes, delay spread at the window's edge, capture through the whole run, identity closed at the quiet end, agreement on all 3,487 records | release-2.1-2, 9da53b5 | met |
| planted faults of the host mode, each reported | late rule one tick off: tool and answer key name the same 16 records; a reply word dropped: capture reports one record lost; one PHY without link: `bringup` fails at `phy-link` naming link 5; a tool wait expiring in simulated time: `bringup` fails at `acquire` | host-02; CI dry run of 6888075 | met |
| USB pins in the I/O cells with fabric twins, a packing check seen to fail, the budget with I/O register figures and an input hold row | 55 of 55 pad registers in their I/O cells, packed (CI) and routed (every seed); `flow-test` shows the check failing with the WR# register left in the fabric; pin plan budget with an 88-tap input delay and 0.63 ns of input hold margin on assumed figures | release-2.1-2, 9da53b5; pnr-17 | met on assumed figures |
| release 2.0 open checks seen to fail at the top level | `selftest_usb_sent_unconfirmed` and `selftest_usb_refused_dropped` on planted bridges; `selftest_reserve_edge` on a sorter refusing at the limit; `usb_refusals` checks R after every reply | CI dry run of 6888075 | met |
| lab guide | `doc/lab_guide.rst`: board needs, loading (command not run), board file, every command with output from a host-mode session, failures and counters, first bring-up | host-02 | met |
| line coverage at least 90% | 3,697 of 3,834 lines, 96.4%, every one of the 60 short cases passing under the coverage build | release-2.1-2, 9da53b5 | met |
| gate-level smoke test | `smoke` passes on the synthesized netlist judged by the reference model; its self-test's planted netlist fault reported and dangling probe rejected | release-2.1-2, 9da53b5 | met |
| four-state run with no unknown control output after reset | `sim-xcheck` with the pad register comparisons, and its self-test | release-2.1-2, 9da53b5 | met |
| full-rate case | `full_rate` passes (1,344 fragments judged, 31 symbols released) | release-2.1-2, 9da53b5 | met |
| bitstream packs | ecppack packed the bitstreams of all four seeds; `make pack` in CI | release-2.1-2, 9da53b5 | met; not loaded on a board |
| every port with its pin and I/O standard | 158 ports on 176 pins, each with site, bank, VCCIO and I/O type | `make check-pins`, in CI | met |
| CI | `.ci/run` on a clean clone with an empty HOME passed in 14.5 minutes alone on the machine against the aim of 20, every short case, self-test and host-mode case passing and all 81 model variants caught; on commit 8e4f264 it passed in 20.7 minutes beside the release runs | CI dry runs of 032db50 and 8e4f264 | met |

### Met

* Specification, interface manual (ports, registers, the host protocol and
  84 rows of meeting requests, each with its outcome or the statement that
  the order is free), design review table, cell library, pin, bank, clock
  and reset plan with every domain's source, reset and the effect of its
  reset alone, I/O budgets, verification, model, flow (floorplan and
  placement blockage with their reasons) and planted-fault manuals in
  `doc/`.
* Murphi models of the delay exchange, of the sorter pipeline with the
  two-class list entry, of the USB bridge's FT600 pins and of the store
  recovery's drain and rebuild, checked by `make model`: the four models
  find no error and each variant gives its expected result, 53 runs in all
  (`runs/model/record.md`, commit 3e8f4b8).
* Bit-exact reference model with its unit tests, each rule seen to fail under
  at least one wrong variant of the model (`make model-mutants`).
* Every unit of the subsystem at full size in chip-style RTL: eight links,
  the 12-bank SECDED store, the deadline sorter with eight lane engines, two
  egress sides of four lanes with control fragments ahead of data and a
  mark per short class, start-up with a stop release per side on four
  phases and a two-sided marker check, the register block with 224 counters,
  the trace unit with the HyperRAM controller and PHY (8 MiB ring,
  calibration against a written pattern, read retries, a committed read
  pointer that survives a `usb_clk` reset, discarded records counted), the
  clause 22 MDIO master at `core_clk` / 24 and the USB bridge. Each memory
  acts on an uncorrectable word as the Memory errors table states, and
  descriptor and allocation-entry errors no longer return pages of live
  fragments (review row 19). `fh_core` lints clean with Verilator `-Wall`.
* Design review rows 18 to 20 and 23 to 25 closed in simulation: the read
  capture sweep over tCKD 1.0 to 5.5 ns at 20, 25 and 30 ps taps with 0.75 ns
  of input skew compares every burst (run hram-sweep-01, smallest budget
  margin 0.08 ns at 20 ps), and the ring reset cases pass with each failing
  on its planted fault (run cases-02).
* Top-level testbench against the reference model with the HyperRAM device
  model and eight PHY models with a link state: every short case, self-test
  and host-mode case passes in the CI dry run of d25c764 but the three
  listed known misses (known issues). Unit testbenches
  of every unit, the register block over all 224 counters and the HyperRAM
  controller included, each with planted faults it must report.
* Host tool manual (`doc/host.rst`), lab guide (`doc/lab_guide.rst`) and
  the trace accounting identity in the interface manual; the register map in
  `regmap/` with its generator and check.
* Planted faults: the active rows of `tests/mutants/table.csv` are each
  caught by CI, M004 is marked equivalent (`doc/mutants.rst`).

### Known issues

| Item | Status and reason |
|---|---|
| Full-design timing margin | The third release 2.2 run (release-2.2-3, commit d25c764) meets every clock with no hold violation on the committed seed 1 and on seed 3, but `usb_clk` misses 100 MHz on seeds 2 and 4 by 0.05 and 0.19 ns (99.50 and 98.13 MHz), where the second run (release-2.2-2, commit 3b3d1ec) met it on all four seeds with 0.27 to 0.80 ns to spare. The worst `usb_clk` paths are 7.9 to 8.7 ns routing: from the TXE# input register in row 14 some 65 rows down the right edge to the queue's confirmation LUT, which the placer keeps beside the queue and the data pads, and back to the HyperRAM readout count, or from the transmit queue through the command word count to the register bus request. The kept copy of the write edge (commit d25c764) took the confirmation off the pad selects but not nearer to TXE#. A register between the sent flag and the readout count, or a floorplan region for the bridge's control logic, was not tried. `core_clk` keeps 4.71 to 5.39 ns and `sclk_right` 0.68 to 1.39 ns. No full-design clock keeps the third of margin that the out-of-context runs keep, because the full device takes it back. The 300 MHz edge clocks have no timed path in nextpnr's report, so their routed timing rests on the serializer primitives and the skew budget. The bitstream has not been loaded on a board, and the placement blockage cells are in it as constant LUTs that drive nothing. |
| Edge clock stop (review rows 5 and 28) | Met on assumed figures: every cell of each stop release, its own reset synchronizer included, is bound to five logic tiles beside its ECLKSYNCB, one tile per clock edge (run pnr-15, commit 84d9c31), and the releases of one edge reach the two ECLKSYNCBs at most 0.584 ns apart against 1.4 ns on all four seeds of the release run (release-2.1, commit 47e31d3). The 1.4 ns bound and the argument that one of four release phases aligns rest on assumed PLL, board and capture figures; the ECLKSYNCB's STOP capture edge and timing are in no document found here, and no vendor document or simulation model confirms a one-cycle slip through the divider's ALIGNWD input, so the closed-loop alternative was not taken (review row 33). The skew check counts routes only and takes flip-flop and gate delays as equal on both sides. STOP is driven through a gate that is glitch-free only because one input changes at a time. The binding names the tiles by their place beside the ECLKSYNCB and the floorplan checks each with nextpnr's own legality test; a change of nextpnr's packing can make it refuse. In the top-level testbench the marker hop has no delay, so the falling-edge sample is exercised only where the right side leads. |
| Start-up after a reset | The start-up's alignment flag records a whole-chip reset (board reset or any PLL lock loss) and a sequence's stop request, and only an aligned marker check clears it, so a board reset alone now runs a start-up too. An edge clock that slips with its PLL still reporting lock is not seen, and the shortcut after a plain core reset would trust it. The flag is in no register. The start-up testbench cuts a sequence only in its STOP step (the later steps are covered by the same flag, set in SELECT, but not tested), models the lock loss as a whole-period slip of one edge clock and the reset skew as one edge clock period more of stop delay. |
| Start-up under traffic | A start-up resets both sides' logic while it clears their counters, so the symbol that the lanes hold for its release and any fragment being sent are lost, with no skipped symbol, late start or mark counted. A start-up that ends between the takes of one symbol drops that symbol on every lane and counts it as skipped on both sides. `startup_in_takes` and `startup_lanes_waiting` check a release only to the model's band of 639 to 650 ticks after the deadline, accept either outcome when `egress_ready` rises in the cycle of the take of link 0 or the one before, and read internal names (the sorter's takes, `egress_ready`, the lane framers' WAIT state by its index, the left edge clock's stop). On the old RTL the late starts that a load written with the start-up can count were not reproduced, because the lanes already waiting failed the case first. Each side's reset request now leaves a core register of its own, so a `SOFT_RESET` bit reaches its domain one cycle later than before. |
| LVDS side-to-side skew (review row 4) | Closed on assumed figures: 1.29 ns against one bit time of 1.667 ns (run lvds-01), 1.288 ns on every seed of the release run (release-2.1, commit 47e31d3). nextpnr gives each edge and primary clock pip a default 0.05 ns, the bank spines have no pip and no cell delay is modelled, so the routed part of the budget says little; the spine mismatch (0.20 ns), the PLL phase error and jitter and the reference pin skew are assumed. nextpnr returns six primary clock nets with no routed wires, for a cause not found. |
| HyperRAM read capture | With 20 ps taps and the full assumed 0.75 ns input skew only 0.08 ns of read margin remains (run hram-sweep-01); a 90 degree capture phase would be needed for more. The budget rests on assumed FPGA and board figures, the sampler window model is idealized, the sweep uses one 3.3 ns round trip, and the fixed 64-tap distance does not follow the real tap size. A calibration with the ring full checks RWDS alone. The calibration relies on ring record W being free whenever the ring is not full. No case reaches the branch that samples a run lying inside the line, and none covers a run reaching the line's end or the exact status after a failed check read. After a failed tap scan the previous tap and pairing stay in `HRAM_STATUS`, which the interface manual does not specify. The record parity check on fetch proposed in review row 20 is not made. ID0, ID1 and CR0's reset value in the device model were not checked against the data sheet. |
| HyperRAM ring resets | `TRACE_RING_DISCARDED` can over-count by records whose last word left up to 200 ns before the reset or that were still in the bridge; no case has a receipt in that window. Its snapshot assumes that a `hram_clk` reset reaches the Gray source and the bridge synchronizer within one `core_clk` period of each other. A core reset clears the register, so records that a core reset discards are never reported. The bridge's 3-bit outstanding and stale record counts assume at most about 3 records in the bridge, with no assertion. The testbench accepts zero records in a reply whose command went out before a ring reset, and the reference model lets records go missing around a `usb_clk` reset. Two core resets cannot share one case, because symbol times restart and the egress checks confuse the two runs' symbols. |
| HyperRAM ring and USB readout (review row 22) | A trace read grants min(n, W - G) records up to 4,096, fetched while the reply goes out, and `trace_readout_ms` shows a host reading once a millisecond keep up at full rate (usbtests, commit fa3a5ef). Its 20-read version `trace_readout_full` (outside CI) passes: 18,935 records read by the host in 24 reads, none lost, 18,304 fragments judged by the model (run trace-readout-01, commit 7acffc9). A reply pauses while its next record is still in HyperRAM, and a calibration that keeps failing holds the reply and every later command until a core or `hram_clk` reset. The grant reads `W` through a 20-bit Gray synchronizer whose jump to zero at a ring reset is masked only because the readout FIFO's usb side goes inactive first, as for the fetch pointer. |
| USB pins (review rows 29 and 38) | RXF#, TXE# and the data enter pad registers and the bridge acts on the flags one cycle later, so WR# is low at most every second edge (one word per two cycles, 100 MB/s) and a refused word is written again. Since release 2.1 every USB pad has its input, output or tristate register in its I/O cell (55 of 55 in the packed design, `check-io-registers` in CI, and in every routed seed), each output register beside a kept fabric twin that the bridge reads, compared in simulation only outside reset. The I/O cell and buffer figures of the USB budget come from the nextpnr timing model and are marked assumed, as are the clock insertion delay, the tap size and the FT600's figures (its data sheet's timing table was not read); the input hold row needs the 88-tap input delay, and any count from 57 to 120 taps keeps both input rows positive on those figures, which the board must confirm. The DATA input registers reset with `usb_rst_n`, because the I/O cell has one reset for its registers. The bridge's old single enable `usb_data_oe` stays a port and is left open in the shell, one kept flop driving nothing. The packing check reads nextpnr 0.11's register-mode parameter names, so a renamed parameter makes it fail. The top-level checks that R moves only on a confirmed last word and that a refused word is written again fail on planted bridges (`selftest_usb_sent_unconfirmed`, `selftest_usb_refused_dropped`), through forces renewed at every falling clock edge because Verilator holds a forced expression at its first value; the FT600 model's resend check fires only when another word follows the refused one, and both self-tests end at the host time-out, so the reference model check of those runs is unusable and only the testbench's messages are shown. The bridge takes its grant from `trace_available` one cycle before the grant pulse, and the interface manual allows either cycle. The last records of a grant can wait up to 1,024 `hram_clk` cycles for the fetch age rule. A trace read count of 0 is taken as 1. The board leaves the FT600's SIWU# without an FPGA pin. |
| Host tool | The FT600 transport has never been run: neither the vendor's D3XX library nor a board is here, its argument lists are assumed, and only its word packing is tested, against a stand-in library. The tool's unit tests (113, `host-test`) were written from the manuals by another hand than the tool's, but the manual was completed while both were written and the test writer aligned output formats with the running tool, so a fault shared by the manual and the tool would not show; faults inside the dropped-word handling, the misframe marking and the PHY status double read were not planted. The capture keeps its own pointer arithmetic. At the top level it crosses the 20-bit wrap only in `host_ring_wrap`, where the testbench presets the trace path's counts 448 records below the wrap, and a copy of the tool that takes `W` as read fails there at its identity; a wrap reached by a second of full-rate traffic has not been simulated. The reference model's wrong variants `s32_edge`, `slot_trunc`, `miss_keeps_seed` and `unexpected_seq` are caught by no tool test. `trace check` takes about 0.1 ms per record. The check's state uncertainty after a link event that no response caused leaves records undetermined: 8 in `host_short` (run cases-03, on 9a6c090 with the changes it records), one fragment per link that arrived within 512 ticks before the link enable, because the peers already send. The 8 more that the carrier drops at the end of the run left open are gone since the PHY links drop 12 us after the last fragment. The link history is exact only for a capture that starts at R0 = 0, so the peers of `host_ring_wrap` send only from the link enable on, leaving no record ahead of a link's first event. |
| Host mode of the testbench | The comparison reports the tool's undetermined and damaged records and accepts an undetermined one only where the testbench's own records leave it open (a fragment within 512 ticks before a link event that no response caused, an exchange without stamps, a link whose history the capture cannot know). It does not check the tool's judgement of such a record under the other link state. The two bring-up failure cases have no answer key run, and `host_drop_word` skips the record comparison by design. The bench types the parameter reset values a second time, the FT600 model's hold has no bound, so TXE# never rises from a full buffer in host mode, only from its random pulses, and host mode cannot run on the netlist. The late-rule plant re-forces an internal signal at every falling clock edge. The PHY links come up at fixed times (40 us plus 5 us per link), the remote ends end a run by dropping their links so that the capture finds a quiet end, and the only top-level capture across the pointer wrap (`host_ring_wrap`) reaches it through a testbench preset of every count of the trace path, written through hierarchical names. Its equivalence with a ring that has passed 1,048,128 records rests on the argument of the verification manual, and the HyperRAM below `W` holds no old records. |
| Lane training on start-up | The first host-mode runs (host-01, commit 22f2f89) found the lanes leaving training as soon as `release_enable` was set, so a start-up written together with it, as the tool's bring-up does, left the pool board without training. Commit c651d73 gates the lanes with the start-up flags, as the specification's egress lane rule requires; the testbench's own flows had always written the two apart, so no earlier case saw it. |
| Register map | The map is the source of the register block's decode, resets and field positions, the host table and every register address of the testbench, through `reg_address`, `regmap_element` and `regmap_name` of the generated `fh_tb_regmap.svh` and the package constants in `fh_tb_xcheck.sv` and `tb_regs.sv`. The check finds a literal address in the testbench by its form (12-bit or unsized hex of up to three digits, or the address word after a host command word), so an address written as a decimal number would pass it. `usb_host` reads the first word address that the map leaves undefined (0x0C4) where it read 0x0F0, which the map now gives to `RECOVERY_CUTOFF[4]`. The check reads `fh_regs.sv` as text under its present coding conventions, compares the reset values of read-only status registers (such as `STATUS`) only with the manual, compares field bit ranges but not their meanings, and does not check the counter indices of `fh_pkg` or the power-of-two alignment that the counter decode assumes. Building the map found two rows of the manual wrong (the reset value of `STATUS` and the width of `TRACE_RING_FILL`), both corrected. `fh_regs` grew by 7 LUT4 with the package constants and is proved equal to the version before. |
| Store recovery (release 2.2) | Three cases are listed misses: `recovery_modes_carrier_loss` (its own page check fails: link 5's peer keeps scheduling fragments while its carrier is down and sends them after the return, so every later fragment of link 5 expires and the link holds no page after the recovery against 60 before it; a fault of the case, not fixed. The judge's reason for those fragments, which this case found, is mended and `judge_not_acquired` passes on it), `recovery_modes_second_error` (a fragment cut off during the drain reads the damaged list entry at its trace-only insertion and raises a second leak event, which is merged; not fixed, because the sorter testbench plants its cause-4 leak on such an insertion) and `recovery_modes_start_at_end` (the drain ended while the collector held a cut-off fragment's descriptor; the sorter's `drain_idle` has no collector term, which the custody terms make safe, but the specification names it). `recovery_modes_air_time_load` found a pending load applied in the end cycle, which put the end records in the new time base; commit e609535 holds the load two more cycles and the case passes on it. The full-rate recovery cases pass in the release runs (release-2.2, c9cc897; release-2.2-2, 3b3d1ec), but no self-test plants a fault that their checks must report. The wait for pages of finding 26 is not reached: the store cuts a fragment off with no space once the free list is empty, so `recovery_free_list` starts its recovery with fewer than 17 pages free and no word waited more than 17 cycles. `recovery_audit` plants a descriptor whose page count is one smaller with good check bits, not a descriptor dropped from its list, because the model has no event to excuse the mark such a drop sends. The slot audit reports each lost slot once, so a leak kept by a failed drain is not retried without a host start. Every insertion or take that reads an uncorrectable list entry raises a leak event, also for an entry without a list. A cut-off fragment's trace-only insertion keeps `drain_idle` low for about five cycles, which the derived drain bound leaves out; the reference model allows 34 ticks of return tail over it and accepts reason 13 or 14 in place of 16 near a flush or a link buffer error. The full-quota check after a recovery is weak in the short profile, whose quota never binds (`recovery_modes_auto_off` lowers it to 72 pages). In the mode cases links 6 and 7 lost acquisition to missed responses at about 350 us whatever the recovery did, and after a recovery links held 58 to 64 pages at peak against 48 before; neither was examined. `STORE_LEAKS` keeps its counts after a rebuild. A `hram_clk` reset during a recovery can discard its boundary records. `make model` took 6 min 52 s on a loaded machine against its five-minute limit, and `make model-mutants` now takes 7 to 14 minutes. |
| Memory errors | Since release 2.2 the leaks of release 2.1 (an uncorrectable list-table, next-descriptor or free FIFO entry, a descriptor whose page copy also fails, an abandoned free list) raise a leak event and, with automatic recovery on (its reset value), are ended by a store recovery; each kind is injected under traffic and recovered in a `recovery_*` case, where the store is whole again (3,071 pages, 256 descriptors) and every link keeps its acquisition and estimate. The cases of release 2.1 (`memory_errors*`, `control_memory_errors`, `control_next_errors`, `control_pool`) turn automatic recovery off and keep their meaning. An uncorrectable next-page pointer of the walk copy now poisons the rest of its fragment (`recovery_walk_poison`, with `selftest_recovery_walk_unpoisoned`). With automatic recovery off, an uncorrectable list-table or next-descriptor entry still leaks about 139 pages of one link until a host start or a core reset. When both descriptor copies fail the payload is read from the damaged page fields and the kept pages count against the link's quota until a rebuild or a core reset. With automatic recovery off, after an abandoned free list the store runs on the pages held at that moment until a host start or a core reset (in `memory_errors_free_list` 41 pages, 68 fragments cut off, insertions up to 557 ticks, so that case lifts the 512-tick bound). The 17-cycle bound on the recovery read, and the lookup rate of at most 8 + W/2 in W cycles that it rests on, are checked in every top-level case (the read waits 1 cycle in `memory_errors_pages`, run cases-03), and `selftest_recovery_delay` shows the bound check failing on a read held back 20 cycles. The held-back walk-copy write cannot happen at the top level while that bound holds: no word is admitted once the failed page, the last one popped, is allocated, so the cut-off or aborted chain that the specification gives as its cause cannot end at that page, and a chain that the sorter returns takes far longer than 17 cycles. The store testbench reaches it only with the read held back beyond the bound (5 times per seed, run cases-03) and checks the successor read and the walk copy afterwards. An error in the page copy alone is counted though nothing happens. A genuine double error in the first header entry after a control entry is sent with a broken delimiter; a store bank and page table error in one cycle count once. A flush after a damaged descriptor hides a receive reset from the clock monitor for up to 64 cycles. |
| Block RAMs | The design uses 145 block RAMs against the estimate of 130: the sorter 9 against 8 (the descriptor page copy), the trace path 5 against 4. |
| Counting limits | Events from the `sclk`, `hram_clk` and `usb_clk` domains that fall more than 8 behind are dropped uncounted. An event that reaches an event crossing's synchronizer within three core cycles after a core reset ends is taken as made before the reset and not counted. The top-level cases of a reset of one end (`core_reset_marks`, `side_reset_marks`) cover the side crossings only; the `hram_clk` and `usb_clk` crossings (trace FIFO and readout ECC events, read retries) are tested against resets of either end in the event crossing testbench alone. In those two cases the late start, underrun and lane ECC counters are expected to stay at zero, which the old crossing also gave, and the read after the right side's reset ends 70 ticks before the next symbol, so a slower register bus would fail the case rather than pass it wrongly. A mark is counted when its first header entry is loaded for sending, so a side reset during its 36 bytes counts a mark that the pins cut; a symbol is counted at its release cycle, also when the lane then stalls on its first header and is flushed before a byte leaves. `COUNT[14]` counts a symbol start whose release cycle differs from the last one counted, so after a start-up a symbol whose release cycle repeats the last one counted would be missed, and two symbols whose starts reach the core in one cycle count once (a simulation error reports it). late starts on several lanes of one side in one cycle count once; a record lost with both the ring and the record FIFO full is counted only in `ERROR_COUNT[14]`. |
| Meeting requests | The rows added to the interface manual's Meeting requests come from reading the RTL; most have no test of their own. A host that sets `SOFT_RESET[11]` holds its own USB bridge in reset until a core reset, as the clock and reset plan states. |
| Board assumptions | The PHY addresses (PHY i at address i) and the PHYs' RGMII-ID mode (receive and transmit clock delays on) are assumed; nothing in the design sets the delay mode. The PHY's own MDC limit has not been read. The I/O budgets in `doc/pins.rst` rest on assumed figures, marked as such; nextpnr does not time pad paths. |
| Crossing bounds | The reset-request bound and the fixed-phase class's clock uncertainty rest on the argument and assumed figures in `doc/flow.rst`. The clock-stopped class looks four register stages back from STOP and so accepts more distant stop sources. nextpnr's per-net delays include the launch clock arrival for clocks routed through fabric but zero for primary clocks. |
| Gate-level smoke run | Zero-delay and two-state, on the synthesized netlist before place and route, so it shows no timing and no unknown values. Only `smoke` is built; the other cases reach into the RTL hierarchy. Synthesis keeps no name for some monitored signals, so the readout FIFO monitor, the HyperRAM read burst check, the ring emptied check, the load, store occupancy, lane buffer and register access monitors, the capture timing settings and the injection hooks are left out; the probes name nets that a change of the RTL or of Yosys can rename, and the build then fails. Block RAMs, multipliers, I/O cells, PLLs and DDR cells are the project's own models. |
| Testbench limits | `tb_regs` drives `mdio_busy` from a stand-in with short frames, not `fh_mdio`. `tb_fh_hram` covers no `hram_clk` or core reset, no `ring_active` drop, no readout FIFO error, no 10.5 ms recalibration and no swapped pairing, and most of its plants move an expectation rather than break the design. The HyperRAM model knows a calibration by its pattern write, so a full-ring calibration is taken for ring reads, a chosen tap that is not a multiple of 4 cannot be modelled, and trace data equal to the pattern would open a false calibration. The retry cases check the model's logs, not the pins; `hram_calibration_fail` stops the peers during the 2^16-cycle wait, so no case overflows the record FIFO behind a failed calibration. Until its fix the model's CS# recovery rule could not fire, so runs before commit c8a76cf had no recovery check. |
| Late start in the model | The reference model has no rule for a lane that starts a symbol late and skips it. `skip_full_entry` turns release off and on again after the skipped symbol and checks the skip from the lane framer and the late start counter; it needs `LANE_BUDGET` at 12,000, above the derived 10,694. |
| Request timing | A delay request can wait up to 52 ticks behind the second trace record of a response while the trace unit empties the other links' collectors, instead of 16; the specification and the model check allow it. |
| Block RAM output clear | No unit uses it. The library cell `cell_sram_1c_clear` stays, and its ECP5 mapping rests on RST behaviour that no Lattice document found here confirms. |
| Coverage | Release 2.2 misses 135 of 4,138 lines (release-2.2-3, commit d25c764), and release 2.1 missed 137 of 3,834 (release-2.1-2, commit 9da53b5), none examined one by one; the piped SECDED decoder is the lowest file at 20 of 54 lines, its tree mask functions running at elaboration only, and the host-mode cases are not in the coverage build. Of the 117 missed lines of release 2.0 (commit 8796b2d), 44 are constant-mask functions, 4 an SRAM model hook, 1 the excluded "released" refusal and 5 sorter lane engine branches, each named in the run record; the rest, default arms and branches that no short case reaches (parser aborts, lane framer stall and resync steps, the register block's `ECC_INJECT` write and counter clear, a failed check read, the start-up's failure after eight attempts), were grouped, not examined one by one. |
| Second release priority for control fragments | Made in release 2.0. The two listed misses of the first control-class runs were faults of the reference model, fixed in commit 7acffc9: it refused only the first insertion that read an uncorrectable list entry, while the entry stays bad and every later insertion of that link and symbol is refused too (`control_memory_errors`), and it expected a symbol cut by a write that clears `release_enable` whole or absent (`control_release_reset`). A reading of the documents against the RTL found the sorter admitting a data fragment 40 bytes past the specification's limit while control fragments were still expected (the control mark's reserve was left out under the control reserve); commit 8796b2d fixes it and `control_reserve_edge` fails on the old sorter. A second reading of the control-class rules against the sorter, parser, trace record and counters found no other difference. A descriptor class bit with an uncorrectable error is sent as read, which the model cannot predict, so the model skips that lane symbol and only the testbench checks it. The only control fragment lost by refusal is shown with "no descriptor" alone, because the control reserve keeps room for the first control fragment behind the data, and the pool is emptied through uncorrectable free FIFO entries; the pool case reads internal signal names. `control_reserve_edge` fails on the old sorter on its refusal side and, in `selftest_reserve_edge`, on a sorter forced to refuse a data fragment exactly at the limit; the force restates the RTL comparison with `>=` and must follow any change of it. The class-bit injection hard-codes bit 122 of the descriptor word. `control_next_errors` puts a single and an uncorrectable error into the next pointer of a control list; the lane then sends the fragment whose pointer failed, the data list and a control mark, and no further control fragment. The lane budget decision picks one of four rooms, prepared before it, by the short classes and compares it once with the list's bytes (commit 77491a3). Out of context the sorter reaches 77.9 MHz with 7,196 LUT4 (release-2.2-3, commit d25c764), but its LUT4 count moved by up to about 195 between small restructurings after flattening (parallel compares of the same rooms gave 7,247 to 7,305), so the margin under the bar is less solid than it looks. The sorter testbench does not fail when a fragment that completes its own class while the other class is short is given the room without the other class's reserve; it fails when every decision is given the room without reserves. No top-level case was run with that fault planted; the coverage build reaches the pick 41,315 times (release-2.2-3). The register block and the USB bridge now take about 3,010 LUT4 against the 2,500 of the unit table. |
