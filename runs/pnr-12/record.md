# Full place and route, run pnr-12

The fix for the miss of rgmii_rxc[2] in run pnr-11 is tried on the whole
design on four seeds. Run pnr-11 was first repeated at commit 8d6560c on a
new machine and gave exactly its figures on every seed (seeds 1 and 3 at
118.44 and 116.05 MHz on rgmii_rxc[2]), so the flow is repeatable.

## Cause and fix

The failing path on seed 1 ran from the second synchronizer stage of link
2's buffer read pointer through eight LUTs into the decoded count: the
mapper had built the Gray decode of the 10-bit pointer as one chain, each bit
taking the next bit's result, and link 2's logic was spread far enough for
1 ns of routing per hop.

```
clk-to-q 0.395  read_pointer_sync.dst_binary_LUT4_Z_1_C_TRELLIS_FF_Q
logic    0.18   ...dst_binary[8] -> [7] -> [6] -> [5] -> [4] -> [3] -> [2] -> [0]
routing  6.61 of 8.44 ns in total, budget 8.00 ns
```

Commit 1811f04 sets `PIPELINE` on that synchronizer, whose decode now takes
a register for the parity within each four-bit group and one for the groups
above, so no cone of the first stage is wider than one LUT. The receive side
sees the read pointer one cycle later, which only understates the free
space. The cell test of the Gray crossing now runs the pipelined decode at
10 and 20 bits, and a broken pipelined decode is caught.

## Result

`make seeds` on the RTL of commit 1811f04 (the flow as in run pnr-11).

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 66.88 | 68.95 | 63.55 | 66.77 |
| hram_clk | 100 | 112.68 | 111.46 | 110.12 | 96.40 FAIL |
| hram_clk_90 | 100 | 229.67 | 242.01 | 256.94 | 242.37 |
| rgmii_rxc[2] | 125 | 181.65 | 183.39 | 161.24 | 193.20 |
| other rgmii_rxc, lowest | 125 | 174.16 (link 1) | 170.07 (link 4) | 180.70 (link 5) | 162.31 (link 6) |
| sclk_left | 150 | 157.46 | 171.94 | 172.92 | 171.26 |
| sclk_right | 150 | 177.81 | 175.25 | 173.49 | 165.92 |
| tx_clk | 125 | 168.12 | 148.74 | 173.01 | 166.89 |
| usb_clk | 100 | 140.08 | 112.03 | 121.98 | 134.12 |
| hold violations | | 0 | 0 | 0 | 0 |
| every clock met | | yes | yes | yes | no |

rgmii_rxc[2] rises from 118.44 to 181.65 MHz on seed 1 and from 116.05 to
161.24 MHz on seed 3. Seeds 1, 2 and 3 meet every clock with hold. The
design has 70,529 logic cells with the blockage and 41,695 flip-flops (80
more than run pnr-11, the second decode register of eight links).

Seed 4 misses hram_clk at 96.40 MHz: the trace unit's record FIFO, whose
SECDED decode of a 137-bit block RAM word feeds its error flags in one
cycle (10 levels, 7.85 ns of its 10.37 ns in routing). The same path is the
worst hram_clk path of seed 1 (8.88 ns). The out-of-context HyperRAM unit
does not contain this FIFO, which is why run ooc-08 did not show it. The
fix that follows is the pipelined decode the lane buffers already use.
`placement.png` is seed 1, the blocked rows in dark grey.
