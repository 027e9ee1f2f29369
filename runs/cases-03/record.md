# Ring wrap, verdict comparison, register addresses and page recovery checks, run cases-03

The testbench changes of this landing on commit 9a6c090: the host-mode case
`host_ring_wrap` with its ring pointer preset and wrap self-test, the
comparison's check of undetermined verdicts, register addresses taken from
the map in every testbench source with the check that finds a literal one,
and the page recovery monitors with `selftest_recovery_delay` and the store
testbench's held-back write. The RTL, the model and the host tool are those
of 9a6c090. Verilator 5.046, testbench at `-O1`, `BUILD=build/open`.

## What ran

`make -j10 -k sim-host sim sim-selftest` took 25 min 35 s of wall time and
118 min of processor time beside other builds, at a load average of 20 to
29 on 15 processors, so the wall times below are about twice those of run
host-02. `hram_reset_traffic` failed in that run and passed after its fix,
run alone on a rebuilt testbench (see below).

```
host_short PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=625 check_s=3 AGREE 1315 records, 0 mismatching, 8 undetermined, 0 damaged;
host_late_edge PASS bench=PASS session=0 key=MISMATCH check=MISMATCH compare=AGREE sim_s=723 check_s=1 AGREE 1363 records, 16 mismatching, 8 undetermined, 0 damaged;
host_drop_word PASS bench=PASS session=0 key=PASS check=PASS compare=DISAGREE sim_s=984 check_s=2 DISAGREE the tool judged 1314 records, the key 1315;
host_phy_down PASS bench=PASS session=0 key=UNUSABLE check=NONE compare=NONE sim_s=299 check_s=0
host_acquire_limit PASS bench=PASS session=0 key=UNUSABLE check=NONE compare=NONE sim_s=303 check_s=0
host_ring_wrap PASS bench=PASS session=0 key=PASS check=PASS compare=AGREE sim_s=577 check_s=1 AGREE 616 records, 0 mismatching, 0 undetermined, 0 damaged;
host_repeat PASS 422 RUN frames and 1315 records identical
host_compare_selftest PASS the planted disagreement and the planted undetermined record 7 were reported
host_wrap_selftest PASS the tool without the unwrap failed at the capture's identity
```

| Target | Result |
|---|---|
| `sim` | 59 of 60 short cases passed, `hram_reset_traffic` failed, then passed after its fix |
| `sim-selftest` | 35 of 35 self-tests passed, `selftest_recovery_delay` among them |
| `sim-xcheck` | passed, and its self-test reported the unknown on `rgmii_tx_ctl[3]` |
| `store-test` | 3 seeds passed, each with 5 held-back writes in 5 attempts and 65 successor reads checked; the `+plant_no_hold_back` run reported `recovery read of page 860 gave 06c, its successor on the free list is 866` |
| `regs-test` | passed, 743 undefined word addresses read 0, the 7 planted faults reported |
| `check-regmap` | no literal register address in the 121 testbench sources; fails on 14 disagreements of the recovery registers, which the map has and this tree's manual and `fh_regs` do not yet |
| `check-regmap-selftest` | 17 of 18 tests passed, the 3 new ones among them; the clean copy fails on the same 14 disagreements |

## Ring wrap

`host_ring_wrap` preset the ring's counts to 1,048,128 at 1.7 us and the
capture ran from `W` 1,048,368 to 1,048,744 unwrapped, across the wrap and
the end of the HyperRAM array:

```
capture start W 1048368 R 1048128 fill 240 quiet no
capture identity checked at 12 still points, open at 0
capture identity at the end R0 + received + fill 1048744 W 1048744 closed
capture passed
check link history from the start snapshot
check verdict ok 616
check counts not reconciled: the start snapshot is not at a quiet point and the capture does not begin at the core reset
```

With the copy of the tool that takes `W` as read, the same session failed:

```
capture identity at the end R0 + received + fill 1048744 W 168 open
capture failed: identity open at the still point at 2071.192 us: R0 + received + fill = 1048744, W = 168
```

A first version preset the counts to 1,047,552 (a multiple of 1,024, so
that only the 20-bit counts were set) with the peers sending from link-up as
in `host_short`. It passed, but the trace check left 675 of 1,315 records
undetermined, every fragment that arrived before its link was enabled,
because the capture did not begin at `R0 = 0`. The preset now also sets the
counts of the low bits, which lets it stand 448 records below the wrap, and
the peers start at the link enable.

## Undetermined verdicts

`host_short` keeps 8 undetermined records, one fragment per link that
arrived 365 to 506 ticks before the link enable's event. The 8 that arrived
54 to 196 ticks before the carrier drops at the end of the run are gone
since the PHY links drop 12 us after the peers' last fragment.

## Page recovery

In `memory_errors_pages` the one second read of a failed entry was issued 1
cycle after the failure, and no case reported more than 8 + W/2 lookups in
W cycles. `selftest_recovery_delay` reported `page recovery read of page 203
not issued within 17 cycles`; the read went out 21 cycles after the failure
and the run went on to its end with the model passing. Its first version
released the forced issue with a plain `release`, after which the walk
copy's read enable kept the forced 0 although the issue net read 1. The
store took a read that never happened (entry 0x000 in place of 0x303), the
free list went round in a loop and the run stopped on the cell model's
read-during-write assertion. The plant now forces the driver's settled value
once at the falling edge before its release.

## hram_reset_traffic

The case's array of the four ring register addresses was first filled with
one assignment pattern of four `reg_address` calls, after which elements 1
to 3 held 0, so three aimed reads went to `ID` and failed. Each element is
now assigned alone.
