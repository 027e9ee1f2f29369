# LVDS skew and stop path, run lvds-01

Seed 1 of the design at commit 8d6560c was placed and routed again with the
clock tree dump, and `make lvds-skew` was run on it. The check fails. The
side-to-side skew budget passes at 1.29 ns against one bit time of
1.667 ns, but most of that figure is assumed, because nextpnr models neither
the PLLs nor the edge clock spines and cells. The stop path fails: the left
ECLKSYNCB sees the stop release 3.56 ns after the right one, more than one
edge clock period, so the left divider starts one or two edge clock cycles
late on every start-up. The start-up sequence cannot correct this (design
review row 28).

## What ran

The netlist with the placement blockage was the one built for the release
run of commit 8d6560c (same SHA-256 as the run's `fh_top_blocked.json`), and
the flow was `make pnr` with the dump added (`--post-route
scripts/flow/clock_tree_dump.py`, otherwise the options of run pnr-11). The
run gave the same routing as that release run of seed 1: `report.json` is
equal in fmax, critical paths, detailed net timings and utilization, and
`fh_top.config` is byte for byte the same. Like it, seed 1 misses
rgmii_rxc[2] (118.44 MHz against 125), so nextpnr exited with status 1 after
it had written its report and the dump.

The first try of the run lost its report. The dump script raised an error on
a primary clock net whose wire list came back empty, and an error in a
post-route script stops nextpnr before it writes the report. The script now
writes such a net into the dump with an error, and the skew check fails when
it needs that net. The six primary clock nets `core_clk`, `hram_clk`,
`rgmii_rxc[0]`, `rgmii_rxc[1]`, `sclk_left` and `sclk_right` still come back
without wires (the other nine have them). The cause was not found.

## Side-to-side skew

```
| routed clock paths to lvds_left_clk and lvds_right_clk (nextpnr) | 0.048 |
| total, worst case | 1.288 |
| margin against one bit time | 0.379 |
```

| Segment | Left ns | Right ns |
|---|---|---|
| reference pin to CLKI | 0.250 | 0.250 |
| CLKOP to CLKFB, counted negative | -0.699 | -0.651 |
| CLKOP to bridge to ECLKSYNCB | 0.200 | 0.200 |
| ECLKSYNCB to buffer to ODDRX2F, every output | 0.300 | 0.300 |
| ODDRX2F to pad | 0.100 | 0.100 |

Every edge clock pip carries nextpnr's default of 0.05 ns and the bank spine
wires have no pip at all, so the routed figures show equal pip counts on the
two sides. Only the CLKFB routes, which run through ordinary fabric, differ.
The spread of all 18 outputs of both sides is the CLKFB difference of
0.048 ns.

## Stop path

```
Stop release: FAIL, the two ECLKSYNCBs see it 3.564 ns apart against half an edge clock period (1.667 ns).
```

| Side | Route to STOP ns | Report ns | Edge clock at ECLKSYNCB ns | Report less edge clock ns |
|---|---|---|---|---|
| left | 5.965 | 6.360 | -0.249 | 6.609 |
| right | 2.449 | 2.844 | -0.201 | 3.045 |

Synthesis merges the two stop registers into
`u_core.u_startup.eclk_stop_right`, and the placer put it 2.45 ns from the
right ECLKSYNCB. The report's endpoint delays are the routes plus the
flip-flop clock-to-output delay of 0.395 ns. The release phase against the
edge clocks could not be given, because the dump has no figure for the
`core_clk` tree. It is not needed for the difference between the sides. The
start-up marker hop is routed in 0.915 ns.

The check's figures above are from its final version, run again on the same
report and dump after the stop bound of half an edge clock period was added.

## What was not checked

The cell delays of the bridge, ECLKSYNCB, edge clock buffers, ODDRX2F, DELAYG
and output buffers and the skew of the bank spines have no figure. The
ECLKSYNCB's capture edge, setup and hold for STOP come from no document. The
start-up unit testbench with `+left_slip` (the left divider one edge clock
cycle late on every attempt) shows the sequence accepting the first attempt
with a capture of 257 and the left symbols 3.23 ns behind the right; no
top-level case slips the left divider, and no board has run the design.
