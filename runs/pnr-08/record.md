# Full place and route, run pnr-08

The flow of run pnr-07 on the RTL of commit 463beca, in which each unit
keeps a reset synchronizer of its own and the reset bridge no longer uses
its reset as data. All four seeds route again. core_clk rises from 37.4 to
42.3 MHz (pnr-07) to 44.0 to 49.0 MHz, but tx_clk falls from 96.9 to 121.6
to 71.9 to 104.1 MHz, and no seed meets its clocks, so there is still no
bitstream.

## What ran

`make synth` and `make seeds` at commit 463beca with `BUILD` outside the
checkout (the flow of commit 2146aa0), then `make crossings` on seed 1.
Router2 routed seeds 1 to 4 in 416, 540, 1,004 and 628 iterations (410 to
547 s). `placement.png` is seed 1, the blocked rows in dark grey.

Utilization: 43,431 logic cells of the design and the 22,632 blockage cells
(66,063 TRELLIS_COMB), 37,922 flip-flops (61 more than pnr-07: the unit reset
synchronizers no longer merged), 143 block RAMs, 8 multipliers, 3 PLLs, 14
primary clocks. No hold violation on any seed.

## Clocks, routed

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | pnr-07 seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 43.99 FAIL | 44.80 FAIL | 49.02 FAIL | 47.42 FAIL | 40.48 |
| tx_clk | 125 | 85.05 FAIL | 71.93 FAIL | 104.05 FAIL | 80.16 FAIL | 114.90 |
| sclk_left | 150 | 129.82 FAIL | 135.04 FAIL | 114.35 FAIL | 147.08 FAIL | 128.21 |
| sclk_right | 150 | 135.69 FAIL | 138.62 FAIL | 111.94 FAIL | 137.19 FAIL | 132.07 |
| usb_clk | 100 | 93.23 FAIL | 93.31 FAIL | 81.49 FAIL | 78.48 FAIL | 96.73 |
| rgmii_rxc[0..7], lowest | 125 | 116.56 FAIL (link 0) | 124.16 FAIL (link 6) | 127.39 | 122.65 FAIL (link 0) | 125.41 |

## Worst paths, seed 1

| Clock | Delay ns | Budget ns | Levels | Routing ns | Path | Cause |
|---|---|---|---|---|---|---|
| core_clk | 22.73 | 20.00 | 9 | 20.72 | the register block's gain register through estimator logic of links 4, 0 and 2 to link 2's display registers | the configuration goes to all eight links unregistered, so Yosys shares the logic that depends on it alone between the links: one LUT of link 4 and one of link 0 feed link 2, hops of 3.9, 3.6 and 5.2 ns |
| tx_clk | 11.76 | 8.00 | 1 | 10.90 | `u_clocks.u_sync_tx` to the reset of link 4's transmit enable | the single tx_clk reset synchronizer drives the clear of every transmit register of the eight links; 7.1 ns hop |
| sclk_left | 7.70 | 6.67 | 7 | 6.05 | lane buffer raw word to a syndrome-valid register | the SECDED syndrome tree at 150 MHz, as in pnr-07 |
| sclk_right | 7.37 | 6.67 | 6 | 5.90 | the same on the right | as sclk_left |
| usb_clk | 10.73 | 10.00 | 14 | 8.30 | trace read pointer to the trace buffer's block RAM address | fourteen levels from the pointer to the read address |
| rgmii_rxc[0] | 8.58 | 8.00 | 4 | 7.34 | link 0 buffer write data to its block RAM | the buffer's block RAM sits in row 22, 2.8 ns from the register |

The reset paths of pnr-07 are gone from the core_clk list: the worst
core_clk paths of seeds 2 to 4 are the configuration-sharing path (seeds 2
and 4) and the sorter's right-side pick (seed 3, 20.4 ns).

## Clock-domain crossings, seed 1

186 crossings (1,267 register inputs), no unknown; 171 within their bounds
and 15 fail: the reset requests from the register block into eleven
synchronizers of `u_clocks` (rgmii_rxc 0, 1 and 3 to 7, sclk_left,
sclk_right, tx_clk and usb_clk; 6.78 to 11.57 ns against one destination
period), the core-side reset into the transmit bridges of links 2 to 4
(8.67 to 8.93 ns against 8.00, upper bounds), and the start-up marker hop
(3.87 ns against 3.33). The count of crossings rose from 172 because the
unit reset synchronizers are no longer merged.

## What the next run must change

* Give each link its own synchronizer of the transmit reset and its own
  registered, kept copy of the configuration, so that neither the reset
  nor the configuration logic spans the links.
* The SECDED syndrome of the egress lane buffers at 150 MHz and the trace
  read path at 100 MHz need a register stage.
* The reset-request crossings into `u_clocks` need either a placement next
  to the register block or a bound argued for the asynchronous clear of a
  reset synchronizer, which tolerates any arrival.
