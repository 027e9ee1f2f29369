# Ring reset and readout cases, run cases-02

The cases `usb_reset_reply`, `burst_reset` and `hram_reset_discarded`, and
the end check of `TRACE_RING_DISCARDED` and the emptied-ring check that every
case now runs, were first run on the RTL and testbench of commit 0851566 as first made on
main 8d6560c, with the nine trace and reset cases the change touches.
Each new check was then run once against a copy of that checkout with a
fault planted for it, built outside the repository. The three faults were
planted together in one copy, so each case ran with all of them, and each
failed on the check aimed at its own fault. They are not committed and not
part of the planted-fault table.

## What ran

`tb/top/run_case.sh` on a Verilator build of the testbench, four or five
cases at a time.

| RTL | Fault | Case | Result |
|---|---|---|---|
| 0851566 on 8d6560c | none | `usb_reset_reply`, `hram_reset_discarded`, `hram_usb_reset`, `hram_reset_traffic`, `hram_ring_full`, `core_reset_trace_read`, `usb_host`, `memory_errors_trace`, `domain_resets`, `smoke`, `hram_refresh`, `hram_delay_min` | PASS |
| 0851566 on 8d6560c | none | `selftest_usb_trace`, `selftest_trace_damage` | PASS (the planted error is reported) |
| 0851566 on 8d6560c | none | `burst_reset` as first written | FAIL, see below |
| 0851566 on 8d6560c | `R` follows the bridge's reads, not the records sent (`sent_counts` on `record_done`) | `usb_reset_reply` | FAIL |
| 0851566 on 8d6560c | the core never adds `A - R` to `TRACE_RING_DISCARDED` | `hram_reset_discarded` | FAIL |
| 0851566 on 8d6560c | the controller does not cut a burst off when the ring is emptied (`abort` tied low) | `burst_reset` | FAIL |
| 0851566 on 8d6560c | all three | `smoke` | PASS |

## Messages

`usb_reset_reply` with the first fault, where the records read from the
readout FIFO and not yet sent are skipped after each reset:

    usb trace record 000019f4000015f60200000000000812 differs from the tap's 000019f4000015e20100000000000811
    usb trace record 000019f4000015f60200000000000812 came from ring record 36, expected 34

`hram_reset_discarded` with the second fault:

    idle host: TRACE_RING_DISCARDED reads 0, expected 72 to 72
    host reading: TRACE_RING_DISCARDED reads 0, expected 90 to 90

`burst_reset` with the third fault, from the second cycle of the emptied
ring on (201 errors in all):

    write burst while the ring is emptied
    read burst while the ring is emptied

On the correct RTL the new cases gave:

    usb reset with 2 records read from the readout FIFO and not sent, 21 reply words received
    cut reply: 2 of 32 records whole, 3 words of a partial record dropped
    usb reset with 1 records read from the readout FIFO and not sent, 25 reply words received
    cut reply: 2 of 62 records whole, 7 words of a partial record dropped
    idle host: TRACE_RING_DISCARDED 72, 72 records never received, 0 received late
    host reading: TRACE_RING_DISCARDED 90, 90 records never received, 0 received late
    write burst cut off at word 11 of 96 by the core reset

## The first `burst_reset`

As first written, `burst_reset` failed on three points, none of them in the
RTL. It checked `F` 1 us after a usb reset that fell one record into a read
burst of 16 records, before the burst had ended (`F moved by 0`). Two zero
records of a reply granted before the first core reset arrived 640 ns after
that reset ended, later than the 0.5 us in which the testbench excused zero
records. And its second core reset, into a read burst, restarted symbol
times that the first restart had already used, and the reference model
reported `lane 0 skipped symbol 0x00000c00`. The case now waits 3 us after
the usb reset, the testbench excuses a zero record whenever the ring was
emptied after its trace read was sent, as the interface manual specifies,
and the core reset into a read burst moved to `hram_reset_discarded`, so
that each case has one core reset.

## After the rebase

On the branch rebased onto main at commit 38bcb32 (the changes up to commit
d941d87), `make -k -j4 sim sim-selftest` passed every short
case and every self-test but the listed miss `selftest_hram_cs_gap`, except
`hram_reset_discarded`. Its core reset into a read burst came after the two
`hram_clk` resets, about 340 us into the run, and the restart's symbols then
reused the earlier symbol times, so the end of the run waited for the
release of a symbol of the earlier run (deadline 0x41f4) and the reference
model reported `recording ended before symbol 0x00001400 was sent` on seven
lanes. In commit 8032ff3 the core reset comes first, at 125 us, and the case
passes together with the four other ring cases:

    read burst cut off at word 11 of 128 by the core reset
    idle host: TRACE_RING_DISCARDED 91, 91 records never received, 0 received late
    host reading: TRACE_RING_DISCARDED 107, 107 records never received, 0 received late
    usb reset in a read burst of 16 records, F moved by 16
    write burst cut off at word 11 of 96 by the core reset

The whole of `sim` and `sim-selftest` took 466 s at `-j4` on a machine
loaded by other jobs; each of the three new cases took 28 to 42 s. The
full-rate case, line coverage and `make mutants` were not run. No case has
the host receive a record within 200 ns of a `hram_clk` reset, so the upper
end of the allowed count was never used.

## After the rebase onto main 624e010

On the branch at commit 36feb3f, `make -k -j4 sim sim-selftest` passed every
case but three. `hram_read_retry` and `hram_calibration_fail` expected the
`HRAM_STATUS` fields and taps of the calibration before its rework, and main
changed their expectations in commit ebb7567; they were not examined
further here. `hram_capture_sweep`, which resets the `hram_clk` domain many
times with the host reading, found `TRACE_RING_DISCARDED reads 855, expected
857 to 857`: the core took `A - R` from the last cycle with the bridge active
but without the record admitted in that same cycle. Commit 98056b5 counts
it. On that commit (its main at d7e3837) `make -k -j4 sim sim-selftest`
passed every short case and every self-test in 426 s, among them:

    hram_capture_sweep: TRACE_RING_DISCARDED 857: 857 records of emptied rings never received
    hram_reset_discarded: TRACE_RING_DISCARDED 107: 107 records of emptied rings never received

The testbench change of commit af27b30 on main, which reads the ring epoch
monitor's signals through the gate-level paths, came after that run and was
not run here.
