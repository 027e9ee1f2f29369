# Out-of-context store recovery units, run ooc-15

`make ooc-slot_audit`, then `make -j3 ooc-store ooc-sorter ooc-link`, on
commit 0941fd9 (the store recovery RTL merged), with the slot audit added to
`flow/ooc.mk` and its clock file `flow/ooc/slot_audit.py` in the work tree
and the RTL unchanged. Seed 1, one nextpnr thread per unit, on a shared
machine with a load of about 40. Clocks are a third above their targets.

| Unit | LUT4 | CCU2C | FF | DP16KD | Clocks, achieved / constrained MHz | Result |
|---|---|---|---|---|---|---|
| store | 6,532 | 233 | 2,848 | 104 | core 89.1 / 66.7 | pass |
| sorter | 7,108 | 485 | 5,809 | 9 | core 70.7 / 66.7 | pass |
| slot audit | 181 | 22 | 66 | 0 | core 137.3 / 66.7 | pass |
| link | 2,074 | 331 | 2,870 | 2 | core 107.5 / 66.7, rx 214.4 / 166.7, tx 194.6 / 166.7 | pass |

The slot audit keeps its 32 per-slot counts in distributed RAM (12
TRELLIS_DPR16X4) and uses no block RAM. Its longest path runs from the
insertion strobe through the count adder into that RAM:

```
| clk | 66.7 | 66.70 | 137.27 | 7.71 | PASS |
| posedge clk | posedge clk | 7.28 | 14.99 | 11 | 5.23 | ins_written_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_Z_6_B_TRELLIS_FF_Q_1 | stored.0.7$DPRAM_COMB1 | ... |
```

Against run ooc-13 (commit 9725435) the recovery adds:

| Unit | LUT4 | FF | DP16KD | Core MHz | Bar (specification, Derived sizes) |
|---|---|---|---|---|---|
| store | 6,293 to 6,532 | 2,730 to 2,848 | 104 to 104 | 84.6 to 89.1 | none |
| sorter | 7,054 to 7,108 | 5,773 to 5,809 | 9 to 9 | 70.9 to 70.7 | 7,249 LUT4, 9 block RAMs: within |
| link | 1,986 to 2,074 | 2,755 to 2,870 | 2 to 2 | 111.8 to 107.5 | none |

The sorter's slack is 0.86 ns on the path from the operation's descriptor
through the reason decision to the descriptor table's write enable, as in
run ooc-13:

```
| posedge clk | posedge clk | 14.14 | 14.99 | 31 | 8.58 | ops.op_desc_TRELLIS_FF_Q_10 | desc_table...write_enable_LUT4_Z_C_TRELLIS_FF_Q | ops.reason_LUT4_Z_1_A[1] (1.02) |
```

The store's longest path runs from the allocation copy of the next-page
table through the head forward (`pages.head_now`) into a register behind
the drain-end decision, 11.22 ns of 14.99. The egress side, MDIO master,
HyperRAM controller, trace unit, USB bridge and stop release units were not
part of this run, so the egress side's bar of 2,366 LUT4 and 4 block RAMs
was not checked for release 2.2.
