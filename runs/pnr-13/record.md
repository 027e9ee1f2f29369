# Full place and route, run pnr-13 (stopped)

`make seeds` on the RTL of commit dd190dc, the first full run with one edge
clock stop release per side and the region of `flow/stop_floorplan.py`
that holds each side's release flip-flops, their gate and the logic one
stage ahead of them beside that side's ECLKSYNCB.

No seed finished placement. Each reached the static placer's last strict
legalisation and wrote nothing more for 23 minutes at full load of one core
each, where run pnr-12 passes the same step at once:

```
Info: overlap: COMB=9.9%, FF=3.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 64037 cells...
```

The run was stopped. Placement alone (`--no-route`, seed 1, commit 9ca96de)
then legalised at once with the region left out, and made no progress in
the same step with a region of 10 columns and 17 rows instead of 4 by 7, so
the cause is the region constraint, not its size. Commit 624e010 takes the
region out of the full design's floorplan; the routed skew check judges the
freely placed releases, and the flow-test design of the two sides keeps the
region. No figures of this run are used elsewhere.
