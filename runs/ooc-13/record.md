# Out-of-context units, run ooc-13

`make ooc` on commit 9725435, the design with the control-fragment class, the
registered USB flags with the full-rate trace readout and the stop releases
bound beside their ECLKSYNCBs. Seed 1, one nextpnr per unit, four at a time
on a shared machine. Clocks are a third above their targets.

| Unit | LUT4 | CCU2C | FF | DP16KD | Clocks, achieved / constrained MHz | Result |
|---|---|---|---|---|---|---|
| store | 6,293 | 171 | 2,730 | 104 | core 84.6 / 66.7 | pass |
| sorter | 7,054 | 474 | 5,773 | 9 | core 70.9 / 66.7 | pass |
| egress side | 2,151 | 132 | 3,254 | 4 | core 190.5 / 66.7, sclk 225.7 / 200.0 | pass |
| link | 1,986 | 329 | 2,755 | 2 | core 111.8 / 66.7, rx 204.5 / 166.7, tx 188.9 / 166.7 | pass |
| MDIO master | 78 | 12 | 34 | 0 | core 151.0 / 66.7 | pass |
| HyperRAM controller | 1,380 | 238 | 1,137 | 1 | core 249.9 / 66.7, hram 151.1 / 133.3, usb 164.3 / 133.3 | pass |
| trace unit | 1,206 | 70 | 2,100 | 4 | core 107.1 / 66.7, hram 199.6 / 133.3 | pass |
| USB bridge | 347 | 31 | 301 | 0 | core 398.6 / 66.7, usb 169.1 / 133.3 | pass |

## Size of the control class

Against the release 1.0 figures of the release run of commit e93d31b and
the bar of the specification (Derived sizes, Control class size bar):

| Unit | LUT4 before | LUT4 after | Growth | LUT4 bar | FF before | FF after | DP16KD before | DP16KD after | Result |
|---|---|---|---|---|---|---|---|---|---|
| `fh_sorter` | 6,590 | 7,054 | +7.0% | 7,249 | 5,533 | 5,773 | 9 | 9 | within the bar |
| `fh_egress_side` | 2,151 | 2,151 | 0 | 2,366 | 3,254 | 3,254 | 4 | 4 | within the bar |

The egress side is unchanged, because the lane engines of the sorter build
the headers and marks and the lane stream format did not change. The
sorter's growth is mostly in the eight lane engines, which hold the two
classes' mark counts. The sorter's path of 14.10 ns (0.89 ns of slack at
66.7 MHz) runs from the descriptor's class bit through the reserve compare
to the next-descriptor table's write enable:

```
posedge clk -> posedge clk  14.10 ns / 14.99  ops.op_desc_TRELLIS_FF_Q_10 -> next_table...write_enable_LUT4_Z_C_TRELLIS_FF_Q
```

Out of context the HyperRAM controller grew from 1,278 to 1,380 LUT4 and
the USB bridge from 331 to 347 for the trace readout at full rate and the
registered USB flags, and the link from 1,979 to 1,986 for the type 4
parser. The store, MDIO master and trace unit are unchanged. The stop
release unit of the flow (`ooc-stop`) was not part of this run.
