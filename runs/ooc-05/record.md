# Out-of-context timing, run ooc-05

`make ooc` on the RTL of commit 16026ff (the netlist of run pnr-10), with
the settings of run ooc-04 (seed 1, one thread, every clock constrained a
third above its target, no allow-fail option), run after the four seeds of
pnr-10 and beside a CI run. All four units pass.

| Unit | LUT4 | CCU2C | FF | Block RAMs | Multipliers | Clocks, achieved / constrained MHz | ooc-04 (b939b74) |
|---|---|---|---|---|---|---|---|
| store | 4,845 | 152 | 2,578 | 104 | 0 | clk 107.3 / 66.7 | clk 95.3 |
| sorter | 6,354 | 487 | 5,462 | 8 | 0 | clk 97.8 / 66.7 | clk 97.8 |
| egress side | 2,159 | 132 | 3,252 | 4 | 0 | core_clk 177.7 / 66.7, sclk 227.4 / 200.0 | core_clk 191.3, sclk 228.5 |
| link | 1,853 | 323 | 2,697 | 2 | 1 | core_clk 123.7 / 66.7, rx_clk 203.5 / 166.7, tx_clk 172.6 / 166.7 | core_clk 121.8, rx_clk 197.2, tx_clk 182.0 |

The store has 1,913 flip-flops fewer than in ooc-04, because it writes each
word quarter by quarter as its beats arrive (commit 9a65480). The link has
195 more: its registered copy of the configuration and its own transmit
reset synchronizer (commit 77e1b83).

Worst paths, from each unit's report:

| Unit | Clock | Delay ns | Levels | Routing ns | Path |
|---|---|---|---|---|---|
| store | clk | 9.32 | 9 | 6.81 | page table block RAM output to the other page table block RAM |
| sorter | clk | 10.22 | 16 | 7.23 | descriptor table any-valid to the right side's lane-buffer state |
| egress | sclk | 4.40 | 5 | 3.10 | lane buffer raw word to its syndrome register |
| egress | core_clk | 5.63 | 9 | 3.93 | write pointer to its Gray register |
| link | core_clk | 8.08 | 8 | 5.96 | parser byte count to the estimator's t1 register |
| link | rx_clk | 4.91 | 5 | 3.49 | buffer write data register to the block RAM |
| link | tx_clk | 5.79 | 8 | 3.96 | request synchronizer output to the transmit byte register |

Not run: other seeds. nextpnr printed no hold violation for any unit.
