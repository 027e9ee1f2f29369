# Out-of-context timing of the store and sorter with the page recovery, run ooc-10

`make ooc-store ooc-sorter` on the RTL of commit 3488032 (e4915d8 once
rebased onto main, with the same store and sorter RTL), seeds 1 and 2 run
side by side (one thread each, no allow-fail option, every clock constrained
at 66.7 MHz, a third above core_clk's 50 MHz), and seed 1 on the RTL of
commit 8d6560c for the figures before the change. Both units pass on both
seeds.

| Unit | Commit | Seed | Logic cells | FF | Block RAMs | Achieved MHz |
|---|---|---|---|---|---|---|
| store | 8d6560c | 1 | 6,545 | 2,674 | 104 | 88.20 |
| store | 3488032 | 1 | 6,781 | 2,730 | 104 | 84.55 |
| store | 3488032 | 2 | 6,781 | 2,730 | 104 | 85.79 |
| sorter | 8d6560c | 1 | 7,700 | 5,486 | 8 | 91.48 |
| sorter | 3488032 | 1 | 7,898 | 5,533 | 9 | 92.27 |
| sorter | 3488032 | 2 | 7,898 | 5,533 | 9 | 83.91 |

The store grows by 236 logic cells and 56 flip-flops (the recovery read,
the held-back walk copy write, the abandoned list and the leak count) and
the sorter by 198 logic cells, 47 flip-flops and the page copy's block RAM.
The store's worst path is now the allocation copy's output through the
SECDED decoder into the pop decision, which the failed entry holds:

| Unit | Seed | Delay ns | Levels | Routing ns | Path |
|---|---|---|---|---|---|
| store | 1 | 11.83 | 19 | 8.17 | allocation copy block RAM to `pop_wait` |
| store | 2 | 11.66 | 21 | 7.91 | walk copy block RAM to `pages_free` (the abandoned list's count) |
| sorter | 1 | 10.84 | 27 | 6.78 | operation engine descriptor to `free_index`, as before |
| sorter | 2 | 11.92 | 26 | 7.88 | operation engine descriptor to `free_index`, as before |

Before the change the store's worst path was allocation copy to allocation
copy (11.34 ns, 10 levels). nextpnr printed no hold violation. Not run: the
egress side, link, MDIO master and HyperRAM controller, whose RTL did not
change, and the full place and route of the whole design.
