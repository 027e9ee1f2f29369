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
| reference model unit tests | `model-test` |
| cell library testbenches (chip models and ECP5 mappings, Verilator and Icarus) and their failing-variant runs | `cells-test` |
| shell testbench, pin plan checks and broken-shell runs | `shell-test` |
| link, store, sorter, egress, USB bridge, register block, trace unit and HyperRAM controller testbenches | `link-test`, `store-test`, `sorter-test`, `egress-test`, `usb-test`, `regs-test`, `trace-test`, `hram-test` |
| short top-level cases against the reference model, and the testbench self-tests | `sim`, `sim-selftest` |
| four-state Icarus run of the top level with no unknown on a driven output after its domain's reset, and its self-test | `sim-xcheck` |
| synthesis of the whole design (Yosys `read_slang`, `synth_ecp5`) and a pack for the device (nextpnr-ecp5 `--pack-only`) | `synth`, `pack` |
| pin plan and flow settings checks | `check-pins`, `check-flow-settings` |
| planted faults, each of which a check must catch | `mutants-test`, `mutants` |

`.ci/run` installs what it needs from Debian's packages and calls
`make -j8 test`.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models with rumur (record in `runs/model/`) |
| `make model-mutants` | the model unit tests against every wrong variant of the reference model |
| `make sim-full-rate` | the full-rate top-level case |
| `make coverage` | line coverage of the RTL under the short top-level cases, against the 90% bar |
| `make sim-gate`, `make sim-gate-selftest` | the smoke case on the synthesized netlist against the reference model, and the same build with a planted stuck-at fault that the model must report |
| `make ooc` | out-of-context place and route of the store, sorter, egress side, link, MDIO master and HyperRAM controller |
| `make pnr`, `make seeds` | full place and route with the LPF on the committed seed, and on it and three others |
| `make release-runs` | `ooc`, `seeds`, the clock-crossing check, the LVDS skew check (`lvds-skew`) and `sim-gate` with its self-test in sequence, with `sim-full-rate` and `coverage` beside them |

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
| `murphi/` | Murphi models of the delay exchange and the sorter pipeline |
| `tb/` | testbenches (cells, shell, units, top level) |
| `tests/cases/` | top-level test cases |
| `tests/mutants/` | planted-fault table and flow settings table |
| `runs/` | run records |
| `scripts/` | pin plan, flow report, pack and planted-fault scripts |

## Status

Figures below name the run and commit that produced them; the run records
are in `runs/`. The latest sources are runs pnr-11 and crossings-02
(commit ed85402), ooc-08 (commit ed85402), full-rate-06 (commit 8f3a33d,
whose RTL differs from ed85402 only in the two reset synchronizers ahead of
the link buffer and readout FIFO bridges), coverage-05 (commit 854c6de)
and the CI run of commit 0087e67 (`.ci/run` on a clean clone with an empty
HOME, 18.3 minutes at `make -j8` beside the coverage run). Earlier
runs are named where their figures still stand.

### Met

* Specification, interface manual, design review table, cell library, pin
  and clock plan, verification, model, flow and planted-fault manuals in
  `doc/`.
* Murphi models of the delay exchange and of the sorter pipeline, checked by
  `make model` with every planted variant failing as expected
  (`runs/model/record.md`).
* Bit-exact reference model with its unit tests, each rule seen to fail under
  at least one wrong variant of the model (`make model-mutants`); it knows
  fragment reasons 14 and 15 and the damaged record type.
* Every unit of the subsystem at full size in chip-style RTL: eight links,
  the 12-bank SECDED store (96 block RAMs of payload), the 32-entry deadline
  sorter with eight lane engines, two egress sides of four lanes, start-up
  with the marker check, the register block with 160 counters, the trace
  unit with the HyperRAM controller and PHY (8 MiB ring of 524,288 records,
  start-up with the CR0 write, read capture calibrated over 128 delay taps
  and rerun every 10.5 ms, read retries, 16-record bursts within the CS# low
  limit, ring pointers and losses in registers), the clause 22 MDIO master
  and the USB bridge, which reads the trace only through HyperRAM. Every
  SECDED decoder reports corrected and uncorrectable words to counters of
  its own (`ERROR_COUNT`), and each memory acts on an uncorrectable word as
  the specification's Memory errors table states. `fh_core` lints clean with
  Verilator `-Wall`.
* Top-level testbench against the reference model, with a HyperRAM device
  model at the pins (latency with random refresh collisions, clock-to-data
  and clock-to-RWDS delays drawn within 1.0 to 5.5 ns, bus rule assertions)
  and eight clause 22 PHY models. Every trace record the host reads over USB
  is matched to a ring read of the HyperRAM model and to the record at the
  trace unit, and compared with the reference model. The CI run of commit
  0087e67 passed every short case and every self-test but one listed miss
  (`selftest_hram_cs_gap`, known issues), among them: the ring filling up
  with the host not reading (losses counted), a
  `hram_clk` reset alone in mid-traffic, a `usb_clk` reset with records in
  the readout FIFO, doubled latency and both ends of the delay range, MDIO
  writes and reads of each PHY address, injected single-bit and double-bit
  errors in the store, next-page table, link buffer, lane buffer, sorter
  list, descriptor and next tables and the free FIFO, the record and
  readout FIFOs and the counter and position memories with their counts and
  actions, register and trace reads aimed at the first cycle after a
  `hram_clk` reset ends, a load aimed at a release take, a load in
  the rebase's sample cycle, a receive flush in each beat cycle of a
  fragment's last store word and a lane skip of fragments whose last entry
  is full. The HyperRAM model's assertions and the MDIO and injection checks
  have self-tests that show them failing. The CS# recovery rule could not
  fire in the model of that run (known issues); its self-test and the new
  one of CS# falling with CK high pass since the fix, in single runs outside
  CI.
* Four-state Icarus run of the top level with every unit in (`make
  sim-xcheck`, in CI): no unknown on any driven output after its domain's
  reset, and its self-test catches a forced unknown.
* Smoke case on the synthesized netlist (`make sim-gate`, run gate-01,
  commit 69c3285): the netlist written from the synthesis JSON, with the
  Yosys ECP5 cell library and the project's models of the cells it lacks,
  passes the testbench and the reference model check, and its run directory
  is byte for byte that of the RTL run. The self-test's stuck-at fault in
  link 3's estimator gives 11 mismatches. The build takes 8 minutes and the
  run 55 s, so both are release runs.
* Full-rate case with the trace on and the host reading it during the
  traffic (run full-rate-06): 1,344 fragments over 30 symbols, every one
  stored and released, worst insertion 359 ticks against the 512-tick bound,
  every symbol's first bit on all lanes and both sides together, release
  offset constant, 1,424 trace records read through HyperRAM and compared,
  none lost, HyperRAM bus efficiency 82.0% against 70%.
* Line coverage of the RTL under the short cases (`make coverage`, run
  coverage-05, commit 854c6de): 3,276 of 3,410 lines, 96.0%, against the 90%
  bar; the HyperRAM controller has 375 of 406 lines.
* Out of context, a third above target: the HyperRAM controller reaches
  hram_clk 147.2 MHz against 133.3 and the MDIO master 175.0 against 66.7
  (run ooc-08); the store, sorter, egress side and link passed in run ooc-05
  (commit 16026ff).
* Full place and route of the whole design with the real LPF on four seeds:
  seeds 2 and 4 meet every clock with hold, seeds 1 (committed) and 3 meet
  every clock but rgmii_rxc[2] (run pnr-11, commit ed85402; listed under
  known issues). Seed 1 reaches core_clk 66.0 MHz against 50, hram_clk 106.3
  against 100, tx_clk 166.2 against 125, sclk_left 172.4 and sclk_right 170.5
  against 150 and usb_clk 134.7 against 100. A bitstream was packed for each
  seed. The flow blocks 23 logic tile rows so that the design spreads over
  the die, and places and routes with the static placer and router1, both
  timing-driven (`doc/flow.rst`); the design uses 47,824 logic cells (57%),
  41,615 flip-flops, 144 block RAMs, 8 multipliers, 3 PLLs and 15 primary
  clocks.
* Routed crossing check of seed 1: 212 crossings, every one classified and
  within its bound (run crossings-02, commit ed85402), among them the thirteen `SOFT_RESET`
  requests bounded by one `core_clk` period as the specification derives
  under Resets (6.31 to 10.69 ns against 20) and the HyperRAM clock enable
  retime between fixed-phase related clocks (1.23 ns against 6.20).
* Planted faults: of the five rows of `tests/mutants/table.csv`, the four
  active ones (two RTL, two pin plan) are each caught by CI; M004, a flow
  option that only silences the console, is marked equivalent, and M005 in
  the pin plan is caught by the pin check (`doc/mutants.rst`).
* CI time: `.ci/run` of commit 0087e67 took 18.3 minutes on a clean clone
  with an empty HOME, beside the coverage run, against the aim of 20, and
  that of commit 4400229 (the same code, README and run records changed)
  16.5 minutes alone; that of commit c738762 took 21.0 minutes beside four
  place-and-route seeds.

### Known issues

| Item | Status and reason |
|---|---|
| Design review of the trace path | The review of the HyperRAM, PHY management and memory error plan found ten faults (`doc/design_review.rst`, rows 18 to 27); the document corrections are made, the others are open as the rows state. The two of high severity: the read capture margin of the budget falls below zero once the skew between the nine inputs is counted, because the calibration samples the middle of a run that the delay line's end cuts off; and an uncorrectable word in the sorter's descriptor table or the store's next-page allocation copy can return pages of live fragments to the free list, whose fragments then leave with another fragment's payload and a valid CRC until a core reset. |
| Full-design timing | Seeds 1 (committed) and 3 of run pnr-11 miss rgmii_rxc[2] at 118.4 and 116.1 MHz against 125: link 2's buffer read pointer decode and space compare, 6.6 ns of its 8.4 ns in routing. Seeds 2 and 4 meet every clock, so the release rule (the committed seed and one other) is not met. Registering the decoded pointer is the proposed fix, not made. No clock keeps a third of margin on the whole design except some rgmii_rxc: hram_clk keeps 4.5 to 12.2%, core_clk 23 to 32%, sclk 5 to 18%. The bitstream has not been loaded on a board. The placement blockage cells are in the bitstream as constant LUTs that drive nothing. |
| HyperRAM read capture | The calibration and its budget rest on assumed FPGA and board figures and on DELAYF behaviour taken from Lattice's simulation model, not the technical note; the capture latency assumes the simulation model's IDDRX1F. The read retry and failed calibration cases plant their faults in the device model's RWDS, with read data timed so that every tap samples the normal pairing, and check the chosen tap exactly as the specification states the calibration rule. ID0, ID1 and CR0's reset value in the device model come from memory of the data sheet and were not checked against it. |
| HyperRAM resets | A `hram_clk` or core reset empties the ring without counting the records it discards. `HRAM_STATUS` reaches the core only when the controller's status toggle changes, and a `hram_clk` reset clears the toggle, so the core can keep a stale `ready` until the next calibration (not shown by a run; the aimed reads of `hram_reset_traffic` read 0). A `usb_clk` reset can send again records taken in the last cycles before it, and loses the words in the bridge's own output queue, so a reply can arrive short. A reset in the middle of a burst has no case of its own. |
| HyperRAM block RAMs | The trace path uses 5 block RAMs against the estimate of 4. |
| USB readout rate | A trace read returns at most the 64 records of the readout FIFO, so at full rate the host must issue a command every 68 us; the specification gives no USB readout budget. |
| Memory error actions | Besides the high-severity row above: an uncorrectable list-table or next-descriptor entry leaks that list's descriptors and pages until a core reset, which can push the link over its page quota; an error in the next-page walk copy sends the rest of a fragment from wrong pages with a matching CRC; a genuine double error in the first header entry after a control entry is sent with a broken delimiter; the event queues drop events when a memory fails on most reads; a store bank and page table error in one cycle count once. A flush after a damaged descriptor hides a receive reset from the clock monitor for up to 64 cycles. Nothing checks the data stored in the HyperRAM ring. |
| Block RAM output clear | No unit uses it any more: the store masks the banks it does not read. The library cell `cell_sram_1c_clear` stays, and its ECP5 mapping rests on RST behaviour that no Lattice document found here confirms. |
| Crossing bounds | The reset-request bound (one `core_clk` period) and the fixed-phase class's clock uncertainty rest on the argument and the assumed figures in `doc/flow.rst`; the bridge timing behind the first has no test of its own. |
| MDIO | The board's PHY addresses (PHY i at address i) are assumed; if the PHY treats address 0 as a broadcast address, every PHY answers reads of address 0. The pin plan has no I/O budget for MDC and MDIO. |
| Second release priority for control fragments | Not started; it follows the first release. |
| Release checks | The coverage summary of run coverage-05 passed only when run again by hand after its list of files without line points was corrected; the missed lines of `fh_hram` (31), of the pipelined SECDED decoder (14) and the zero counts of the SECDED encoder and decoder and the CRC terminator were not examined line by line. |
| Gate-level smoke run | Zero-delay and two-state, on the synthesized netlist before place and route: no timing, no unknown values. Only `smoke` is built; the other cases reach into the RTL hierarchy. Synthesis keeps no driven name for `merged_valid` and `trace_available`, so the trace tap takes the admitted records only and the readout FIFO monitor is left out, as are the HyperRAM read burst check (no name on `commit_left`), the load, store occupancy, lane buffer and register access monitors, the capture timing settings and the injection hooks. The reset probes use names that synthesis made (`stages_TRELLIS_FF_DI_Q`), and every probe and the self-test's fault name nets that a change of the RTL or of Yosys can rename; the probe check or the build then fails, and the probe file must be updated by hand. Block RAMs, multipliers, I/O cells, PLLs and DDR cells are the project's own models with the assumptions each states; the multiplier model covers unregistered use only. |
| I/O timing | The RGMII, LVDS, USB and HyperRAM budgets in `doc/pins.rst` rest on assumed figures, marked as such; nextpnr does not time pad paths. |
| SIWU# | The board leaves the FT600's SIWU# without an FPGA pin. |
| Late start in the model | The reference model has no rule for a lane that starts a symbol late and skips it. `skip_full_entry` turns release off and on again after the skipped symbol, which makes it optional in the model, and checks the skip itself from the lane framer and the late start counter; it also needs `LANE_BUDGET` at 12,000, above the derived 10,694. |
| Request timing | A delay request can wait up to 52 ticks behind the second trace record of a response while the trace unit empties the other links' collectors, instead of the 16 ticks of the other cases; the specification and the model check allow it. |
| Unit testbenches of the register block and HyperRAM controller | `tb_regs` drives `mdio_busy` from a stand-in with frames of 8 to 60 cycles, not `fh_mdio`, and its wait-limit plant only lowers the bound, because no read of the passing run waits the 166 cycles. `tb_fh_hram` covers no `hram_clk` or core reset, no `ring_active` drop, no readout FIFO error, no 10.5 ms recalibration and no swapped pairing, and most of its plants move an expectation rather than break the DUT. |
| HyperRAM model rules | Until the fix of its static gap variable the model's 40 ns CS# recovery rule could not fire, so every run before it, full-rate-06 included, had no recovery check; the efficiency figure is unaffected, because the gap term is capped at 40 ns and the controller's gaps are longer. The model knows a calibration by its pattern write, so a calibration with the ring full, which writes no pattern, is taken for ring reads, and its strobe mask and check-read knob do not apply to it. The retry cases check their logs from the model, not at the pins, and `hram_calibration_fail` stops the peers during the 2^16-cycle wait, because the reference model rejects a trace with records lost to a full FIFO outside a ring reset, so no case overflows the record FIFO behind a failed calibration. |
| CI time | The CI run of commit 0087e67 took 18.3 minutes, within the aim of 20, but that of commit c738762 took 21.0 beside four place-and-route seeds; the Verilator build of the top-level testbench is the longest step, and each new case adds to it. |
