# Out-of-context timing of the HyperRAM controller, run ooc-09

`make ooc-hram` with `SEED` 1, 2 and 3 side by side (one nextpnr thread
each, no allow-fail option) on `fh_hram` of commit eca456e, which adds the
calibration pattern, the placed sample tap, the verifying read and the
status live level. The three seeds were run again on commit 59d8e9a, rebased
on main 08caa5f, and gave the same figures to the last digit. The base is the RTL of main at commit 8d6560c, run the
same way on the three seeds (seed 1 is the figure of run ooc-08). Each
clock is constrained a third above its target. Every run passes.

| RTL | Seed | Logic cells | FF | hram_clk MHz | usb_clk MHz | core_clk MHz |
|---|---|---|---|---|---|---|
| 8d6560c | 1 | 1,708 | 914 | 147.21 | 166.61 | 248.14 |
| 8d6560c | 2 | 1,708 | 914 | 139.49 | 147.78 | 244.14 |
| 8d6560c | 3 | 1,708 | 914 | 148.26 | 152.07 | 222.12 |
| eca456e | 1 | 1,937 | 987 | 157.18 | 159.44 | 234.08 |
| eca456e | 2 | 1,937 | 987 | 153.23 | 163.40 | 224.27 |
| eca456e | 3 | 1,937 | 987 | 152.88 | 157.11 | 238.38 |

The constraint is 133.3 MHz for `hram_clk` and `usb_clk` and 66.7 MHz for
`core_clk`.

A first version of the new controller, with the pattern write as a branch of
its own, reached only 139.76, 136.63 and 148.83 MHz on the three seeds. Its
worst paths ran from the busy state's cycle counter through the increment's
carry chain and the step compares into `hram_dq_out` and `hram_ck_en`, 9 to
13 levels, the same kind of path as the worst `hram_clk` path of the whole
design in run pnr-11. Every step of the busy state now compares the present
cycle against the step's cycle less one, the last word of a burst and the
cycle at which a read stops CK are registered at the start of the burst and
once the latency flag is known, so the increment feeds only the counter.
The worst `hram_clk` paths are now 6.36 to 6.54 ns against 7.50, 8 to 13
levels, ending at the pairing register (seeds 1 and 3) and at `hram_dq_out`
(seed 2). Their start cells carry names of merged nets in the report and
were not traced further.

The controller grew by 229 logic cells and 73 flip-flops. The full design
was not placed and routed again, so the figure of run pnr-11 for
`hram_clk` (106.3 MHz on seed 1) is not updated.
