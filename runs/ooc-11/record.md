# Out-of-context timing of the HyperRAM controller and the USB bridge, run ooc-11

`make ooc-hram` on seeds 1, 2 and 3 and `make ooc-usb` on seeds 1 and 2,
each seed in a build folder of its own and run side by side (one nextpnr
thread each, no allow-fail option). The RTL is the change of commit d99c0a7 as first made on main 8d6560c, where
`R` follows the bridge's count of records sent, the readout FIFO is indexed
by ring record and the core sums the records discarded by a `hram_clk`
reset. On main 38bcb32 the same change gave a controller that differed from it in
one comment and the same bridge.
The same runs were made on the RTL of commit 8d6560c for comparison;
the `usb` unit did not exist there, so its make rule and clock file were
copied into that checkout for the run. Every clock passes on every seed.

| Unit | RTL | Logic cells | FF | Seed | hram_clk MHz | usb_clk MHz | core_clk MHz |
|---|---|---|---|---|---|---|---|
| hram | 8d6560c | 1,708 | 914 | 1 | 147.2 | 166.6 | 248.1 |
| | | | | 2 | 139.5 | 147.8 | 244.1 |
| | | | | 3 | 148.3 | 152.1 | 222.1 |
| hram | d99c0a7 on 8d6560c | 1,736 | 922 | 1 | 144.0 | 171.1 | 235.7 |
| | | | | 2 | 148.7 | 165.3 | 233.9 |
| | | | | 3 | 145.8 | 167.3 | 225.3 |
| usb | 8d6560c | 444 | 258 | 1 | | 174.6 | 413.7 |
| | | | | 2 | | 194.4 | 387.8 |
| usb | d99c0a7 on 8d6560c | 481 | 276 | 1 | | 183.2 | 394.3 |
| | | | | 2 | | 182.0 | 380.5 |

After the rebase, `make ooc-trace` ran on seed 1 on the RTL of commit
d99c0a7 on main 38bcb32 and of main 38bcb32 itself, because the trace unit now also sums
the discarded records in the core domain.

| Unit | RTL | Logic cells | FF | Seed | hram_clk MHz | core_clk MHz |
|---|---|---|---|---|---|---|
| trace | 38bcb32 | 1,252 | 2,047 | 1 | 198.1 | 106.1 |
| trace | d99c0a7 on 38bcb32 | 1,316 | 2,100 | 1 | 205.2 | 118.9 |

After the rebase onto main at commit dd190dc, which brings the calibration
rework of run ooc-09, `make ooc-hram` ran again on seeds 1 to 3 on the RTL
of commit d99c0a7 (its `fh_hram` is the same on main 624e010). Against the figures of run ooc-09 (commit eca456e) the
controller keeps its `hram_clk` within the seed spread.

| Unit | RTL | Logic cells | FF | Seed | hram_clk MHz | usb_clk MHz | core_clk MHz |
|---|---|---|---|---|---|---|---|
| hram | eca456e (run ooc-09) | 1,937 | 987 | 1 | 157.2 | 159.4 | 234.1 |
| | | | | 2 | 153.2 | 163.4 | 224.3 |
| | | | | 3 | 152.9 | 157.1 | 238.4 |
| hram | d99c0a7 | 1,944 | 995 | 1 | 157.2 | 176.4 | 258.8 |
| | | | | 2 | 156.3 | 178.6 | 244.2 |
| | | | | 3 | 150.8 | 179.9 | 230.9 |

Every clock is constrained at 133.3 MHz (`hram_clk`, `usb_clk`) or 66.7 MHz
(`core_clk`), a third above its target. The controller's `hram_clk` spread
over the three seeds is 139.5 to 148.3 MHz before and 144.0 to 148.7 MHz
after, so the change is within the seed spread. On seed 1 the worst
`hram_clk` path starts at the commit wait flags in both, 6.79 ns over 14
levels before and 6.95 ns over 13 levels after, against 7.50 ns.

The full design was not placed and routed again, so the `hram_clk` margin of
4.5 to 12.2% of run pnr-11 is not confirmed on this RTL, and the new reset
synchronizer of the count of records sent (a `hram_clk` reset into the
`usb_clk` domain) has not been through the routed crossing check.
