# Full-rate store recovery cases, run full-rate-07

The three recovery cases that carry full-rate or host-mode traffic, run with
`tb/top/run_case.sh` and `tb/top/run_host_case.sh` on a copy of one
testbench build of the working tree that became commit 77232ff, four cases
at a time on a loaded machine. That tree has the store recovery RTL without
the later hold of a pending `AIR_TIME_LOAD` (commit e609535), which no
case of this run meets. Times are simulator wall time.

| Case | Result | Time |
|---|---|---|
| `full_rate_recovery` | pass, the reference model agrees on every fragment | 243 s |
| `host_full_rate_recovery` | pass, answer key and `trace check` agree on all 3,839 records | 527 s |
| `host_recovery` | pass, agreement on all 1,491 records | 241 s |
| `full_rate` (unchanged) | pass | 241 s |
| `host_short` (after a testbench edit) | pass | 217 s |

In `full_rate_recovery` a double error in link 0's list entry, read at the
take of slot 16, started the automatic recovery (cause 5) under all eight
saturated links with both classes and link 6 at the window's edge. The
slot audit's report came during the drain and was merged (merged 1,
`audit_found` 1, slot 16).

```
drain start   air_time 63,489 (store in drain from 63,488)
drain end     8,804 ticks after the request, rebuild from 72,292
rebuild end   store idle at 75,366, end records at 75,367
outage        11,878 ticks, bound 16,630 (model and testbench agree)
reclaimed     136 pages, 8 descriptors (the leaked list)
cut off       209 of 1,664 fragments, 26 or 27 per link, one run each
```

Every link stayed acquired and its estimate moved by at most 3 sixteenths of
a tick. No fragment was refused for a resource after the rebuild, the worst
insertion took 359 ticks against 512, and the links held up to 374 pages
before the leak and again after the recovery. At rest the store had 3,071
free pages, 256 free descriptors and no page held by any link.

The host cases ran `recover` under the traffic: it reported a rebuild that
reclaimed 0 pages and 0 descriptors. `host_full_rate_recovery` cut off 26
fragments per link with an outage of 11,633 ticks against 16,630, and
`host_recovery` 8 per link with 5,553 ticks against 8,160.

The first host-mode runs failed on a check of the case itself (links
acquired at the end of the run, where host mode drops every PHY link); the
check is now made one exchange period after the recovery ends. The
testbench's lowest free page count reads 0 in any run with a rebuild,
because the free count restarts from zero; the case keeps its own figure
outside the recovery (289 pages). Not run: a self-test that plants a fault
for these checks, and the cases on the final commit.
