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
colliding requests are in `doc/interface.rst`.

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
| link, store, sorter, egress, USB bridge, register block, trace unit and HyperRAM controller testbenches | `link-test`, `store-test`, `sorter-test`, `egress-test`, `usb-test`, `regs-test`, `trace-test`, `hram-test` |
| short top-level cases against the reference model, and the testbench self-tests | `sim`, `sim-selftest` |
| four-state Icarus run of the top level with no unknown on a driven output after its domain's reset, and its self-test | `sim-xcheck` |
| synthesis of the whole design (Yosys `read_slang`, `synth_ecp5`) and a pack for the device (nextpnr-ecp5 `--pack-only`) | `synth`, `pack` |
| pin plan and flow settings checks | `check-pins`, `check-flow-settings` |
| planted faults, each of which a check must catch | `mutants-test`, `mutants` |

`.ci/run` installs what it needs from Debian's packages and calls
`make -j12 test`.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models with rumur (record in `runs/model/`) |
| `make sim-full-rate` | the full-rate top-level case |
| `make sim-trace_readout_full` | the full-rate trace readout case, twenty trace reads a millisecond apart under random FT600 flags |
| `make coverage` | line coverage of the RTL under the short top-level cases, against the 90% bar |
| `make sim-gate`, `make sim-gate-selftest` | the smoke case on the synthesized netlist against the reference model, and the same build with a planted stuck-at fault that the model must report |
| `make ooc` | out-of-context place and route of the store, sorter, egress side, link, MDIO master, HyperRAM controller, trace unit and USB bridge |
| `make pnr`, `make seeds` | full place and route with the LPF on the committed seed, and on it and three others |
| `make release-runs` | `ooc`, `seeds`, the clock-crossing check, the LVDS skew check (`lvds-skew`) and `sim-gate` with its self-test in sequence, with `sim-full-rate`, `coverage` and `sim-xcheck` beside them |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, pin and clock plan, cell library, verification manual, models, flow, planted faults, design review |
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
| `scripts/` | pin plan, flow report, pack and planted-fault scripts |

## Status

Release 2.0 was made on a clean clone of commit 8796b2d (record
`runs/release-2.0/record.md`): every step of `make release-runs` passed,
and every release rule is met with the figures below. It adds the second
release's control-fragment priority to release 1.0 (commit e93d31b, record
`runs/release-1.0/record.md`), together with the fixes of the release 1.0
misses. Commits after 8796b2d change only the documents, run records and
the CI order of the testbench build and cases. Every figure names its run
and commit; the run records are in `runs/`.

### Release 2.0 targets

| Target | Figure | Run, commit | Result |
|---|---|---|---|
| every clock with hold on the committed seed and at least one of three others, four reported, no allow-fail or allow-unconstrained option | all four seeds meet every clock; seed 1: core_clk 60.7 MHz against 50, tx_clk 158.2 against 125, lowest rgmii_rxc 157.5 against 125, sclk_left 167.7 and sclk_right 172.7 against 150, hram_clk 117.4 and hram_clk_90 269.8 against 100, usb_clk 122.0 against 100; the 300 MHz edge clocks drive only the output serializers and appear in no timed path of nextpnr's report | release-2.0, 8796b2d | met |
| out-of-context units a third faster than their clocks | nine units, each above its raised constraint (sorter 70.9 MHz against 66.7, HyperRAM controller hram_clk 151.1 against 133.3, stop release 285.6 against 133.3) | release-2.0, 8796b2d | met |
| sorter within a tenth of release 1.0 (7,249 LUT4, 9 block RAMs) | 7,063 LUT4 (+7.2% over 6,590), 5,773 flip-flops, 9 block RAMs | release-2.0, 8796b2d | met |
| egress side within a tenth of release 1.0 (2,366 LUT4, 4 block RAMs) | 2,151 LUT4, 3,254 flip-flops, 4 block RAMs, unchanged, because the sorter's lane engines build every header and mark | release-2.0, 8796b2d | met |
| every crossing listed, synchronized and bounded in the routed delays | 226 crossings between 15 clocks, none unknown, each within its bound on all four seeds | release-2.0, 8796b2d | met |
| the crossing check fails on a planted bad crossing | flow-test cases of the crossing check | `make flow-test`, in CI | met |
| LVDS sides within one bit time (review row 4) | 1.307 ns on seed 1 and 1.288 ns on the others against 1.667 ns, routed clock paths and assumed PLL, board, spine and output figures | release-2.0, 8796b2d | met on assumed figures |
| stop release of the two ECLKSYNCBs (review rows 5 and 28) | releases of one edge at most 0.304, 0.185, 0.269 and 0.200 ns apart on the four seeds against 1.4 ns | release-2.0, 8796b2d | met on assumed figures |
| control fragments ahead of data on every lane, both classes' marks and the count-0 mark | `full_rate` with six data and two control fragments a symbol on all eight saturated links, both orders on the links, class order checked on 256 lane symbols with no fault, 1,344 fragments judged by the model (336 control), worst insertion 359 ticks against 512; the control cases `control_order`, `control_windows`, `control_lost`, `control_budget`, `control_reserve_edge`, `control_pool`, `control_link_loss`, `control_release_reset`, `control_memory_errors` and `control_next_errors` in CI | release-2.0, 8796b2d; CI dry run of 8796b2d | met |
| review findings 14 to 16 (rows 30 to 32) | the two-class list entry with one list read per insertion, checked by the Murphi sorter model (3,744,908 states) and `sorter-classes-test` (495 ticks against 512); one control mark for the only control fragment lost by FCS error, expiry or refusal (`control_lost`, `control_pool`); the 40-byte mark reserve per class and the 1,480-byte control reserve (`control_budget`, `control_reserve_edge`) | model record 3d5c33c; CI dry run of 8796b2d | closed in simulation |
| reference model of both classes, each rule seen to fail under a wrong variant | 79 wrong variants, each caught by at least one unit test, and every unit test failing under at least one variant (`make model-mutants`, now in CI) | CI dry run of 8796b2d | met |
| eight links at line rate into the store, release at the fixed offset on all sixteen pairs, the trace at full rate into HyperRAM with concurrent readout | `full_rate` as above: lane spread and side skew 0 ps, release offset constant at 12.816667 us within the run (a start-up can move it by one edge clock period, specification, Release offset), 1,424 trace records read by the host, none lost, bus efficiency 82.0% against 70%; `trace_readout_full`, twenty reads under random FT600 flags, 18,935 records read, none lost | release-2.0, 8796b2d; trace-readout-01, 7acffc9 | met |
| line coverage of the RTL at least 90%, missed lines by reason | 3,612 of 3,729 lines, 96.8%, every one of the 59 short cases passing under the coverage build; the missed lines by reason in the run record | release-2.0, 8796b2d | met |
| smoke test on the synthesized netlist | `smoke` passes on the netlist with the Yosys ECP5 cell models and the project's models of the cells they lack, judged by the reference model; its self-test's stuck-at fault is reported | release-2.0, 8796b2d | met |
| four-state run with no unknown control output after reset | `sim-xcheck`, every unit in, and its self-test | release-2.0, 8796b2d | met |
| bitstream packs | ecppack packed each seed's bitstream; `make pack` in CI | release-2.0, 8796b2d | met; not loaded on a board |
| start-up aligns from every divider phase and release phase within eight attempts | `tb_egress_startup`: 144 start-ups with the stop difference at 0 and at 1.4 ns either way, each aligned within four attempts; the failure after eight attempts still reported; `divider_slip` at the top level | CI dry run of 8796b2d | met |
| USB RXF# and TXE# registered at the pins, no word lost (review row 29) | `usb-test` under random single-edge TXE# and RXF# pulses, every word delivered once and in order, planted bridges reported | CI dry run of 8796b2d | met in simulation, pad path assumed |
| every port with its pin and I/O standard | 158 ports on 176 pins, each with site, bank, VCCIO and I/O type | `make check-pins`, in CI | met |
| I/O timing budget of each external interface, assumed figures marked | RGMII, LVDS, USB FIFO, HyperRAM, MDIO and MDC in `doc/pins.rst` | document | written on assumed figures |
| hand-off documents updated | specification, interface manual and design review for the control class; verification, model, flow, pin, cell library and planted-fault manuals read in full and brought to the control class (commit 3bc6072) | documents | met |
| CI | `.ci/run` on a clean clone with an empty HOME passed in 11.9 minutes against the aim of 20, every short case and self-test passing and all 79 model variants caught; commit 8796b2d, the code of this release, passed in 21.1 minutes before the CI order was changed | CI dry runs of c14cdac and 8796b2d | met |

### Met

* Specification, interface manual (ports, registers, the host protocol and
  47 rows of meeting requests, each with its outcome or the statement that
  the order is free), design review table, cell library, pin, bank, clock
  and reset plan with every domain's source, reset and the effect of its
  reset alone, I/O budgets, verification, model, flow (floorplan and
  placement blockage with their reasons) and planted-fault manuals in
  `doc/`.
* Murphi models of the delay exchange, of the sorter pipeline with the
  two-class list entry and of the USB bridge's FT600 pins, checked by
  `make model`: the three models find no error and each of the 25 variants
  gives its expected result (`runs/model/record.md`, commit 3d5c33c).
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
  model and eight PHY models: every short case and every self-test passed in
  the CI dry run of commit 8796b2d, with no listed known miss. Unit testbenches
  of every unit, the register block over all 224 counters and the HyperRAM
  controller included, each with planted faults it must report.
* Planted faults: the active rows of `tests/mutants/table.csv` are each
  caught by CI, M004 is marked equivalent (`doc/mutants.rst`).

### Known issues

| Item | Status and reason |
|---|---|
| Full-design timing margin | All four seeds of the release run meet every clock, but some margins are thin: hram_clk reaches 105.0 MHz against 100 on seed 4 (5.0%), sclk_right 157.8 against 150 on seed 2 (5.2%) and tx_clk 153.9 against 125 on seed 2; on seed 1 sclk_left keeps 0.70 ns of slack (release-2.0, commit 8796b2d). The worst core_clk path of seed 1 runs 32 levels from the sorter's list entry through the lane budget sum to the refusal reason (16.46 ns of 20). No full-design clock keeps the third of margin that the out-of-context runs keep, because the full device takes it back. The 300 MHz edge clocks have no timed path in nextpnr's report, so their routed timing rests on the serializer primitives and the skew budget. The bitstream has not been loaded on a board, and the placement blockage cells are in it as constant LUTs that drive nothing. |
| Edge clock stop (review rows 5 and 28) | Met on assumed figures: every cell of each stop release, its own reset synchronizer included, is bound to five logic tiles beside its ECLKSYNCB, one tile per clock edge (run pnr-15, commit 84d9c31), and the releases of one edge reach the two ECLKSYNCBs at most 0.304 ns apart against 1.4 ns on all four seeds of the release run (release-2.0, commit 8796b2d). The 1.4 ns bound and the argument that one of four release phases aligns rest on assumed PLL, board and capture figures; the ECLKSYNCB's STOP capture edge and timing are in no document found here, and no vendor document or simulation model confirms a one-cycle slip through the divider's ALIGNWD input, so the closed-loop alternative was not taken (review row 33). The skew check counts routes only and takes flip-flop and gate delays as equal on both sides. STOP is driven through a gate that is glitch-free only because one input changes at a time. The binding names the tiles by their place beside the ECLKSYNCB and the floorplan checks each with nextpnr's own legality test; a change of nextpnr's packing can make it refuse. In the top-level testbench the marker hop has no delay, so the falling-edge sample is exercised only where the right side leads. |
| LVDS side-to-side skew (review row 4) | Closed on assumed figures: 1.29 ns against one bit time of 1.667 ns (run lvds-01), 1.307 ns on seed 1 of the release run (release-2.0, commit 8796b2d). nextpnr gives each edge and primary clock pip a default 0.05 ns, the bank spines have no pip and no cell delay is modelled, so the routed part of the budget says little; the spine mismatch (0.20 ns), the PLL phase error and jitter and the reference pin skew are assumed. nextpnr returns six primary clock nets with no routed wires, for a cause not found. |
| HyperRAM read capture | With 20 ps taps and the full assumed 0.75 ns input skew only 0.08 ns of read margin remains (run hram-sweep-01); a 90 degree capture phase would be needed for more. The budget rests on assumed FPGA and board figures, the sampler window model is idealized, the sweep uses one 3.3 ns round trip, and the fixed 64-tap distance does not follow the real tap size. A calibration with the ring full checks RWDS alone. The calibration relies on ring record W being free whenever the ring is not full. No case reaches the branch that samples a run lying inside the line, and none covers a run reaching the line's end or the exact status after a failed check read. After a failed tap scan the previous tap and pairing stay in `HRAM_STATUS`, which the interface manual does not specify. The record parity check on fetch proposed in review row 20 is not made. ID0, ID1 and CR0's reset value in the device model were not checked against the data sheet. |
| HyperRAM ring resets | `TRACE_RING_DISCARDED` can over-count by records whose last word left up to 200 ns before the reset or that were still in the bridge; no case has a receipt in that window. Its snapshot assumes that a `hram_clk` reset reaches the Gray source and the bridge synchronizer within one `core_clk` period of each other. A core reset clears the register, so records that a core reset discards are never reported. The bridge's 3-bit outstanding and stale record counts assume at most about 3 records in the bridge, with no assertion. The testbench accepts zero records in a reply whose command went out before a ring reset, and the reference model lets records go missing around a `usb_clk` reset. Two core resets cannot share one case, because symbol times restart and the egress checks confuse the two runs' symbols. |
| HyperRAM ring and USB readout (review row 22) | A trace read grants min(n, W - G) records up to 4,096, fetched while the reply goes out, and `trace_readout_ms` shows a host reading once a millisecond keep up at full rate (usbtests, commit fa3a5ef). Its 20-read version `trace_readout_full` (outside CI) passes: 18,935 records read by the host in 24 reads, none lost, 18,304 fragments judged by the model (run trace-readout-01, commit 7acffc9). A reply pauses while its next record is still in HyperRAM, and a calibration that keeps failing holds the reply and every later command until a core or `hram_clk` reset. The grant reads `W` through a 20-bit Gray synchronizer whose jump to zero at a ring reset is masked only because the readout FIFO's usb side goes inactive first, as for the fetch pointer. |
| USB pins (review row 29) | RXF#, TXE# and the data enter registers at the pins and the bridge acts on the flags one cycle later, so WR# is low at most every second edge (one word per two cycles, 100 MB/s) and a refused word is written again. `usb-test` runs the bridge under random single-edge flags with two planted bridges reported, but the top-level R and refused-word checks were not seen to fail at the top level (no planted bridge there). The bridge takes its grant from `trace_available` one cycle before the grant pulse, and the interface manual allows either cycle. The usb-side stand-in of the unit testbench is a behavioural model. The pin registers are fabric flip-flops placed freely by nextpnr, which does not time pad paths, so the 1.5 ns input path of the USB budget is assumed, not routed. The pin registers and the per-record sent flag have no reset and are unknown until the first `usb_clk` edge (the four-state run passes). The last records of a grant can wait up to 1,024 `hram_clk` cycles for the fetch age rule. A trace read count of 0 is taken as 1. The bridge's out-of-context `usb_clk` figure fell from 183.2 to 169.1 MHz (runs ooc-13 and release-2.0), its worst path from the receive head to the register bus request. The board leaves the FT600's SIWU# without an FPGA pin. |
| Memory errors | An uncorrectable list-table or next-descriptor entry leaks about 139 pages of one link until a core reset (review row 21, stated in the specification, not fixed because holding the tables twice costs three block RAMs). When both descriptor copies fail the payload is read from the damaged page fields and the kept pages count against the link's quota until a core reset. After an abandoned free list the store runs on the pages held at that moment until a core reset (in `memory_errors_free_list` 41 pages, 68 fragments cut off, insertions up to 557 ticks, so that case lifts the 512-tick bound). The held-back walk-copy write is reached by no test, and the 17-cycle bound on the recovery read is argued, not asserted. An error in the page copy alone is counted though nothing happens. An error in the next-page walk copy sends the rest of a fragment from wrong pages with a matching CRC; a genuine double error in the first header entry after a control entry is sent with a broken delimiter; a store bank and page table error in one cycle count once. A flush after a damaged descriptor hides a receive reset from the clock monitor for up to 64 cycles. |
| Block RAMs | The design uses 145 block RAMs against the estimate of 130: the sorter 9 against 8 (the descriptor page copy), the trace path 5 against 4. |
| Counting limits | Events from the `sclk` and `hram_clk` domains that fall more than 8 behind are dropped uncounted; late starts on several lanes of one side in one cycle count once; a record lost with both the ring and the record FIFO full is counted only in `ERROR_COUNT[14]`. |
| Meeting requests | The rows added to the interface manual's Meeting requests come from reading the RTL; most have no test of their own. A host that sets `SOFT_RESET[11]` holds its own USB bridge in reset until a core reset, as the clock and reset plan states. |
| Board assumptions | The PHY addresses (PHY i at address i) and the PHYs' RGMII-ID mode (receive and transmit clock delays on) are assumed; nothing in the design sets the delay mode. The PHY's own MDC limit has not been read. The I/O budgets in `doc/pins.rst` rest on assumed figures, marked as such; nextpnr does not time pad paths. |
| Crossing bounds | The reset-request bound and the fixed-phase class's clock uncertainty rest on the argument and assumed figures in `doc/flow.rst`. The clock-stopped class looks four register stages back from STOP and so accepts more distant stop sources. nextpnr's per-net delays include the launch clock arrival for clocks routed through fabric but zero for primary clocks. |
| Gate-level smoke run | Zero-delay and two-state, on the synthesized netlist before place and route, so it shows no timing and no unknown values. Only `smoke` is built; the other cases reach into the RTL hierarchy. Synthesis keeps no name for some monitored signals, so the readout FIFO monitor, the HyperRAM read burst check, the ring emptied check, the load, store occupancy, lane buffer and register access monitors, the capture timing settings and the injection hooks are left out; the probes name nets that a change of the RTL or of Yosys can rename, and the build then fails. Block RAMs, multipliers, I/O cells, PLLs and DDR cells are the project's own models. |
| Testbench limits | `tb_regs` drives `mdio_busy` from a stand-in with short frames, not `fh_mdio`. `tb_fh_hram` covers no `hram_clk` or core reset, no `ring_active` drop, no readout FIFO error, no 10.5 ms recalibration and no swapped pairing, and most of its plants move an expectation rather than break the design. The HyperRAM model knows a calibration by its pattern write, so a full-ring calibration is taken for ring reads, a chosen tap that is not a multiple of 4 cannot be modelled, and trace data equal to the pattern would open a false calibration. The retry cases check the model's logs, not the pins; `hram_calibration_fail` stops the peers during the 2^16-cycle wait, so no case overflows the record FIFO behind a failed calibration. Until its fix the model's CS# recovery rule could not fire, so runs before commit c8a76cf had no recovery check. |
| Late start in the model | The reference model has no rule for a lane that starts a symbol late and skips it. `skip_full_entry` turns release off and on again after the skipped symbol and checks the skip from the lane framer and the late start counter; it needs `LANE_BUDGET` at 12,000, above the derived 10,694. |
| Request timing | A delay request can wait up to 52 ticks behind the second trace record of a response while the trace unit empties the other links' collectors, instead of 16; the specification and the model check allow it. |
| Block RAM output clear | No unit uses it. The library cell `cell_sram_1c_clear` stays, and its ECP5 mapping rests on RST behaviour that no Lattice document found here confirms. |
| Coverage | Of the 117 missed lines (release-2.0, commit 8796b2d), 44 are constant-mask functions, 4 an SRAM model hook, 1 the excluded "released" refusal and 5 sorter lane engine branches, each named in the run record; the rest, default arms and branches that no short case reaches (parser aborts, lane framer stall and resync steps, the register block's `ECC_INJECT` write and counter clear, a failed check read, the start-up's failure after eight attempts), were grouped, not examined one by one. |
| Second release priority for control fragments | Made in release 2.0. The two listed misses of the first control-class runs were faults of the reference model, fixed in commit 7acffc9: it refused only the first insertion that read an uncorrectable list entry, while the entry stays bad and every later insertion of that link and symbol is refused too (`control_memory_errors`), and it expected a symbol cut by a write that clears `release_enable` whole or absent (`control_release_reset`). A reading of the documents against the RTL found the sorter admitting a data fragment 40 bytes past the specification's limit while control fragments were still expected (the control mark's reserve was left out under the control reserve); commit 8796b2d fixes it and `control_reserve_edge` fails on the old sorter. A second reading of the control-class rules against the sorter, parser, trace record and counters found no other difference. A descriptor class bit with an uncorrectable error is sent as read, which the model cannot predict, so the model skips that lane symbol and only the testbench checks it. The only control fragment lost by refusal is shown with "no descriptor" alone, because the control reserve keeps room for the first control fragment behind the data, and the pool is emptied through uncorrectable free FIFO entries; the pool case reads internal signal names. `control_reserve_edge` has seen only its refusal side fail on a wrong design, not its admission exactly at the budget. The class-bit injection hard-codes bit 122 of the descriptor word. `control_next_errors` puts a single and an uncorrectable error into the next pointer of a control list; the lane then sends the fragment whose pointer failed, the data list and a control mark, and no further control fragment. The sorter keeps 0.9 ns of slack out of context (release-2.0) on a path from the list entry through the reserve sum to the refusal reason, and its LUT4 count moved by up to about 130 between small restructurings after flattening, so the margin under the bar is less solid than it looks. The register block and the USB bridge now take about 3,010 LUT4 against the 2,500 of the unit table. |
