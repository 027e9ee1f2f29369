# Release offset across start-ups, run startup-offset-01

The full-rate case gave a release offset of 12,813,333 ps in run full-rate-06
(commit 8f3a33d) and 12,816,667 ps in the release run of commit e93d31b, one
edge clock period (3.333 ns) apart. Both runs are correct. The offset depends
on the edge clock cycle on which the dividers start, and commit e93d31b
releases the edge clock stops from a different clock edge than commit
8f3a33d.

## Cause

The rebase sets `egress_offset = S - 3A` from a sample `S` of the left side
counter, which it has in whole `sclk` cycles. The first bit of a symbol then
leaves `D + p` after its deadline, where `p` is the time from the `core_clk`
edge that takes `S` to the next change of the counter (specification,
Release offset). In the testbench every clock starts on the same instant, so
`D` is 12,813,333 ps, and `p` is 0 when the `sclk` edges coincide with the
`core_clk` edges and 3.333 ns when they lie one edge clock period after them.

In commit 8f3a33d the start-up's `eclk_stop_*` registers on `core_clk` drove
the clock stop cells directly. A release on a `core_clk` edge is taken by the
stop cell on the edge clock's next falling edge (1.667 ns), the edge clock
resumes at 3.333 ns and the divider, which only arms on its first edge, gives
its first `sclk` edge at 6.667 ns. The `sclk` edges then coincide with the
`core_clk` edges, `p` is 0 and the offset is 12,813,333 ps.

Commit e93d31b retimes each side's stop request to `hram_clk` and releases it
on the edge that the attempt selects (`fh_stop_release`). On the first
attempt that is the `hram_clk` rising edge 10 ns after a `core_clk` edge,
three edge clock periods, an odd number. The dividers start one edge clock
cycle out of the old parity, `p` is 3.333 ns and the offset 12,816,667 ps.
The second and third attempts release 5 ns and 7.5 ns after a `core_clk`
edge and put the dividers back on the old parity.

## What ran

`tb/top/run_case.sh` on a Verilator build of the testbench of commit eb1c214,
and on the build of commit e93d31b left by its release run for the cases that
exist there. Every run was judged by the model of commit eb1c214.

| Case | RTL | Aligning attempt, release edge | Left stop released after a `core_clk` edge | First `sclk_left` edge after a `core_clk` edge | Release offset, left lanes |
|---|---|---|---|---|---|
| `full_rate`, run full-rate-06 | 8f3a33d | one attempt, `core_clk` | 0 ns (by the RTL) | 6.667 ns (derived) | 12,813,333 ps |
| `full_rate`, release run | e93d31b | 1, `hram_clk` rising | | | 12,816,667 ps |
| `smoke` | e93d31b | 1, `hram_clk` rising | | | 12,816,667 ps |
| `counter_slip` | e93d31b | 2, `hram_clk` falling | | | 12,813,333 ps |
| `divider_slip` | e93d31b | 3, `hram_clk_90` falling | | | 12,813,333 ps |
| `startup_repeat`, first start-up | eb1c214 | 1, `hram_clk` rising | 10.000 ns | 16.667 ns | 12,816,667 ps |
| `startup_repeat`, second start-up | eb1c214 | 2, `hram_clk` falling | 5.000 ns | 13.333 ns | 12,813,333 ps |
| `core_reset_egress`, before and after the core reset | eb1c214 | 1, `hram_clk` rising | | | 12,816,667 ps both |

The right lanes lead the left by the 0.3 ns that these cases set on the right
PLL (12,816,367 and 12,813,033 ps). In every case the offset is the same for
every symbol between two rebases. In `startup_repeat` it steps by 3,334 ps
at the second start-up on every lane, and in `core_reset_egress` by nothing
at the core reset. The rebases of the 47 short cases of the release run's
coverage build, judged again by the model of commit eb1c214, all keep their offset.

```
first start-up: 1 attempts, capture 513, egress_offset 4294966526
first start-up: left stop released 10000 ps and first sclk_left edge 16667 ps after a core_clk edge
right edge clock restart held back by one edge
second start-up: 2 attempts, capture 513, egress_offset 4294938515
second start-up: left stop released 5000 ps and first sclk_left edge 13333 ps after a core_clk edge
release offset lane 0 by rebase ps 12816667 12813333
release offset lane 4 by rebase ps 12816367 12813033
```

The first build of the case failed both runs in the testbench's lane
decoder (`lane violations "training", "fill" before seq 0` on every lane
after the second start-up). The lanes finish the symbol they hold after
release goes off, which set the decoder's fragment flag again after the
rearm of the release write, so the restart under training counted as a gap
violation. The case now waits one symbol period and arms the lanes again
before the start-up.

`selftest_startup_repeat` forces `egress_offset` two `sclk` cycles above its
value after a second start-up that aligns on its first attempt. The model
reports it on every lane:

```
MISMATCH egress: release offset steps by 13333 ps at a rebase on lane 0, more than one sclk period (symbol 0x00000000 to symbol 0x00002800)
```

The model of commit e93d31b passes the same run directory, because it
accepted any step below one core cycle.

| Case | Result | Simulator wall time |
|---|---|---|
| `startup_repeat` | PASS | 27 s |
| `selftest_startup_repeat` | PASS (the planted step is reported) | 26 s |
| `smoke` | PASS | 23 s |

## Outcome

The offset is not constant across start-ups, and no RTL was changed. The
requirement's tolerance between links is one core cycle, and a start-up can
move the offset by one edge clock period, or by one `sclk` period when the
rebase sample falls on a counter change, both well below it. Holding it
exactly would need the start-up to find the divider parity against
`core_clk` and a lane bit slip of half an `sclk` cycle, which the design
does not have. The specification now states the rule (Release offset), and
the model holds every rebase to it, where it accepted any step below one core
cycle before.

Not run: the full-rate case on commit eb1c214, a start-up at the third or
fourth release edge in `startup_repeat`, and any case with delays on the stop
path, which the testbench does not model. In the simulation every edge is
ideal, so the sampling case with `p` at 0 or 6.667 ns is never reached, and
which attempt aligns on the board depends on routed stop delays that the
simulation does not have.
