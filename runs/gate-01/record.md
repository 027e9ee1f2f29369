# Gate-level smoke run, run gate-01

`make synth sim-gate sim-gate-selftest` on commit 69c3285, Yosys 0.69,
Verilator 5.046, on this machine at a load average of 17 to 32 from other
jobs. The RTL cases (`make -j4 sim sim-selftest`) ran on the same commit
for the comparison below.

Result: `smoke` passes on the synthesized netlist, with `fh_tb: PASS` and the
model check passing on 80 fragments judged, 88 estimates compared and 12
symbols released. The six files of the run directory are byte for byte those
of the RTL run of `smoke` on the same commit, and so are the model check's
report and the testbench's notes. The netlist holds 84,333 cells: 37,875
LUT4, 42,086 TRELLIS_FF, 3,938 CCU2C, 136 PDPW16KD, 8 DP16KD, 8 MULT18X18D,
20 TRELLIS_DPR16X4, 46 TRELLIS_IO and the shell's clock and I/O primitives.
Every one of the 24 probes is driven in the netlist.

| Step | Time |
|---|---|
| netlist written from the JSON (`read_json`, `write_verilog`) | 3.8 s |
| probe check | 1.4 s |
| Verilator build, `-j 4` | 451 s (13 s elaboration, 170 s conversion, 253 s C++) |
| `smoke`, 350 us simulated | 55 s, against 22 s for the RTL |
| model check | under 1 s |
| self-test run | 57 s |

The build took 451 to 504 s in the five builds made here, so the gate-level
run stays out of `make test` and is part of `make release-runs`. The RTL
testbench build of the same commit took 1,385 s at `-j 8` on the loaded
machine, nearly all of it in the C++ compiler at `-O2`. In the RTL cases of
that commit every short case and self-test passed except the listed known
miss `selftest_hram_cs_gap`.

The self-test forces bit 4 of link 3's `p_diff` to 1. The model check failed
with 11 mismatches, from the first exchange on:

```
MISMATCH trace.jsonl:23: link 3: response seq 2 estimate 1915, expected 1913
MISMATCH registers_end.json: link 3 estimate 0x00000780, model 0x00000778
FAIL 11 mismatches
```

The probe check, given the core reset synchronizer's `stages[1]` in place of
its second flip-flop's output, exited with 1:

```
check_gate_probes: FAIL u_clocks.u_sync_core.stages: u_clocks.u_sync_core.stages bits [1] are driven by nothing
```

The model guards were seen to fail by hand in Icarus: `MULT18X18D` with
`REG_OUTPUT_CLK` set to `"CLK0"` and `PDPW16KD` with a nonzero `INITVAL_05`
each stop at time 0. Products of the multiplier model were checked by hand
for signed, unsigned and mixed operands (-1000 times 37, 0x3FFFF squared,
-1 times 2).

## Failures on the way

The first build stopped on the 64 `INITVAL` parameters that the netlist
passes to every `PDPW16KD`, which the model did not declare. The model now
declares them and stops unless all are zero. The second build stopped on
every `TRELLIS_IO` (`Unsupported: tristate in top-level IO: 'T'`), because
Verilator takes the Yosys model's test of T against z for a tristate on T.
A model of the project takes its place, with the Yosys library read as a
library so that the project's model wins. The first self-test build failed
its check of the replaced cells, because Verilator skipped a verilation
whose inputs had not changed and wrote none of the duplicate module
warnings that the check reads; the build now always verilates.

Three names that the monitors need are left by synthesis on wires that
nothing drives, or dropped: `stages[1]` of every reset synchronizer, the
readout FIFO's `trace_available` and the trace unit's `merged_valid`. The
reset probes take the second flip-flop's output, the readout FIFO monitor is
left out and the tap takes the admitted records. Without the probe check
the two names on undriven wires would have read as constant 0 in Verilator.

The run was made before with the same changes on top of commits 8d6560c and
38bcb32 of main, before the rebases, with the same result and a run directory
that was again identical to that of the RTL. The rebase onto main brought a
word by word check of HyperRAM read bursts, which reads `commit_left`, and
the capture timing settings of the new HyperRAM cases. Both are left out of
the gate-level build: `commit_left` keeps no name in the netlist, and the
capture cells' flattened names cannot be indexed by a generate loop.

## Not checked

Timing, because the run is zero-delay and the netlist holds no routing.
Unknown values, because Verilator is two-state. The other cases, which reach
into the RTL hierarchy, and the monitors listed in the verification manual
as left out of the gate-level build. The project's own primitive and block
RAM models stand in for the device, with the assumptions stated in each.
