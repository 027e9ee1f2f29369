# Full place and route, run pnr-09

The flow of run pnr-07 on the RTL of commit 77e1b83, in which each link
also synchronizes its own transmit reset and keeps a registered copy of its
configuration. All four seeds route. tx_clk recovers and is met on seeds 2
and 3 (128.2 and 130.3 MHz); core_clk reaches 39.3 to 44.3 MHz with fewer
failing register inputs than in pnr-08 (56 to 119 against 178 to 277, from
a script that compares each register input's latest arrival in the report
with its clock period), but no seed meets every clock, so there is still no
bitstream.

## What ran

`make synth` and `make seeds` at commit 77e1b83 (the flow of commit
2146aa0) with `BUILD` outside the checkout, then `make crossings` on seed 1.
Router2 routed seeds 1 to 4 in 790, 507, 1,072 and 1,122 iterations (602 to
756 s each, four side by side). `placement.png` is seed 1, the blocked rows
in dark grey.

Utilization: 43,366 logic cells of the design and 22,632 blockage cells
(65,998 TRELLIS_COMB), 39,930 flip-flops (48%; the eight configuration
copies add about 2,000), 143 block RAMs, 8 multipliers, 3 PLLs, 14 primary
clocks. No hold violation on any seed.

## Clocks, routed

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | pnr-08 seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 44.31 FAIL | 43.53 FAIL | 39.32 FAIL | 40.70 FAIL | 43.99 |
| tx_clk | 125 | 116.52 FAIL | 128.22 | 130.31 | 111.79 FAIL | 85.05 |
| sclk_left | 150 | 122.46 FAIL | 108.46 FAIL | 104.05 FAIL | 127.06 FAIL | 129.82 |
| sclk_right | 150 | 141.36 FAIL | 123.44 FAIL | 138.06 FAIL | 151.52 | 135.69 |
| usb_clk | 100 | 92.70 FAIL | 84.01 FAIL | 74.73 FAIL | 81.33 FAIL | 93.23 |
| rgmii_rxc[0..7], lowest | 125 | 120.26 FAIL (link 6) | 115.14 FAIL (link 5) | 129.52 | 125.31 | 116.56 |

## Worst paths, seed 1

| Clock | Delay ns | Budget ns | Levels | Routing ns | Path | Cause |
|---|---|---|---|---|---|---|
| core_clk | 22.57 | 20.00 | 10 | 20.37 | store write grant register through the queue pop and the next choice back to a grant register | the grant register sits 7.8 ns away from the arbiter logic and the choice logic is split by a 5.6 ns hop: without timing weighting the placer keeps the arbiter's cells where its wide link connections pull them |
| sclk_left | 8.17 | 6.67 | 1 | 7.30 | lane 3 framer load to its shift register | one level; the load net has a 6.2 ns hop to the shift register |
| sclk_right | 7.07 | 6.67 | 6 | 5.60 | lane buffer raw word to a syndrome-valid register | the SECDED syndrome tree at 150 MHz |
| usb_clk | 10.79 | 10.00 | 8 | 8.63 | trace buffer block RAM output through the correction to the read data register | eight levels after the block RAM |
| tx_clk | 8.58 | 8.00 | 5 | 7.29 | link 4 transmit byte register to its CRC register | five levels with a 2.3 ns hop |
| rgmii_rxc[6] | 8.31 | 8.00 | 7 | 6.66 | link 6 buffer read pointer conversion to its synchronizer | seven levels of Gray to binary in the receive clock |

The worst core_clk paths of seeds 2 and 4 are the same store write arbiter
path (22.97 and 24.57 ns, the grant register 7.5 and 8.0 ns from the queue
logic); that of seed 3 is in the sorter's operation engine (25.4 ns, hops
of 5.7, 6.7 and 4.6 ns). No path of seed 1 starts at a reset synchronizer or crosses from one
link into another any more.

## Clock-domain crossings, seed 1

193 crossings (1,491 register inputs), no unknown; 183 within their bounds
and 10 fail: the reset requests from the register block into nine
synchronizers of `u_clocks` (rgmii_rxc 2 to 7, sclk_left, sclk_right and
tx_clk; 8.22 to 11.81 ns against one destination period) and the start-up
marker hop (4.00 ns against 3.33). The transmit bridge crossings of pnr-08
pass.

## What the next run must change

* The core_clk, sclk and usb_clk misses are now paths inside one unit whose
  cells the placer spreads: timing weighting in the placer is the lever, but
  with it router2 did not converge in runs B and E2 of pnr-07. (Run pnr-10
  found router1 with timing weighting routes and meets every clock.)
* The SECDED syndrome of the egress lane buffers at 150 MHz and the trace
  buffer's correction at 100 MHz need a register stage if placement alone
  does not close them.
* The reset-request crossings need a placement next to the register block or
  a bound argued for the asynchronous clear of a reset synchronizer, and the
  start-up marker hop a placement of the two sides' marker registers that the
  floorplan fixes.
