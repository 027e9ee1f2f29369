# Out-of-context timing of the units, run ooc-02

`make ooc` at commit 44cbdf0, in a separate work tree. Settings as in run
ooc-01: Yosys read_slang and synth_ecp5 -nowidelut with the ECP5 cell
mappings, nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static, seed 1, one thread, each clock constrained a third above its
target. No allow-fail option was used.

| Unit | LUT4 | CCU2C | FF | Block RAMs | Multipliers | Clocks, achieved / constrained MHz | Result |
|---|---|---|---|---|---|---|---|
| store | 7,328 | 149 | 6,130 | 104 | 0 | clk 90.8 / 66.7 | pass |
| sorter | 9,378 | 672 | 7,908 | 8 | 0 | clk 81.5 / 66.7 | pass |
| egress side | 2,709 | 231 | 3,922 | 4 | 0 | core_clk 146.3 / 66.7, sclk 202.6 / 200.0 | pass |
| link | 2,774 | 470 | 3,481 | 2 | 1 | core_clk 109.9 / 66.7, rx_clk 193.1 / 166.7, tx_clk 185.2 / 166.7 | pass |

Since ooc-01 the unit boundaries changed: the store and the sorter register
what arrives from the links and drive their ready outputs from registers,
link words and descriptors cross in four beats, the store selects its read
data within each group of three banks before the last select, and each
egress side registers the lane buffer writes on arrival. The store grew by
1,060 LUTs and 3,270 flip-flops for its input registers and group stage, the
sorter by 1,660 flip-flops, and every unit still meets its clocks a third
faster than target.

Worst paths, from the extracted reports (cell names shortened):

| Unit | Clock | Delay ns | Budget ns | Levels | Start | End |
|---|---|---|---|---|---|---|
| store | clk | 11.01 | 14.99 | 10 | pages_free | write.word_data |
| sorter | clk | 12.27 | 14.99 | 13 | desc_any (descriptor read arbiter) | ops.pick_next |
| egress side | sclk | 4.94 | 5.00 | 6 | lane buffer decode syndrome | lane buffer decode double_error |
| link | core_clk | 9.10 | 14.99 | 19 | parser.length_field | estimator.ev_record |
| link | rx_clk | 5.18 | 6.00 | 8 | buffer read pointer synchronizer | Gray to binary of the read pointer |
| link | tx_clk | 5.40 | 6.00 | 7 | transmit state | tx.byte_data |

The egress side's sclk meets its constraint by 0.06 ns. Not run: other
seeds, and hold figures (nextpnr printed no hold violation). The link trace
records and the register block changed after 44cbdf0 and are not in this run.
