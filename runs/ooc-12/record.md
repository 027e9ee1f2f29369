# Out-of-context timing of the HyperRAM controller and the USB bridge, run ooc-12

`make ooc-hram` and `make ooc-usb` on seed 1, one nextpnr thread each, no
allow-fail option, on the RTL with the registered USB flags and the trace
read grants (the bridge of commit 7d945b3, the controller of commit 6f5bfce,
unchanged since), and for comparison on the release code of commit b68a90d
in a build folder of its own. Every clock passes against the raised
constraints of `flow/ooc` (133.3 MHz for `hram_clk` and `usb_clk`, 66.7
MHz for `core_clk`).

| Unit | RTL | Logic cells | FF | Block RAMs | hram_clk MHz | usb_clk MHz | core_clk MHz |
|---|---|---|---|---|---|---|---|
| hram | b68a90d | 1,944 | 995 | 1 | 157.2 | 176.4 | 258.8 |
| hram | 6f5bfce | 2,130 | 1,137 | 1 | 151.1 | 164.3 | 249.9 |
| usb | b68a90d | 481 | 276 | 0 | | 183.2 | 394.3 |
| usb | 7d945b3 | 491 | 301 | 0 | | 169.1 | 398.6 |

The controller grows by the 20-bit Gray synchronizer of `W` into the
`usb_clk` domain, the grant count `G`, the 20-bit counts of records
taken and sent and the request wait, 186 logic cells and 142 flip-flops.
Its `hram_clk` falls by 6.1 MHz and its `usb_clk` by 12.1 MHz, with 0.88
ns and 1.41 ns of slack left. Its worst `usb_clk` path runs from
`usb_taken` through the request's start condition to the readout FIFO's
read enable (7 levels, 6.09 ns). The bridge's `usb_clk` falls by 14.1 MHz,
with 1.59 ns of slack. Its worst path runs from the receive queue's head
pointer to the register bus request (6 levels, 5.91 ns, where the release
code's ran from the transmit tail, 5.46 ns), not through the pin
registers.
Only seed 1 was run, so the seed spread of these figures is not known.
Block RAMs are unchanged, and the trace unit is unchanged and was not run.
